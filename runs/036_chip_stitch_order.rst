.. ------------------------------------------------------------------
.. 036_chip_stitch_order.rst      Chains through the partition first
.. ------------------------------------------------------------------

===========================================================
Run 036: chains stitched through the partition first
===========================================================

.. image:: images/036_chip_final.png
   :width: 600

1 Run
=====

The chip was rebuilt from its placement stage at commit ``24acce6``,
with every scan chain entering atr_corr's segment from its pad and the
chip segment following, and the whole sign-off ran with ``--record``
(``final.def`` ``bff89a86``, ``final.gds`` ``29949403``). The
partition's own sign-off had passed just before at commit ``9fa72d8``
(``SIGNOFF PASS atr_corr``, 27 checks). The project's own checks then
ran on the sign-off output.

2 Results
=========

The sign-off run ended in ``SIGNOFF FAIL`` with 28 checks passed, the
pass goal open (signoff/pending) and one check failed:

.. code-block:: text

   FAIL  drc   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and
               Metal3:filler coverage ratio for any 800.0 x 800.0 um2
               chip area [%]: 25.00'

equiv, rtl and levels passed. The main figures are given in the
following table.

==================================  ==============
Figure                              Run 036
==================================  ==============
setup slack, slow                   +0.336 ns
hold slack, fast                    +0.094 ns
mean clock arrival                  2.598 ns
clock skew (sign-off, chip level)   0.327 ns
static IR drop                      0.40%
power, workload                     58.2 mW
placed cells                        35,852
scan chains                         2,336 to 2,337 flops
==================================  ==============

The project's checks found two more misses:

.. code-block:: text

   FAIL  setup/func/slow   worst slack -0.731 ns        (flat timing)
   FAIL  skew              0.634 ns over 9361 pins (2.319 at
                           u_bank3.u_mem/A_CLK), limit 0.6

The flat timing miss is the ADC strobe, which the flat timer checks as
data at its own pin, and which the layout already gives two cycles for
its asserted frame counts. Sign-off does not time it. The skew over both
levels rests on one pin: bank 3's read clock arrives 0.06 ns before any
other sink. The scan shift simulation passed through all four chains,
and the four-state run found no unknown control output after reset on
the RTL or the netlist. The current density script did not finish in
ten minutes on the chip's DEF and was stopped.

3 Fixes
=======

Commit ``f26f56c`` adds an ECO stage that puts one buffer in front of
bank 3's read clock pin, adds Metal3 to the gap fill (the least 800 um
window goes from 22% to 28% Metal3), and gives flat timing the strobe's
two-cycle window.

4 Not met
=========

The clock check also holds every SRAM clock pin 0.2 to 0.4 ns ahead of
the registers that capture its data (review case R8). Eight of the
twelve macros lead by less at some register, down to 0.021 ns at bank 0.
Setup holds at those registers in sign-off and in flat timing, so the
lead is left as it is and listed.
