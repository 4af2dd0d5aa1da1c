.. ------------------------------------------------------------------
.. plan.rst      Durance-ATR specification
.. ------------------------------------------------------------------

==========================
Durance-ATR specification
==========================

Design
======

Durance-ATR is a receiver for coded acoustic tags with two hydrophone
inputs, built in IHP SG13G2 with one core clock of 120 MHz. Each
hydrophone is sampled by an external 16-bit ADC at 480 kS/s. The two ADCs
share one parallel bus. Each channel is mixed from 180 kHz to complex
baseband and decimated by 30 to 16 kS/s, so a chip of the 8 kchip/s tag
code lasts two samples.

A window of the 2,048 newest samples (128 ms) of each hydrophone is
searched every 800 samples (50 ms). A search pass transforms the window
once, multiplies its spectrum by the stored preamble spectrum at up to 32
Doppler shifts, inverse-transforms each product and keeps the strongest
lags. The strongest tag is demodulated by a four-finger RAKE, regenerated
and subtracted from the window, and the next pass searches the residual.
Each decoded tag becomes a record that the host reads over SPI, with its
arrival time against an external PPS.

Only bursts that start at lags 0 to 799 are decoded, so that each burst lies
wholly in the window where it is recorded. A stronger burst that starts later
in the window (lags 800 to 1,794) is found by the same search, cancelled where
it lies over the data bits of a weaker tag that is still to be decoded, and
added back before the next window, where it is decoded whole. This
look-ahead cancellation is new in release 1.1.

A tag burst is a 127-chip preamble followed by 16 DBPSK bits of 31 chips
each, at 8 kchip/s. At two samples a chip a burst spans
254 + 16 x 62 = 1,246 samples.

The design has two levels, which are listed in the following table.

=========== ========== ============================================================ ==============
Level       Top        Contents                                                     Planned cells
=========== ========== ============================================================ ==============
chip        atr_chip   pad ring, 12 SRAM macros, clock and reset, ADC interface,    14,000
                       front ends, residual buffer, RAKE, canceller, acquisition
                       sequencer, host interface
partition   atr_corr   transform sequencer and bank addressing, butterfly lanes,    18,000
                       twiddle table, block-floating-point control, Doppler
                       product, peak search
=========== ========== ============================================================ ==============

The partition is hardened on its own because it holds most of the
arithmetic and sets the timing. Its sizing parameter ``LANES`` (butterflies
a cycle) was set once, after the first synthesis, to the value whose total
cell count lies nearest 32,000. The totals were 43,024 cells at one lane
and 51,509 at two, so ``LANES`` is 1. One lane doubles the cycles of a
transform, so a pass of 32 shifts takes about 418,000 cycles against the
one-lane limit of 450,000, and the sequencer runs at most four passes a
hydrophone in each window.

This specification describes release 1.4. Its function is that of
release 1.3, whose dropped-record count is now part of the RTL, and both
levels are built again from it. At the pins and registers it differs from
release 1.3 in the value of CHIP_ID alone. The releases and what each
changed at the pins and registers are given in the following table.

======= ======== ===========================================================================
Release CHIP_ID  Change at the pins and registers
======= ======== ===========================================================================
1.0     DA71     first release
1.1     DA71     look-ahead cancellation, with the register LOOKAHEAD at 0x0D
1.2     DA71     peak list entries that an alignment makes equal are kept in lag order
                 (correlator chapter, section 9)
1.3     DA72     the register DROPPED at 0x0E, built as a change on the release 1.2 layout
1.4     DA73     CHIP_ID alone, with DROPPED in the RTL and both levels laid out again
======= ======== ===========================================================================

Clocks, resets and modes
========================

There is one functional clock domain. The clock and the strobe that is
derived from it are listed in the following table.

========= ================================ ============================ ===============================
Clock     Source                           Period                       Use
========= ================================ ============================ ===============================
clk       pad clk                          8.333 ns (func), 40 ns       every register and macro
                                           (shift)
adc_clk   divide-by-8 of clk, forwarded    66.667 ns                    reference of the ADC bus timing
          on pad adc_rd_n
========= ================================ ============================ ===============================

The ADC port registers are clocked by clk and load at fixed counts of the
conversion frame (Conversion frame, in the ADC interface chapter). The
constraints define adc_clk as a
generated clock on the adc_rd_n port, so the ADC budgets count from that
pin, and state the relation of the two by multicycle paths. Each multicycle
path is held by an assertion on the frame count at which its register
loads.

SPI and PPS are asynchronous to clk. spi_sck, spi_cs_n, spi_mosi and pps
each pass a two-flop synchronizer, and their edges are found in the clk
domain.

rst_n is asserted asynchronously and released through a reset
synchronizer. With test_mode high the pad reset bypasses the synchronizer,
so that scan controls it. A reset of clk resets the whole design, because
there is one domain. No port accepts a transfer while the logic behind it
is in reset.

The two modes are listed in the following table. Each has its own
constraint file, and both are timed at the slow and fast corners.

======= ========== ======= ============ ========================================
Mode    test_mode  scan_en clk          Use
======= ========== ======= ============ ========================================
func    0          0       120 MHz      operation
shift   1          1       25 MHz       scan shift through four chains
======= ========== ======= ============ ========================================

Data path
=========

The units are listed in data-flow order in the following table. Their
behaviour is specified in the chapters that follow.

============== ========== ==================================================================
Unit           Level      Function
============== ========== ==================================================================
atr_adc_if     chip       conversion frame, ADC strobes and the two port registers
atr_fe (x2)    chip       mixer, CIC decimation by 30, compensation FIR, capture setting
atr_resbuf     chip       residual macros, staging store, window freeze, window read stream
atr_corr       partition  forward transform, preamble spectrum, Doppler products, inverse
                          transforms, peak search
atr_rake       chip       four fingers, despreading, derotation, differential detection
atr_cancel     chip       regeneration with per-segment gains, subtraction in the window,
                          look-ahead store and add-back
atr_acq        chip       window timer, pass loop, threshold decision, record assembly
atr_host       chip       SPI slave, registers with shadow copies, Doppler table, record
                          queue, IRQ, PPS time base
atr_clkrst     chip       clock root and reset synchronizer
atr_padring    chip       58 pads
============== ========== ==================================================================

Samples are complex, with 16-bit I in bits 31:16 and 16-bit Q in bits
15:0, in two's complement.

.. include:: plan/io.rst

.. include:: plan/datapath.rst

.. include:: plan/correlator.rst

Memories
========

The twelve macros are listed in the following table. Every one is a kit
SRAM, instantiated only inside the wrappers ``atr_sram_1p512x64`` and
``atr_sram_2p512x32``.

============== ================================== ============================================ =================
Instances      Macro                              Content                                      Users
============== ================================== ============================================ =================
u_res0..u_res3 RM_IHPSG13_1P_512x64_c2_bm_bist    residual window, two samples a word          front end, window
                                                                                               load, RAKE,
                                                                                               canceller
u_bank0..3     RM_IHPSG13_2P_512x32_c2_bm_bist    transform working store, one sample a word   atr_corr
u_spec0, 1     RM_IHPSG13_1P_512x64_c2_bm_bist    window spectrum, two bins a word             atr_corr
u_pre0         RM_IHPSG13_1P_512x64_c2_bm_bist    conjugate preamble spectrum, bins 0..1,024   atr_corr
u_pre1         RM_IHPSG13_1P_512x64_c2_bm_bist    staging store, 512 samples a hydrophone      atr_resbuf
============== ================================== ============================================ =================

A_DLY and B_DLY are tied to 1 and the BIST inputs are tied off. Every
macro is disabled while test_mode is high. Clock to data out is 6.6 ns at
the slow corner, so every macro output is captured by a register at the
macro's pin edge, with no logic in between. Port A of a bank only reads and
port B only writes. The macro has no collision logic, so the bank
addressing never reads and writes one address in the same cycle (Bank
mapping, in the correlator chapter).

Floorplan
=========

Sizes
-----

The macro area is fixed by the kit's abstracts. The eight single-port
macros measure 784.48 x 191.34 um and the four two-port macros
685.49 x 219.77 um, which gives the total in the following table.

============================ =============== ===========
Item                         Area (mm2)      Source
============================ =============== ===========
8 x RM_IHPSG13_1P_512x64     1.201           LEF
4 x RM_IHPSG13_2P_512x32     0.603           LEF
standard cells, both levels  0.65            estimate before synthesis
total                        2.45
============================ =============== ===========

At 52% starting utilization (cells and macros over the core) the core
needs 2.45 / 0.52 = 4.72 mm2, or 2,172 um on a side. The pad ring adds
180 um of pad depth and a core ring margin on each side. The figures from
synthesis replace the estimate (Figures from synthesis, below).

Rows
----

Macros are placed in R0 or MX only, with the pin edge facing a logic
channel. Every macro signal pin lies on the bottom edge of its abstract,
on Metal2, so an R0 macro faces south and an MX macro north. The rows from
the north edge of the core to the south are given in the following table.

===== ==================================================== ============
Row   Content                                              Height (um)
===== ==================================================== ============
N1    u_pre0, u_pre1, R0, at the core edge                 191.34
N2    spectrum and preamble channel: stations              120
N3    u_spec0, u_spec1, MX                                 191.34
N4    u_bank0, u_bank1, R0                                 219.77
C     bank channel, atr_corr, bank channel                 696
S4    u_bank2, u_bank3, MX                                 219.77
S3    u_res0, u_res1, R0                                   191.34
S2    residual channel: capture registers, RAKE,           150
      canceller, buffer control
S1    u_res2, u_res3, MX, at the core edge                 191.34
===== ==================================================== ============

Each pair of macros is centred on the core's vertical centre line with a
20 um gap, so a row of single-port macros spans 1,589 um and leaves about
290 um on each side. The west column holds the ADC interface and front
ends, next to the ADC pads. The east column holds the host interface and
acquisition sequencer, next to the SPI pads. atr_corr is centred in row C,
so the 256-bit bank bus runs straight across channels of about 40 um
between the bank pin edges and the partition's edges.

Figures from synthesis
----------------------

The measured sizes are recorded in the run records (runs/) and the
README, with the commit that produced them. Release 1.1 keeps the core
side that release 1.0 took from its first synthesis, 2,358.72 um (78
steps of 30.24 um), so the die, the pad ring and the macro rows stay
where they are. Its starting utilization is then a result, which must
stay at 52% or below.

Clock and power
===============

Clock
-----

The clock pad sits at the southwest corner. A buffered trunk with double
width and spacing runs up the west column to the middle of the core and
feeds the chip-level tree and the clock pin of atr_corr. The budgets are
given in the following table.

====================================== =========== ===========================================
Item                                   Budget      Note
====================================== =========== ===========================================
insertion delay from the pad           3.5 ns      of which atr_corr uses at most 1.2 ns
skew over registers and macro pins     0.6 ns      both levels together
macro clock pin ahead of its capture   0.2..0.4 ns inside the skew budget
registers
====================================== =========== ===========================================

The skew at the macros is directed. A bank read leaves about 0.7 ns of
the period after the macro's 6.6 ns clock-to-output, the 5% derate, the
capture register's setup and the 0.25 ns uncertainty. A bank clock that
arrives late would use that margin up, so each macro clock pin is placed
0.2 to 0.4 ns ahead of the registers that capture its outputs, and the hold
padding on the macro inputs falls with it.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the 12 core supply pads.
TopMetal2 carries horizontal straps and nothing else, TopMetal1 vertical
straps, and Metal5 stripes cross each SRAM to reach its Metal4 supply pins.
atr_corr routes its signals on Metal2 to Metal5 and brings its supplies out
as TopMetal1 stripes, which the chip joins from TopMetal2. The static drop
limit of 3% per rail is shared, 2% at the chip level and 1% inside
atr_corr, because the drops of the two levels add. Every grid segment, via
and supply pad is held to the DC current limits of the kit's technology
LEF.

Test
====

Four scan chains run at 25 MHz. Chain k starts at scan_in[k], passes the
atr_corr segment k and then the chip-level segment k, and ends at
scan_out[k].
Chain lengths differ by at most 5%, and no chain ends on the first stage
of a synchronizer. The scan outputs are held low while scan_en is low, so
their 10 pF pads stay quiet in functional mode. Clock gates are the kit's scan-enabled gate, held open
by scan_en in shift. The SRAMs are disabled and the ADC outputs held
inactive while test_mode is high.

.. include:: plan/verification.rst
