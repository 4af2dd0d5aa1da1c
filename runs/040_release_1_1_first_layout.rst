.. ------------------------------------------------------------------
.. 040_release_1_1_first_layout.rst      First release 1.1 synthesis and layout
.. ------------------------------------------------------------------

=====================================================================
Run 040: release 1.1, first synthesis, floorplan and layout
=====================================================================

1 Run
=====

The look-ahead cancellation of release 1.1 was synthesized and laid out
at commit ``474cb35`` in a separate clone with its own build folder:
``make atr_corr-abstract``, ``make atr_chip-gds``, the sign-off command
at both levels and ``make checks``. The chip's core side is fixed at
release 1.0's 78 steps (2,358.72 um), so the die, the pad ring and the
macro rows are those of release 1.0 and the starting utilization is a
result. This is the first of the attempts on the 52% starting
utilization of the core (cells of both levels at their scan twins'
area, the partition's box and the SRAMs over the core, from the chip's
floorplan script).

2 Size
======

The cell counts and areas of the first synthesis are given in the
following table. Area is that of the floorplan scripts, with every flop
at its scan twin's area.

========================  ============  ============  =============
Item                      Release 1.0   Run 040       Difference
========================  ============  ============  =============
atr_corr cells            13,603        15,002        +1,399
atr_corr area (um2)       237,247       254,281       +17,034
atr_corr rows at 55%      73            78            +5
atr_chip cells            22,173        23,869        +1,696
atr_chip cell area (um2)  605,583       638,148       +32,565
macros with box (um2)     2,254,117     2,284,163     +30,046
starting utilization      51.4%         52.53%        +1.13 points
========================  ============  ============  =============

The core's share at 52% is 2,893,051 um2, and the run needs 29,260 um2
more. The partition's look-ahead list adds 17,034 um2 of cells, but its
box grows by five rows of 6,009 um2, because the box is sized at 55%
utilization. The chip level adds 32,565 um2, of which the RAKE and the
canceller take about 30,160 (the 220-bit store alone about 14,000). The
floorplan prints the shortfall:

.. code-block:: text

   starting utilization 52.53%, at most 52%
   WARNING the cells need 29260 um2 more than the core's share
   cells 638148 um2 (7613 flops), macros 2284163 um2

3 Layout and sign-off
=====================

The layout was carried through to GDS and sign-off to see what the
larger design does to timing, the clock and the buses. Both levels met
timing at every stage, and every check of the sign-off command passed at
both levels except those that the run late_pass (then failing, changed in
``ddfd3b0``), the pending row of the run lookahead and the record of the
release 1.0 figures failed. The project's checks all passed, and the
clock lead of every SRAM was met, including banks 0 and 3, which release
1.0 left short.

==================================  ==============  ==============
Figure                              Release 1.0     Run 040
==================================  ==============  ==============
atr_corr setup, hold (ns)           +0.311/+0.143   +0.361/+0.136
atr_chip setup, hold (ns)           +0.294/+0.098   +0.315/+0.095
chip placed utilization             n/a             58.7%
clock insertion, skew (ns)          2.984/0.537     2.872/0.503
partition insertion (ns)            1.006           0.934
SRAMs with the clock lead met       10 of 12        12 of 12
bus slack bank/spectrum (ns)        0.342/0.294     0.464/0.904
bus slack preamble/residual (ns)    1.034/0.388     0.952/0.341
power (mW)                          58.3            59.1
pass cycles (workload)              411,628         418,760
==================================  ==============  ==============

4 Outcome
=========

The layout closes with the larger design, but the starting utilization
misses 52% by 0.53 points. Run 041 takes the area back.
