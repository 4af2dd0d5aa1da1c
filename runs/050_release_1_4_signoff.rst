.. ------------------------------------------------------------------
.. 050_release_1_4_signoff.rst      Recorded sign-off of release 1.4
.. ------------------------------------------------------------------

======================================
Run 050: release 1.4 recorded sign-off
======================================

.. image:: images/049_corr_spares.png
   :width: 600

The picture shows the partition's final placement with its four reduced
islands in red on the centre row.

1 Run
=====

The layout of run 049 with sixteen reduced islands at the chip (layout
scripts of ``b304a88``) was signed off with ``signoff run --record`` at
both levels, from a checkout of its own, whose folder has no lock to
compare (the lock check reads N/A there and runs in the release run
051). The recorded figures are committed as ``aba08ad``. The project's
checks (``make checks``), the chip's equivalence check and its bad case,
the kit's extra DRC rules and the fill estimate ran on the same build.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS atr_corr: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=14651 cell_area_um2=2.8437e+05 power_mw=21.537 setup_slack_ns=0.28015 hold_slack_ns=0.13969
   SIGNOFF PASS atr_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  lvs          26 of 26 items passed, 1659 s
   figures: synth_cells=22575 cell_area_um2=7.6823e+05 power_mw=55.116 setup_slack_ns=0.3354 hold_slack_ns=0.10392
   mutants  survivor 6 (all): u_corr.far_valid is never reset; survivor 96 (control): u_cancel.a_now

The figures are given in the following table against release 1.3's
(runs 046 and 047), whose chip was release 1.2's layout with the ECO.

==================================  ====================  ====================
Figure                              Release 1.3           Release 1.4
==================================  ====================  ====================
chip setup slack                    +0.238 ns             +0.335 ns
chip hold slack                     +0.103 ns             +0.104 ns
partition setup, hold               +0.231, +0.141 ns     +0.280, +0.140 ns
flat setup, hold                    +0.239, +0.103 ns     +0.335, +0.104 ns
insertion delay                     3.015 ns              2.922 ns
skew                                0.524 ns              0.520 ns
SRAM clock leads                    0.247 to 0.388 ns     0.238 to 0.397 ns
recovery (slow), removal (fast)     +4.420, +0.703 ns     +4.602, +0.573 ns
chain lengths                       2,368 to 2,376        2,376 to 2,377
IR drop, chip (VDD)                 0.38%                 0.39%
IR drop, partition (VDD)            0.15%                 0.16%
IR drop, total (VDD)                0.54%                 0.54%
current density, worst              18.7%                 18.5%
bus stage slack, bank               +0.505 ns             +0.573 ns
bus stage slack, spectrum           +1.011 ns             +0.699 ns
bus stage slack, preamble           +1.076 ns             +0.890 ns
bus stage slack, residual           +0.688 ns             +0.650 ns
power (typical, workload)           54.66 mW              55.12 mW
synthesized cells (chip)            22,323                22,575
placed cells with spares (chip)     n/a                   37,522
chip standard-cell area             763,394 um2           768,228 um2
==================================  ====================  ====================

The worst setup path of release 1.3 was the change's new read path. In
release 1.4 the read multiplexer is synthesized with the rest, and the
worst setup path is the input ``spi_sck`` to its synchronizer's first
stage (release 1.2: +0.336 ns overall). The worst hold path is a scan
shift path between two queue entries. The spare and revision
cells take 3,114 um2 of cell area at the chip. The spectrum and preamble
buses lost about 0.3 and 0.2 ns at their macro-to-capture stage, where
the capture registers are placed anew, and stay positive.

3 Project checks
================

``make checks`` passed on this build:

.. code-block:: text

   FIGURE flat_setup_slack_ns 0.335
   FIGURE flat_hold_slack_ns 0.104
   PASS  chain 3   2377 flops, 2393 bits intact and in order
   PASS  netlist/chip_id            read da73, expected DA73
   PASS  insertion_delay            2.922 ns at u_host.u_spi.u_mosi_sync.stage1$_DFF_P_/CLK, limit 3.5
   PASS  skew                       0.520 ns over 9521 pins (2.402 at u_bank0.u_mem/B_CLK), limit 0.6
   FIGURE current_density_worst_pct 18.5
   PASS  total/VDD             0.541 %, at most 3.0 %
   HOST QUEUE PASS
   WEAK  reach                largest distance from a register to a spare flop 663 um, target 400 um
   spare check of atr_chip: 14 passed, 0 failed

``make equiv-atr_chip`` proved the final netlist of run 049's first
layout (ten reduced islands, the same function) with exit 0; its bad
case ended in status 1 at ``adc_cnv``. The release run 051 runs the
equivalence check on this layout. 

``make drc-extra`` ran the kit's extra rules on the chip GDS of this
build and passed in 3,831 s beside the other runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3831 s
           note: not counted: 744 markers inside black boxes, where a bond pad meets its I/O cell

``make fill-timing`` (9 minutes 47 seconds) extracted 1,221,298 fill
shapes as grounded metal with both levels and passed. The worst slack
of each level and across both levels is given in the following table.

=========================  ===============  ===============
Scene                      Without fill     With fill
=========================  ===============  ===============
flat, setup (slow)         +0.3354 ns       +0.3300 ns
flat, hold (fast)          +0.1038 ns       +0.0983 ns
partition, setup (slow)    +0.2802 ns       +0.2731 ns
partition, hold (fast)     +0.1397 ns       +0.1392 ns
=========================  ===============  ===============

The estimate's hand bound, a loose ceiling that leaves out the shielding
by other wires, gave the chip's functional setup slack as -0.398 ns at
the slow corner and the partition's as +0.136 ns; it is reported and not
judged.
