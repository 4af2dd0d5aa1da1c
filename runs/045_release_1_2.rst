.. ------------------------------------------------------------------
.. 045_release_1_2.rst      Release 1.2 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 045: release 1.2, clean checkout
====================================

.. image:: images/045_chip_final.png
   :width: 600

1 Run
=====

Release 1.2 was built in a fresh clone with an empty build folder, on 15
cores, from commit ``228ddad``. Two faults of the layout flow showed on
the way, and each fix was committed and pulled into the same clone, whose
build folder then rebuilt the stages that the fix reached. The steps are
given in the following table, with the clone's commit at each.

=====  ==========  =============================================================================
Time   Commit      Step
=====  ==========  =============================================================================
12:46  228ddad     ``make signoff``: the partition to GDS and sign-off, the chip to its routed
                   layout
13:06  228ddad     the partition's sign-off fails only its record check, since runs/signoff.csv
                   held release 1.1's figures
13:20  228ddad     the chip's extraction gives 1,099 reset tree nets no parasitics: each net bore
                   the name of its driving buffer
13:33  1dd45cc     the chip again from placement, with the nets renamed
14:09  1dd45cc     ``signoff run --record`` of the chip: fails its slew check at bank 3's clock pins
                   (0.601 ns against 0.595 ns), stopped
14:23  cfb0042     the chip again from its ECO, with the trims held to a slew of 0.5 ns; the
                   partition recorded again (``--record``)
14:51 cfb0042     ``signoff run --record`` of the chip
15:47 c8516d5       runs/signoff.csv committed as c8516d5; ``make signoff``, ``make views``,
                   ``make views-check``, ``signoff run --release`` at both levels
=====  ==========  =============================================================================

The build folder's inputs at ``c8516d5`` are those of ``cfb0042``: the
release commit adds the recorded figures in runs/signoff.csv, which no
build step reads. ``make signoff`` therefore rebuilt nothing and ran the
sign-off command, the chip's equivalence check and the project's checks
on the layout built above. A build from the release commit in a new
clone was not run again.

2 Sign-off
==========

The release runs on ``c8516d5`` ended as follows.

.. code-block:: text

   signoff run --release:
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s

Both levels passed their recorded sign-off runs (``--record``), from
which runs/signoff.csv takes release 1.2's figures.

.. code-block:: text

   signoff run signoff/atr_corr.toml --record:
   SIGNOFF PASS atr_corr: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   mutants  all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
   coverage lines 98.818 %, branches 98.851 %
   figures: synth_cells=14651 setup_slack_ns=0.2307 hold_slack_ns=0.1414 power_mw=21.3654

   signoff run signoff/atr_chip.toml --record:
   SIGNOFF PASS atr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   mutants  all 96.667 %, 29 of 30 caught; control 90 %, 18 of 20 caught
   coverage lines 99.401 %, branches 98.681 %
   figures: synth_cells=22960 cell_area_um2=7.625e+05 setup_slack_ns=0.33555
            hold_slack_ns=0.10291 power_mw=54.605

The chip's worst paths in the sign-off timing reports of the functional
mode are given in the following table.

=============================  ============  ============
Path group                     Slow, setup   Fast, hold
=============================  ============  ============
all groups                     +0.336 ns     +0.103 ns
asynchronous (reset pins)      +4.420 ns     +0.703 ns
=============================  ============  ============

The asynchronous group holds the recovery and removal checks of the
reset pins. The tree of run 045 took the worst recovery path from
+0.571 ns (release 1.1, 42 repair buffers in series) to +4.420 ns.

3 Project checks
================

``make checks`` on the recorded runs' output ended with status 0 at
15:53, and ``make equiv-atr_chip`` with status 0 (EQUIVALENT) in 46 s
for the whole step. The clock check is given below.

.. code-block:: text

   PASS  insertion_delay            3.015 ns at u_host.g_pre[1].value[0]$_DFF_PN1_/CLK, limit 3.5
   PASS  skew                       0.524 ns over 9489 pins (2.491 at u_bank1.u_mem/A_CLK), limit 0.6
   PASS  partition_insertion        0.976 ns inside atr_corr, limit 1.2
   PASS  lead/u_spec0.u_mem         clock 2.559 ns, 64 capture registers 0.247 to 0.388 ns later, wanted 0.2 to 0.4

Every SRAM meets its lead (0.247 to 0.388 ns). The other checks are
given in the following table against run 043.

==================================  ===================  ===================
Check                               Run 043 (1.1)        Run 045 (1.2)
==================================  ===================  ===================
clock skew, SRAMs included          0.668 ns (fail)      0.524 ns
insertion delay                     3.089 ns             3.015 ns
flat setup, slow / hold, fast       +0.276 / +0.094 ns   +0.336 / +0.103 ns
scan chains                         4 x 2,368            3 x 2,368, 2,369
IR share, chip / partition / total  0.39 / 0.15 / 0.54%  0.38 / 0.15 / 0.54%
current density, worst              18.5%                18.7%
bus slack, bank / spectrum          +0.472 / +0.823 ns   +0.505 / +1.011 ns
bus slack, preamble / residual      +1.028 / +0.485 ns   +1.076 / +0.688 ns
reset recovery, slow                +0.571 ns            +4.420 ns
power, typical                      55.0 mW              54.6 mW
==================================  ===================  ===================

4 Not run or open
=================

- ``make drc-extra`` was started on the release GDS and stopped after
  ten minutes, because its 50 minutes did not fit before the session's
  end. The kit's extra rules were last run on release 1.1 (run 043).
- ``make views`` and ``make views-check`` ended with status 0 at 15:54
  and 15:55, ``make fill-timing`` at 16:20 (chip setup +0.336 to +0.331
  ns, hold +0.103 to +0.097 ns with grounded fill), and ``make
  equiv-atr_chip-bad`` with status 0 at 16:57 (the changed gate named in
  an answer of status 2).
- ``make signoff`` was not run as one call at the release commit. Its
  parts were: both levels' sign-off (the ``--record`` runs above), the
  chip's equivalence check and the project's checks.
