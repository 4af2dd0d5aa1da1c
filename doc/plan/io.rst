.. ------------------------------------------------------------------
.. io.rst      ADC frame, front ends, host interface, clock and reset
.. ------------------------------------------------------------------

ADC interface, front ends and host interface
============================================

The ADC interface reads both converters once every conversion frame and
hands the two 16-bit samples to the front ends. Each front end mixes its
hydrophone to complex baseband, decimates by 30 and writes one sample of
16-bit I and Q to the residual buffer every 30 frames. The host interface
is an SPI slave with a register file, shadow copies of the search
settings, the Doppler table, a queue of 16 records and the PPS time base.
All of it runs on clk. Every rule below is stated in clk cycles, where
"the edge that ends cycle t" is the rising edge after which the registers
hold the values of cycle t + 1.

Conversion frame
----------------

The frame is a counter c that runs from 0 to P - 1 and then returns to 0.
The period P is taken at the edge that starts each frame (the edge that
ends count P - 1) as the larger of CONV_PERIOD and 40. CONV_PERIOD is 250
after reset, which gives 480 kS/s. A new CONV_PERIOD therefore never cuts
a frame short and applies from the next frame start.

The three ADC outputs are driven from registers. Their levels at each
count are given in the following table. At every count not listed
adc_cnv is 0, adc_cs_n is 2'b11 and adc_rd_n is 1.

============ =========== ============= ========== ==============================
Count        adc_cnv     adc_cs_n      adc_rd_n   Action
============ =========== ============= ========== ==============================
0 to 7       1           11            1          conversion start
8 to 11      0           10            1
12 to 15     0           10            0          read strobe of ADC 0
16 to 23     0           10            1          adc_d loaded into sample 0 at
                                                  the edge that ends count 19
24 to 27     0           01            1
28 to 31     0           01            0          read strobe of ADC 1
32 to 39     0           01            1          adc_d loaded into sample 1 at
                                                  the edge that ends count 35
37           0           01            1          adc_valid high for one cycle
============ =========== ============= ========== ==============================

adc_d is read as a two's complement number. adc_valid carries both
samples to the front ends, which take sample 0 for hydrophone 0 and
sample 1 for hydrophone 1. The samples held in one frame belong to the
conversion started in the frame before, so the first adc_valid after
reset carries whatever the converters held at power-up, and the front
ends process it like any other sample.

The frame relates to the ADC bus timing as follows. Each read strobe
falls 8 cycles (66.7 ns) before its data is loaded, against the
converter's 30 ns data delay. adc_cs_n and adc_cnv settle 4 cycles
(33.3 ns) before each falling and rising edge of adc_rd_n, against the 25 ns
that the converter needs. adc_d holds until the next falling edge of
adc_rd_n, 16 cycles after a load.

While test_mode is high the three outputs are held at their inactive
levels (adc_cnv 0, adc_cs_n 2'b11, adc_rd_n 1), whatever the frame
registers hold, so scan data never selects a converter.

Front end
---------

Each front end processes the samples x[n] of its hydrophone, where n
counts the samples from the last restart of the front end (see Restart
and timing below). All arithmetic is on integers, and floor() rounds towards minus
infinity.

Mixer
~~~~~

The local oscillator steps by 3/8 of the sample rate (180 kHz at
480 kS/s), so its phase index is m = 3n mod 8 and the sequence of m is
0, 3, 6, 1, 4, 7, 2, 5. The mixer multiplies x[n] by
cos(m pi/4) - j sin(m pi/4). The factor 0.7071 is applied as the rounded
product

    p = floor((x[n] * 23170 + 16384) / 32768)

and the mixed sample u[n] = uI + j uQ is taken from the following table.
Both parts lie in -32768 to 32768, so they are 17-bit numbers.

===== ======== ========
m     uI       uQ
===== ======== ========
0     x        0
1     p        -p
2     0        -x
3     -p       -p
4     -x       0
5     -p       p
6     0        x
7     p        p
===== ======== ========

CIC decimator
~~~~~~~~~~~~~

The CIC filter is of order 3 with a decimation of 30 and a differential
delay of 1. I and Q are filtered alike. Every register is 31 bits wide and
every sum is taken modulo 2^31, which is enough because the output can
reach only 32768 x 30^3 = 884,736,000 < 2^30 in magnitude. The integrators
run at the input rate, each taking the new value of the one before:

    a1[n] = a1[n-1] + u[n]
    a2[n] = a2[n-1] + a1[n]
    a3[n] = a3[n-1] + a2[n]

The sample with n = 30j + 29 completes decimated sample j, and
v[j] = a3[30j + 29] enters the combs:

    b1[j] = v[j]  - v[j-1]
    b2[j] = b1[j] - b1[j-1]
    y[j]  = b2[j] - b2[j-1]

The integrators and the comb delays hold 0 before the first sample after a
restart. The CIC output is scaled to 16 bits by

    z[j] = floor(y[j] / 32768)

which lies in -27000 to 27000. The CIC gain at DC is 27000 / 32768.

Compensation FIR
~~~~~~~~~~~~~~~~

A symmetric FIR of five taps at the decimated rate lifts the CIC droop.
It is flat within 0.2 dB up to 0.3 of the output rate (4.8 kHz) and is
1.15 dB down at 6.4 kHz. Its taps are given in the following table. They
sum to 2048, so the FIR has a gain of 2 at DC and the whole front end a
gain of 1.648.

====== ======
Tap    Value
====== ======
h0     125
h1     -624
h2     3046
h3     -624
h4     125
====== ======

The output is rounded and saturated to 16 bits:

    w[j]   = h0 z[j] + h1 z[j-1] + h2 z[j-2] + h3 z[j-3] + h4 z[j-4]
    out[j] = sat16(floor((w[j] + 512) / 1024))

where sat16 limits to -32768 and 32767, and z[j - k] is 0 for every j - k
before the first decimated sample after a restart. I is out[j] of the I
path and Q of the Q path, and the front end writes {I, Q} to the residual
buffer.

Capture setting
~~~~~~~~~~~~~~~

With CAPTURE set the CIC and the FIR are bypassed and the front end
writes every mixed sample, {sat16(uI), sat16(uQ)}, so a window can be
filled directly through the ADC bus. Saturation changes only the value
32768.

Restart and timing
~~~~~~~~~~~~~~~~~~

A front end restarts at reset and with the first sample of a frame whose
CAPTURE value differs from that of the frame before (CAPTURE is taken at
the frame start, like the period). The sample that restarts it has
n = 0, so m = 0 and the decimation counts from it, and the CIC and FIR
history is 0. A change of CONV_PERIOD alone does not restart the front
ends.

A front end writes its sample with a one-cycle pulse (fe_valid) at a fixed
delay after the adc_valid cycle of the sample that completes it, as given
in the following table. Both front ends write in the same cycle.

=================== ================================ =========
Setting             Output                           Delay
=================== ================================ =========
CAPTURE clear       out[j], after sample 30j + 29    180 cycles
CAPTURE set         every mixed sample               19 cycles
=================== ================================ =========

Outputs of earlier samples that are still in progress at a restart are
completed, with one exception. When the first sample with CAPTURE set
arrives less than 180 cycles after a sample that completed a decimation,
that decimated output is dropped, so outputs never overtake each other.
This can happen only with a period below 180 cycles.

SPI protocol
------------

The host interface is an SPI slave in mode 0 (CPOL 0, CPHA 0), MSB first,
at up to 10 MHz. spi_sck, spi_cs_n and spi_mosi each pass a two-flop
synchronizer, and their edges are found in clk. Let e be the first clk edge
that samples a new level of spi_sck. The interface acts at edge e + 2: at
a rising edge it takes spi_mosi, and at a falling edge it changes
spi_miso. spi_miso is driven from a register, so it changes at most four
clk cycles after the falling spi_sck edge, pad delay included.

A frame starts when spi_cs_n falls and ends when it rises. Its first eight
bits are the command {write, addr[6:0]}. Data words of 16 bits follow.
After each word the address increments by one, modulo 128, so a burst
reads or writes consecutive registers. A word cut short by the end of the
frame is discarded.

In every data phase spi_miso shifts out, MSB first, the value of the
addressed register sampled one cycle after the word's address is known,
that is at edge e + 3 of the eighth command bit or of the last bit of the
previous word. Bit 15 appears after the falling spi_sck edge that follows
that rising edge, and each later falling edge shifts out the next bit. In
a write frame spi_miso therefore shows the value before the write. At
every other time, during the command bits and while spi_cs_n is high,
from at most four clk cycles after it rises, spi_miso is 0. Reads have no
side effects.

A write takes effect at edge e + 2 of the word's 16th rising spi_sck edge
(three to four clk cycles after that edge). Writes to read-only or unused
addresses are ignored, and bits not listed for a register are ignored on
write and read as 0.

spi_cs_n must stay high for at least two clk cycles (17 ns) between two
frames, and spi_sck must be low when spi_cs_n falls. spi_cs_n must fall at
least 17 ns before the first rising edge of spi_sck and rise at least
17 ns after the last one.

Registers
---------

The registers are listed in the following table. Reset values are in
hexadecimal. A shadowed register reads back its shadow copy.

============ ================ ============ ======== ===================================================
Address      Name             Access       Reset    Content
============ ================ ============ ======== ===================================================
0x00         CHIP_ID          RO           DA75     release 1.6 (DA74 in release 1.5, DA73 in
                                                    release 1.4, DA72 in release 1.3, DA71 in
                                                    releases 1.0 to 1.2)
0x01         CTRL             RW           0000     bit 0 RUN, bit 1 CAPTURE, bit 2 IRQ_EN, bit 3
                                                    PPS_FALL (from release 1.5)
0x02         STATUS           RO           see text bit 0 window frozen, bit 1 preamble spectrum
                                                    ready, bit 2 COMMIT pending, bits 12:8 record
                                                    count (0 to 16), bit 13 OVERFLOW
0x03         FLAGS            RW1C         0000     bit 0 OVERFLOW, cleared by writing 1
0x04         CONV_PERIOD      RW           00FA     bits 7:0, frame period in cycles, below 40 acts
                                                    as 40
0x05         THRESHOLD        RW shadowed  0100     bits 15:0
0x06         SHIFTS           RW shadowed  0020     bits 5:0, Doppler shifts a pass
0x07         PASSES           RW shadowed  0004     bits 3:0, most passes a hydrophone and window
0x08         COMMIT           RW           0000     bit 0, load pending
0x09         THRESH_EXP       RW shadowed  0000     bits 5:0
0x0A         PPS_SECONDS      RO           0000     bits 15:0, PPS edges since reset, modulo 2^16
0x0B         PPS_LEN_HI       RO           0000     bits 10:0, pps_last_len[26:16]
0x0C         PPS_LEN_LO       RO           0000     bits 15:0, pps_last_len[15:0]
0x0D         LOOKAHEAD        RO           0000     bits 15:8 look-ahead bursts cancelled, modulo
                                                    256, bits 7:0 positions that saturated with
                                                    the stored gains, held at 255
0x0E         DROPPED          RO           0000     bits 7:0, records dropped because the queue
                                                    held 16, counted from reset modulo 256
                                                    (from release 1.3, reads 0000 in releases
                                                    1.0 to 1.2)
0x10 to 0x17 PRE_CODE         RW shadowed  see text preamble chip i in bit (i mod 16) of
                                                    0x10 + i/16, bit 15 of 0x17 unused
0x18, 0x19   DATA_CODE        RW shadowed  259F,    data chip i in bit (i mod 16) of 0x18 + i/16,
                                           0DD4     bit 15 of 0x19 unused
0x20 to 0x3F DOPPLER[k]       RW shadowed  k - 16   bits 7:0, signed bin offset of table entry k
0x40 to 0x4A REC0 to REC10    RO           0000     head record, see Record queue and IRQ
0x4B         REC_POP          WO                    any write removes the head record
============ ================ ============ ======== ===================================================

The low byte of CHIP_ID is the revision (74). Each of its bits is driven
by a tie cell of its own, so that a later revision can be set by a change
of metal alone (Spare and revision cells, in the floorplan chapter). The
high byte (DA) is fixed logic.

RUN and the active settings are passed to the acquisition sequencer, and
CAPTURE to the front ends. IRQ_EN enables irq. PPS_FALL selects the
counted edge of pps (Release 1.5: PPS polarity). STATUS bits 0 and 1 come
from the acquisition sequencer, whose chapter defines them. They are 0
after reset.

LOOKAHEAD counts from reset. Its upper byte counts look-ahead passes, each of
which cancels one burst, and its lower byte the window positions at which a
subtraction or an add-back with the stored gains saturated (datapath chapter,
section 6.5). A position that saturates in both counts twice. The lower byte
stops at 255, and neither byte is cleared by a read.

A bit 1 of a chip means +1. The default codes are m-sequences of a
Fibonacci shift register whose first chips are all 1. The preamble code
follows x^7 + x^6 + 1, with chips a[0] to a[6] equal to 1 and
a[i + 7] = a[i + 6] xor a[i]. The data code follows x^5 + x^3 + 1, with
chips d[0] to d[4] equal to 1 and d[i + 5] = d[i + 3] xor d[i]. Chip i is
a[i] or d[i]. This gives the reset values of PRE_CODE in the following
table.

======== ======== ======== ======== ======== ======== ======== ========
0x10     0x11     0x12     0x13     0x14     0x15     0x16     0x17
======== ======== ======== ======== ======== ======== ======== ========
957F     4BB9     6F63     126D     3E87     1675     1479     0106
======== ======== ======== ======== ======== ======== ======== ========

The active values of SHIFTS and PASSES are limited when they are loaded:
SHIFTS 0 acts as 1 and above 32 as 32, PASSES 0 acts as 1 and above 4 as
4. The registers themselves read back what was written. Four passes a
hydrophone is the most that one butterfly lane completes in a window step.

Shadow settings and COMMIT
--------------------------

THRESHOLD, THRESH_EXP, SHIFTS, PASSES, PRE_CODE, DATA_CODE and the Doppler
table each have a shadow copy, which SPI writes and reads, and an active
copy, which the search uses. The active copies change only at a searched
close, and only when COMMIT is pending. A skipped close loads nothing, and
COMMIT stays pending. In the ``win_close`` cycle of a searched close, one
cycle after the cycle of the sample that ends the window, with COMMIT
pending, every active copy is loaded from its shadow at the edge that ends
that cycle and COMMIT clears. So a host update written
first to the shadows and then committed never takes effect half-written,
even when it spans a window close.

If any PRE_CODE register was written since the previous load (or since
reset), the load also raises cfg_code_changed for one cycle, in the cycle
after the load, and the acquisition sequencer recomputes the preamble
spectrum. A write of the same value counts as a change.

Requests that meet in one cycle have the outcomes given in the following
table.

================================================ ==================================================
Requests in one cycle                            Outcome
================================================ ==================================================
shadow write and load                            the load takes the shadow before the write
PRE_CODE write and load                          the load raises cfg_code_changed if an earlier
                                                 write made it due, and the new write makes the
                                                 next load raise it
COMMIT write and load (COMMIT pending)           the load happens, and COMMIT then holds the
                                                 written bit
COMMIT write of 1 and window close (COMMIT       no load, COMMIT is pending from the next cycle,
not pending)                                     so the settings load at the following searched
                                                 close
================================================ ==================================================

Writing COMMIT with bit 0 clear withdraws a pending load.

Record queue and IRQ
--------------------

The acquisition sequencer pushes each record of 134 bits into a queue of
16 entries, and the host reads the oldest (the head) through REC0 to REC10
and removes it by writing REC_POP. The fields of a record are mapped to
the read registers as in the following table. Bits not listed read 0.

========= ===================== =============================================
Register  Bits                  Field
========= ===================== =============================================
REC0      15:0                  tag ID, first decided bit in bit 15
REC1      15, 7:0               hydrophone, Doppler offset in bins (signed)
REC2      15:0                  arrival time, PPS seconds
REC3      10:0                  arrival time, cycles since PPS, bits 26:16
REC4      15:0                  arrival time, cycles since PPS, bits 15:0
REC5..8   10:0                  delay of fingers 0 to 3 in samples, 7FF unused
REC9      15:0                  peak magnitude
REC10     5:0                   block exponent of the peak
========= ===================== =============================================

A push is judged on the record count at the start of its cycle. A push
while the count is 16 drops the new record and sets OVERFLOW, even when a
pop comes in the same cycle. The count in STATUS includes a record from
the cycle after its push. A record pushed into an empty queue in cycle t
is at the head from cycle t + 16, so a REC_POP in cycle t + 16 or later
removes it, and one in an earlier cycle has no effect. While no record
is at the head REC0 to REC10 read 0 and a pop has no effect, so the host
reads the count in STATUS before it reads a record. A push and a pop in one cycle both take effect, and the count
stays the same unless the push was dropped. Setting OVERFLOW wins over a
clear by FLAGS in the same cycle.

From release 1.3 DROPPED counts each dropped record in the cycle of the
drop, that is whenever a push finds the count at 16, with a pop in the
same cycle or without. The count has no clear and no saturation, like
the upper byte of LOOKAHEAD. The host takes the difference of two reads,
which loses no drop as long as it reads at least once every 255 drops.
A clear by a write was rejected, because a drop between the read and the
write frame would be lost, so writes to 0x0E have no effect. A read
returns the count as it stands when the word is fetched, so a drop in
that cycle shows at the next read. OVERFLOW, FLAGS and irq behave as in
release 1.2, which drops records in the same way but does not count them.

irq is driven from a register that holds IRQ_EN and (count not 0 or
OVERFLOW), one cycle after the condition.

PPS time base
-------------

pps passes a two-flop synchronizer. The counted edge is the rising edge
of pps, or the falling edge with PPS_FALL set (Release 1.5: PPS
polarity). Let e be the first clk edge that samples pps at the level
after a counted edge, high for the rising edge and low for the falling
one, after it was sampled at the other level. At edge e + 2 the time base
takes the PPS edge: the seconds counter pps_seconds (16 bits) increments,
pps_last_len (27 bits) takes pps_cycles + 1, and pps_cycles returns to 0.
In every other cycle pps_cycles increments by one and stops at 2^27 - 1.
pps_cycles therefore counts the clk cycles since the last PPS edge, and
pps_last_len holds the length of the last full second in cycles (120,000,000
with an exact clock). The acquisition sequencer time-stamps a window close
with pps_seconds and pps_cycles of that cycle.

Clock and reset
---------------

clk enters through its pad and a named clock-root buffer. rst_n is
asserted asynchronously: every register takes its reset value as soon as
rst_n falls. Its release passes a two-flop synchronizer. If edge r is the
first clk edge that samples rst_n high, the internal reset ends after
edge r + 1, and edge r + 2, the first active edge, is the first at which
registers leave their reset values. With test_mode high the synchronizer
is bypassed, and rst_n resets the logic directly so that scan controls it.

After reset every register holds the reset value of the register table
and every active copy its default, COMMIT is clear, the record queue is
empty, OVERFLOW is clear and the PPS counters are 0. The pins are held at
adc_cnv 0, adc_cs_n 2'b11, adc_rd_n 1, spi_miso 0 and irq 0. No port
accepts a transfer while the logic is in reset. Edge r is the first clk
edge that samples rst_n high. The reset rules at each port are as
follows.

* ADC frame: the frame counter holds P - 1 = 249 in reset, so count 0 of
  the first frame is the cycle after the first active edge.
* Front ends: both restart, so the first sample after reset has n = 0.
* SPI: the interface arms once it has seen spi_cs_n high after the
  release, so a frame cut by reset is never decoded and its remaining
  bits are ignored until spi_cs_n rises. The SPI synchronizers are not
  reset. The interface arms at the first active edge when spi_cs_n was
  high at edge r. A frame whose spi_cs_n falls after edge r is served, and
  one whose spi_cs_n falls at or before edge r is ignored until spi_cs_n
  rises.
* PPS: a pps pulse that is already high at the release is not counted.
  An edge counts once pps has been sampled low at edge r or later.
