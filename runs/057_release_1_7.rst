.. ------------------------------------------------------------------
.. 057_release_1_7.rst      Release 1.7 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 057: release 1.7, clean checkout
====================================

.. image:: images/056_ring_corner.png
   :width: 400

1 Run
=====

``41e6921`` is the release commit of release 1.7 (tag ``v1.7``). In a
fresh clone of it, with an empty build folder and an empty HOME, ``make
signoff`` as one call ran from 02:46 to 03:47 UTC on 15 cores and ended
with status 0 in 3,645 s. For its first 16 minutes ``.ci/run`` ran
beside it in another clone of the same commit. Both levels' final DEFs
equal those of run 056 by md5 (chip ``c340ac9e17e4...``, partition
``97eba401b1bd...``), so the release layout is the one that run 056
recorded and that the extra DRC rules, the fill estimate and the
hand-off views judged. The lines below are those of the release run.

.. code-block:: text

   signoff run signoff/atr_corr.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 350 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   signoff run signoff/atr_chip.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 284 s
           note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  lvs          26 of 26 items passed, 1749 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   make equiv-atr_chip
   Verdict: EQUIVALENT (exit 0)
   make checks
   PASS  setup/func/slow        worst slack 0.254 ns
   PASS  hold/func/fast         worst slack 0.075 ns
   PASS  chain 3   2378 flops, 2394 bits intact and in order
   PASS  netlist/chip_id            read da75, expected DA75
   CURRENT DENSITY PASS
   BUS SLACK PASS
   RESBUF THAW PASS
   WEAK  reach                largest distance from a register to a spare flop 460 um, target 400 um
   PASS  TM2.bR  0 markers in atr_chip

2 Runs beside it
================

The following runs judged the same layout or commit. The first three
ran on the build of run 056, which the release run reproduced.

============================ ============================================== ======
Target                       Result                                         Time
============================ ============================================== ======
``make drc-extra``           ``PASS  drc  3 of 3 items passed``, the kit's  4,426 s
                             extra rules on the chip GDS
``make fill-timing``         ``FILL TIMING PASS``, flat setup +0.254 to     610 s
                             +0.180 ns, hold +0.075 to +0.081 ns
``make views views-check``   22 files, ``VIEWS CHECK PASS``, the bad case   48 s
                             failing on the dropped net
``.ci/run``                  status 0 on a clean clone of ``41e6921`` with  981 s
                             HOME unset, the TM2.bR bad case among the
                             checks-bad lines
============================ ============================================== ======

3 Not run
=========

``make prove-mutants`` was not run again: the RTL is that of release
1.6, on which it passed every proof. The bench entries took 44 s at the
partition and 67 s at the chip, above the 40 s guideline, with the
sign-off's other checks, and for the partition also CI, running beside
them.
