.. ------------------------------------------------------------------
.. 056_release_1_7.rst      Release 1.7, core ring loops 5 um apart
.. ------------------------------------------------------------------

===========================================================
Run 056: release 1.7, the chip's core ring loops 5 um apart
===========================================================

.. image:: images/056_ring_corner.png
   :width: 400

The picture shows the south-west corner of the core ring in the chip GDS
of this run, from (300, 300) to (420, 420) um: TopMetal2 in orange,
TopMetal1 in blue. The two loops are the L-shaped pairs at the lower
left, 10 um wide and 5 um apart. The picture below is the same window of
release 1.6's layout, with the loops 4 um apart.

.. image:: images/056_ring_corner_1_6.png
   :width: 400

Both were drawn with ``klayout -zz -r scripts/picture_ring.py -rd
gds=build/atr_chip/final.gds -rd top=atr_chip -rd window="300 300 420
420" -rd pixels=400``.

1 Cause
=======

The core ring's two loops are 10 um lines, TopMetal2 along the south
and north sides and TopMetal1 along the west and east sides. In release
1.6 they stood 4 um apart (``ring_spacing`` in flow/atr_chip/setup.tcl).
The kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than
5.0 um over a parallel run of more than 50 um, so each of the two
TopMetal2 gaps, 2,387 um long, broke it once. The kit's KLayout deck,
which the sign-off command runs with its recommended rules on, reported
neither: run on release 1.6's chip GDS with its TopMetal2 table alone,
flat and with the recommended rules on, it executed TM2.bR and wrote no
marker (541 s), and it wrote none on the bad case's bars either, where a
10 um bar stands 4 um from another over 100 um.

2 Fix
=====

The loops stand 5 um apart (``0afca75``), and the outer loop moves 1 um
outward, to 13.9 um from the pads' inner edge. Nothing else of the
floorplan changed. The partition is not affected: its final DEF equals
run 054's by md5 (``97eba401b1bd...``). The chip was laid out again from
its floorplan. Its global placement came out different from release
1.6's, although only the ring changed in the floorplan, so the chip's
cells, buffers and wires differ (final DEF ``c340ac9e17e4...``). The
route stage's repair on routed parasitics inserts about 2,200 hold
buffers in its first round and keeps the round only if it gains more
than it costs. Release 1.6's round was undone (hold slack +0.069 ns
before and after it, in the layout tool's own extraction), and this
run's was kept (+0.067 to +0.117 ns), so the final layout holds 5,976
sg13g2_buf_1 against 3,621 and 13,366 um2 more cell area.

``make check-tm2-space`` states the rule with its own KLayout script
(test plan, TopMetal2 space beside wide lines) and runs on the chip's
final GDS in ``make checks``:

.. code-block:: text

   release 1.6 layout (final DEF 8522455288f5...)
   FAIL  TM2.bR  2 markers in atr_chip: (1542.24, 346.88) (1542.24, 2737.60)
   TM2.bR: 4524 TopMetal2 polygons, 253 wide parts, 2 short gaps, 2 markers

   this run
   PASS  TM2.bR  0 markers in atr_chip
   TM2.bR: 4524 TopMetal2 polygons, 253 wide parts, 0 short gaps, 0 markers

   bad case (make checks-bad)
   FAIL  TM2.bR  1 markers in tm2_pairs: (50.00, 12.00)
   PASS  tm2_space failed its bad case on the expected item

3 Sign-off
==========

The layout was built with four threads from an empty build folder in a
worktree holding ``cc59d5d`` with the ring spacing changed, whose layout
inputs have the same content as ``0afca75``. The worktree was then
checked out at ``0afca75``, and ``make`` re-ran no stage, since the
stages compare the content of their inputs. The sign-off ran there with
``--record`` at both levels, then ``make equiv-atr_chip`` and ``make
checks``:

.. code-block:: text

   signoff run signoff/atr_corr.toml --record
   PASS  bench        15 of 15 items passed, 447 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS atr_corr: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   signoff run signoff/atr_chip.toml --record
   PASS  drc          3 of 3 items passed, 1655 s
           note: not counted: 744 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 1772 s
   figures: cell_area_um2=7.6386e+05 wire_length_um=3.314e+06 power_mw=54.98
            setup_slack_ns=0.25422 hold_slack_ns=0.074992
   SIGNOFF PASS atr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   make equiv-atr_chip
   Verdict: EQUIVALENT (exit 0)
   make checks
   PASS  setup/func/slow        worst slack 0.254 ns
   PASS  hold/func/fast         worst slack 0.075 ns
   PASS  skew                       0.506 ns over 9522 pins (2.335 at u_bank3.u_mem/A_CLK), limit 0.6
   PASS  total/VDD             0.543 %, at most 3.0 %
   WEAK  reach                largest distance from a register to a spare flop 460 um, target 400 um
   PASS  TM2.bR  0 markers in atr_chip

The bench, coverage, mutants and gatesim checks ran on the unchanged RTL
and testbench, with the same results as run 054: chip mutants 29 of 30
and 19 of 20, partition 28 of 30 and 19 of 20.

4 Before and after
==================

The figures of release 1.6 (run 054) and release 1.7 (this run) are given
in the following table.

=================================== ===================== =====================
Figure                              Release 1.6 (run 054) Release 1.7 (run 056)
=================================== ===================== =====================
TM2.bR markers                      2                     0
core ring loop spacing              4 um                  5 um
setup slack, chip, partition        +0.229, +0.200 ns     +0.254, +0.200 ns
hold slack, chip, partition         +0.094, +0.135 ns     +0.075, +0.135 ns
flat setup, hold                    +0.229, +0.095 ns     +0.254, +0.075 ns
clock insertion, skew               2.913, 0.484 ns       2.841, 0.506 ns
SRAM clock lead                     0.233 to 0.363 ns     0.219 to 0.375 ns
recovery (slow), removal (fast)     +4.696, +0.687 ns     +4.889, +0.665 ns
IR drop, total VDD                  0.54%                 0.54%
chip cell area                      750,498 um2           763,864 um2
chip wire length                    3,269,340 um          3,314,030 um
worst bus stage (bank read data)    +0.270 ns             +0.286 ns
power at the workload               55.00 mW              54.98 mW
spare reach at the chip             83 beyond, 568 um     51 beyond, 460 um
=================================== ===================== =====================

The chip's worst setup path is now the 2.0 ns bound from ``pps`` into its
synchronizer (+0.254 ns), and its worst hold path the station's write
enable into ``u_pre0.u_mem/A_WEN`` (+0.075 ns at the fast corner).

5 Not run or open
=================

The release run of release 1.7 from a clean checkout had not run when
this record was written. Beside and after the sign-off, on the same
build: ``make drc-extra`` passed (the kit's extra rules, 4,426 s with
the sign-off running beside it), ``make fill-timing`` passed (flat setup
+0.254 to +0.180 ns with the fill, hold +0.075 to +0.081 ns, 610 s), and
``make views views-check views-check-bad`` passed (22 files, 48 s). Only
TM2.bR among the deck's recommended rules was tried on a bad input. The
bench entries took 51 s at the partition and 52 s at the chip, above the
40 s guideline, with the kit's extra rules running beside them.
