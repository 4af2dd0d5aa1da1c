.. ------------------------------------------------------------------
.. 030_chip_place.rst      Chip floorplan and placement on real views
.. ------------------------------------------------------------------

=====================================================
Run 030: chip floorplan and placement, real abstract
=====================================================

1 Run
=====

The chip level was synthesized from the RTL of commit 005b161 and taken
through the floorplan and placement stages of the make flow, with the
placed abstract of atr_corr (``LANES`` = 1, 1,589.76 x 279.72 um) in
place of the earlier hand-made box. The corners were slow and fast, with
the pad cells' own Liberty at both.

2 Floorplan
===========

The core follows from the synthesized area. Flops are counted at the
area of their scan twins, and the atr_corr box counts as a macro. The
figures are given in the following table.

================================  ==============
Figure                            Value
================================  ==============
standard cells (scan included)    608,662 um2
SRAMs and atr_corr                2,248,107 um2
core side                         2,358.72 um
die side                          3,084.48 um
starting utilization              51.3 %
spare height per channel row      262.05 um
================================  ==============

The core side is rounded up to whole steps of 30.24 um, which takes the
utilization from 52% to 51.3%. The narrower atr_corr box (280 um against
the 420 um of the first estimate) shortens row C, so both channel rows
get 262 um more than their least height.

.. image:: images/030_chip_place.png
   :width: 600

3 Placement
===========

Placement was timed with ideal clocks and placement parasitics at the
slow corner. The worst paths end in the residual buffer's staging
registers and in the canceller's product register:

.. code-block:: text

   u_resbuf.hydro1_low[5]$_DFF_PP0_/D     7.659    7.334    0.326 (MET)
   u_resbuf.hydro0_high[14]$_DFF_PP0_/D   7.714    7.384    0.330 (MET)
   u_cancel.product[29]$_DFF_PP0_/D       7.724    7.379    0.345 (MET)
   u_corr/bank_rd_data[53] (atr_corr)     7.326    6.932    0.394 (MET)

The figures before and after this run are given in the following table.

================================  ===============  ==============
Figure                            Placeholder box  Real abstract
================================  ===============  ==============
core side                         2,449.44 um      2,358.72 um
die side                          3,175.20 um      3,084.48 um
starting utilization              51.9 %           51.3 %
placed utilization                53.5 %           53.0 %
WNS, slow corner                  -0.21 ns         +0.322 ns
TNS, slow corner                  --               0.000 ns
hold before the tree              -0.699 ns        -0.702 ns
scan chains (chip + atr_corr)     --               4 x 2,328
================================  ===============  ==============

The limit for this stage was a WNS no worse than -0.42 ns. The hold
misses before the tree lie on the SRAM data inputs and are left to the
clock stage. The placed cell area in the stage summary also counts the
bond pads, pad fillers and corner cells, so the utilization above is the
placer's own figure.

4 Not checked
=============

The abstract of atr_corr is from its placed stage, without its clock
tree, so the slack at its ports is an estimate. Routing was not part of
this run.
