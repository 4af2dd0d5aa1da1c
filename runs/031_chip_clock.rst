.. ------------------------------------------------------------------
.. 031_chip_clock.rst      Chip clock trunk, tree and SRAM lead
.. ------------------------------------------------------------------

=============================================
Run 031: chip clock trunk, tree and SRAM lead
=============================================

1 Structure
===========

The root buffer ``u_clkrst.u_clk_root`` is placed at the core pin of the
``clk`` pad in the southwest corner. Four ``sg13g2_buf_16`` trunk
buffers at even steps of 295 um carry the clock up the west column to
the middle of the core, 20 um inside its west edge. The trunk nets have
a rule of double width and spacing and are kept out of every repair.
The last trunk net, the tap, feeds the tree of all registers, clock
gates, SRAM clock pins and the clock pin of atr_corr.

2 First attempt
===============

The tree was built from a list of nets: the tap, a separate branch for
the 16 SRAM clock pins, and the output of each of the 102 clock gates.
The tree builder then made one tree a net, with no bound on skew, and
built the gated trees after the tree that drives their gates, so their
insertion delay was never balanced against the ungated registers. The
builder's own summary of the tap's tree and of the SRAM branch read:

.. code-block:: text

   Latency 597.5 - 1494.3 ps, skew 896.8 ps   (clock_trunk_4, 1,945 sinks)
   Latency 984.7 - 1895.9 ps, skew 911.1 ps   (clock_macro, 16 sinks)

Hold repair then padded 2,878 endpoints with 5,574 buffers, and setup
failed by 2.08 ns on the late gated branches.

3 Fix
=====

The tree is built in one call from the tap, through the gates, with the
skew bound of 0.3 ns that the tool's tree step takes. The SRAM clock
pins stay in that tree, and after it each pin that leads the mean
register arrival by less than 0.2 ns is moved up to the net that feeds
its leaf buffer, as long as that net has fewer than 8 sinks. A leaf
buffer left without loads is removed. The constraints are read again
after the tree, then the design is repaired for setup at the slow
corner and for hold with 0.1 ns of margin at both corners.

4 Results
=========

The arrivals at the slow corner after repair, from the final run with
the routed views of atr_corr, are given in the following table.

=====================================  ===============  ===============
Figure                                 First attempt    Fixed tree
=====================================  ===============  ===============
chip registers, earliest to latest     1.81 to 5.04 ns  2.563 to 2.702 ns
SRAM clock pins                        4.14 to 5.04 ns  2.305 to 2.501 ns
SRAM lead on the register mean         -1.30 ns         0.14 to 0.34 ns
atr_corr clock pin                     --               1.696 ns
hold buffers                           5,574            696
WNS, slow corner                       -2.076 ns        +0.323 ns
worst hold, both corners               +0.100 ns        +0.100 ns
=====================================  ===============  ===============

The insertion delay from the pad is at most 2.70 ns against the limit
of 3.5 ns. The view of atr_corr gives an internal insertion delay of
about 0.85 ns at the 50 to 100 ps slew of the chip's tree, so its
registers see the clock at about 2.55 ns, between the SRAM pins and the
chip's registers. Over all of them the arrivals span about 0.40 ns,
inside the limit of 0.6 ns.

Fifteen of the sixteen SRAM clock pins lead by 0.20 to 0.34 ns. The write
clock ``u_bank0.u_mem/B_CLK`` leads by 0.14 ns, because the net above its
leaf already has 8 sinks. That port only writes, so no register captures
its outputs, and the bank read paths are timed on ``A_CLK``.

5 Not checked
=============

The skew across both levels rests on the Liberty view of atr_corr, not
on flat timing of both netlists. The lead of the bank clocks over the
read data registers inside atr_corr is an estimate for the same reason.
