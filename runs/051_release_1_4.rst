.. ------------------------------------------------------------------
.. 051_release_1_4.rst      Release 1.4 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 051: release 1.4, clean checkout
====================================

.. image:: images/049_chip_spares.png
   :width: 600

1 Run
=====

Release 1.4 was first built in a fresh clone of ``aba08ad``, the commit
of the recorded figures, with an empty build folder and an empty HOME,
on 15 cores: ``make signoff`` as one call, from 05:14 to 06:07 UTC,
ended with status 0 in 3,167 s. The kit's extra DRC rules (until 05:47)
and the fill estimate (until 05:28) of run 050 ran beside it in another
build folder. ``make views`` then wrote the views in 31 s, and ``make
views-check`` failed: every read-back of the partition stopped at its
parasitics with ``[ERROR STA-2200] get_property was given no object``.
The timer lists the 28 open outputs of the partition's spare gates as
unannotated drivers, and the read-back took the net of each such pin,
which the timer gives as NULL. The read-back now counts a driver pin
without a net apart and fails one that is not on a spare cell
(``5eb59e1``). On the first clone's views it then passed, with
``PASS spef/open_outputs 28 driver pins without a net, 0 of them not on
a spare cell``, and its bad case failed on the dropped net as it must.

``5eb59e1`` is the release commit. The release run was repeated on it
in a fresh clone with an empty build folder and an empty HOME:
``make signoff`` from 06:13 to 07:04 UTC, with no other run of the
project beside it, ended with status 0 in 3,022 s. The final DEFs of
both levels equal those of run 050 by md5, so the release layout is the
one that run 050 recorded and that the kit's extra DRC rules and the
fill estimate judged. ``make views`` and ``make views-check`` then
passed in 29 s (22 files in the manifest, ``VIEWS CHECK PASS``), and the
tag ``v1.4`` was set on ``5eb59e1``. The lines below are those of the
repeated run.

.. code-block:: text

   signoff run signoff/atr_corr.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   signoff run signoff/atr_chip.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          26 of 26 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   equivalence exit 0
   FIGURE flat_setup_slack_ns 0.335
   FIGURE flat_hold_slack_ns 0.104
   FIGURE clock_skew_ns 0.520
   HOST QUEUE PASS
   spare check of atr_chip: 14 passed, 0 failed
   make signoff status 0 in 3022 s

The chip's equivalence check proved the final netlist ("EQUIVALENT",
exit 0), and every project check passed: flat timing, scan shift through
the four chains (2,376 to 2,377 flops), the four-state run reading DA73
on the RTL and the final netlist, clock arrival and SRAM leads, current
density, IR share, routed bus slack, the host queue testbench and the
spare check of both levels, whose chip report again lists 84 registers
beyond 400 um of a spare flop as a weakness.

2 Tests
=======

The test figures of the repeated release run are given in the following
table.

=========================  ================  ================
Figure                     atr_chip          atr_corr
=========================  ================  ================
lines, branches            99.6%, 98.8%      99.4%, 99.2%
mutants caught, all        29 of 30          28 of 30
mutants caught, control    19 of 20          18 of 20
twelve runs, in all        39 s              39 s
=========================  ================  ================

In the first release run, beside other runs, the chip's twelve runs took
51 s and the sign-off command noted them as over 40 s. After CI, with no
other run going (load average 0.1), the bench check alone on the release
build (``signoff run signoff/LEVEL.toml --only lock,design,bench``) gave
29.6 s for the chip's twelve runs and 30.4 s for the partition's, 100 s
of wall time each with the testbench's build. Each run takes about 4 us
of CPU a cycle, so the time follows the cycles, as the following table
of the chip's runs gives (the simulator's own figures).

============  ==========  =========
Run           Cycles      CPU (s)
============  ==========  =========
workload      1,368,394   5.07
ahead_lists   1,257,981   4.85
ahead_loop    1,185,599   4.47
late_pass     931,555     3.77
settings      528,053     2.52
lags          470,665     1.95
reset         412,764     1.60
lookahead     389,479     1.54
fingers       378,095     1.45
ties          250,207     1.25
pps           238,128     1.06
adc_frame     15,784      0.08
all           7,426,704   29.63
============  ==========  =========

``.ci/run`` passed with an empty HOME in 651 s from a clean checkout of
``5eb59e1`` with an empty build folder, with no other run beside it.
