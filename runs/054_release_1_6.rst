.. ------------------------------------------------------------------
.. 054_release_1_6.rst      Release 1.6, two faults mended in a new layout
.. ------------------------------------------------------------------

=================================================================
Run 054: release 1.6, two RTL faults mended and both levels built
=================================================================

.. image:: images/054_chip_spares.png
   :width: 600

1 Faults
========

Two faults of laid-out RTL were found at the pins, one at each level.
Both were in the RTL from release 1.0 (``69a5ff5`` and ``a4efe3a``) to
release 1.5.

The residual buffer lost a sample that arrived in the first cycle after
a window's freeze ended. ``atr_resbuf`` formed ``staging`` as
``acq_freeze | moving``, and ``moving`` is set only at the edge that ends
that cycle (from ``freeze_seen && !acq_freeze``), so ``staging`` was 0 in
it. The sample of that cycle was written directly at ``wp``, which had
already passed the ``k`` staged samples not yet moved, and was not
counted in ``staged``. The next sample became staged sample ``k`` and
went to ``base + k``, every later staged sample landed one position
early, and the move's word assembly overwrote the direct write's half
word. A searched window with no tag, in the capture setting, CONV_PERIOD
40 and a sample on the thaw cycle (close in cycle 204,837, thaw in cycle
252,405, ``k`` = 221) lost sample 221, wrote samples 222 to 226 one
position early and left one position stale. The next window's first
record read REC4 8F0B where 6139 is due. At 16 kS/s about one window in
7,500 is hit. ``freeze_seen`` now joins the staging term (``006dd14``):
the sample is staged and moved, and ``rb_idle`` stays low in that cycle.
The other users of ``staging``, ``moving`` and ``rb_idle`` (direct and
staged writes, the move's start and end, the word assembly's select and
the acquisition sequencer's close) were read for the same gap; only
``atr_resbuf`` reads ``acq_freeze``.

``atr_corr`` registered ``ctl_start`` into ``start_q``, and
``atr_corr_seq`` accepted ``start_q`` whenever it was idle. The state
returns to idle at the edge that ends the last busy cycle, so a pulse of
that cycle was judged one cycle late against the idle state and started
an operation, and the pulse of the ``ctl_done`` cycle then met the
running state and was dropped. With a preamble operation started in
cycle 0 (``ctl_done`` in cycle 6,749 at two lanes), a shift pulse in
cycle 6,748 started a shift and the forward of cycle 6,749 was lost.
``start_q`` now takes ``ctl_start & ~ctl_busy`` (``006dd14``), which
drops a pulse given while ``ctl_busy`` is high and keeps one of the
``ctl_done`` cycle and of the first cycle after reset. The chip's
acquisition sequencer starts an operation only while ``ctl_busy`` is
low, so the chip never met the case.

2 Tests
=======

Each fault has a run that fails on the RTL of ``69ff9a7``, before the
mend, and passes on ``006dd14``.

- ``thaw`` (chip testbench, entry ``ties,thaw``): closes 3 to 5 each get
  a sample one cycle before, in and one cycle after the thaw, and bursts
  recorded two closes later lie over the staged samples. On ``69ff9a7``
  it failed with 20 errors, first ``ERROR register 49 read 2a4d,
  expected 2a4a`` (close 5) and ``register 49 read 318b, expected 32ed``
  (close 6).
- ``check-resbuf-thaw`` (``tb/atr_resbuf_tb.sv``, the residual buffer
  alone): 18 cases (``k`` of 0, 1, 6, 7, 300 and 301 in each phase), all
  4,096 positions of each case judged. On ``69ff9a7``'s buffer and on
  its bad case it fails with ``FAIL thaw_k1 hydro 0 position 801
  expected 05000321, got 05000322``; on ``006dd14`` it prints ``RESBUF
  THAW PASS`` in 10 to 16 s.
- ``starts`` (chip testbench, entry ``adc_frame,starts``): a second
  ``atr_corr`` beside the chip runs a preamble, a forward, a shift and a
  preamble operation, each started in the ``ctl_done`` cycle of the one
  before, with a start of another operation in each last busy cycle. On
  ``69ff9a7`` it failed with 26 errors, first ``partition operation 1,
  forward started in cycle 11387: ctl_busy rose in cycle 11388, expected
  11389, and no ctl_done by cycle 22747``.

The sign-off command's bench check refuses a bench that names anything
inside ``dut`` and takes twelve entries at most, so ``starts`` drives its
own partition, and a testbench entry may now hold several runs in turn.

3 Layout
========

Both levels were built from the RTL of ``006dd14`` in the release 1.4
floorplan, with the layout scripts unchanged: the partition to its
abstract, then the chip to GDS. A first build used eight threads in the
layout tool. The recorded sign-off ran in a fresh clone of ``cbc37e4``
(the same RTL and scripts, with the two runs in the testbench) with an
empty build folder and four threads, and gave the same final DEF at
both levels by md5 (chip ``8522455288f5...``). The picture above marks
the spare islands in red and the revision cells in blue.

4 Sign-off
==========

A first sign-off of the eight-thread build, before the runs ``thaw`` and
``starts`` were in the testbench, passed every check at both levels but
``record`` (the figures of release 1.4 in runs/signoff.csv: the chip's
cell area of 750,498 um2 against 768,228, the partition's wire length
of 985,884 um against 1,053,510) and, at the chip, ``levels``, which
reads the partition's verdict. The recorded sign-off then ran with
``--record`` on the clone:

.. code-block:: text

   signoff run signoff/atr_corr.toml --record
   PASS  bench        15 of 15 items passed, 390 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 602 s
   SIGNOFF PASS atr_corr: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   signoff run signoff/atr_chip.toml --record
   PASS  lvs          26 of 26 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1463 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_pass_cycles=4.1876e+05 synth_cells=22476 die_area_um2=9.514e+06 core_area_um2=5.5636e+06
            cell_area_um2=7.505e+05 wire_length_um=3.2693e+06 power_mw=55.001 period_ns=8.333
            setup_slack_ns=0.22873 hold_slack_ns=0.094179 timed_endpoints=45275 exceptions=16
   SIGNOFF PASS atr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   make equiv-atr_chip
   Verdict: EQUIVALENT (exit 0)

``make checks`` then passed on the clone's build, among them:

.. code-block:: text

   PASS  setup/func/slow        worst slack 0.229 ns
   PASS  hold/func/fast         worst slack 0.095 ns
   PASS  chain 3   2378 flops, 2394 bits intact and in order
   PASS  rtl/chip_id            read da75, expected DA75
   PASS  insertion_delay            2.913 ns at u_host.cfg_pre_code[18]$_DFF_PN0_/CLK, limit 3.5
   PASS  skew                       0.484 ns over 9522 pins (2.430 at u_resbuf.u_pre1.u_mem/A_CLK), limit 0.6
   PASS  total/VDD             0.543 %, at most 3.0 %
   RESBUF THAW PASS
   WEAK  reach                largest distance from a register to a spare flop 568 um, target 400 um

Mutants: the partition catches 28 of 30 and 19 of 20 control mutants
(release 1.4: 28 and 18), since ``starts`` now catches mutant 109
(``spec_cs`` held high, release 1.4's 108). The survivors are partition
mutants 12, 18 and 99 and chip mutants 6 and 97 (release 1.4's 96), each
proved equal at the pins by ``make prove-mutants``, which passed every
proof and failed every control on this RTL in 886 s on one core.

5 Before and after
==================

The figures of release 1.4 (run 050) and release 1.6 (run 054) are
given in the following table.

=================================== ===================== =====================
Figure                              Release 1.4 (run 050) Release 1.6 (run 054)
=================================== ===================== =====================
setup slack, chip, partition        +0.335, +0.280 ns     +0.229, +0.200 ns
hold slack, chip, partition         +0.104, +0.140 ns     +0.094, +0.135 ns
flat setup, hold                    +0.335, +0.104 ns     +0.229, +0.095 ns
clock insertion, skew               2.922, 0.520 ns       2.913, 0.484 ns
scan chains                         2,376 to 2,377        2,376 to 2,378
IR drop, total VDD                  0.54%                 0.54%
cells, chip, partition              22,575, 14,651        22,476, 14,578
chip cell area                      768,228 um2           750,498 um2
worst bus stage (bank read data)    +0.573 ns             +0.270 ns
power at the workload               55.12 mW              55.00 mW
spare reach at the chip             84 beyond, 663 um     83 beyond, 568 um
=================================== ===================== =====================

The chip's worst setup path is the 2.0 ns bound from ``spi_mosi`` into
its synchronizer (+0.229 ns), and the partition's the bank read data
into ``bank_data_q[120]`` (+0.200 ns). Neither passes the partition's
start gate or the residual buffer's staging term.

6 Not run or open
=================

The kit's extra DRC rules, the fill estimate and the hand-off views of
this layout ran after the record, on the clone's build (integration
notes, section 6; README, section 1.3). The twelve bench entries take
41 s at the partition and 48 s at the chip in this sign-off, above the
40 s guideline. The chip run ``thaw`` judges the buffer through records
only; the residual buffer bench judges every position of the unit
alone. ``starts`` drives the testbench's own partition.
