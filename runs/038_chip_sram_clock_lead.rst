.. ------------------------------------------------------------------
.. 038_chip_sram_clock_lead.rst      SRAM clock lead, partition views, closure
.. ------------------------------------------------------------------

=====================================================================
Run 038: SRAM clock lead, partition views from sign-off extraction
=====================================================================

.. image:: images/038_chip_final.png
   :width: 600

1 Run
=====

The chip was rebuilt from its floorplan at commit ``364d2c5`` with the
restated chip limits (pass goal at most 450,000 cycles at one lane, die
area at most 9,520,000 um2). The whole sign-off ran with ``--record``,
the project's checks ran on its output, and the kit's extra DRC rules
ran once on the final GDS in a separate folder. The partition's layout
is that of run 012; its sign-off ran again at ``eb0131f`` on the same
GDS (``SIGNOFF PASS atr_corr``, 28 checks).

2 Causes and fixes
==================

**SRAM clock lead (review row R8).** The clock stage held every SRAM
clock pin against the mean arrival at the chip's registers and left
the partition's registers out, while the specification (Clock) and the
clock check hold each SRAM against the registers that capture its
outputs. The banks' outputs are captured inside atr_corr, behind its
own tree, so the lead was met at 4 of 12 SRAMs. Each SRAM now gets a
clock buffer of its own, hung after the tree on the tree net that
brings it into the window of its own capture registers. The
partition's registers are placed from the clock tree path of its slow
timing view, and its clock pin is hung so that they sit at the chip's
mean. The ECO stage then reads sign-off's extraction of the routed
chip and trims on it: it widens the buffers above the latest register,
sizes the partition's and the banks' clock buffers together, sizes,
doubles or lifts each SRAM's clock buffer, and repairs hold once more
(200 buffers at a margin of 0.04 ns).

**Partition timing views.** The partition's views were written from the
flow's nominal extraction at every corner. Held against the routed
netlist with each corner's extraction, the slow view was up to 0.17 ns
optimistic for setup and the fast view 35 ps optimistic for hold; its
clock tree path was 0.05 ns short. The views now read each corner's
parasitics from the sign-off command's extraction of the final layout
(``signoff run --only parasitics``, 17 s).

**Restated limits.** The locked chip limits were copied unchanged and
``signoff lock`` passes. The pending row of the pass goal was removed,
and signoff/pending is empty.

**ADC strobe exception.** An exception for the strobe as data at its
own pin was tried in the chip's SDC. Sign-off does not time that path,
so its exceptions check failed on a multicycle that matched nothing; it
stays in the layout flow, the flat timing check and the hand-off SDC.

3 Clock lead attempts
=====================

The lead of 0.2 to 0.4 ns and the skew limit of 0.6 ns were not both
met at every SRAM. Three attempts were made, each taken to routing and
judged on the routed wires. Their figures are given in the following
table, from the clock check on sign-off's extraction where the attempt
reached it and from the ECO stage's report otherwise.

===  ===========================================  ============  ===========  ===========
No   Attempt                                      Leads met     Skew (ns)    Insertion
===  ===========================================  ============  ===========  ===========
--   run 037, lead against the chip's mean         4 of 12       0.575        2.953
1    SRAM pins left off the tree, hung after it   6 of 12 [a]   0.73 [a]     3.10 [a]
2    SRAMs in the tree, hung after it, partition   9 of 12       0.645        3.022
     pin moved, trim on nominal extraction
3    as 2, trim on sign-off's extraction with      10 of 12      0.537        2.984
     series buffers, lifts and hold repair
===  ===========================================  ============  ===========  ===========

[a] From the ECO stage on the flow's nominal extraction; the attempt
was not taken to sign-off.

Attempt 1 changed the tree's shape: built without the SRAM sinks, the
tree came out 0.1 ns later and its latest registers 0.15 ns later, and
routing added 0.25 ns to the gated branches of u_host. Attempt 2 kept
the tree and hung the SRAMs after it, but the clock stage's placement
parasitics and the nominal extraction put the SRAM pins 0.12 to 0.29 ns
earlier than sign-off saw them, and the latest register set the skew.
Moving the gated branches' clock inputs up the tree, with or without a
buffer, gained nothing at placement and made the routed tail later, so
it was taken out. Attempt 3 reads sign-off's own extraction in the ECO
stage, whose figures then agree with the clock check to within 5 ps
where only sizes change. Its lifted buffers and series pairs moved
once routed: bank 3 reached 0.211 ns in the ECO's report and 0.046 ns
after routing.

The lead of each SRAM before and after is given in the following
table (least and greatest lead over its capture registers, in ns).

=====================  ===============  ===============
SRAM                   Run 037          Run 038
=====================  ===============  ===============
u_bank0                0.021 to 0.091   0.182 to 0.251
u_bank1                0.206 to 0.270   0.300 to 0.364
u_bank2                0.086 to 0.118   0.300 to 0.332
u_bank3                0.088 to 0.125   0.046 to 0.084
u_pre0                 0.219 to 0.260   0.344 to 0.374
u_resbuf.u_pre1        0.230 to 0.323   0.317 to 0.337
u_resbuf.u_res0        0.181 to 0.269   0.287 to 0.317
u_resbuf.u_res1        0.181 to 0.230   0.282 to 0.322
u_resbuf.u_res2        0.099 to 0.246   0.223 to 0.326
u_resbuf.u_res3        0.133 to 0.271   0.260 to 0.344
u_spec0                0.225 to 0.276   0.258 to 0.322
u_spec1                0.190 to 0.282   0.215 to 0.338
=====================  ===============  ===============

.. code-block:: text

   PASS  insertion_delay            2.984 ns at spec1_capture[32]$_DFF_PN0_/CLK, limit 3.5
   PASS  skew                       0.537 ns over 9361 pins (2.447 at u_bank2.u_mem/A_CLK), limit 0.6
   FAIL  lead/u_bank0.u_mem         clock 2.566 ns, 32 capture registers 0.182 to 0.251 ns later, wanted 0.2 to 0.4
   FAIL  lead/u_bank3.u_mem         clock 2.719 ns, 32 capture registers 0.046 to 0.084 ns later, wanted 0.2 to 0.4

Review row R8 stays open at banks 0 and 3. Setup holds on their paths
in sign-off and in flat timing.

4 Sign-off
==========

The run ended in ``SIGNOFF PASS atr_chip``: 30 checks passed, and
frozen, rebuilt, faults and record were not applicable (record wrote
the figures to runs/signoff.csv). The partition's run of ``eb0131f``
(``SIGNOFF PASS atr_corr``) stood for it in the check of levels. The
main figures are given in the following table.

==================================  ==============  ==============
Figure                              Run 037         Run 038
==================================  ==============  ==============
setup slack, func, slow             +0.336 ns       +0.294 ns
hold slack, func, fast              +0.094 ns       +0.098 ns
setup slack, shift, slow            +0.336 ns       +0.337 ns
hold slack, shift, fast             +0.097 ns       +0.098 ns
mean clock arrival, slow            2.598 ns        2.687 ns
static IR drop                      0.40%           0.40%
power, workload                     58.2 mW         58.3 mW
placed cells                        35,853          35,692
synthesized cells                   22,126          22,140
die area                            9,514,020 um2   9,514,017 um2
DRC                                 0 markers       0 markers
pass cycles                         411,628         411,628
==================================  ==============  ==============

.. code-block:: text

   PASS  slack        48 of 48 items passed, 91 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pass_cycles=4.1163e+05 synth_cells=22140 die_area_um2=9.514e+06 ...
            setup_slack_ns=0.29437 hold_slack_ns=0.097619
   SIGNOFF PASS atr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

5 Project checks
================

The project's own checks gave the results in the following table.

=====================  ==========  ===========================================
Check                  Verdict     Figure
=====================  ==========  ===========================================
flat timing            PASS        setup +0.294 ns, hold +0.098 ns, both modes
scan shift             PASS        4 chains of 2,336 to 2,337 flops
known outputs          PASS        no unknown control output, RTL and netlist
clock arrival          FAIL        insertion 2.984 ns, skew 0.537 ns; lead
                                   missed at banks 0 and 3 (10 of 12 met)
current density        PASS        worst 19.3% of the LEF limit
IR share               PASS        0.40% chip and 0.16% partition on VDD
bus slack              PASS        bank +0.342, spectrum +0.294, preamble
                                   +1.034, residual +0.388 ns
=====================  ==========  ===========================================

The spectrum bus's macro-to-capture stage lost 0.61 ns against run 037,
because the spectrum SRAMs' clocks now lead their capture registers by
the planned amount instead of arriving with them.

6 Extra DRC rules and metal fill
================================

``make drc-extra`` ran the kit's extra rules alone on the final GDS, in
build/drc_extra, in 47.5 minutes of wall time (2,844 s in the check).
It passed with no marker. The 744 markers where the kit's bond pad
meets its I/O cell (Pad.fR on Metal2 to TopMetal2) lie inside those
black boxes, and the sign-off command notes and does not count them.
The 611 minimum-area markers that an earlier extra-rules run reported
inside atr_corr (run 034) did not appear.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2844 s
   note: not counted: 744 markers inside black boxes, where a bond pad meets its I/O cell

``make fill-timing`` extracted both levels' final DEF with every metal
fill shape of the GDS added as grounded metal, with the extraction rules
and via resistances of sign-off's own extraction, and timed each mode
and corner in a session of its own. The fill lies in the chip's top
cell; the partition's own GDS holds none. The results are given in the
following table (ns).

==========  =====  ======  =========  ============  ==========
Level       Mode   Check   Sign-off   With fill     Hand bound
==========  =====  ======  =========  ============  ==========
atr_chip    func   setup   +0.294     +0.159        -0.456
atr_chip    shift  setup   +0.337     +0.336        +0.330
atr_chip    func   hold    +0.098     +0.091        +0.079
atr_corr    func   setup   +0.311     +0.305        +0.297
atr_corr    func   hold    +0.143     +0.143        +0.146
both, flat  func   setup   +0.294     +0.161        not run
both, flat  func   hold    +0.098     +0.091        not run
==========  =====  ======  =========  ============  ==========

The kit's fill floats, which adds less than grounded metal, so the
extracted figures bound the loss under that model from above. The
chip's worst functional path after fill is led by clock trunk nets,
each of which gains 10 to 38 fF. The hand bound counts the fill's
plate and side capacitance from the kit's layer stack on top of the
full extracted figure and subtracts nothing that the fill shields, so
it gives no proof either way. Activ and poly fill and via landing pads
are in neither model.

7 Not checked
=============

The partition is a black box to the chip's DRC and LVS, which rest on
its own run. The gated branches of u_host set the latest register in
every attempt; a tree builder that balances gated branches more finely
was not tried.
