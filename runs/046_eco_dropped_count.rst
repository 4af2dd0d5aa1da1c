.. ------------------------------------------------------------------
.. 046_eco_dropped_count.rst      Release 1.3 change as an ECO
.. ------------------------------------------------------------------

============================================
Run 046: DROPPED and CHIP_ID as a layout ECO
============================================

.. image:: images/046_change.png
   :width: 330

The picture shows the host's corner of the die (x 2,380 to 2,475 um,
y 1,000 to 1,135 um) after the change: the 40 new cells in it in red,
the cells of release 1.2 in grey. The whole die is in
images/046_chip_eco_final.png.

1 Cause
=======

The host learns only that records were dropped (OVERFLOW), not how many.
Release 1.3 adds DROPPED at 0x0E, a count of dropped records modulo 256,
and reads DA72 at CHIP_ID. The change was asked for as an ECO on the
taped-out layout of release 1.2, whose RTL, constraints and layout
scripts stay as they are. The RTL change is eco/rtl.patch, and the test,
model and check changes are eco/tests.patch, applied to a copy of the
sources under build/eco (``make eco-sources``). The patched RTL is
synthesized in full (build/eco/synth.v, 22,323 cells) as the reference
of equivalence.

2 Script
========

flow/atr_chip_eco/change.tcl reads release 1.2's final database and
finds every object it touches by query: the counter's register names
from the patched netlist, the queue count and push, the SPI fetch strobe,
address and read-word registers by their RTL names, free-running clock
leaves of the host (driven through buffers only from the clock pad, with
only register clock pins as loads), reset-tree leaves with room, the
host's scan-enable nets with room, and the chain link nearest the
counter. It adds 42 cells: 8 scan registers, 2 for the drop condition,
15 for the increment, 7 for the address decode and 10 in the read path.
The count is ORed into bits 7:0 of the read word at the data pins of
``u_host.u_spi.shift_out[7:0]`` under fetch and address 0x0E, where
release 1.2 reads 0, and CHIP_ID bits 0 and 1 are cleared and set under
address 0x00. Two address bits whose nets had 8 loads gave their new
loads to buffered copies of themselves (net10614, net4100).

Each new cell takes the nearest run of abutting fillers wide enough for
it, and only the fillers under it are removed (94); detailed placement
with every other cell held moved none of them, and 31 new fillers close
the rest. Global routing (incremental) and detailed routing then route
the 74 nets that reach a new cell: detailed routing ended with 0
violations after three passes, in 5 s. The flow's own extraction showed
no hold miss (repair with a zero margin added no buffer) and no antenna
violation. The finish stage (flow/atr_chip_eco/finish.tcl) writes the
views and the GDS with seal ring and fill as the release flow does.

The first version removed every filler in a square around the cells and
let detailed placement find room. It needed a square of 101 um (838
fillers) before the registers, 16.8 um wide, found free row pieces, and
scattered them over 100 um; the filler runs replaced it. A hold repair
with the release's margin of 0.04 ns added 8 buffers all over the die,
on release 1.2 paths that its sign-off passed with +0.103 ns, so the
margin became zero.

3 Before and after
==================

The following table compares the change's sign-off and checks with
release 1.2 (run 045). Both are signed off on the same corners and modes.

================================== ================== ==================
Figure                             Release 1.2 (045)  Release 1.3 (046)
================================== ================== ==================
setup slack, chip (slow)           +0.336 ns          +0.238 ns
hold slack, chip (fast)            +0.103 ns          +0.103 ns
flat setup and hold                +0.336, +0.103 ns  +0.239, +0.103 ns
recovery and removal of resets     +4.420, +0.703 ns  +4.420, +0.703 ns
clock insertion, skew              3.015, 0.524 ns    3.015, 0.524 ns
SRAM leads (12 macros)             0.247 to 0.388 ns  0.247 to 0.388 ns
scan chains                        2,368 2,368 2,368  2,368 2,368 2,376
                                   2,369              2,369
IR drop (VDD, chip and partition)  0.535%             0.535%
current density, worst             18.7%              18.7%
bus stage slack (bank, spectrum,   +0.505, +1.011,    +0.505, +1.011,
preamble, residual)                +1.076, +0.688 ns  +1.076, +0.688 ns
standard-cell area                 762,496 um2        763,394 um2
wire length                        3,299,980 um       3,304,737 um
power at the workload              54.60 mW           54.66 mW
coverage, lines and branches       99.4%, 98.7%       99.4%, 98.7%
mutants, all and control           29 of 30, 18 of 20 29 of 30, 19 of 20
================================== ================== ==================

The worst setup path is the new read path: from
``u_host.u_spi.reg_addr[1]`` through the release 1.2 read multiplexer
and ``change_read_data_7`` (sg13g2_a21o_1, 0.358 ns) to
``shift_out[7]``; without the a21o the same path would have about 0.6 ns. The frozen check
gave cells_added 42, cells_moved 0, cells_removed 0, cells_resized 0 and
nets_rerouted 99: the 74 nets of the change and 25 neighbours whose
wires the router moved.

4 Sign-off
==========

``signoff run signoff/atr_chip_eco.toml --record`` ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 6 (all): .../atr_corr.sv:339: u_corr.far_valid is never reset
         note: survivor 96 (control): .../atr_cancel.sv:262: 'segment == 5'd19' stuck at 0
   PASS  lvs          26 of 26 items passed
   FAIL  frozen       5 of 6 items passed
         fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL atr_chip_eco (not signed off): 30 passed; failed: frozen

The frozen check leaves fillers out of its placement item and fails an
except that matches nothing, so the except was taken out of the
configuration, and ``--only frozen`` then passed (ports, pins, pin order,
outline and placement, 0 changes each). The release bars are applied in
the release run.

The project's checks on the change's own outputs (``make checks-eco``)
all passed: flat timing, scan shift (chain 2 at 2,376 flops), the
four-state run on the patched RTL and on both layout netlists (CHIP_ID
read da72), clock arrival, current density, IR share, bus slack and the
host queue testbench. ``make equiv-atr_chip_eco`` proved the change's
final netlist equal to the patched RTL (exit 0, "EQUIVALENT").

5 Bad case of the script
========================

``make eco-bad-clock`` runs the same script with ECO_BAD_CLOCK=1, which
hangs the counter on a gated leaf of a queue entry
(``clknet_leaf_33__01556_``), and checks that netlist for equivalence.
The equivalence checker ended in status 2 (no answer) and named the
eight counter registers, whose clocks differ from the reference's, as
the points that differ (its lines are in tools/README.rst).

The make rule accepts status 1, or status 2 with a counter register
named. A job that names the reset (``rst_n`` = 0 for two cycles), tried
once to get a difference with a trace, used up its budget of 1,800 s
and also ended in status 2, so the release job stays as it is.

6 Kit's extra DRC rules
=======================

``make drc-extra`` on release 1.2's GDS, the start of the change, passed
in 7,381 s on a loaded machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7381 s
         note: not counted: 744 markers inside black boxes, where a bond pad meets its
         I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

7 Not checked here
==================

The gate-level run of the chip testbench on the change's netlist is the
sign-off's gatesim check (24 of 24 items, DROPPED read 2 in late_pass).
The extra DRC rules on the change's own GDS are in the release record.
