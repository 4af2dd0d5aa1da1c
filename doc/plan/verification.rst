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
no parameters.

Testbench
---------

The testbench contains the parts listed in the following table.

================== =====================================================================
Part               Function
================== =====================================================================
clock and reset    ``clk`` from ``+period_ns`` (8.333 ns when absent), ``rst_n`` held low
                   for 8 cycles and released on a falling ``clk`` edge
ADC source         two converters on ``adc_d``, selected by ``adc_cs_n``
SPI master         mode 0 at 10 MHz, one frame at a time, bursts allowed
PPS source         pulses of 20 cycles at chosen samples
signal generator   tag bursts, noise and wide-band samples for the front ends
timeline           steps the model at every active ``clk`` edge
pin checks         ADC outputs, ``irq`` and ``spi_miso`` in every cycle
watchdog           ends a run after 4,000,000 cycles (``+timeout_cycles``)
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
front end writes the mixed ADC sample, so the generator puts twice the real
part of the wanted baseband value, turned forward by the mixer phase, on
the bus. The window then holds the burst and an image 512 bins away, which
the Doppler search does not reach. Samples that arrive while a loop runs
are decimated from wide-band random data and carry no burst. Every tag
uses the same data code, so no two tags of one window start a multiple of
62 samples apart.

Each run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
count of errors. ``+test=NAME`` selects the run, ``+seed=N`` the random
bus data and noise, and ``+verbose`` prints the model's passes.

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
  floating point, and the peak list,
* threshold, finger selection, RAKE, differential detection, canceller
  with segment gains, and records with arrival times,
* the register file with shadow and active copies, COMMIT, the record
  queue, OVERFLOW, ``irq`` and the PPS time base.

The loop of a searched close is computed at that close. This gives the
same result as the chip, because the loop reads only the frozen window and
the active settings, and the samples staged meanwhile are written to their
positions after the canceller's writes. The cycles of a pass are not
specified, so while a loop runs the checks accept for STATUS bits 0 and 8
to 13, FLAGS and ``irq`` either their values before the loop or after it.
The loop is taken as ended when a read of STATUS shows bit 0 clear, and
from then on every bit is exact.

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
late_pass    Three windows of eight passes at one Doppler shift, with a        R1, S3,
             sample every 1,200 cycles during the first loop. The tag at lag   S4
             100 of hydrophone 1 is decoded after the passes of hydrophone
             0, and tags more than 16 lags apart each get their own pass.
             The queue fills to 16, one record is popped, and of the next
             three bursts one is queued and two are dropped with OVERFLOW,
             which FLAGS then clears.
lags         Bursts at lags 0 and 799 of hydrophone 0 and at lag 800 of        R2, S1
             hydrophone 1, the last decoded in the next window. A burst half
             a sample off the grid gives one record from two partner
             fingers. A burst of the second window lies over decimated
             samples.
adc_frame    CONV_PERIOD is written as 40, 39, 0, 255, 100, 41, 77 and 250 at  R4, R11
             varying frame phases, with CAPTURE toggled. ``test_mode`` is
             raised in a read strobe.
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
             read-only and unused addresses, and the first two closes after
             reset, which are not searched.
============ ================================================================= ========

The figure ``pass_cycles`` counts the cycles from the ``adc_valid`` cycle
of the frame that delivers the window's last sample (count 37, seen at the
pins) to the cycle in which ``irq`` rises for the first record of that
window. It therefore holds one full pass of 32 shifts, the RAKE, the
canceller and the record, plus 19 cycles of front end and close. The run
fails when it exceeds 450,000, the pass limit at one butterfly lane.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the model takes the
following readings, and the runs avoid the cases in which another reading
would give a different result.

* The host loads the shadow settings at the edge that ends the
  ``win_close`` cycle, one cycle after the cycle of the closing sample.
* The sample period ``Ts`` of the arrival time uses the frame period and
  CAPTURE of the frame that runs in the cycle of the closing sample. The
  runs change neither within two frames of a close.
* A candidate finger lies within 16 samples of ``L0`` when the distance is
  at most 16.
* STATUS bit 1 is not judged for the first 20,000 cycles after reset,
  because the preamble operation has no fixed length.
* No front end output falls within 520 cycles of the first active edge, so
  the end of the clear is not judged.

Results
-------

The results of the runs at the current RTL, in Verilator 5.046
(``--binary --timing``, 8.333 ns) and in four-state simulation, are given
in the following table. Times are Verilator wall-clock seconds on one core,
33 s for all seven runs.

============ ========= ======= ===================================================
Run          Cycles    Time    Result
============ ========= ======= ===================================================
workload     1,340,916 11.8 s  fail: arrival time; ``pass_cycles`` 411,596
late_pass    987,059   8.4 s   fail: arrival time
lags         462,645   3.8 s   fail: arrival time, lag 800 decoded twice
adc_frame    15,776    0.1 s   pass
settings     522,783   3.5 s   fail: arrival time
pps          238,118   2.0 s   fail: arrival time
reset        398,862   3.0 s   fail: arrival time
============ ========= ======= ===================================================

Every other field of every record (tag ID, hydrophone, Doppler offset,
arrival seconds, finger lags, peak magnitude and exponent), every register
read, every ADC strobe and every ``irq`` level agree with the model in
both simulators. Two differences remain open.

* Every arrival time in cycles reads 2 more than the model gives from the
  cycle of the closing sample, at every lag and PPS phase (for example,
  record 1 of ``pps``: REC4 0x2785 against 0x2783). The PPS registers
  agree, so the difference lies in the cycle at which the close is
  time-stamped.
* A strong burst at lag 800 also correlates at lag 799 with half its
  peak, because a chip lasts two samples, so it is decoded in its own
  window and again at lag 0 in the next. The model gives the same two
  records, so the lag rule itself allows it. The run is listed in
  ``tb/pending``.

In two-state simulation the runs pass these checks only when the clock
gates start open. With a gate that starts closed, the registers behind it
miss their reset while ``rst_n`` is low from time 0, and the first
preamble operation after power-up takes the code 0.

Not run: gate-level netlists, random start states, mutants and coverage,
which sign-off runs on this testbench.
