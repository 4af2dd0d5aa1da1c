.. ------------------------------------------------------------------
.. 055_release_1_6.rst      Release 1.6 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 055: release 1.6, clean checkout
====================================

.. image:: images/054_chip_spares.png
   :width: 600

1 Run
=====

``a42808a`` is the release commit of release 1.6 (tag ``v1.6``). In a
fresh clone of it, with an empty build folder and an empty HOME, ``make
signoff`` as one call ran from 05:09 to 06:01 UTC on 15 cores and ended
with status 0 in 3,116 s. The kit's extra DRC rules ran beside it on the
build of run 054 (one more core at most). Both levels' final DEFs equal
those of run 054 by md5 (chip ``8522455288f5...``, partition
``97eba401b1bd...``), so the release layout is the one that run 054
recorded and that the extra rules, the fill estimate and the hand-off
views judged. The lines below are those of the release run.

.. code-block:: text

   signoff run signoff/atr_corr.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 288 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   signoff run signoff/atr_chip.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          26 of 26 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   make equiv-atr_chip
   Verdict: EQUIVALENT (exit 0)
   make checks
   PASS  setup/func/slow        worst slack 0.229 ns
   PASS  hold/func/fast         worst slack 0.095 ns
   PASS  chain 3   2378 flops, 2394 bits intact and in order
   PASS  netlist/chip_id            read da75, expected DA75
   CURRENT DENSITY PASS
   HOST QUEUE PASS
   RESBUF THAW PASS
   PPS BENCH PASS
   WEAK  reach                largest distance from a register to a spare flop 568 um, target 400 um

2 Runs beside it
================

These ran outside ``make signoff``, the first three on the build of run
054, whose layout the release run reproduced, and the proofs on the
release 1.6 RTL:

============================ ============================================== ======
Target                       Result                                         Time
============================ ============================================== ======
``make drc-extra``           ``PASS  drc  3 of 3 items passed``, the kit's  3,111 s
                             extra rules on the chip GDS
``make fill-timing``         ``FILL TIMING PASS``, flat setup +0.229 to     560 s
                             +0.213 ns, hold +0.095 to +0.099 ns
``make views views-check``   22 files, ``VIEWS CHECK PASS``, the bad case   53 s
                             failing on the dropped net
``make prove-mutants``       every proof passes, every control fails        886 s
============================ ============================================== ======

3 Not run
=========

The release run and CI ran on one machine of 15 cores; the release run's
time includes the extra rules beside it. The bench entries took 46 s at
the partition, above the 40 s guideline.
