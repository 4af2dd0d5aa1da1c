.. ------------------------------------------------------------------
.. 011_corr_first_signoff.rst      First whole sign-off run of atr_corr
.. ------------------------------------------------------------------

=========================================
Run 011: first whole sign-off of atr_corr
=========================================

.. image:: images/011_corr_cells.png
   :width: 600

1 Run
=====

The sign-off command ran once, whole, on the layout of run 010
(``final.def`` with SHA-256 ``b3a66293``, ``synth.v`` ``331e9a90``), with
six cores. It took 20 minutes and ended in ``SIGNOFF FAIL``, with 20
checks passed. The GDS was then streamed again without time stamps, so
that the same DEF always gives the same file (``6eac4cb7``), and drc and
lvs passed again on it in a run of those two checks alone.

2 Layout and timing
===================

Every check of the layout and of timing passed. The main figures are
given in the following table, with the flow's own figures from the
nominal extraction beside them.

==============================  =============  =============
Figure                          Sign-off       Flow
==============================  =============  =============
Setup slack, func, slow         +0.267 ns      +0.300 ns
Setup slack, func, typ          +0.594 ns      not timed
Setup slack, func, fast         +0.764 ns      +0.757 ns
Hold slack, func, fast          +0.131 ns      +0.117 ns
Hold slack, func, slow          +0.355 ns      +0.363 ns
Setup slack, shift, slow        +29.154 ns     +29.107 ns
Hold slack, shift, fast         +0.131 ns      +0.117 ns
Clock skew                      0.086 ns
Port register skew, slow        0.045 ns
Mean clock arrival, slow        1.023 ns
Clock slew at registers, typ    53.6 ps
Router violations               0              0
DRC markers (862 rules)         0
LVS                             9 of 9 items
Antenna violations              0              0
==============================  =============  =============

The flow's ECO stage, run without edits on sign-off's own parasitics,
read +0.268 ns of setup slack and +0.126 ns of hold slack. The latest
clock arrival there is 1.122 ns at the slow corner with maximum RC,
inside the 1.2 ns that the chip allows the partition. No ECO was needed.

3 Failures
==========

The checks that failed are listed in the following table with their
report lines. None of them comes from the layout.

============  ==================================================================
Check         Report line and cause
============  ==================================================================
bench         ``BENCH FAIL 10776 errors in run workload ... cycle 2291 ERROR
              register 02 bit 0: spi_miso 0 two cycles after the falling edge``.
              The chip testbench is not finished.
coverage      No run of the workload passes (same cause).
mutants       The workload fails with no mutant on (same cause).
gatesim       ``atr_resbuf.sv:466: Assertion failed`` at 5 ns, from every random
              start and from all ones, on both netlists. The assertion in the
              chip RTL fires during reset.
power, ir     ``the workload test=workload fails on the final netlist``, so
              neither was run.
structure     ``1 unread inputs ...: test_mode``. The partition holds no SRAM or
              reset bypass, so nothing inside reads the port.
record        ``runs/signoff.csv has no row for atr_corr``.
============  ==================================================================

4 Not checked
=============

The supply drop was not judged, because the power check had no
workload. The flow's estimate of run 010 (0.20% at 14.5 mW with every
net switching in a fifth of the cycles) stands in until the workload
runs. Density was not checked by the DRC run.
