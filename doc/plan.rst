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

This specification describes release 1.6, a full mask set whose two
levels are built from their RTL in the floorplan of release 1.4, with
spare and revision cells. At the pins and registers it differs from
release 1.4 in bit 3 of CTRL (PPS_FALL), which selects the counted edge
of pps (Release 1.5: PPS polarity, below), and in the value of CHIP_ID.
It also meets two rules that releases 1.0 to 1.5 missed: a sample that
arrives in the cycle in which a window's freeze ends is staged (datapath
chapter, section 2.2), and the partition ignores a ``ctl_start`` in the
last cycle of ``ctl_busy`` (correlator interface, section 6). The releases
and what each changed at the pins and registers are given in the
following table.

======= ======== ===========================================================================
Release CHIP_ID  Change at the pins and registers
======= ======== ===========================================================================
1.0     DA71     first release
1.1     DA71     look-ahead cancellation, with the register LOOKAHEAD at 0x0D
1.2     DA71     peak list entries that an alignment makes equal are kept in lag order
                 (correlator chapter, section 9)
1.3     DA72     the register DROPPED at 0x0E, built as a change on the release 1.2 layout
1.4     DA73     CHIP_ID alone, its low byte from revision cells, with DROPPED in the RTL and
                 spare cells at both levels (Floorplan, Spare and revision cells)
1.5     DA74     CTRL bit 3 PPS_FALL selects the counted edge of pps, built as a metal-only
                 change on the release 1.4 layout (Release 1.5: PPS polarity), not released
1.6     DA75     PPS_FALL in the RTL; a sample in the cycle in which the freeze ends is staged,
                 and atr_corr ignores a ctl_start in its last busy cycle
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

Spare and revision cells
------------------------

From release 1.4 both levels carry spare cells, and the chip carries
revision cells, so that a later fix of a few cells can be made by a
change of the metal and via layers alone. The spares stand in islands,
each a compact block of cells on legal row sites, which the place stage
adds after global placement. The counts in this section were derived on
the place stage of the release 1.4 layout (run 049), and release 1.6
keeps them. Where the place stage of run 056 measures otherwise, both
figures are given.

Island contents
~~~~~~~~~~~~~~~

An island is either full or reduced. The cells of each kind are given in
the following table. The flop is the function's own register cell, a
scan flop with reset.

================ ================ ===== =======
Cell             Master           Full  Reduced
================ ================ ===== =======
scan flop        sg13g2_sdfrbpq_1 2     1
multiplexer      sg13g2_mux2_1    1     1
XOR2             sg13g2_xor2_1    2     1
NAND2            sg13g2_nand2_1   2     1
NOR2             sg13g2_nor2_1    3     1
AND2             sg13g2_and2_1    1     0
OR2              sg13g2_or2_1     1     0
AOI21            sg13g2_a21oi_1   1     1
OAI21            sg13g2_o21ai_1   1     1
inverter         sg13g2_inv_1     2     1
buffer           sg13g2_buf_1     1     0
tie-high         sg13g2_tiehi     2     1
tie-low          sg13g2_tielo     4     2
all cells                         23    11
area (um2)                        308.4 156.0
rows                              3     2
================ ================ ===== =======

The inputs of NAND2, AND2 and AOI21 are tied high, and every other
input, the flops' data inputs included, is tied low. A tie cell drives at
most 6 pins, two under the fanout limit of 8, so every island keeps a
tie-high and a tie-low with room, and a spare can be retied from its own
island when it is used (a register without reset, for example).

Counts
~~~~~~

The counts follow from the floorplan of release 1.4 itself, in which the
spares are counted with the function's cells. Every flop counts at the
area of its scan twin, and the 16 revision cells (116 um2) count with the
function. The share of each level is given in the following table.

================================== ============================ ============================
Item                               atr_chip                     atr_corr
================================== ============================ ============================
core                               2,358.72 um square,          76 rows in a box of
                                   5,563,560 um2                1,589.76 x 294.84 um,
                                                                454,224 um2
starting utilization limit         52%                          55%
macros and the partition's box     2,272,145 um2                none
cell area under the limit          620,907 um2                  249,823 um2
function cells                     615,815 um2                  249,152 um2
left for spares                    5,092 um2                    672 um2
full islands                       2, 617 um2                   none
reduced islands                    16, 2,497 um2                4, 624 um2
left under the limit               1,978 um2                    48 um2
starting utilization               51.96%                       54.99%
================================== ============================ ============================

At the chip the two full islands come first, because they serve the
host's read path (Island sites, below). Reduced islands take the rest of
the share down to about 2,000 um2, which is kept for the function's area
to vary from one synthesis to the next without passing 52%. This gives
16 reduced islands and leaves 1,978 um2. More reduced islands bring the
farthest registers closer to a spare flop. With 10 reduced islands
(2,177 um2 of spares, 51.95%) 617 of the 7,420 registers lay beyond
400 um of a spare flop, the farthest at 890 um, and with 16 there are
84, the farthest at 663 um. Release 1.2's floorplan (51.94%, 3,338 um2
under the limit), less the release 1.3 and revision cells, had promised
about 2,300 um2 for the chip's spares, and the floorplan of release 1.4
leaves 5,092 um2.

The partition's 76 rows leave 672 um2 under 55%, as in release 1.2
(54.85%). Four reduced islands take 624 um2 of it and leave 48 um2, so a
fifth island would need a 77th row. One more row adds 6,009 um2
(1,589.76 x 3.78 um) of box to the chip, more than the 1,978 um2 that the
chip has left, so the partition keeps 76 rows and four islands.

Island sites
~~~~~~~~~~~~

Islands stand in the standard-cell rows. The floorplan cuts the rows
around every macro's keep-out, so no island lies in one. A band of 30 um
beyond the keep-out is barred along every macro edge with pins, because
the capture and station registers stand there: the south edge of an SRAM
at R0, its north edge at MX, and every edge of atr_corr. The rest of the
channels, N2 and S2 among them, and the side columns take islands. Each
island takes the legal spot nearest to its target, as a block of two
rows (reduced island, revision cells) or three (full island), and its
cells are fixed there (FIRM).

At the chip the revision cells and then both full islands are placed at
the mean position of the flops of the SPI shift register
(u_host.u_spi.shift_in and shift_out). A fix that adds a readable
register must OR it into the read word there, on a path with little
slack, so a full island must stand within 100 um of the shift register.
In run 049 the full islands stand 26 and 25 um from its nearest flop,
and in run 056 71 and 53 um, one on each side of the revision cells.

The reduced islands of the chip start one in the region of each unit
that has registers, the host excepted (u_acq, u_adc, u_cancel, u_clkrst,
u_fe0, u_fe1, u_rake and u_resbuf), at the centre of that unit's
registers. The other eight start at the register farthest from every
spare flop so far, one after the other. In 20 rounds each register is
then taken by its nearest island, and each island moves to the point that
makes the largest distance to its registers least. An island of a unit
stays inside the box of that unit's registers. Only then does each
island take its legal spot.

The partition's four reduced islands stand on the centre row of its
core, one in the middle of each quarter of its width, so they lie about
395 um apart (at x 200.88, 595.92, 991.44 and 1,386.48 um in runs 049
and 056).
The partition holds no macro, so no band is barred there.

Connections
~~~~~~~~~~~

The connections of the spare cells are given in the following table.

=========== =========== ===============================================================
Cell        Pin         Connection
=========== =========== ===============================================================
spare flop  D           a tie-low of its island
spare flop  CLK         the clock net of the nearest function register that is clocked
                        without a clock gate, so that the clock tree takes the flop as
                        a sink of the free-running clock and balances it
spare flop  RESET_B     the reset net of that register, a leaf of the reset tree from
                        u_clkrst.u_rst_mux at the chip, and rst_n in the partition
spare flop  SCE         the scan enable net of that register
spare flop  SCD, Q      the scan chain of its region, by the ordinary stitching. Q
                        drives only the next SCD or the end of the chain.
spare gate  inputs      ties of its island, high for NAND2, AND2 and AOI21, low for
                        the others
spare gate  output      open
tie         output      at most 6 pins of its own island
=========== =========== ===============================================================

Spare gates and ties are held against removal and resizing (dont_touch),
and so are the tie nets, which get no buffers. Spare flops are not held,
because the clock tree builder refuses a held sink. The spare flops, 20
at the chip and 4 in the partition, join the chains like any other flop,
and the chains stay within the 5% balance (2,376, 2,376, 2,376 and
2,378 flops in run 056). In
functional mode no spare reaches an output: a spare flop loads a
constant 0 and drives only the chain, and every spare gate's output is
open. Every netlist of both levels therefore stays equivalent to the RTL.

Reach
~~~~~

The target is that every function register lies within 400 um
(Manhattan, centre to centre) of a spare flop, at each level, so that a
fix finds a register near the logic that it changes. Where the share
under 52% cannot reach it, 52% holds, and the registers beyond reach are
a weakness of the base, which the spare check lists. The partition
meets the target (333 um at most in run 049, 340 um in run 056). At the
chip 84 of the 7,420 registers lay beyond 400 um in run 049, the
farthest at 663 um, and 51 of the 7,421 in run 056, the farthest at
460 um. The farthest of them stand in the east column south of the full
islands, with their nearest spare flop in full1, and in row S4 west of
u_bank2, with their nearest spare flop at the west end of S2.

Revision cells
~~~~~~~~~~~~~~

The low byte of CHIP_ID is the revision, 75 in release 1.6, and the
high byte (DA) is ordinary logic. Each revision bit i has two kit tie cells
in the wrapper atr_revision (instance u_host.u_revision), g_bit[i].u_high
(sg13g2_tiehi) and g_bit[i].u_low (sg13g2_tielo), which drive the nets
high and low of g_bit[i]. The bit is read from u_high where the revision
holds a 1 and from u_low where it holds a 0, and the other cell is left
open. Synthesis keeps all 16 cells and their nets, and the layout holds
them (dont_touch) in a block of two rows beside the SPI shift register,
11 to 27 um from its nearest flop in run 049 and 57 to 69 um in run 056.
A later revision is set by
moving the connection of each changed bit to the other cell, in metal
alone (Durance-ATR integration notes, section 8.3).

Reports
~~~~~~~

Every report counts the spare cells apart from the function's. The
floorplan prints the area of the spare islands within its starting
utilization, and the summary of every stage gives the spare cells and
their area beside the function's cells and area. The spare check
(Spare and revision cells, in the verification chapter) reports, for
each level, the islands, the spare cells by kind with their area, the
starting utilization with them, the distance from the full islands to the SPI
shift register and the largest distance from a function register to a
spare flop. The revision cells count with the function.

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
Its two loops are 10 um lines 5 um apart, as the kit's rule TM2.bR asks
beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um.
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

Release 1.5: PPS polarity
=========================

Boards of the next buoy revision carry a GNSS receiver whose timing pulse
is active low. Its output is high for most of each second and low for
100 ms, and its on-time edge is the falling edge of pps. Release 1.4
counts only the rising edge, so on such a board every arrival time would
be late by the pulse width. From release 1.5 the counted edge is
selected by bit 3 of CTRL. Every other register and bit is that of
release 1.4, apart from the value of CHIP_ID.

Registers
---------

The registers that change are given in the following table.

======= ======= ====== ===== ===============================================================
Address Name    Access Reset From release 1.5
======= ======= ====== ===== ===============================================================
0x00    CHIP_ID RO     DA75  revision 75 in release 1.6, DA74 in release 1.5, DA73 in 1.4
0x01    CTRL    RW     0000  bit 3 PPS_FALL, 0 counts the rising edge of pps and 1 the
                             falling edge. It reads back at bit 3, which reads 0 in release
                             1.4. Bits 2:0 are those of release 1.4.
======= ======= ====== ===== ===============================================================

The revision is set by the revision cells (Spare and revision cells, in
the floorplan chapter).

Counted edge
------------

Let s be the synchronized level of pps that the time base reads in a
cycle, p its level one cycle earlier and f the value of PPS_FALL in the
same cycle. The counted edge is

.. code-block:: text

   (s ^ f) & ~(p ^ f)

which is the rising edge (s & ~p) with f at 0 and the falling edge
(~s & p) with f at 1. It is taken at edge e + 2 as in the PPS time base
(ADC interface chapter), where e is the first clk edge that samples pps
at its new level. A counted edge has exactly the effects that a rising
edge has in release 1.4 on PPS_SECONDS, the cycle count, PPS_LEN and the
arrival times of the records.

Because s and p pass through the same f in the same cycle, a write that
changes PPS_FALL never makes an edge by itself, whatever level pps has.
A write that meets a transition of pps decides only whether that
transition counts. It counts when PPS_FALL, as it stands in the cycle
that ends at edge e + 2, selects its direction.

PPS_FALL resets to 0, so after a reset only the rising edge counts and a
pulse already high at the release is not an edge, as in release 1.4.

Change of polarity
------------------

The first interval after PPS_FALL changes runs from the last counted
edge of the old polarity to the first of the new one, so it is not a
second. With the receiver above (a period of 1 s and a low pulse of
0.1 s) it depends on the direction of the change and on the level of pps
at the write, as given in the following table.

========= ======================= ============================================= =======
PPS_FALL  pps at the write        First interval                                Length
========= ======================= ============================================= =======
0 to 1    high                    rising edge to the next falling edge          0.9 s
0 to 1    low, inside the pulse   rising edge before the pulse to the falling   1.9 s
                                  edge of the next pulse
1 to 0    low, inside the pulse   falling edge to the rising edge that ends     0.1 s
                                  the same pulse
1 to 0    high                    falling edge to the rising edge of the next   1.1 s
                                  pulse
========= ======================= ============================================= =======

The cycle count stops at its ceiling of 2^27 - 1 = 134,217,727 cycles,
which is 1.118 s at 120 MHz. A write of 1 inside the pulse therefore
gives an interval of 1.9 s in which the cycle count holds the ceiling for
the last 0.78 s. PPS_LEN then reads 134,217,727, and every record stamped
in that time carries the ceiling as its cycle count.

Host sequence
-------------

The host writes PPS_FALL less than 0.9 s after PPS_SECONDS steps, with
its own polling delay counted from the step. A change from 0 to 1 then
lands before the falling edge that follows the rising step, and gives
0.9 s. A change from 1 to 0 lands inside the pulse or after it, and
gives 0.1 s or 1.1 s. The first interval always stays below the ceiling.
The host discards the next step of PPS_SECONDS, which does not mark a
second, the PPS_LEN read after it and the records stamped in that
interval. For a receiver whose pulse lasts w, the bound is 1 s - w and
the first interval lasts at most 1 s + w, which stays below the ceiling
for a pulse shorter than 118 ms.

Verification
------------

The pulses of the chip testbench are far shorter than a second, so the
time base is also checked alone at full scale by ``make
check-pps-timebase`` (testbench tb/atr_pps_tb.sv), which runs in ``make
checks`` and CI. It drives the time base with a second of
120,000,000 cycles and a low pulse of 12,000,000, and drives PPS_FALL
directly. PPS_SECONDS, the cycle count and PPS_LEN are judged in every
cycle against the rules of this section and of the PPS time base. Each
case is also judged at its counted edges, which must be taken exactly
two clk edges after the edge that first samples the new level, against
lengths computed from the waveform. The cases are given in the following
table.

====================== ============================================ ================================
Case                   Writes of PPS_FALL                           Expected
====================== ============================================ ================================
rising edges           none, PPS_FALL at 0                          falls not counted, PPS_LEN
                                                                    120,000,000
host sequence, 0 to 1  0.5 s after a rising step, pps high          108,000,000, then 120,000,000
host sequence, 1 to 0  0.5 s after a falling step, pps high         132,000,000, then 120,000,000
write in the pulse     1 at 6,000,000 cycles (50 ms) into a pulse   count held at the ceiling,
                                                                    PPS_LEN 134,217,727 for
                                                                    228,000,000
back in the pulse      0 at 6,000,000 cycles into the counted pulse 12,000,000
writes without edge    each way and back 1,000 cycles later, pps    no step, the count goes on
                       high and low, at both polarities
====================== ============================================ ================================

On commit ``57343d5`` the testbench ran 840,002,102 cycles and passed
its 26 case checks in 144 s on one core. Its bad case
(``check-pps-timebase-bad``, in ``make checks-bad`` and CI) runs it on a
copy of the time base that keeps the previous level after the select, so
that a write alone makes an edge. It must fail with the line
``FAIL rise_write_high edge N: PPS_SECONDS 2, expected 1``, and it did
so after 30,003,004 cycles, in 5 s. The testbench does not write
PPS_FALL in the cycles in which a transition is taken, nor through CTRL,
and it reads no record. These are left to the chip testbench.

Release 1.5 as a metal-only change
----------------------------------

Release 1.5 (commit ``9c8dc9e``) was made on the release 1.4 layout by
connections alone, and was signed off but not released. Release 1.6
holds PPS_FALL in its RTL and does not use this change. It was built
with spares of release 1.4: PPS_FALL took a flop of the full island
spare_full0 by the SPI shift register, written through that island's
multiplexer on the CTRL write's hold net and read at bit 3 through its
inverter and AOI21 at the read path's tap; the falling-edge select took
the NAND2, inverter and multiplexer of the reduced island nearest to the
edge logic (spare_reduced11), and revision 74 moved three readers of the
revision cells. The change touched 30 nets (run 053): 7 nets of the
function that gain or lose pins (the inverses of s and p, the edge net,
the CTRL hold net, write data bit 3, the read tap and the address-1
select), the PPS_FALL flop's output, 9 tie nets of the used spares, 7
new nets and the 6 nets of the three revision bits. A touched net is routed again whole, and the router
of the change moves no other net, so the bound of its sign-off,
nets_rerouted at most 100, is the 30 touched nets with room for three
nets more for each of them (release 1.3 moved about one neighbour for
every three touched nets); run 053 measured 30.

The change's layers follow from its touched-net report. Two touched
nets, the edge net and the tie-low net of revision bit 2, had base wires
on Metal5, so Metal1 to Metal5 and Via1 to Via4 were redrawn; TopMetal1,
TopMetal2, their vias and every front-end layer were release 1.4's.
