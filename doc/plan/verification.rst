.. ------------------------------------------------------------------
.. verification.rst      Chip testbench, reference model and runs
.. ------------------------------------------------------------------

Verification
============

The chip is verified at its pins by one self-checking testbench,
``atr_tb``, against a bit-exact reference model written from this
specification. The testbench drives ``atr_chip`` (instance ``dut``)
through its ports only, feeds the model the same ADC samples and register
writes, and compares every ADC strobe, every SPI bit, ``irq`` and every
record field with the model. It uses no DPI, writes no files and overrides
no parameters. Beside the chip it holds a second correlator partition
(instance ``u_corr``), whose ports it drives and judges itself, because
the chip's acquisition sequencer never gives the partition the requests
that the run ``starts`` needs and the bench may name nothing inside
``dut``.

Testbench
---------

The testbench contains the parts listed in the following table.

================== =====================================================================
Part               Function
================== =====================================================================
clock and reset    ``clk`` at 8.333 ns (a run given another ``+period_ns`` fails), ``rst_n``
                   held low for 8 cycles and released on a falling ``clk`` edge
ADC source         two converters on ``adc_d``, selected by ``adc_cs_n``
SPI master         mode 0 at 10 MHz, one frame at a time, bursts allowed
PPS source         pulses of 20 cycles at chosen samples
signal generator   tag bursts, noise and wide-band samples for the front ends
timeline           steps the model at every active ``clk`` edge
pin checks         ADC outputs, ``irq`` and ``spi_miso`` in every cycle
watchdog           ends a run after 4,000,000 cycles (``+timeout_cycles``)
partition          ``atr_corr`` at its own ports, with banks, spectrum buffer and
                   ``u_pre0`` behind a station and a capture register, and a window
                   stream that answers three cycles after each request. Its clock runs
                   only in the run ``starts``, and its reset follows ``rst_n``.
================== =====================================================================

A converter puts its sample on ``adc_d`` 30 ns after the falling edge of
``adc_rd_n`` that selects it and holds it until 2 ns after the next
falling edge. At every other time the bus carries random data, so a port
register that loads outside its window takes a wrong sample and the
records show it.

The SPI master moves ``spi_sck`` on falling ``clk`` edges, six cycles a
half period. The edge ``e`` at which the chip sees each ``spi_sck`` edge is
then known exactly, so the model takes each write at edge ``e + 2`` of the
16th rising edge of its word, and each read word is predicted from the
model state at edge ``e + 3`` of the preceding rising edge.

The signal generator works at the window's sample rate. With CAPTURE set a
front end writes the mixed ADC sample, so the generator puts twice the
real part of the wanted baseband value, turned forward by the mixer phase,
on the bus. The window then holds the burst and an image 512 bins away,
which the Doppler search does not reach. The image is as strong as the
burst and no canceller removes it. Its sidelobes lie about 15 dB below the
burst's peak, so a run that puts a burst 20 dB above a tag chooses the
Doppler offset, phases and IDs with the image in mind. A cancelled burst
leaves its image in the buffer until the window has moved past it, so weak
tags of the next window keep off those lags. A tag at lag L also lies at
lag L + 800 of the window before, where it can take a look-ahead pass, so
each run places the next window's tags where they take none. Samples that
arrive while a loop runs are decimated from wide-band random data and carry
no burst. Every tag uses the same data code, so no two tags of one window
start a multiple of 62 samples apart.

Each run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
count of errors. ``+test=NAME`` selects the run, ``+seed=N`` the random
bus data and noise, and ``+verbose`` prints the model's passes. Several
runs separated by commas (``+test=ties,thaw``) follow one another in one
simulation, each from its own reset and with the stimulus settings of
time 0. The sign-off bench check takes twelve entries at most, so the
fourteen runs stand in twelve entries, with ``starts`` after
``adc_frame`` and ``thaw`` after ``ties``.

The noise, the wide-band samples and the bus data come from the signal
generator's own hash of the seed, a stream number and the sample, frame or
strobe index, not from the simulator's ``$urandom``, whose numbers for one
seed differ between simulators. Every simulator therefore sees the same
stimulus for a seed, and the cases below that were chosen with the model
under noise hold in each of them. The noise is uniform, from -1 to 1 times
the scene's level in steps of 1/1000, in each part of the complex value.

Reference model
---------------

The model (``model/atr_model_pkg.sv``) follows the chapters of this
specification bit for bit. It contains these parts:

* the conversion frame, with the period and CAPTURE taken at each frame
  start,
* both front ends (mixer, CIC, compensation FIR, capture bypass, restarts
  and the dropped output at a change to CAPTURE),
* the residual buffer, write pointer, clear, window timer and searched
  closes,
* the correlator's forward, preamble and shift operations with block
  floating point, and both peak lists,
* threshold, finger selection, RAKE, differential detection, canceller
  with segment gains, and records with arrival times,
* look-ahead passes with the cut at position 2,047, the store, the turn,
  the stored gains, the subtraction and the add-back,
* the register file with shadow and active copies, COMMIT, the record
  queue, OVERFLOW, DROPPED, ``irq``, LOOKAHEAD and the PPS time base.

The loop of a searched close is computed at that close. This gives the
same result as the chip, because the loop reads only the frozen window and
the active settings, and the samples staged meanwhile are written to their
positions after the canceller's writes. The cycles of a pass are not
specified, so while a loop runs the checks accept for STATUS bits 0 and 8
to 13, FLAGS, LOOKAHEAD and ``irq`` either their values before the loop or
after it.
The loop is taken as ended when a read of STATUS shows bit 0 clear, and
from then on every bit is exact.

For the same reason the model cannot tell in which pass the staged count
reaches 448, and it reports an error once 440 samples are staged. A run
that makes a loop end at the staging limit names the pass to the model
before the close, counting the passes of both hydrophones from 0. The
model then ends the loop in place of that pass, after the add-back of a
full store. In that loop it reports an error instead when fewer than 448
samples are staged by the loop's end, when a sample arrives with 512
staged, or when the loop ends before that pass.

Checks
------

The checks made in every run are listed in the following table.

=============== ==============================================================================
Item            Rule
=============== ==============================================================================
ADC outputs     ``adc_cnv``, ``adc_cs_n`` and ``adc_rd_n`` equal the levels of the frame count
                in every cycle, inactive in reset and while ``test_mode`` is high
``spi_miso``    0 in the command bits and after ``spi_cs_n`` has been high for four cycles.
                Each data bit shows the old value at edge ``e + 1`` after the falling
                ``spi_sck`` edge and the new one from edge ``e + 2``.
register reads  every word of every read and write frame equal to the model
``irq``         equal to the queue condition of the previous cycle
records         all eleven words of every record equal to the model
=============== ==============================================================================

The pins are judged in the middle of each cycle, at the falling ``clk``
edge. The run ``adc_frame`` also judges the ADC outputs a quarter period
before each rising ``clk`` edge, where a core clock inverted on its way
from the pad would already show the next levels.

Runs
----

Each run starts from reset and keeps its own work short with SHIFTS,
PASSES and windows filled at the capture setting with a 40-cycle frame.
The runs, what they cover and the review finding that each answers
(Durance-ATR design review) are given in the following table.

============ ================================================================= ========
Run          Content                                                           Finding
============ ================================================================= ========
workload     A window filled at CAPTURE, then 16 kS/s. SHIFTS is written as    R3, R5
             40 (acts as 32). Two overlapping tags on hydrophone 0, the
             stronger 5.5 bins off the grid, give one record each. Prints
             ``FIGURE pass_cycles``.
late_pass    Three windows of eight passes at one Doppler shift each, with a   R1, S3,
             sample every 1,200 cycles during the first loop. The tag at lag   S4
             100 of hydrophone 1 is decoded after the passes of hydrophone
             0, and tags more than 16 lags apart each get their own pass.
             The second window is searched at Doppler 10 and the others at
             2. The tags of each next window lie at lags 890 to 1,540 of the
             window before and 8 bins off its shift, where their preambles
             turn once over 254 samples and do not correlate, so no
             look-ahead pass is taken. The queue fills to 16, one record is
             popped, and of the next three bursts one is queued and two are
             dropped with OVERFLOW, which FLAGS then clears.
lags         Bursts at lags 0 and 799 of hydrophone 0 and at lag 800 of        R2, S1
             hydrophone 1, the last decoded in the next window. A burst half
             a sample off the grid gives one record from two partner
             fingers. A burst of the second window lies over decimated
             samples.
lookahead    A tag at lag 300 of hydrophone 0 and a burst 20 dB stronger at    S2
             lag 900 of the same window, both at Doppler -70, with SHIFTS 1
             and PASSES 2. The tag must be recorded with the ID it sent, and
             the burst once, in the next window at lag 100. Both IDs are
             judged against those sent. THRESHOLD is raised for the next
             window above the sidelobes of the burst's image. The run failed
             on release 1.0. On hydrophone 1 a tag has paths at lags 400,
             394 and 410 and one at 430, too far for a finger, so that
             entries 5 and 6 of the accepted list (410 and 394, two apart in
             magnitude) are fingers 2 and 3 of its record.
ahead_lists  Eight windows, a case each and two in window 9, and LOOKAHEAD     L1, L5,
             read after each. The first six are searched at Doppler -70 with   L6, S2
             SHIFTS 1. L1: a tag at lag 100 of hydrophone 0 and a burst with
             paths at lags 1,700, 1,708 and 1,716, whose peaks and neighbours
             give nine look-ahead candidates above the tag. The tag gives one
             record, and the burst one record two windows later at lag 100.
             L6: on hydrophone 1 a burst at lag 1,200 fills the store over a
             tag at lag 300, and a burst at lag 800 is recorded once, at lag 0
             of the next window, never at 799. L5: a burst at lag 1,794 over a
             tag at lag 760 of hydrophone 0 takes the store, and the sidelobe
             at lag 1,794 of a burst at lag 1,795 over a tag at lag 550 of
             hydrophone 1 takes none. Both tags keep their IDs, and each burst
             gives one record two windows later. Multipath: a burst with paths
             at lags 880, 885 and 890.5 lies over a tag at lag 700 of
             hydrophone 0, all at Doppler -70, and the window is searched at
             -72, -70 and -68 with PASSES 2. The -70 operation raises the
             exponent with both lists full, and the -68 operation offers every
             lag of the burst again, below its entry. The look-ahead pass
             takes all four entries of its list as fingers, the tag keeps its
             ID, and the burst gives one record at lag 80 of the next window.
             Exchange: on hydrophone 1 of the same window a burst with paths
             at 1,300, 1,306 (both Doppler -72) and 1,296 (-70) lies over a
             tag at lag 720. A burst at lag 1,827, past both lists, raises the
             exponent of the -68 operation by one, which makes the look-ahead
             entries at 1,306 and 1,296 equal with the higher lag first, so
             they are exchanged. The look-ahead pass takes the fingers 1,300,
             1,301 and 1,306, the tag keeps its ID, and the burst gives one
             record at lag 500 of the next window. Four look-ahead passes in
             all.
ahead_loop   Six cases in seven searched windows. L3: a tag at lag 780 of      L2, L3,
             hydrophone 0 under a burst 20 dB stronger at lag 1,000 keeps its  S2
             ID. Add-back: on hydrophone 1 a look-ahead pass, a tag and a
             threshold miss end the loop, and the burst is recorded once in
             the next window. L2: at PASSES 1 a tag under a stronger burst
             gives its record, and at PASSES 4 tags at lags 0, 150, 300 and
             450 and a stronger burst at lag 1,750, which lies over none of
             them, give four records. Saturation: a burst at lag 1,100
             subtracts over samples that a tag 50 bins off the search takes
             near full scale, and LOOKAHEAD counts the saturated positions.
             Staging limit: closes 8 to 10, whose windows still hold the
             saturation case, are not searched. From close 11 a sample
             still arrives every 40 cycles until 456 are staged, so the
             count reaches 448 in the first pass of hydrophone 0, a
             look-ahead pass on a burst at lag 1,100 over a tag at lag 100.
             The loop ends for both hydrophones, the burst is added back,
             and neither that tag nor one on hydrophone 1 gives a record.
             In the next window the burst, now at lag 300, and a tag at lag
             150 under it give one record each. Four look-ahead passes in
             all.
adc_frame    CONV_PERIOD is written as 40, 39, 0, 255, 100, 41, 77 and 250 at  R4, R11
             varying frame phases, with CAPTURE toggled. ``test_mode`` is
             raised in a read strobe. The ADC outputs are also judged a
             quarter period before each rising edge.
settings     A Doppler entry, the threshold and half the preamble code are     R10, S5
             rewritten in the first pass without COMMIT, and COMMIT is
             written and withdrawn. The second window still uses the old
             settings. The rest of the code, a new data code and PASSES 0
             (acts as 1), committed after its close, take effect at the
             third.
pps          PPS edges before the first window and between a burst and its     R11
             close, so that one arrival borrows a second. The PPS registers
             are read.
reset        Resets in a pass, in an ADC read strobe and in an SPI write,      R9, R11
             each followed by a frame that starts in the cycle after the
             release. A write while in reset, the reset values, writes to
             read-only and unused addresses, every Doppler entry written
             and read back, and the first two closes after reset, which are
             not searched. STATUS is sampled one edge before bit 1 is due
             after the first reset and at that edge after the last, so the
             preamble operation must take its specified 11,357 cycles.
fingers      On hydrophone 0 a burst at lag 300, a second burst five lags      none
             later whose best Doppler shift is the next one, and a weak echo
             of the first at lag 311. The second burst's lag must be held
             once, at its best shift, and the echo is taken as a finger from
             entry 6 of the peak list. On hydrophone 1 the neighbour of the
             peak in entry 1 lies just below the threshold, so the record
             has one finger. The next window holds a look-ahead burst of
             five paths, four lags apart from lag 900, over a tag at lag 700
             of hydrophone 0, all at Doppler 10 and searched with SHIFTS 1
             and PASSES 2. Lag 912 reaches the look-ahead list while it holds
             908, 900 and 904, and passes entry 2 (lag 904) by less than
             256. The look-ahead pass must take the fingers 916, 908, 912 and
             900, and the tag keeps its ID.
ties         One window searched at Doppler 0, 0 and 40 with THRESHOLD 0 and   none
             THRESH_EXP 30. Hydrophone 0 is silent. Every lag ties at
             magnitude 0, so the list holds lags 0 to 7 of the first shift
             and the record has fingers 0, 1, 3 and 4. Hydrophone 1 holds
             one ADC sample at position 19, which gives lags 0 to 19 nearly
             equal magnitudes at every shift, and a burst at lag 1,841, past
             both lists, that only the third shift matches. Its exponent is
             3 higher, so the aligned list holds 63 at lags 6, 10, 3 and 14
             in that order, and lag 5 of the third shift then ties them. The
             list must hold lags 0, 1, 3, 5, 6, 10, 14 and 2, and the record
             fingers 0, 1 and 5. The run fails on release 1.1.
thaw         Closes 3 to 7 searched at Doppler 2 with SHIFTS 1 and PASSES 1,   none
             one tag on hydrophone 0 in each window, so every loop takes the
             same cycles. Samples are decimated during a loop, and from 7,000
             cycles before its end arrive every 40 cycles at the capture
             setting, their phase set by frames of 41 cycles. In the loops of
             closes 3, 4 and 5 one sample arrives one cycle before, in, and
             one cycle after the first cycle in which the window is no longer
             frozen, the 224th sample staged. A STATUS read at the edge before
             that cycle (close 3) and at it (close 4) must show bit 0 set and
             clear. A burst starting 60 samples after each of these closes is
             recorded at lag 508 two closes later, its preamble over the
             samples staged around the thaw, and every record is judged
             against the model.
starts       The partition ``u_corr`` beside the chip runs a preamble, a       none
             forward, a shift and a second preamble operation, each started in
             the ``ctl_done`` cycle of the one before. In the cycle before
             each start, the last cycle of ``ctl_busy``, a start of another
             operation is given (shift, preamble, forward), which must be
             ignored. Each operation is judged by the cycles of ``ctl_busy``
             and ``ctl_done`` (11,357, 11,359 and 12,384 cycles from the
             start), its window requests (1,024 in order for a forward
             operation only), its spectrum and ``u_pre0`` reads and writes and
             its ``ctl_exp``. Both peak lists are read after the forward
             operation and at the end, and the spectrum and ``u_pre0`` words
             are compared with the model's correlator.
============ ================================================================= ========

The window of hydrophone 1 in ``ties`` was chosen with the model, which
gives every magnitude exactly, so the case holds for one window only. That
window depends on the mixer phase at the start of the capture, so the run
starts the capture right after a decimated sample whose count is 2 modulo
8. The run also fails, with its own message, when the model no longer
gives that record fingers 0, 1 and 5, magnitude 63 and exponent 18. On
release 1.1 the list keeps lag 5 twice and drops lag 10, and the first
failing check is the read of REC8 (finger 3), reported as follows.

.. code-block:: text

   ERROR register 48 bit 10: spi_miso 0 three cycles after the falling edge, expected 1
   ERROR register 48 read 0005, expected 07ff (mask ffff)

With a copy of the RTL that sorts equal entries by lag during the
alignment, the run passes.

The five-path window of ``fingers`` was also chosen with the model, and
holds for one window only. Its paths lie 10 bins from the shifts of the
first window, whose lists and records they leave as they were. The model
keeps the magnitudes that each look-ahead pass's list was built from, and
the run fails with its own message unless the model gives the fingers
916, 908, 912 and 900 and puts lag 912 less than 256 above lag 904 with
bit 8 set. With the path at lag 912 at 1,930.0 in place of 1,947.0 it
fails with "the model gives fingers 916 908 900 912 and magnitudes 8552
at lag 904 and 8588 at lag 912".

The figure ``pass_cycles`` counts the cycles from the ``adc_valid`` cycle
of the frame that delivers the window's last sample (count 37, seen at the
pins) to the cycle in which ``irq`` rises for the first record of that
window. It therefore holds one full pass of 32 shifts, the RAKE, the
canceller and the record, plus 19 cycles of front end and close. The run
fails when it exceeds 450,000, the pass limit at one butterfly lane.

Each case of ``ahead_lists`` and ``ahead_loop`` was also run against a copy
of the model that lacks the rule or step under test, with the records and
LOOKAHEAD taken from that copy, and against release 1.0 (RTL and model).
The following table gives the check that then fails.

============================ ============================================ ===============================
Case                         Copy of the model without                    Failing check
============================ ============================================ ===============================
L1                           the second list (one list of eight)          no record of the tag at lag 100
L6                           the rule at lags 799 and 800                 a second record, at lag 799
L5, hydrophone 1             the rule at lags 1,794 and 1,795             three look-ahead passes, not two
L5, hydrophone 0             lag 1,794 as a candidate                     REC9 and REC10 of the tag
L2, PASSES 4                 the condition that the burst lies over A     no record of the tag at lag 450
L2, PASSES 1                 the condition that the pass is not the last  no record of the tag
L3                           the subtraction of the cut segment           FB74 recorded, FB75 sent
add-back at a miss           the add-back after a threshold miss          no record of the burst
saturation                   the count of saturated positions             LOOKAHEAD bits 7:0 zero
staging limit                the add-back at the staging limit            no record of the burst
============================ ============================================ ===============================

Without lag 1,794 the store takes the burst's neighbour at lag 1,793, which
still clears the tag at lag 760, so only the model's record fields show it.
The burst's bit 12 overlaps 14 chips of the L3 tag's bit 15, but with the
shared data code at an offset of 17 chips those chips sum to 2, so the
phases were chosen where that decides the bit. The staging-limit case also
fails that check on a copy of the RTL whose sequencer ends the loop at the
limit without the add-back. Release 1.0 fails L3 (EBBD), L5 (4B29 and a
record at lag 37), the staging limit (a record of the tag at lag 100) and
every LOOKAHEAD check, and passes the other record checks.

The multipath case answers no review finding. It was written for mutants of
the look-ahead list in ``atr_corr_peak.sv`` that no other run catches, and
was run against each of them. The following table gives the check that each
one fails in window 9.

====== ================================================= ===============================
Mutant Change                                            Failing check
====== ================================================= ===============================
101    entry 3 takes no candidate once entry 2 is valid  REC1 and REC9 of the tag
104    entries 1 to 3 take a candidate only when entry 0 6A1D sent, 629D recorded
       holds its lag
106    every entry keeps shift 0                         6A1D sent, 699C recorded
109    entry 2 keeps shift 0                             6A1D sent, 6A9D recorded
24     bit 11 of the magnitude of entry 3 read as 0      REC1 and REC9 of the tag
====== ================================================= ===============================

Without its fourth finger the burst is cancelled less well, and the tag's
record shows Doppler -70 where the model gives -68.

The exchange case of ``ahead_lists`` and the tag of hydrophone 1 in
``lookahead`` answer no review finding either. Before them no run made the
peak search exchange two look-ahead entries, and the mutants below survived.
Both cases hold for one window only, which was chosen with the model, so
each run first checks that the model still sees its case and fails with its
own message otherwise. The model counts a tie wherever an alignment leaves
two neighbours of a list equal with the higher lag first, which the chip
then exchanges. With the path at lag 1,306 at an amplitude of 1,342.2 in
place of 1,342.18 the model counts no tie, and ``ahead_lists`` fails with
"exchange case: the model gives 0 exchanges". With the path at lag 394 at
1,000 in place of 994 its entry moves ahead of lag 410, and ``lookahead``
fails with "the model gives fingers 400 399 394 410".

The exchange leaves the fingers of the exchange case as they are, because
the entry at lag 1,296 belongs to another shift than finger 0. A copy of the
RTL that never exchanges look-ahead entries stops at the assertion of lag
order in ``atr_corr_peak.sv`` at the first candidate of the -68 operation,
in window 9. The following table gives the check that each mutant fails in
the sign-off mutant check of run 047.

====== ================================================= ===============================
Mutant Change                                            Failing check
====== ================================================= ===============================
94     an exchange of look-ahead entries 2 and 3 leaves  ``ahead_lists``, REC9 of the tag
       entry 3 its own shift                             3A5C, 0CEA read, 0CE8 expected
98     look-ahead entry 1 takes the shift of entry 2     ``ahead_lists``, REC9 of the tag
       whenever entries 0 to 2 are not exchanged         3A5C, 0CEB read, 0CE8 expected
11     bit 1 of accepted entry 5 inverted in its tie     ``lookahead``, REC7 of the tag
       test with entry 6                                 4C1E, 018A read (lag 394), 019A
                                                         expected (lag 410)
====== ================================================= ===============================

Mutant 94 takes finger 1,306 away from the look-ahead pass and mutant 98
finger 1,301, so the burst is cancelled differently and the magnitude of
the tag 3A5C in the next pass moves by 2 or 3.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the model takes the
following readings, and the runs avoid the cases in which another reading
would give a different result.

* A candidate finger lies within 16 samples of ``L0`` when the distance is
  at most 16.
* After a reset STATUS bit 1 is set 11,359 cycles after the first active
  edge: one cycle from that edge to ``ctl_start``, the preamble
  operation's 11,357 cycles at one butterfly lane (correlator chapter,
  section 11) up to ``ctl_done``, and one cycle to the flag. The
  specification fixes the operation but not the sequencer's cycles around
  it. Unlike the other readings, this one is judged on purpose, by the
  run ``reset``, which samples STATUS at that edge and one edge before
  it. After a code change at a close, bit 1 is judged only once the loop
  has ended.
* No front end output falls within 520 cycles of the first active edge, so
  the end of the clear is not judged.
* In the run ``thaw`` the window of each loop thaws 58,399 cycles after
  the edge of the closing sample, the cycles of the RTL's loop of one
  accepted pass with two fingers and one missed pass. STATUS bit 0 read at
  an edge shows the freeze of the cycle that follows it, and a sample that
  the model accepts at an edge is delivered in that cycle. The
  specification fixes none of these, so the run reads STATUS at the edge
  before the thaw and at the thaw, and fails with its own message where
  they move.

Results
-------

The results of the runs at the release 1.2 RTL are given in the
following table (Verilator 5.046, ``--timing``, 8.333 ns). Times are the
CPU seconds that the sign-off bench check of the chip reports for each
run once the quarter-period check waits a constant delay, with four runs
at a time on a shared machine at a load of 18 to 20, 72 s in all against
the guideline of 40 s. The same check took 96 s before that change, at a
load of 1 to 4, and the partition's check 91 s against 58 s after it. Run
one by one from their command files, with the old and the new build side
by side, the twelve runs took 67.4 and 49.8 CPU seconds. The tie case of
``ties`` added 36,440 cycles.

============ ========= ======= =============================
Run          Cycles    Time    Result
============ ========= ======= =============================
workload     1,368,394 13.9 s  pass, ``pass_cycles`` 418,764
late_pass    929,733   9.8 s   pass
lags         470,665   4.9 s   pass
lookahead    389,479   4.7 s   pass
ahead_lists  1,257,981 10.8 s  pass
ahead_loop   1,185,599 12.5 s  pass
adc_frame    15,784    0.2 s   pass
settings     528,053   5.4 s   pass
pps          238,128   2.5 s   pass
reset        411,374   4.2 s   pass
fingers      240,487   2.5 s   pass
ties         250,207   2.6 s   pass (fails on release 1.1 at REC8 of hydrophone 1)
============ ========= ======= =============================

The rows of ``lookahead`` and ``ahead_lists`` come from the partition's
bench check of run 047, with the tag of hydrophone 1 in ``lookahead`` and
the exchange case, which add 52,510 and 84,228 cycles (136,738, or 1.9 %
of the twelve runs). That check took 83 s for all twelve runs on a shared
machine. The same check before the two cases took 91 s in the same run,
so the load of the machine moves the time more than the cases do.

On the release 1.4 RTL the twelve runs of ``04f05a1`` take 7,288,376
cycles. The two STATUS reads at the end of the preamble operation add 720
cycles to ``reset`` (412,764), and the five-path window adds 137,608 to
``fingers`` (378,095), 1.9 % of the twelve runs in all. Run alone on a
shared machine at a load of about 16, ``fingers`` took 1.5 CPU seconds
against 0.9 to 1.1 s before. The sign-off bench check reported 42.7 s
(partition) and 43.1 s (chip) for all twelve runs at ``04f05a1``, and
35.2 s and 33.5 s at ``4856fb7`` at a load of 17 to 20, so the added
cycles do not show above the spread of that figure.

The runs ``thaw`` and ``starts`` were added on the RTL of ``006dd14`` and
run against it and against the RTL of its parent ``69ff9a7``, in both
simulators. Their cycles and results are given in the following table.
The times are the CPU seconds of a Verilator build of the bench run
alone, and the wall time of ``make sim-atr_chip``.

====== ======= ========= =========== ============================================
Run    Cycles  Verilator Four-state  Result
====== ======= ========= =========== ============================================
thaw   519,287 2.1 s     28 s        pass on ``006dd14``, fails on ``69ff9a7``
starts 46,552  0.45 s    4 s         pass on ``006dd14``, fails on ``69ff9a7``
====== ======= ========= =========== ============================================

On ``69ff9a7`` the run ``thaw`` fails first at REC9 of the record of close
5 and then at REC9 of close 6, as below. Both windows hold the samples
staged around the thaw of close 4, the case with a sample in the thaw
cycle. The record of close 7, whose burst spans the case one cycle after
the thaw, is as the model gives it. The run ``starts`` fails on
``69ff9a7`` with the lines below, a shift operation running where the
forward operation was started. With
the partition's synthesized netlist in place of its RTL (both instances,
four-state simulator) ``starts`` and ``thaw`` pass on ``006dd14`` and
``starts`` fails on ``69ff9a7`` in the same way.

.. code-block:: text

   ERROR register 49 read 2a4d, expected 2a4a (mask ffff)
   ERROR register 49 read 318b, expected 32ed (mask ffff)
   ERROR partition operation 1, forward started in cycle 11387: ctl_busy rose
         in cycle 11388, expected 11389, and no ctl_done by cycle 22747
   ERROR partition operation 2, shift started in cycle 22746: ctl_busy rose
         in cycle 35131, expected 22748

The sign-off bench check of ``006dd14`` with both runs in its twelve
entries passed at both levels, and failed at both levels on ``69ff9a7``
in the entries ``adc_frame,starts`` and ``ties,thaw`` alone. The entry
``ties,thaw`` takes 769,476 cycles and ``adc_frame,starts`` 62,318. Run
one after the other at a load of 1 to 3, four runs at a time, the check
took 38.4 s for the partition and 43.1 s for the chip without the two
runs, and 42.1 s and 43.2 s with them. The two entries took 0.5 s and
3.7 to 5.5 s of it, against 0.15 s and 1.3 to 1.7 s for ``adc_frame``
and ``ties`` alone, so the runs add about 3 to 4 s and the check stands
above the 40 s guideline.

Nearly all of the time is the chip's own evaluation, about 31,000
instructions a cycle (callgrind, first 40,000 cycles of run ``ties``). The
reference model and the pin checks take about 2 % of it, and a testbench
that only drives the clock and the reset runs the idle chip at about 80 %
of the CPU time per cycle of run ``pps``. Of the 7.15 million cycles of
the twelve runs, the sequencer's loops take 69 % and the capture fills,
at one sample every 40 cycles, 28 % (a probe of the sequencer's state in a
separate build). A forward operation takes 11,360 cycles, a shift
operation about 12,400 and a burst about 11,000. The cycles are thus set
by the windows and passes of the cases, and a run cannot simply wait
less, because every wait also places the samples of the windows after it.
A shorter wait moves the capture image and the decimated samples of those
windows. With the first fill started before the wait for the preamble
spectrum, ``fingers`` lost its echo finger, ``lags`` and ``settings`` took
look-ahead passes that they were not written for, ``late_pass`` failed and
``pass_cycles`` moved. Two rules keep the cost of a cycle down:

* Every delay of the testbench is a constant. A delay computed at run
  time, as the half period taken from ``+period_ns`` was, makes Verilator
  evaluate about 320 of the chip's register blocks in its active region,
  and a cycle then takes 22 % more instructions. With the constant half
  period the checks of the chip and the partition fell from 88.1 s and
  85.2 s (commit ``dfd48fa``) to 73.1 s and 70.4 s on the same day, with
  the same cycles and the same output. The quarter-period check of
  ``adc_frame`` later waited a quarter of ``+period_ns`` in the same way.
  With a quarter of ``PERIOD_NS`` the first 40,000 cycles of ``ties`` and
  ``pps`` take 17.5 % fewer instructions, and every run gives the same
  output line for line.
* No check adds a time step of its own to every cycle. One more step in
  every cycle, even one that only reads pins, costs 32 % more. Pins change
  only at clock edges in these simulations, so a pin that must be judged
  before a rising edge is read at the falling edge.

A clock gate that starts closed keeps the registers behind it from their
reset while ``rst_n`` is low from time 0. Every run therefore pulses
``rst_n`` a second time after the reset synchronizer has released, and
nothing is judged before that second reset.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the runs must catch 26 and 14 of them. The draw follows
the RTL. The scores and the coverage of all runs together are given in
the following table. The figures of release 1.1 come from its release
run. The quarter-period check was added at ``61ae0bd`` on the release 1.1
RTL, and the sign-off mutant and coverage checks at that commit gave the
row marked 61ae0bd. The release 1.2 row comes from the release run 045,
with the tie fix of the peak lists in the RTL and the tie case in
``ties``. The rows marked 047 come from run 047 on the same RTL, with the
exchange case in ``ahead_lists`` and the tag of hydrophone 1 in
``lookahead``. The rows marked 04f05a1 and 4856fb7 come from run 052 on
the release 1.4 RTL, before and after the STATUS reads of ``reset`` and
the five-path window of ``fingers``. Coverage was not run at ``04f05a1``.

========= ======== ============ ============ ====== ========
Level     RTL      All          Control      Lines  Branches
========= ======== ============ ============ ====== ========
atr_corr  1.1      27 of 30     16 of 20     99.4 % 99.2 %
atr_corr  61ae0bd  27 of 30     16 of 20     99.4 % 99.2 %
atr_corr  1.2      26 of 30     14 of 20     98.8 % 98.9 %
atr_corr  047      27 of 30     16 of 20     99.4 % 99.2 %
atr_corr  04f05a1  27 of 30     16 of 20     n/a    n/a
atr_corr  4856fb7  28 of 30     18 of 20     99.4 % 99.2 %
atr_chip  1.1      28 of 30     19 of 20     99.6 % 98.8 %
atr_chip  61ae0bd  29 of 30     19 of 20     99.6 % 98.8 %
atr_chip  1.2      29 of 30     18 of 20     99.4 % 98.7 %
atr_chip  047      29 of 30     18 of 20     99.6 % 98.8 %
atr_chip  04f05a1  29 of 30     19 of 20     n/a    n/a
atr_chip  4856fb7  29 of 30     19 of 20     99.6 % 98.8 %
========= ======== ============ ============ ====== ========

The quarter-period check of ``adc_frame`` catches the chip's mutant 27.
In run 047 the partition's survivors are 0, 12 and 18 in its full draw and
95, 99, 102 and 108 in its control draw, and the chip's are 6 in its full
draw and 96 and 99 in its control draw. The draws are those of run 045.
Sign-off still counts 12, 18, 99 and 108 of the partition and 6 and 96 of
the chip, which the proofs below show equal at the pins, because its own
proof does not decide them. The mutant checks of run 047 took 496 s for the
partition and 503 s for the chip. Those of release 1.1 took 1,183 s and
1,004 s, with three processes each.
Before the multipath case the partition caught 26 and 12, below the 14 of
its control draw, because no run offered a look-ahead lag twice or took
more than two fingers from the look-ahead list. Release 1.0 caught 27 and
14 in the partition and 29 and 19 in the chip, from other draws.

The partition's RTL and its draw are unchanged in release 1.4. At
``04f05a1`` its survivors were those of run 047. The chip's mutants 6, 96
and 99 keep their numbers and edits, but sign-off's own proof now decides
mutant 99 (``ctl_busy``) within its limit and draws mutant 110 in its
place, which ``ahead_loop`` catches, so the chip's control draw rises to
19 of 20. At ``4856fb7`` the partition's survivors are 12 and 18 in its
full draw and 99 and 108 in its control draw, and the chip's 6 and 96, all
of them proved equal at the pins below. The mutant checks of run 052 took
531 s for the partition and 521 s for the chip, with four processes each,
at a load of 17 to 20.

Survivors equal at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors of releases 1.2 to 1.4 that change nothing at the pins are
listed in the following table with the way this was shown. The proofs and
the rules M1 and M2 are described under Equivalence proofs. The case of
108 rests on these rules, which are argued from the RTL and checked in
simulation but not proved. The draw follows the RTL, so the partition's
numbers moved with the tie fix of release 1.2 (12, 18, 99 and 108 were 11,
16, 96 and 105 in release 1.1, with the same edits), and the proofs carry
the numbers of release 1.2.

=================================================== =====================================================
Mutant                                              How it was shown
=================================================== =====================================================
12, ``atr_corr_peak.sv``: ``ahead_shown`` held      Proof ``peak_12``: every output of
high                                                ``atr_corr_peak`` is equal, and ``pk_lag`` is equal
                                                    whenever the entry shown lies below ``pk_count``.
                                                    The acquisition sequencer judges no entry at or
                                                    above ``pk_count``. Its look-ahead test reads entry
                                                    0 of an empty list too, but needs ``pk_mag`` above
                                                    0 there, and the proof also shows that such an
                                                    entry has ``pk_mag`` 0.
18, ``atr_corr.sv``: bit 5 of bank 2's default      Proof ``corr_18``: every partition output is equal,
``write_address`` set                               and bank 2's write address is equal in every cycle
                                                    with ``bank_wr_en[2]`` high. The two-port macro
                                                    takes ``B_ADDR`` only with ``B_MEN`` high, which
                                                    its wrapper drives from ``wr_en``.
99, ``atr_corr_seq.sv``: ``exponent_preamble``      Proof ``seq_99``: every output of ``atr_corr_seq``
loaded in every state                               but ``exponent_current``, and every output of
                                                    ``atr_corr_peak``, is equal. Only ``u_peak`` reads
                                                    ``exponent_current``, and it takes candidates only
                                                    in the peak stage, as ``atr_corr`` gates them.
108, ``atr_corr.sv``: ``spec_cs`` held high         Proof ``corr_108``: with equal inputs only
                                                    ``spec_cs`` differs at the partition's ports. Proof
                                                    ``lane_108``: a lane output that leaves with
                                                    ``out_valid`` depends only on inputs that entered
                                                    valid. By rules M1 and M2 such inputs carry words of
                                                    the partition's own spectrum reads, and every user
                                                    of a lane output is gated by ``out_valid``, or is
                                                    write data that only a write enable lets into a
                                                    macro. The added reads change no macro content and
                                                    no returned word, because each read returns through
                                                    the station three cycles after its address leaves
                                                    the partition.
6 (chip), ``atr_corr.sv``: ``far_valid`` not reset  Proof ``corr_6``: every partition output is equal
                                                    when every reset spans two clock edges and
                                                    ``ctl_start`` stays low for two cycles after it. In
                                                    functional mode the reset synchronizer holds the
                                                    internal reset over two edges at least, and the
                                                    acquisition sequencer raises ``ctl_start`` at the
                                                    second edge after the release at the earliest.
96 (chip), ``atr_cancel.sv``: ``a_now`` updated at  Proof ``cancel_96``: every output of
the end of segment 19 as at the end of segments 3   ``atr_cancel`` is equal. ``a_now`` may differ only
to 18                                               in the segment 20 sweep with the stored gains, and
                                                    ``chip_sign`` only in a cycle with ``use_now`` and
                                                    ``use_prev`` low, where no chip is used. The
                                                    change takes effect at the end of the segment 19
                                                    sweep, where ``a_prev`` takes the old ``a_now`` on
                                                    the same edge. The segment 20 sweep, the last,
                                                    holds ``use_now`` low and reads ``a_prev``, and
                                                    ``finish`` at its end clears ``a_now``.
99 (chip), ``atr_corr_seq.sv``: the RUN arm never   Proof ``busy_99``: every output of ``atr_acq`` and
taken for ``ctl_busy``, which then falls in the     of ``atr_corr_seq`` but ``ctl_busy`` is equal.
first RUN cycle                                     ``ctl_busy`` has no load but ``atr_acq``, which
                                                    reads it only outside its three waits for
                                                    ``ctl_done``, and the sequencer is idle whenever
                                                    the pass loop is outside them. Sign-off's own
                                                    proof also decides it at release 1.4.
=================================================== =====================================================

Survivors that the runs now catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors that change what the pins show are caught by the runs as
given in the following table, with the check that fails in the sign-off
mutant check (27 from release 1.1, the others from run 052).

=================================================== ===========================================================
Mutant                                              Failing check
=================================================== ===========================================================
27 (chip), ``atr_clkrst.sv``: pad clock inverted    ``adc_frame`` at cycle 19, ADC outputs a quarter period
at pin A of the clock root                          before the rising edge: ``cnv 1 cs_n 11 rd_n 1 ...
                                                    expected 0 11 1``
95 and 102, ``atr_corr_seq.sv``: ``finish_count``   ``reset`` at cycle 11,573, STATUS sampled one edge before
steps from 2 to 0                                   bit 1 is due: ``register 02 read 0002, expected 0000``
0, ``atr_corr_peak.sv``: bit 8 of a look-ahead      ``fingers`` at cycle 375,851, the tag under the five paths:
candidate's magnitude inverted in its comparison    ``register 40 read 2b8d, expected 2b4d``, then REC9 and
with entry 2                                        REC10
=================================================== ===========================================================

The mutant 27 makes every core register switch at the falling edge of
``clk``, half a period before the RTL. The check in the middle of the
cycle shares its time step with that edge and sees the values from before
it, which are the RTL's, so only the check a quarter period before the
rising edge shows the difference.

Mutants 95 and 102 end every correlator operation one cycle early with
the same results, so a pass of ``workload`` takes 418,731 cycles instead
of 418,764. The specification fixes the length of each operation at the
partition's ports (11,357 cycles for a preamble operation at one lane),
but not the cycles that the acquisition sequencer spends around them, so
at the pins the mutants look like a sequencer that takes one cycle more
per operation. The sign-off design check rejects a bench that reaches
inside the design, by name or by ``bind``. The model therefore reads the
sequencer's cycles around the preamble operation after a reset as the RTL
has them (Readings of the specification), and ``reset`` samples STATUS at
the edge where bit 1 is due and one edge before it. With the mutants the
flag rises one edge early. A copy of the RTL whose finish count starts at
3, one cycle late, fails the second read (``register 02 read 0000,
expected 0002`` at cycle 175,219).

Mutant 0 flips bit 8 of a look-ahead candidate's magnitude in its
comparison with entry 2 alone, so a candidate within 256 of entry 2 can be
judged against it at odds with the other comparisons. A candidate that
beats entry 1 but is taken as not beating entry 2 goes into both slot 1
and slot 3, which drops entry 1. Entries 1 to 3 reach the pins only as the
fingers of a look-ahead pass, and the add-back removes that pass's
subtraction before the next window, so only a later pass of the same
hydrophone shows the change. In the five-path window of ``fingers`` the
paths reach the list in lag order. Lag 912 (8,690) arrives while the list
holds 908 (9,457), 900 (8,618) and 904 (8,591), so the mutant leaves 908,
912, 904 and 912 and then, after lag 916, takes the finger 904 in place of
900. The burst is cancelled differently, and the tag at lag 700 is decoded
in the second pass as 2B8D. Of 80 random sets of path amplitudes (within
3% of 2,000) and phases, run against a copy of the RTL with the mutant's
edit, 5 failed the run, and this one was chosen because the tag keeps its
ID on the RTL. No run had put two look-ahead candidates within 256 of each
other in one operation before, since the multipath bins of ``ahead_lists``
lie two apart.

Every module reaches 90 % of its own lines. On their own, ``atr_corr_lane``
and ``atr_host_pps`` stay below 90 % of their branches, with the arms
listed below. The lines and branches that no run reaches are listed in the
following table.

=================================================== =====================================================
Place                                               Reason
=================================================== =====================================================
``atr_corr_lane.sv``, saturation of a butterfly     Block floating point keeps every butterfly output
output                                              inside 16 bits.
``atr_corr_lane.sv``, turn by +j in the forward     The forward transform turns only by -j, and the
transform and by -j in the inverse                  inverse only by +j.
``atr_corr_peak.sv``, exponent steps above 16       The peak exponents of the shifts of one window do
                                                    not differ by more than 16.
``atr_acq.sv``, peak exponent 16 or more above      Such a THRESH_EXP puts the limit below every peak
THRESH_EXP                                          magnitude, so no run uses it.
``atr_acq.sv``, waits for ``correlator_ready`` and  The correlator is ready in the cycle of its
``time_busy``                                       ``ctl_done``, and the arrival time is ready long
                                                    before the RAKE and the canceller end.
``atr_acq.sv``, sample period of a close at         Every searched close is at CAPTURE, because a
16 kS/s                                             window at 16 kS/s takes six million cycles.
``atr_fe_fir.sv``, saturation of the                The wide-band test data stays within 10,000 of 0,
compensation filter                                 so the filter output stays inside 16 bits.
``atr_host_pps.sv``, ``pps_cycles`` held at its     The counter needs 2^27 cycles without a PPS edge.
maximum
``atr_rake_sine.sv``, default of the quarter table  Only the 65 defined indices are ever read.
=================================================== =====================================================

Not run for this table: gate-level netlists and random start states, which
sign-off runs on this testbench.

Equivalence proofs
------------------

The proofs are in tb/formal and run outside CI with ``make
prove-mutants``, which writes to build/formal. Each proof reads the
original RTL and a renamed copy with the mutant's edit, as the sign-off
mutant list describes it, ties both to the same inputs, and proves by
k-induction (SymbiYosys with Yices, one process) that their outputs agree
as stated above. All proofs share these conditions:

* ``rst_n`` is low in the first cycle and free afterwards. Both copies start
  from one state, except a register that the mutant leaves without reset,
  which starts free.
* Every register of the original is asserted equal to its copy, except those
  that the mutant changes, which get invariants of their own.
* The RTL's own assertions are left out.
* A multiplier's output register is cut in both copies and taken equal where
  its operand registers, asserted equal a cycle earlier, make it so.
* Each harness must also fail on a control, an edit next to the mutant that
  changes what the harness compares. Every control fails.

Proof ``corr_6`` adds the rules of the chip around the partition: every
reset holds for two cycles at least, and ``ctl_start`` is low in the first
two cycles after it. Its control is caught by the harness's invariant on
``far_valid``, in the cycle after the reset, and not at a port. A check
of the same harness with the control of ``corr_18`` fails at a bank write
address 10 cycles after the reset, so the two rules leave the product
stages reachable.

Proof ``cancel_96`` compares ``atr_cancel`` with its store and sine table.
Its registers behind kit clock gates are clocked by ``clk`` in both copies
and load only while the gate's enable is high, which
tb/formal/clock_gate_enable.sv puts on the gated net in place of the gate.
This is exact for the kit's gate, which latches its enable while ``clk`` is
low, because every enable comes from registers on ``clk``. Its control, ``a_now`` reset to 1, is
caught by the harness's invariant on ``a_now`` in the first cycle after the
reset, and not at a port. A control at segment 19 would need a replay of
twenty sweeps, far deeper than the base case reaches.

Proof ``busy_99`` compares ``atr_acq`` and ``atr_corr_seq`` as the chip
connects them, with the partition's input registers of ``ctl_start``,
``ctl_op``, ``ctl_doppler`` and ``ctl_shift`` written out in the harness
as ``atr_corr.sv`` has them (one stage with reset). Every other input of
both units is free, and ``atr_acq``'s clock gate is handled as in
``cancel_96``. Its invariants state that outside its three waits the pass
loop has no start on its way and the sequencer is idle with ``ctl_done``
low, that the sequencer's ``ctl_busy`` is high exactly while it is not
idle, and that the mutant's is high only in the RUN state. Its control,
``ctl_busy`` reset to 1, is caught by that last invariant in the first
cycle after the reset. Without the invariant the same control fails at
``ctl_start`` three cycles after the reset, where the original pass loop
starts its preamble operation and the control's waits for ``ctl_busy``.

The proofs are given in the following table, with the induction depth, the
time of the proof on one thread and the control that fails. All of them
but ``busy_99`` ran on the release 1.2 RTL in run 047, in 1,347 s in all
with their controls. All of them ran on the release 1.4 RTL in run 052
(``6f92698``), in 889 s in all with their controls, and the times below
are those of run 052. The units' RTL is the same in both, so the
difference comes from the machine.

========== ======== ============================ ===== ====== ==============================================
Proof      Mutant   Units compared               Depth Time   Control
========== ======== ============================ ===== ====== ==============================================
seq_99     99       ``atr_corr_seq``,            3     12 s   list cleared at every start but a shift's
                    ``atr_corr_peak``
peak_12    12       ``atr_corr_peak``            3     18 s   lag of the last valid look-ahead entry read as 0
corr_18    18       ``atr_corr``                 3     120 s  bit 23 of ``bank_wr_addr`` always set
corr_6     6 (chip) ``atr_corr``                 6     285 s  ``far_valid`` held while ``rst_n`` is low
corr_108   108      ``atr_corr``                 3     141 s  ``spec_we`` held high
lane_108   108      ``atr_corr_lane`` with its   3     6 s    every output B mixed with the item before
                    partner register
cancel_96  96       ``atr_cancel``,              3     146 s  ``a_now`` reset to 1
           (chip)   ``atr_cancel_store``,
                    ``atr_rake_sine``
busy_99    99       ``atr_acq``,                 3     10 s   ``ctl_busy`` reset to 1
           (chip)   ``atr_corr_seq``
========== ======== ============================ ===== ====== ==============================================

Rules M1 and M2 follow from the RTL as stated in the following table, and
were not proved formally. They were checked in all twelve runs by
tb/formal/corr_checks.sv, bound into ``atr_corr`` for that purpose only and
compiled with the testbench. No run broke a rule. Variants that expect the
spectrum read three cycles before, or the first half of a pair after a
second half, failed in ``fingers``.

==== ================================================ ================================================
Rule Statement                                        Reason, and cases in the twelve runs
==== ================================================ ================================================
M1   A lane input of a product stage carries the      ``far_valid`` and ``spec_cs`` both follow
     spectrum word read four cycles before.           ``product_issue``, and no spectrum write falls in
                                                      a product stage. 436,224 product inputs.
M2   The second half of a product pair enters the     Product reads are never held, and their count
     lane in the cycle after its first half.          starts even in each stage. 218,112 pairs.
==== ================================================ ================================================

Netlist equivalence
-------------------

The chip's final netlist is proved equal to its RTL by the equivalence
checker (``make equiv-atr_chip``), with ``scan_en`` held at 0, the scan
outputs removed from both designs, and the partition and the SRAMs
compared at their pins. ``EQUIV_NETLIST=build/atr_chip/synth.v`` runs
the same check on the synthesized netlist, without a layout. On the RTL
of ``04f05a1`` both the synthesized netlist and a final netlist built in
the same checkout were proved, with all 4,377 compare points.

The bad case (``make equiv-atr_chip-bad``) swaps one gate for its dual
in a copy of the netlist. It passes only when the checker reports a
difference (status 1) at the port that it names, with the changed gate
among the suspects. No answer (status 2) fails it. The case and its
results on both netlists of ``04f05a1`` are given in the following table.

=============  ==========================================  ======  =============  ======
Netlist        Change                                      Status  Difference at  Result
=============  ==========================================  ======  =============  ======
synthesized    NOR2 to NAND2 at the data input of          1       ``adc_cnv``    pass
               ``u_adc.cnv_q``, expected at ``adc_cnv``
final          the same                                    1       ``adc_cnv``    pass
=============  ==========================================  ======  =============  ======

In these runs the checker reported a difference only where it found a
run from reset that carried it to a port or to a macro pin. Through
release 1.3 the bad case swapped a gate before ``u_cancel.product[10]``,
and it ended in status 2 on every netlist tried. The canceller's product
stays 0 until the canceller takes its first segment from the RAKE after
a detection, millions of cycles after reset, so no run of the checker
reached a case in which the netlists differ. A swap before ``u_host.irq``, which differs only with
records queued or an overflow, also ended in 2, as did the product case
with the reset named. Swaps before the ADC strobe registers and the SPI
fetch strobe, which reach a port within 70 cycles after reset, each
ended in 1. A fault that reaches the pins only after a detection is
therefore found only as no answer, and a status 2 of the chip's check
must be taken as a possible fault. The checker's answers and times are
listed in Implementation tools, section 4.4.

Dropped-record count and CHIP_ID
--------------------------------

Release 1.4 holds the dropped-record count of release 1.3 in its RTL and
reads CHIP_ID DA73. The testbench, the model and the four-state check
hold release 1.3's changes to them, with DA73 in place of DA72. The runs
and checks that judge DROPPED and CHIP_ID are given in the following
table.

================== ==================================================================
Run or check       Content
================== ==================================================================
late_pass          DROPPED reads 0 with the queue full and nothing dropped, 2 after
                   the two drops, 2 after a write of FFFF to 0x0E, 2 after OVERFLOW
                   is cleared and the queue read, and 0 after a reset at the end.
                   The second dropped burst gives no record.
reset              CHIP_ID reads DA73. The burst read of the reset values runs
                   through 0x0E, and 0x0E is among the read-only addresses written.
check-host-queue   a testbench of the host alone (tb/atr_host_tb.sv) on the RTL,
                   timed from the host's internal fetch and write strobes
known outputs      CHIP_ID DA73 in the four-state run
================== ==================================================================

The reset run was first run against release 1.3's sources, the release
commit ``e8e1aff`` with its RTL patch applied, where it failed with 21
errors, all at the six reads of CHIP_ID. Each read gives the two errors
below and a third at bit 15 of the next word, whose old value is bit 0 of
CHIP_ID. The frame that starts in the first cycle after each of the
three resets also reports that CHIP_ID was not read. The run passes on
the release 1.4 RTL (``04f05a1``), and so does ``late_pass``. These runs
used the simulator (``make sim-atr_chip PLUSARGS=+test=NAME``), not the
sign-off bench check.

.. code-block:: text

   ERROR register 00 bit 0: spi_miso 0 three cycles after the falling edge, expected 1
   ERROR register 00 read da72, expected da73 (mask ffff)

The host testbench covers what the pins cannot aim at: a drop with a pop
in the same cycle (counted, 16 records become 15), a drop in the cycle
before a read's sample (shown by that read) and in the sample cycle
itself (shown by the next read), writes of FFFF and 0000 to 0x0E in and
out of a drop cycle (the count is kept), the wrap from 255 to 0 after
256 drops with OVERFLOW still set, a FLAGS clear in a drop cycle
(OVERFLOW stays set), and reset. It reads CHIP_ID DA73 first and runs
11,146 cycles in under a second. Its bad case (``check-host-queue-bad``)
is a copy of the host's RTL whose count stops at 255, and it fails on
``register 0e read 00ff, expected 0000``.

Release 1.3 built the same count as a change on the release 1.2 layout.
Its testbench, model and checks were patches applied to a copy of the
sources, and the host testbench ran on the patched copy, with CHIP_ID
DA72. Run against release 1.2's RTL, the patched ``late_pass`` failed
with 15 errors (such as ``register 0e read 0000, expected 0002``) and
``reset`` with 33 (``register 00 read da71, expected da72``). Both passed
on the patched RTL, and the sign-off bench check passed all twelve
patched runs.

Spare and revision cells
------------------------

The spare check (``make check-spares``) judges the spare and revision
cells of each level (Spare and revision cells, in the floorplan chapter)
on its placed database, build/LEVEL/place.odb, and reads the function's
cell area from the level's floorplan database. It runs in ``make checks``
on both levels and in CI on the partition, which CI places alone. A
missing database or a floorplan without a starting utilization fails it.
Besides its items, the report gives the islands with their centres, the
spare cells by kind with their area, the ties of each island with their
loads and room, the roots of the function's clock, reset and scan enable,
the connections of every spare flop, and the revision read from the
cells. The items and what fails each are given in the following table.

================= =======================================================================
Item              Fails when
================= =======================================================================
spare_names       a cell named spare_* is outside the island plan or has the wrong master
islands           the level has no island
full_islands      the count of full islands is not 2 at the chip or 0 in the partition
island_contents   an island's cells differ from the list of its kind
start_utilization the floorplan recorded no starting utilization, or one above 52% at the
                  chip or 55% in the partition
start_recomputed  the function's cells from the floorplan database, flops at their scan
                  twins, with the placed spares and the macros exceed the same limit
island_ties       an island lacks a tie-high or a tie-low with room under the fanout
                  limit of 8
tie_fanout        a spare tie drives more than 8 pins
gate_inputs       an input of a spare gate is not on a tie cell
gate_outputs      the output of a spare gate has a load
gate_dont_touch   a spare gate or tie is not held by dont_touch
reset_root        the level's synchronized reset is not found or resets no function
                  register. It is the partition's rst_n port, and at the chip the one cell
                  of u_clkrst whose inputs come from the rst_n port and from a register of
                  u_clkrst (the test-mode multiplexer behind the synchronizer).
spare_flops       a spare flop is held, its clock passes a clock gate, its CLK or SCE
                  comes from a root that no function register has, its RESET_B from
                  another root than the synchronized reset, its D is off a tie-low, its
                  SCD is off a chain, or its Q drives anything but the chain
reach             there is no spare flop or no register to measure. Beyond 400 um the
                  item prints WEAK with the count of registers beyond and the eight
                  farthest, and does not fail.
shift_register    a level with full islands has no flop of the SPI shift register
full_island_reach a full island stands more than 100 um from the nearest flop of the SPI
                  shift register
revision_cells    the count of revision cells is not 16 at the chip (0 in the partition),
                  or a bit is driven by both of its cells or by neither
================= =======================================================================

The bad case (``check-spares-bad``, in ``make checks-bad`` and CI)
copies the partition's placement with input A of its first spare NAND2
taken off its tie net, the holds on the gate and the net lifted for that
cut alone. It passes only when the check fails on the copy with the line
``FAIL gate_inputs ... 1 inputs not on a tie cell: spare_..._nand0/A``,
and it was seen to do so on the partition's spare placement
(``81020a8``).

The synchronizer's own flops are reset from the rst_n pad, so the pad
is a root of function registers at the chip, and a spare flop on the
raw reset passed the check of release 1.4. A second bad case
(``check-spares-reset-bad``) copies the chip's placement with the
RESET_B of its first spare flop moved from its reset tree net to the net
that the rst_n pad drives. It passes only when the check fails on the
copy with the line ``FAIL spare_flops ... 1 faults: spare_..._flop0
RESET_B from port rst_n, not the synchronized reset``. It needs the
chip's placement, so it runs outside CI. On the release 1.4 placement
the copy passed the check of release 1.4 and fails the present one.

The results of the check on the place stage of the release 1.4 layout
(run 049) are given in the following table. The check of the release
run is that of run 050.

======== ====== ====== =================================================================
Level    Passed Failed Reach
======== ====== ====== =================================================================
atr_chip 14     0      WEAK, 84 of 7,420 registers beyond 400 um, the farthest at 663 um
atr_corr 13     0      333 um at most
======== ====== ====== =================================================================

With the reset_root item the check gives 15 passed at the chip and 14
in the partition on the same databases, with 6,738 of the chip's 6,740
function reset pins on the synchronized reset and the two synchronizer
flops on the rst_n port.

Layer digest of the chip GDS
----------------------------

The digest check served release 1.5's metal-only change and runs at
commit ``9c8dc9e``. Release 1.6 is a new mask set, so its build holds
neither ``make check-digest`` nor the digest. A metal-only change must
leave the base layers of release 1.4 as they are, and the rebuilt base
must be release 1.4 itself. The chip GDS of
release 1.4 is kept as a per-layer digest (digests/atr_chip_1_4.digest,
written by scripts/gds_digest.py). For each GDS layer and datatype, it
holds the count of shapes under the top cell, flattened with every
placement and array, and a SHA-256 of those shapes sorted. Boxes,
polygons (clockwise from their lowest point of least x, paths as
polygons, rectangles as boxes) and texts (string and position) are
hashed, and the file's bytes, cell names and hierarchy are not. Each
layer carries the kit's name from its layer properties.

``make check-digest`` compares DIGEST_GDS (the chip's final GDS unless
given) with the digest. Without DIGEST_LAYERS_CHANGED every layer must
be equal. A change lists its layers by the kit's name (Metal2 for each
of its datatypes) or as number/datatype, and every other layer must be
equal. A listed layer may differ, appear or vanish. The check fails on a
layer that differs, is missing or is added outside the list, on an
entry of the list that names no layer, on another top cell or database
unit, and on a GDS or digest that cannot be read. Its report lists the
layers that differ.

The bad case (``check-digest-bad``) copies the GDS with the lowest-left
Metal5 shape of the top cell moved by 0.2 um. It passes only when the
check fails on the copy with the line ``FAIL 67/0 Metal5.drawing ...
differs``, once with no list and once with Metal1 to Metal4 and Via1 to
Via3 listed, and when a copy cut short fails as unreadable. Both
targets run outside CI and ``make checks``.

On the chip GDS of the release 1.4 build (133 MB, 57 layers, 75 million
shapes) the check passed on every layer in 57 s on one core, with 3.3
GB of memory at most, and the bad case failed as it must in 109 s. The
digests of the partition's GDS and of a test layout that places both
SRAM macros of the chip in all eight orientations, in arrays and one
level down were each the same after a complete flattening.

PPS polarity
------------

The testbench, model and release-aware checks hold PPS_FALL, which
release 1.5 applied as a patch (``eco/tests.patch``, at ``9c8dc9e``) and
release 1.6 holds in its sources. The model reads CTRL bit 3 as
PPS_FALL, counts the edge ``(s ^ f) & ~(p ^ f)`` of the synchronized
``pps`` and clamps PPS_LEN at 2^27 - 1; CHIP_ID is DA75 in the model, the
host queue bench and the four-state check (DA74 in release 1.5). The ``pps`` run drives an
active-low pulse (period 20,000 cycles, 2,000 low) and writes PPS_FALL
four times: 0 to 1 with ``pps`` high after the seconds step, 1 to 0 inside
the pulse after the step, 0 to 1 inside a pulse (against the host's
sequence) and 1 to 0 after the pulse. Each write checks the level of
``pps`` at both ends of its frame and reads CTRL back; PPS_SECONDS and
PPS_LEN are judged against the model and against the intervals that the
pulses give (18,000, 20,000, 2,000, 38,000 and 22,000 cycles), two
records are judged across falling edges, and a reset with PPS_FALL set
must read CTRL 0 and count a rising edge. The run grows from 238,128 to
361,169 cycles. With the patch on release 1.4's RTL, ``pps`` fails with
328 errors (first the read-back of CTRL bit 3), ``reset`` and
``adc_frame`` fail on CHIP_ID, and the four-state check fails on
``chip_id``; with both patches every run passes in both simulators. Of
the mutants drawn on the patched RTL, the two in the PPS time base (18
and 99) are caught, as are 14 written by hand in the edge expression,
PPS_FALL's register, reset and read-back and ``pps_last``'s reset.

The bench's pulses never reach the ceiling of 2^27 - 1; the PPS time base
bench (``check-pps-timebase``, ``tb/atr_pps_tb.sv``) runs the time base
alone at full scale for that: a second of 120,000,000 cycles with a
low pulse of 12,000,000, the host's sequence both ways (first intervals
of 108,000,000 and 132,000,000 cycles), a write inside the pulse that
holds the count at 134,217,727, and writes with ``pps`` high and low that
make no edge, judged every cycle. It takes about 144 s in the four-state
simulator, the quickest of the three simulators tried, and its bad case
(the select applied after the register, so a write makes an edge) fails.

Residual buffer around the thaw
-------------------------------

The residual buffer bench (``check-resbuf-thaw``, ``tb/atr_resbuf_tb.sv``)
runs ``atr_resbuf`` alone, with the kit's cell and SRAM models, and reads
back every buffer position of both hydrophones after a thaw. It drives the
front-end, freeze and window read ports itself and holds the RAKE,
canceller and scan inputs low. Its reference puts the accepted sample
``c``, counted from the clear, at position ``c mod 2048``, whether it is
written directly or staged and moved (datapath chapter, sections 1.2, 2.2
and 2.4). A position that no sample reached must read 0.

Each case runs these steps from its own reset:

#. Reset for 8 cycles, then the clear. A sample offered in reset and four
   offered during the clear must not be accepted. The first sample
   arrives in the first cycle in which ``rb_idle`` is high and must go to
   position 0.
#. 800 samples, one every 40 cycles, are written directly.
   ``acq_freeze`` rises in the cycle after the 800th, as at a close, so
   the window base is 800.
#. ``k`` samples are staged while the window is frozen, and the edge
   sample, staged sample ``k``, arrives at the case's phase to the fall
   of ``acq_freeze``.
#. Samples go on every 40 cycles through the move and after it. In the
   cycle of the 1,600th sample ``rb_idle`` must be high.
#. ``acq_freeze`` rises again in the next cycle (base 1,600). From the
   eighth frozen cycle ``res_index`` 0 to 1,023 is requested in
   consecutive cycles with ``acq_hydro`` at 0, and after the last answer
   again with ``acq_hydro`` at 1. Samples keep arriving and are staged.

The phases of the edge sample are given in the following table.

======== =================================================================
Case     Edge sample
======== =================================================================
before   in the last cycle with ``acq_freeze`` high
thaw     in the first cycle with ``acq_freeze`` low, in which the window
         is no longer frozen and the move has not started
after    one cycle later, in the first cycle of the move
======== =================================================================

Each phase runs with ``k`` of 0, 1, 6, 7, 300 and 301, 18 cases in all.
The freeze lasts only ``40 (k + 1)`` cycles, far shorter than any loop,
because the buffer's rules do not depend on the loop's length. Both
freezes fall at the first and second closes, which the sequencer skips,
so that the positions from 1,600 on keep their cleared zeros. A sample
value holds the case, the hydrophone and the sample number (05000321 is
sample 801 of hydrophone 0 in case 5), so a lost, repeated or stale
sample shows at its position. In every cycle ``rb_accept`` must be high
exactly when a sample is due. Every answer must come three cycles after
its request, in request order, and answer ``n`` gives positions
``(1600 + n) mod 2048`` and ``(2624 + n) mod 2048``. A case prints
``PASS`` with its 4,096 positions, or ``FAIL`` with the count of wrong
positions after up to four lines that name the hydrophone, the position
and the expected and returned values. The run ends with
``RESBUF THAW PASS`` or ``RESBUF THAW FAIL``.

On the RTL of ``cbc37e4`` the bench ran 1,197,918 cycles in 10 to 16 s
on one core and passed all 18 cases. It runs in ``make checks`` and in
CI. Its bad case (``check-resbuf-thaw-bad``, in ``make checks-bad`` and
CI) runs it on a copy of the residual buffer whose staging term lacks
``freeze_seen``, as before ``006dd14``, so that the sample of the thaw
cycle is written directly at the pointer. It must fail with the line
``FAIL thaw_k1 hydro 0 position 801 expected 05000321, got 05000322``,
and it did so in 11 s. On that copy the thaw cases with 1, 6, 7, 300 and
301 staged samples fail with 4, 2, 4, 18 and 16 wrong positions. Case
``thaw_k0`` passes, because with nothing staged the direct write lands
at its own position, and every ``before`` and ``after`` case passes. The
residual buffer of ``69ff9a7`` fails in the same cases with the same
lines.

The bench does not aim a sample at the cycle in which the move ends,
which the specification does not fix, and it reads no position through
the RAKE's or the canceller's ports. A copy whose move ends on an odd
staged count passed, because the last staged sample then waits in the
pair register and the next direct write completes its word at the same
position. The SRAM model's timing checks print hold warnings, because
the macro inputs of the zero-delay RTL change at the clock edge, and the
bench does not judge them.

TopMetal2 space beside wide lines
---------------------------------

The kit's rule TM2.bR asks 5.0 um of space between TopMetal2 lines where
at least one line is wider than 5.0 um and the parallel run is more than
50.0 um. It is one of the kit's recommended rules. The kit's KLayout
deck, run with its TopMetal2 table alone, flat, and the recommended rules
on, reported no marker of it on the bad case below nor on the chip GDS
of the release 1.6 layout (541 s for that table), where the core ring's
two 10 um loops stood 4 um apart along the south and north sides, and
the sign-off command, which runs that deck, reported none either. The
check ``make check-tm2-space`` therefore runs a statement of the rule of
its own (scripts/tm2_wide_space.drc, run by scripts/tm2_wide_space.py)
on the chip's final GDS:

#. TopMetal2 is layer 134/0, merged. Its parts wider than 5.0 um are
   what remains after sizing it 2.5 um down and then 2.5 um up.
#. Every space or notch narrower than 5.0 um whose facing edges project
   onto each other over more than 50.0 um is a gap.
#. A gap that touches a part wider than 5.0 um is a marker.

The check fails on any marker, giving the centre of each, and also when
the GDS is missing, the deck does not reach its end, its marker database
cannot be read or the top cell holds no TopMetal2 shape. The partition
draws nothing on TopMetal2, so the check runs at the chip alone. It runs
in ``make checks``, in about 10 s.

On the chip GDS of the release 1.6 layout (final DEF ``8522455288f5...``,
4,524 TopMetal2 polygons) it failed with ``FAIL TM2.bR 2 markers in
atr_chip: (1542.24, 346.88) (1542.24, 2737.60)``, the 4 um gaps between
the loops, and on the layout with the loops 5 um apart it passed with no
gap narrower than 5.0 um over such a run. The bad case
(``tests/cases/tm2_wide_space_pairs.py``, in ``make checks-bad`` and CI)
draws four pairs of bars: 10 um wide and 4.0 um apart over 100 um, the
same 5.0 um apart, 4 um wide and 4.0 um apart, and 10 um wide and 4.0 um
apart over 40 um. The check must fail on the first pair alone, with
``FAIL TM2.bR 1 markers in tm2_pairs: (50.00, 12.00)``, and it does.

Open cases
----------

Every run passes on the release 1.2 RTL, and on the release 1.4 RTL of
``04f05a1`` with the testbench of ``4856fb7`` (run 052). The run ``ties``
fails on release 1.1 (and 1.0), whose peak lists keep their order when the
alignment of step 1 makes two magnitudes equal, so that a later candidate
that ties leaves one lag twice in the list and drops another. Release 1.2
exchanges tied neighbours into lag order in the eight cycles between the
alignment and the first candidate (``b3387a1``), with 606 more cells in
the partition and no added cycle. The run ``lookahead`` failed on release
1.0, which recorded the tag at lag 300 as FB0D where it sent FB75.

The following weaknesses were found and stay open.

* The STATUS reads of ``reset`` that catch partition mutants 95 and 102
  hold the acquisition sequencer to its own cycles around the preamble
  operation after a reset, which the specification leaves open (Readings
  of the specification). A sequencer that met the specification with
  other cycles there would fail them. Only a bench of the partition
  could time the operations at its ports, and it would not count at a
  release.
* On the release 1.6 RTL (run 054) partition mutants 12, 18 and 99 and
  chip mutants 6 and 97 (release 1.4's 96) are proved equal at the pins
  and caught by no run, so sign-off still counts them as survivors. The
  run ``starts`` catches partition mutant 109 (``spec_cs`` held high,
  release 1.4's 108, whose proof ``corr_108`` still passes). Chip mutant
  99 of release 1.4 is proved as well, and sign-off's own proof decided
  it at release 1.4, but it stayed undecided there through release 1.3.
* The case of hydrophone 1 in ``ties``, the exchange case of
  ``ahead_lists``, the tag of hydrophone 1 in ``lookahead`` and the
  five-path window of ``fingers`` each hold for one window only, which
  was chosen with the model. A change of the model's arithmetic, of the
  capture start or of the noise (another ``+seed``) makes the run fail
  with its own message rather than pass without its case. The exchange case changes no finger of its own
  window, so only the RTL's assertion of lag order shows a missing
  exchange. The five-path window catches partition mutant 0 in one
  comparison only, at a margin of 106 against the 256 that the mutant
  moves.
* Up to release 1.4 the noise came from the simulator's ``$urandom``, and
  these windows were chosen with Verilator's numbers, so the guards of
  ``lookahead``, ``ahead_lists`` and ``fingers`` failed in the four-state
  simulator (``make sim-atr_chip``). With the generator's own noise they
  failed in both simulators with the same magnitudes, and one amplitude of
  the first two cases and two of the five-path window were chosen again
  with the model. All twelve runs now pass in both simulators.
* The case of review finding L3 in ``ahead_loop`` shows the cut segment's
  effect only at a chosen phase: with the shared data code the burst's
  cut bit meets the tag's bit 15 at a 17-chip offset, where its chips sum
  to 2, and one of 128 phase pairs tried makes the missing subtraction
  flip the bit.
* The run ``thaw`` judges the residual buffer at the pins only, through
  the records of the windows whose bursts span the samples staged around
  each thaw. A wrong position changes a record only where it lies in a
  burst's preamble or where it moves the rounding of the transforms, and
  no run of the chip compares every buffer position with the model. The
  residual buffer bench (Residual buffer around the thaw) does so for the
  unit alone, without the canceller's writes. Its cases hold
  for the loop of 58,399 cycles that its windows give, which depends on
  the fingers chosen there (a window with fingers 508 and 507 takes
  58,559), so a change of the RTL's loop, of the model or of the noise
  makes it fail at its STATUS reads rather than pass without its cases.
* The run ``starts`` judges the partition at its own ports in a second
  instance. The chip's own partition is judged through the pins only, as
  before, since its acquisition sequencer never starts an operation while
  ``ctl_busy`` is high.
* The twelve runs take 29.6 s of simulation for the chip and 30.4 s for
  the partition with no other run going (release 1.4, run 051), within
  the 40 s guideline of the sign-off bench check, and up to 51 s beside
  other runs, when the command notes them as over it.
