.. ------------------------------------------------------------------
.. 039_release.rst      Release 1.0 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 039: release 1.0, clean checkout
====================================

.. image:: images/038_chip_final.png
   :width: 600

1 Run
=====

Release 1.0 was built from commit ``a86d559`` in a fresh clone with an
empty build folder, on 15 cores: ``make signoff``, ``make views``,
``make views-check``, and then ``signoff run --release`` at both levels,
each into its own folder under build/release. The whole run took 70
minutes of wall time. Its steps are given in the following table.

==========================================  ========  ==========
Step                                        Exit      End (s)
==========================================  ========  ==========
``make signoff``, both levels and checks     2 [a]     2,554
``make views``                               0         2,565
``make views-check``                         0         2,581
``signoff run --release`` atr_corr           0         2,874
``signoff run --release`` atr_chip           0         4,224
==========================================  ========  ==========

[a] The make call fails because the clock check fails on the lead of
banks 0 and 3 (review case R8); both sign-off runs in it passed.

The chip's synthesized netlist and its floorplan, routed and ECO DEFs
are identical, byte for byte, to those of run 038, and so are the
partition's netlist, final DEF and timing views to those of run 012
and the working tree. The layout picture is that of run 038.

2 Sign-off
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_pass_cycles=4.1163e+05 synth_cells=22140 die_area_um2=9.514e+06
            setup_slack_ns=0.29437 hold_slack_ns=0.097619 power_mw=58.292

   signoff run --release:
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared both levels' figures with runs/signoff.csv
and passed, so the release reproduces the recorded figures of runs 012
and 038.

3 Project checks
================

=====================  ==========  ===========================================
Check                  Verdict     Figure
=====================  ==========  ===========================================
flat timing            PASS        setup +0.294 ns, hold +0.098 ns, both modes
scan shift             PASS        4 chains of 2,336 to 2,337 flops
known outputs          PASS        no unknown control output, RTL and netlist
clock arrival          FAIL        insertion 2.984 ns, skew 0.537 ns,
                                   partition 1.006 ns; lead met at 10 of 12
                                   SRAMs, banks 0 and 3 short
current density        PASS        worst 19.3% of the LEF limit
IR share               PASS        VDD 0.40% chip, 0.16% partition, 0.56%
bus slack              PASS        bank +0.342, spectrum +0.294, preamble
                                   +1.034, residual +0.388 ns
views-check            PASS        every view read back; each Liberty within
                                   0.010 ns of its routed netlist
=====================  ==========  ===========================================

The manifest of the views lists 22 files from commit ``a86d559`` with a
clean work tree, the chip's GDS ``42ad7891`` and the partition's
``894b3884`` among them.

4 Not checked
=============

The kit's extra DRC rules were not part of the release run; they passed
on the same GDS in run 038. The fill estimate and the mutant proofs were
not rerun here.
