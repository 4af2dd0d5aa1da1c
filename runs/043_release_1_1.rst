.. ------------------------------------------------------------------
.. 043_release_1_1.rst      Release 1.1 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 043: release 1.1, clean checkout
====================================

.. image:: images/043_chip_final.png
   :width: 600

1 Run
=====

Release 1.1 was built from commit ``c4979cf`` in a fresh clone with an
empty build folder, on 15 cores: ``make signoff``, ``make views``,
``make views-check``, and then ``signoff run --release`` at both levels,
each into its own folder under build/release. The partition's release
run started as soon as its sign-off inside ``make signoff`` had passed,
beside the chip's layout. The kit's extra DRC rules and the fill
estimate ran afterwards on the same build folder. The steps are given in
the following table.

==========================================  ========  ==========
Step                                        Exit      End (s)
==========================================  ========  ==========
``make signoff``, both levels and checks     2 [a]     3,443
``signoff run --release`` atr_corr           0         1,158
``make views``                               0         3,456
``make views-check``                         0         3,474
``signoff run --release`` atr_chip           0         4,893
==========================================  ========  ==========

[a] The make call fails because the clock check fails on the skew
(0.668 ns against 0.6 ns) and the chip's equivalence check gives no
answer (exit 2); both sign-off runs in it passed.

2 Sign-off
==========

.. code-block:: text

   make signoff:
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_pass_cycles=4.1876e+05 synth_cells=22987 die_area_um2=9.514e+06
            cell_area_um2=7.5268e+05 setup_slack_ns=0.27615 hold_slack_ns=0.093914 power_mw=54.972

   signoff run --release:
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared both levels' figures with runs/signoff.csv
(recorded in run 042) and passed.

3 Project checks
================

The project's checks on the release layout gave the figures in the
following table, against release 1.0's run 039.

=====================================  ==============  ==============
Figure                                 Run 039         Run 043
=====================================  ==============  ==============
flat setup, hold (ns)                  +0.294, +0.098  +0.276, +0.094
clock insertion, skew (ns)             2.984, 0.537    3.089, 0.668
partition insertion (ns)               1.006           0.996
SRAMs with the clock lead met          10 of 12        12 of 12
scan chains (flops)                    2,336 to 2,337  2,368 each
IR drop chip, partition, total (VDD)   0.40, 0.16,     0.39, 0.15,
                                       0.56%           0.54%
current density, worst                 19.3%           18.5%
bus slack bank, spectrum (ns)          +0.342, +0.294  +0.472, +0.823
bus slack preamble, residual (ns)      +1.034, +0.388  +1.028, +0.485
pass cycles                            411,628         418,764
power (mW)                             58.3            55.0
starting utilization                   51.4%           51.72%
=====================================  ==============  ==============

The clock check failed on the skew alone:

.. code-block:: text

   FAIL  skew                       0.668 ns over 9488 pins (2.422 at u_resbuf.u_res1.u_mem/A_CLK), limit 0.6
   PASS  insertion_delay            3.089 ns at u_acq.burst_doppler[5]$_DFFE_PN0P_/CLK, limit 3.5
   PASS  lead/u_bank3.u_mem         clock 2.605 ns, 32 capture registers 0.284 to 0.314 ns later, wanted 0.2 to 0.4

The chip's equivalence check ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be rst_n=0

4 Extra DRC rules and fill
==========================

The kit's extra DRC rules ran once on the release GDS, with the recipe
of ``make drc-extra`` in its own output folder: PASS, 3 of 3 items, no
marker, in 50 minutes (3,021 s). The 744 markers where the kit's bond pad
meets its I/O cell lie inside those black boxes and are not counted, as
in release 1.0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3019 s
   note: not counted: 744 markers inside black boxes, where a bond pad meets its I/O cell

The fill was extracted as grounded metal with the sign-off command's
extraction rules (``make fill-timing``, 561 s). Flat across both levels
the chip's worst setup slack falls from +0.276 to +0.269 ns at the slow
corner and its worst hold slack from +0.094 to +0.077 ns at the fast
corner, in both modes; the partition's falls from +0.245 to +0.239 ns
(setup) and +0.139 to +0.138 ns (hold). A hand bound from the kit's layer stack gives
-0.287 ns for setup and proves nothing either way. The fill stays in the
GDS only, and sign-off times the die without it.

5 What went unchecked
=====================

The notes of the release run that leave something unchecked or not
fully proved are listed with their reasons in the README, section 1.5.
The chip's equivalence check and the clock skew stay open (README,
section 1.4).
