.. ------------------------------------------------------------------
.. 048_release_1_3.rst      Release 1.3 from a clean checkout
.. ------------------------------------------------------------------

====================================
Run 048: release 1.3, clean checkout
====================================

.. image:: images/046_chip_eco_final.png
   :width: 600

1 Run
=====

Release 1.3 is commit ``e8e1aff`` (tag ``v1.3``). It was cloned fresh into a new folder
with an empty build folder, and ``make signoff`` was started there as one
call at 22:06 with an empty HOME, on 15 cores shared with the kit's extra
DRC run of the change (section 3). The call builds the partition and the
release 1.2 chip from their sources to GDS, runs their sign-off with the
release bars, the chip's equivalence check and the project's checks, then
builds the change on release 1.2's final layout and runs its sign-off
with the release bars, its equivalence check and its checks.

Every layout of the run is the same as the one signed off before: the
final DEF of the partition and of the release 1.2 chip equal those of
run 045 (md5 ``19dc1f11`` and ``cfec8f2d``), and the change's final DEF
equals that of run 046 (md5 ``e1459aeb``). The GDS files differ in their
header dates only.

2 Sign-off
==========

The call ended with status 0 at 00:54, after 10,054 s (2 hours 48
minutes). Its steps ended as follows, in order.

.. code-block:: text

   signoff run signoff/atr_corr.toml --release
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS atr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   signoff run signoff/atr_chip.toml --release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip: 31 passed; not applicable: frozen, rebuilt, faults
   make equiv-atr_chip: equivalence exit 0
   make checks: FLAT TIMING, SCAN SHIFT, KNOWN OUTPUTS (rtl, netlist), CLOCK ARRIVAL,
                CURRENT DENSITY, IR SHARE, BUS SLACK, HOST QUEUE: all PASS
   signoff run signoff/atr_chip_eco.toml --release
   PASS  frozen       5 of 5 items passed, 369 s
   PASS  drc          3 of 3 items passed, 2880 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atr_chip_eco: 32 passed; not applicable: rebuilt, faults
   make equiv-atr_chip_eco: equivalence exit 0
   make checks-eco: FLAT TIMING (+0.239, +0.103 ns), SCAN SHIFT (2,368 2,368 2,376 2,369),
                KNOWN OUTPUTS (rtl, netlist), CLOCK ARRIVAL (3.015 ns, skew 0.524 ns),
                CURRENT DENSITY (18.7%), IR SHARE (0.535%), BUS SLACK (+0.505, +1.011,
                +1.076, +0.688 ns), HOST QUEUE: all PASS

The change's figures equal those of run 046 (setup +0.238 ns, hold
+0.103 ns), as its layout does.

The partition's mutant check gave 27 of 30 and 16 of 20 with survivors
0, 12 and 18 (all) and 95, 99, 102 and 108 (control), and the chip's 29
of 30 and 18 of 20 with survivors 6 (all) and 96 and 99 (control), as in
run 047.

3 Kit's extra DRC rules on the change
=====================================

``make drc-extra-eco`` ran the kit's extra rules on the change's GDS of
run 046, whose DEF equals this run's, beside this run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5378 s
         note: not counted: 744 markers inside black boxes, where a bond pad meets its
         I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 744 markers are the same as on release 1.2's GDS (run 046).

4 Views
=======

``make views-eco`` and ``make views-eco-check`` ran in this build after
the call: 22 files in the manifest, every view read back, and each
Liberty agreed with its routed netlist within 0.010 ns at the ports
compared (130 of atr_corr, 25 of atr_chip, at each corner): VIEWS CHECK
PASS.

5 CI
====

``env HOME= bash .ci/run`` passed in 1,194 s (20 minutes) from a clean
checkout of ``2c351f4`` with an empty build folder, beside the other
runs; the release commit adds the look-ahead cases of run 047 and
documents.
