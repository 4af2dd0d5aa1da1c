.. ------------------------------------------------------------------
.. 001_first_synthesis.rst      First synthesis and the lane count
.. ------------------------------------------------------------------

=====================================
Run 001: first synthesis, lane count
=====================================

Both levels were synthesized at full size, with every unit and all twelve
macros, at the slow corner and 8.333 ns, with the team's synthesis script
(registers kept one to one with the RTL). atr_corr was synthesized at
both values of ``LANES``, and the chip level with atr_corr as a black box.
The counts are given in the following table (commit 69a5ff5, RTL of that
commit).

=============================== ========== ============ ===============
Netlist                         Cells      Registers    Estimated slack
=============================== ========== ============ ===============
atr_corr, LANES = 2             21,995     2,474        +0.008 ns
atr_corr, LANES = 1             13,510     2,000        +0.007 ns
atr_chip, atr_corr black box    29,514     7,287        -0.21 ns
total, LANES = 2                51,509
total, LANES = 1                43,024
=============================== ========== ============ ===============

The sizing rule of the specification sets ``LANES`` to the value whose
total is nearest 32,000. The total at one lane lies 11,024 away and the
total at two lanes 19,509, so ``LANES`` is set to 1 in the RTL. The
chip level needs 2.1 times its planned 14,000 cells, mostly in the RAKE
and canceller (13,500 together) and the host interface (5,100, of which
2,240 are the record queue), so the rule would select one lane even if
the chip level shrank to its plan.

Consequences:

* A forward operation takes about 11,400 cycles and a shift operation
  about 12,200, so a pass with 32 shifts takes about 401,000 cycles in
  the correlator. The pass limit at one lane is 450,000 cycles, and the
  sequencer runs at most four passes per hydrophone per window.
* The specification's pass goal of 225,000 cycles is written for two
  lanes. It stays in the limits unchanged and is listed as an open item
  with the measured figure until it is restated for one lane.
* The synthesis estimate of the chip level misses 8.333 ns by 0.21 ns in
  the RAKE. Those paths are pipelined in the RTL, not left to layout.

Not run: timing of either netlist in a separate timer, and the count of
buffers and ties apart from logic cells.
