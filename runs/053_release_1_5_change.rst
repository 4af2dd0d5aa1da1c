.. ------------------------------------------------------------------
.. 053_release_1_5_change.rst      Release 1.5 as a metal-only change
.. ------------------------------------------------------------------

==============================================================
Run 053: release 1.5, the metal-only change on release 1.4
==============================================================

1 Start
=======

The start is release 1.4's final chip database, rebuilt from the
release commit ``5eb59e1`` in a clean clone (run 051); its final DEFs
equal run 050's by md5. ``make check-digest`` holds its GDS to the
committed per-layer digest of release 1.4 (``digests/atr_chip_1_4.digest``):

.. code-block:: text

   digest check of build/atr_chip/final.gds: 57 layers the same, 0 listed, 0 failed, 57 s
   DIGEST PASS

2 Change
========

``make atr_chip_metal-change`` (``flow/atr_chip_metal/change.tcl``)
finds the logic and the spares by query, with these choices
(``runs/053/change.txt`` has the whole report and every edit):

.. code-block:: text

   pps: s u_host.u_pps.u_pps_sync.stage2, inverse of s _16466_, inverse of p _00232_, edge (active low) _11945_ from _26919_, 6 loads
   ctrl write: hold net _10078_ (6 loads), write data bit 3 u_host.u_spi.shift_in\[2\] (top layer Metal4)
   read bit 3: tap _15318_ from _30292_ (top layer Metal3), select _15201_
   candidate PPS_FALL spare_full0_flop0: scan link spare_full0_flop0_Q_scan top layer Metal3, 141 um from the CTRL bits
   candidate PPS_FALL spare_full1_flop1: scan link spare_full1_flop1_Q_scan top layer Metal4, 164 um from the CTRL bits
   PPS_FALL is spare_full0_flop0 of spare_full0
   candidate address-1 select net4934: top layer Metal4, 161 um, 6 loads
   candidate address-1 select net4931: top layer Metal5, 248 um, 6 loads
   edge select from spare_reduced11, 187 um from the edge gate
   edits: 32
   touched nets: 30
   changed layers: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The edge select uses the inverse of ``s`` (the inverter before
``pps_last``) and the flop's own inverse of ``p``: NAND2(~s, p) is the
falling edge, active low, as the netlist's edge is, so the reduced
island's inverter, NAND2 and multiplexer suffice and ``s``'s own net,
which has Metal5 wires, stays untouched. The read tap is the a22oi that
reads revision bit 3 at addresses 0 and 4; its select was checked to be
``reg_addr[2:0] == 0``, and the address-1 select was found by evaluating
the nets after ``reg_addr[3:0]``. Bit 3's read path had +4.829 ns of
setup slack on the release 1.4 database at the tap (+0.923 ns at the
shift register's input, whose worst path comes from elsewhere).

Of the 30 touched nets (``runs/053/touched_nets.txt``), two had base
wires on Metal5 with no alternative: the edge net ``_11945_``, whose six
loads move to the select, and the tie-low net of revision bit 2, whose
reader leaves it. Metal5 and Via4 therefore join the layer list;
TopMetal1 and TopMetal2 do not. Where a choice existed (the four
full-island flops, the four copies of the address-1 select), the stage
took one below Metal5.

3 Equivalence before layout
===========================

``make equiv-atr_chip_metal EQUIV_NETLIST=build/atr_chip_metal/change.v``
on the scripted netlist, with the pair ``u_host.cfg_pps_fall`` to
``spare_full0_flop0`` named in the hints:

.. code-block:: text

   u_host.cfg_pps_fall	kept	spare_full0_flop0	Q	same	-
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
   equivalence exit 0

The same job on the final database after routing also ended with exit 0.

4 Routing
=========

``make atr_chip_metal-route``: a scratch session read the changed DEF
and held every other net (37,509) as special wires, then routed the 30
touched nets on Metal1 to Metal5, and ``scripts/splice_def_nets.py``
put their wires into the changed DEF:

.. code-block:: text

   route: 30 touched nets on Metal1 to Metal5
   route: 37509 nets held as special wires
   [INFO DRT-0199]   Number of violations = 0.
   splice_def_nets: 30 nets from build/atr_chip_metal/route_scratch.def

Global and detailed routing took 0.4 s and 2.9 s. The finish stage's
antenna check found no violation, and the open extractor split no net.
New net lengths and layers are in ``runs/053/net_lengths.txt``; the
longest new net is ``eco_pps_fall_far`` (489 um, the full island's
buffer to the edge select), then ``eco_pps_edge_n`` (319 um).

Worst slack in ns through the change's nets (func mode, flat timing,
``runs/053/paths.txt``), release 1.4 then release 1.5:

.. code-block:: text

   slow   net _15318_ (read tap)                 4.829   3.866
   slow   net _11945_ (edge)                     2.941   2.573
   slow   net eco_pps_fall_far                   -       2.350
   slow   pin shift_out[3]/D                     0.923   0.910
   slow   pin spare_full0_flop0/D                unconstrained   2.506
   fast   net eco_pps_fall_d (hold)              -       0.277
   fast   net shift_in[2]                        0.163   0.212
   fast   pin shift_out[3]/D                     0.259   0.259

5 GDS and digest
================

``make check-digest-metal`` on the change's GDS, with the layer list of
the change stage:

.. code-block:: text

   layers that differ: 8/0 Metal1.drawing, 8/22 Metal1.filler, 10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing, 30/22 Metal3.filler, 49/0 Via3.drawing, 50/0 Metal4.drawing, 50/22 Metal4.filler, 66/0 Via4.drawing, 67/0 Metal5.drawing, 67/22 Metal5.filler
   digest check of build/atr_chip_metal/final.gds: 30 layers the same, 27 listed, 0 failed, 60 s
   DIGEST PASS

6 Sign-off
==========

``signoff run signoff/atr_chip_metal.toml --record`` on the change
(build folder of this run; the figures went into ``runs/signoff.csv``
as the rows of ``atr_chip_metal``):

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, antenna
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  grid, parasitics, electrical, slack (48 of 48), corners, constrained, clocks, sdc, exceptions, macros
   PASS  power, routing, ir, rtl
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  lvs          26 of 26 items passed, 1590 s
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   FAIL  bench        13 of 15 items passed
        fail run/test=reset: ... register 00 bit 2: spi_miso 1 three cycles after the falling edge, expected 0
        fail run/test=adc_frame: ... register 00 bit 2: spi_miso 1 three cycles after the falling edge, expected 0
   FAIL  gatesim      20 of 24 items passed (the same two runs, on the synthesized and the final netlist)
   ERROR coverage, mutants (their runs need the bench to pass)
   SIGNOFF FAIL atr_chip_metal (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, faults, record

Figures of the run: cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 30 (the touched nets alone), setup slack
+0.335 ns, hold +0.101 ns (release 1.4: +0.335 and +0.104), power
55.12 mW, static drop 0.386%.

``make checks-metal`` on this output, with the patched check scripts
(the release-aware ones still release 1.4's): flat timing passes (setup
+0.335 ns, hold +0.101 ns, both modes), the scan shift passes on all
four chains (2,376 to 2,377 flops, lengths unchanged), and the
four-state check reads ``da74`` on the RTL and the final netlist and
fails, as release 1.4's expectation DA73 stands. The spare check ran on
release 1.4's placement, not on the change.

The frozen table holds base_layers, clock_tree, ports, pins, pin_order,
outline and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2: the
sign-off command reads ``layers`` as the layers held unchanged, so it
names those outside the change's list. Goals cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted at most
100 are set; a first run of the frozen and goals items alone measured
them without the other figures that the locked goals need.

The function group fails because the design file is the patched RTL
while the testbench is still release 1.4's: it expects CHIP_ID DA73 and
reads DA74 (bit 2 now 1) from the RTL and from both netlists. Release
1.5's testbench patch was not in ``eco/`` when this sign-off ran, so
release 1.5 is not signed off by this run.

7 Sign-off with release 1.5's testbench
=======================================

With ``eco/tests.patch`` and the testbench's own noise generator in
(``f27970f``), the change was signed off again and its figures recorded
(``signoff run signoff/atr_chip_metal.toml --record``, 2,023 s, beside
other runs):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  bench        15 of 15 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1150 s
        note: survivor 6 (all): .../rtl/corr/atr_corr.sv:339: u_corr.far_valid is never reset
        note: survivor 96 (control): .../rtl/chip/atr_cancel.sv:262: 'segment == 5'd19' stuck at 0, in the logic of u_cancel.a_now
        note: survivor 100 (control): .../rtl/corr/atr_corr_seq.sv:155: the arm 'STATE_RUN : begin' is never taken, in the logic of u_corr.u_seq.ctl_busy
   PASS  lvs          26 of 26 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS atr_chip_metal: 31 passed; not applicable: rebuilt, faults, record

Figures: cells_added, cells_removed, cells_resized and cells_moved 0,
nets_rerouted 30, setup +0.335 ns, hold +0.101 ns, power 55.12 mW,
static drop 0.386%, skew 0.239 ns as sign-off reports it. Mutants 29 of
30 and 18 of 20: survivors 6 and 96 are release 1.4's (proved equal at
the pins, run 052), and 100 is release 1.4's mutant 99, which sign-off
proved there and left undecided here. The two mutants drawn in the PPS
time base were caught.

The release 1.4 configurations ran their function groups with the new
noise (``--only lock,design,bench,gatesim,coverage,mutants``): PASS at
both levels (bench 15 of 15, gatesim 24 of 24, coverage and mutants as
in release 1.4).

The kit's extra DRC rules passed on the change's GDS
(``make drc-extra-metal``, 3,686 s, beside other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3686 s
        note: not counted: 744 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

``make checks-metal`` on the second sign-off's output (240 s): flat
timing, scan shift (four chains, lengths unchanged), clock arrival,
current density, IR share, bus slack, host queue bench and the PPS
bench pass; the four-state check then still took main's script and
expected DA73. With the check taking the change's patched scripts and
sources (``1a35840``) it reads ``da74`` on the patched RTL and on the
change's final netlist and passes (KNOWN OUTPUTS PASS twice), and the
host queue bench passes on the patched sources.

The fill estimate passed (``make fill-timing``
with the change's GDS and sign-off output: flat setup +0.335 to +0.330 ns,
hold +0.101 to +0.097 ns; FILL TIMING PASS, 533 s). The hand-off views
of the change passed ``make views-metal-check`` (VIEWS CHECK PASS).

8 Spare check and equivalence bad case on the change
====================================================

The finish stage was run again (``a3a5b94``) to keep release 1.4's holds
(spare gates, ties and revision cells; spare flops free) and the
recorded starting utilization on the final database; the final DEF came
out the same (sha256 21991304...), the GDS was streamed again from it
and the digest check passed again (30 layers the same, 27 listed). The
GDS file's bytes differ from the first stream's; the two were not
compared shape by shape on the changed layers.

``make check-spares-metal`` on the change's final database, with the
used spares from the change script:

.. code-block:: text

   PASS  used_spares          8 spares used by the change: spare_full0_flop0; spare_full0_mux0; spare_full0_inv0; spare_full0_aoi0; ..., 0 not spares
   PASS  spare_flops          19 spare flops, 0 faults
   PASS  gate_inputs          135 spare gates, 0 inputs not on a tie cell
   PASS  island_ties          18 islands, 0 short of a tie with room
   spare check of atr_chip: 16 passed, 0 failed
   Spares left after the change: and 2, flop 19, inv 18, nand 19, nor 22, oai 18, or 2, tiehi 20, tielo 40, xor 20, aoi 17, buf 1, mux 16

Its bad case, a used list that names the edge gate ``_26919_``, fails on
``used_spares`` as it must. ``make equiv-atr_chip_metal-bad``, the
changed netlist with the write multiplexer's inputs exchanged:

.. code-block:: text

   netlist_swap_pins: spare_full0_mux0 A0 now on spare_full0_flop0_Q_scan, A1 on \u_host.u_spi.shift_in[2]
   Found difference for PO: spi_miso (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   PASS  the changed netlist with one connection made wrong gave a difference as it must

9 CI
====

``.ci/run`` from a clean clone of ``a3a5b94`` with an empty build folder
and an empty HOME, with the fourth stream (release 1.5's configuration:
lock, design, bench, mutants and coverage on the patched RTL and
testbench) and the PPS bench in the layout stream, with no other run of
the project beside it: ``ci exit 0`` in 683 s (11 min 23 s; 84 min of
CPU on 15 cores). The lock check is N/A in that clone, which lies where
the locked files are not.
