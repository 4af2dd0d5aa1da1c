.. ------------------------------------------------------------------
.. 049_release_1_4_spares.rst      Release 1.4 spare islands and budgets
.. ------------------------------------------------------------------

=============================================
Run 049: release 1.4 spare islands and budget
=============================================

.. image:: images/049_chip_spares.png
   :width: 600

The picture shows the chip's final placement with the spare islands in
red and the revision cells in blue, each drawn larger than it is so that
it shows at this scale. The two full islands stand under the blue mark
of the revision cells, by the SPI shift register in the host's column.
The partition's four islands on its centre row are in
images/049_corr_spares.png.

1 Run
=====

Both levels were built from RTL in the release 1.2 floorplan with the
release 1.3 function folded into the RTL, CHIP_ID DA73 from the revision
cells, and the spare islands made by the place stage after global
placement (flow/lib/spares.tcl). The layout scripts are those of
``b304a88`` (``f4300bf`` changes only a comment), and the chip took about
20 minutes from synthesis to GDS on four threads a stage. The chip was built first with ten reduced islands, and
then with sixteen from the same partition, which is the layout that run
050 signs off.

2 Budgets
=========

The floorplan of each level counts the planned islands with the
function's cells, flops at the area of their scan twins. The figures
are given in the following table against release 1.2's floorplan (run
045, as printed by its floorplan stage).

=================================  ===============  ===================
Figure                             Release 1.2      Release 1.4
=================================  ===============  ===================
chip cells with flops as scan      n/a              615,814 um2
chip spare islands                 none             3,114 um2
chip starting utilization          51.94%           51.96% (at most 52%)
chip share left under 52%          3,338 um2        1,978 um2
partition rows                     76               76
partition spare islands            none             624 um2
partition starting utilization     54.9%            54.99% (at most 55%)
partition share left under 55%     672 um2          48 um2
=================================  ===============  ===================

The release 1.3 cells and the 16 revision tie cells took less of the
chip's share than the plan allowed for (about 1,020 um2). Synthesis of
release 1.4's RTL came out smaller than release 1.2's, so 5,092 um2 was
left for spares, not 2,300 um2.

3 Island placement
==================

The first chip layout had two full and ten reduced islands (2,177 um2,
51.95%). Its spare report passed every item but gave the reach as a
weakness: 617 of 7,420 registers lay more than 400 um from a spare flop,
the farthest 890 um (``u_host.u_pps.u_pps_sync.stage1``, by the PPS pad).
Six more reduced islands fit the share with about 2,000 um2 kept for
synthesis to vary, and the second layout took them.

.. code-block:: text

   ten reduced islands:
   WEAK  reach                largest distance from a register to a spare flop 890 um, target 400 um
         617 of 7420 registers beyond 400 um
   sixteen reduced islands:
   PASS  start_recomputed     51.96% with the placed spares, at most 52%, 1978 um2 to spare
   WEAK  reach                largest distance from a register to a spare flop 663 um, target 400 um
         84 of 7420 registers beyond 400 um

The place stage puts one reduced island at the register centroid of
each unit without a full island, then places the rest where a register
is farthest from any spare flop, and moves the centres twenty times to
the point of least largest distance to the registers nearest them. An
island then takes the nearest stack of free rows outside the 30 um bands
along every macro edge with pins. Two faults of the first version were
mended on the way. The full island's cells were packed in order and ran
past its three rows, so the cells now go widest first to the emptiest
row. The revision cells, held next to the shift register, were still
members of the host's column group, whose region they left, and the
placement check failed (``DPL-0008 Region placement check failed
(16)``). They now leave the group.

4 Open extractor and the partition's net703
===========================================

The partition's extraction for its timing views failed at once:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 29 s
           fail slow_1p08V_125C: 1 of 18560 loaded nets have no or partial parasitics (unrouted or open?): net703

The net is routed and whole: the router reports no violation, and the
layout tool's own extraction joins all eight pins. The open extractor,
read with the same DEF, gives two networks that never meet. Five Metal2
paths of the net meet at the Metal1 via of an inverter input, and the
DEF writes the path that starts there before any path that reaches the
point. The open reader joins a path only at its first point, so that
path stayed apart. Rerouting the net alone gave the same wires three
times, since the router's choice does not change. Writing the same paths
in the order of a walk over the wires, each starting at a point already
reached, joined the net, with the same total capacitance and resistance
over all nets. The finish stage of both levels now extracts its DEF in
the open tool (flow/lib/split_nets.tcl), writes any net that it finds
split again in walk order (scripts/order_def_wires.py) and fails if one
stays split. In this run it found net703 in the partition and no net at
the chip.

5 Checks
========

``make check-spares`` on the placed layouts of both levels, the chip
with sixteen reduced islands:

.. code-block:: text

   atr_corr: spare check of atr_corr: 13 passed, 0 failed
   PASS  start_recomputed     54.99% with the placed spares, at most 55%, 48 um2 to spare
   PASS  reach                largest distance from a register to a spare flop 333 um, target 400 um
   atr_chip: spare check of atr_chip: 14 passed, 0 failed
   PASS  full_island_reach    0 full islands beyond 100 um of the shift register
   PASS  revision_cells       16 cells, 16 wanted, 0 faulty bits
   PASS  spare_flops          20 spare flops, 0 faults

The chip's lines are those of the spare report of the release 1.4 build
of ``5eb59e1`` (run 051), whose place stage is this layout, and release
1.4's check gives the same lines on a copy of that build. It counts 20
spare flops, two in each full island and one in each of the sixteen
reduced ones. The first layout, with ten reduced islands, had 14.

The spare flops join the chains like the function's flops, so the chains
stay within one flop: 2,376, 2,376, 2,376 and 2,377 flops (spread
0.0%, release 1.2: 2,368 on each and a spread of 0.3% in release 1.3).
The chip's equivalence job proves the final netlist of the first layout
(ten reduced islands) with exit 0 and 935 cells of the candidate that
only load a net let off, and its bad case ends in status 1 at
``adc_cnv``.

6 Stages
========

The stage summaries of the layout with sixteen reduced islands are
given in the following table (placed figures before global routing,
hold with ideal clocks before the tree).

============  ========  ========  =======  ===========  ===========
Stage         WNS (ns)  Hold      Cells    Spare cells  Utilization
============  ========  ========  =======  ===========  ===========
corr place    +0.352    -0.365    16,887   44           58.5%
corr finish   +0.321    +0.120    18,544   44           62.6%
chip place    +0.321    -0.692    30,091   222          58.2%
chip clock    +0.331    +0.100    33,689   222          59.3%
chip route    +0.321    +0.124    37,262   222          59.7%
chip retrim   +0.321    +0.087    37,358   222          59.8%
============  ========  ========  =======  ===========  ===========

The cell counts leave the spare cells out, which the next column gives.
