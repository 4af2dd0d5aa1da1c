.. ------------------------------------------------------------------
.. 037_chip_eco_signoff.rst      Clock ECO, Metal3 fill, sign-off and RTL freeze
.. ------------------------------------------------------------------

======================================================
Run 037: clock ECO, Metal3 fill, sign-off, RTL freeze
======================================================

.. image:: images/037_chip_final.png
   :width: 600

1 Run
=====

The routed chip of run 036 went through the new ECO stage, which puts
one sg13g2_buf_1 in front of bank 3's read clock pin and routes the two
touched clock nets again (0 router violations), and through the finish
stage with the Metal3 gap fill. The whole sign-off ran with
``--record`` at commit ``f26f56c`` (``final.def`` ``7c104079``,
``final.gds`` ``e2874264``), and the project's own checks ran on its
output.

2 Sign-off
==========

The run ended in ``SIGNOFF OPEN atr_chip``: 29 checks passed, and only
the pass goal is open, as signoff/pending lists. The partition's run of
``9fa72d8`` (``SIGNOFF PASS atr_corr``) stood for it in the check of
levels. The main figures are given in the following table.

==================================  ==============  ==============
Figure                              Run 036         Run 037
==================================  ==============  ==============
setup slack, func, slow             +0.336 ns       +0.336 ns
hold slack, func, fast              +0.094 ns       +0.094 ns
setup slack, shift, slow            --              +0.336 ns
hold slack, shift, fast             --              +0.097 ns
mean clock arrival                  2.598 ns        2.598 ns
clock skew (sign-off, chip level)   0.327 ns        0.327 ns
static IR drop                      0.40%           0.40%
power, workload                     58.2 mW         58.2 mW
placed cells                        35,852          35,853
DRC                                 M3Fil.h         0 markers
LVS                                 26 of 26        26 of 26
==================================  ==============  ==============

.. code-block:: text

   OPEN  goals   fail bench_pass_cycles: 4.1163e+05 (at most 2.25e+05)
   SIGNOFF OPEN atr_chip (not signed off): 29 passed; open: goals

3 Project checks
================

The project's own checks gave the results in the following table.

=====================  ==========  ===========================================
Check                  Verdict     Figure
=====================  ==========  ===========================================
flat timing            PASS        setup +0.336 ns, hold +0.094 ns, both modes
scan shift             PASS        4 chains of 2,336 to 2,337 flops
known outputs          PASS        no unknown control output, RTL and netlist
clock arrival          FAIL        insertion 2.953 ns, skew 0.575 ns; macro
                                   lead missed at 8 of 12 macros
current density        PASS        worst 19.3% of the LEF limit; 84,521 pin
                                   links not judged
IR share               PASS        0.40% chip and 0.16% partition on VDD
bus slack              PASS        every stage met, with each stage's 64
                                   worst endpoints (a first run with 200
                                   found no residual wires, see below)
=====================  ==========  ===========================================

The bus check first found no wires on the residual bus: after some
thousands of path points in one session the layout tool's timer stopped
answering for them, which 200 endpoints a stage reached by the last bus.
With 64 endpoints a stage, on the same layout, every bus has its wires
and the check passes; the figures of the bus plan come from that run.

The clock check fails only on the directed lead of the SRAM clocks
(review case R8): eight macros lead some of their capture registers by
less than 0.2 ns, down to 0.021 ns at bank 0. Setup holds on every one
of those paths, in sign-off and in flat timing. The current density
check does not judge the solver's links between pins and the grid, the
largest of which carries 11.3 mA inside a supply pad.

4 RTL freeze
============

The RTL is frozen at commit ``f26f56c``, whose last RTL change is
``0db1b07``. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

5 Not checked
=============

The kit's extra DRC rules did not run on the chip, and the partition is
a black box to the chip's DRC and LVS, which rest on its own run. Metal
fill is in the GDS only, so no timing run sees its capacitance.
