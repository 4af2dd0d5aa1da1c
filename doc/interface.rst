.. ------------------------------------------------------------------
.. interface.rst      Durance-ATR ports, registers and request outcomes
.. ------------------------------------------------------------------

=====================
Durance-ATR interface
=====================

.. sectnum::
   :depth: 2

Chip ports
==========

Signal pads
-----------

Durance-ATR has 58 pads, 38 for signals and 20 for supplies. Every input
uses the kit's sg13g2_IOPadIn cell and every output sg13g2_IOPadOut16mA,
which drives the 10 pF board load. The signal pads are listed in the
following table. The behaviour behind each port is given in the
Durance-ATR specification, chapter ADC interface, front ends and host
interface.

============== ====== ======================= ===== ==================================================
Port           Side   Pad cell                Dir   Timing
============== ====== ======================= ===== ==================================================
clk            south  sg13g2_IOPadIn          in    120 MHz in func, 25 MHz in shift, at the southwest
                                                    corner
rst_n          south  sg13g2_IOPadIn          in    asynchronous assertion, release synchronized to
                                                    clk
adc_d[15:0]    west   sg13g2_IOPadIn          in    valid 30 ns after a falling edge of adc_rd_n,
                                                    held 2 ns past the next one
adc_cs_n[1:0]  north  sg13g2_IOPadOut16mA     out   from a register, settled 25 ns before each edge
                                                    of adc_rd_n
adc_cnv        north  sg13g2_IOPadOut16mA     out   from a register, settled 25 ns before each edge
                                                    of adc_rd_n
adc_rd_n       north  sg13g2_IOPadOut16mA     out   from a register, carries adc_clk (clk / 8) during
                                                    the two reads of each frame
spi_sck        east   sg13g2_IOPadIn          in    asynchronous, up to 10 MHz, idle low
spi_cs_n       east   sg13g2_IOPadIn          in    asynchronous, high for at least 17 ns between
                                                    frames, falls at least 17 ns before the first
                                                    rising spi_sck edge and rises at least 17 ns
                                                    after the last
spi_mosi       east   sg13g2_IOPadIn          in    asynchronous, sampled at the rising edge of
                                                    spi_sck
spi_miso       east   sg13g2_IOPadOut16mA     out   from a register, changes at most four clk cycles
                                                    after the falling edge of spi_sck
irq            east   sg13g2_IOPadOut16mA     out   from a register, level, active high
pps            east   sg13g2_IOPadIn          in    asynchronous, rising edge counts, or from release
                                                    1.5 the falling edge with PPS_FALL set
scan_en        south  sg13g2_IOPadIn          in    0 in func, 1 in shift
test_mode      south  sg13g2_IOPadIn          in    0 in func, 1 in shift
scan_in[3:0]   south  sg13g2_IOPadIn          in    scan data at 25 MHz
scan_out[3:0]  south  sg13g2_IOPadOut16mA     out   scan data at 25 MHz, 0 while scan_en is 0
============== ====== ======================= ===== ==================================================

With test_mode high, adc_cnv is 0, adc_cs_n 2'b11 and adc_rd_n 1, and the
SRAMs are disabled. In shift mode the tester changes scan_in, rst_n and
adc_d 5 to 10 ns after the rising edge of clk at its pin, and samples
scan_out 10 ns before the next rising edge.

Supply pads and pad names
-------------------------

The supply pads are given in the following table.

=========== ================== ===== ===========================================
Supply      Pad cell           Count Sides
=========== ================== ===== ===========================================
VDD         sg13g2_IOPadVdd        6 two west, two south, one north, one east
VSS         sg13g2_IOPadVss        6 two west, two south, one north, one east
IOVDD       sg13g2_IOPadIOVdd      4 one on each side
IOVSS       sg13g2_IOPadIOVss      4 one on each side
=========== ================== ===== ===========================================

The pads are instances of u_padring. A scalar port's pad is
u_pad_<port> and a bus bit's u_pad_<port>_<bit> (u_pad_adc_d_3,
u_pad_scan_in_0). The supply pads are u_pad_vdd_<side><n>,
u_pad_vss_<side><n>, u_pad_iovdd_<side> and u_pad_iovss_<side>, with the
side one of n, e, s and w and n counted from 0 (u_pad_vdd_w1). The four
corner cells and the I/O fillers are added by the floorplan.

Registers
=========

The host reaches the registers over SPI, as the specification describes
in its sections on the SPI protocol and the registers. The addresses,
access and reset values of the registers of release 1.5 are summarized
in the following table.

============ ============== ============ =======================================================
Address      Name           Access       Reset
============ ============== ============ =======================================================
0x00         CHIP_ID        RO           DA75 (DA74 in release 1.5, DA73 in release 1.4, DA72 in
                                         release 1.3, DA71 in releases 1.0 to 1.2)
0x01         CTRL           RW           0000
0x02         STATUS         RO           0000
0x03         FLAGS          RW1C         0000
0x04         CONV_PERIOD    RW           00FA
0x05         THRESHOLD      RW shadowed  0100
0x06         SHIFTS         RW shadowed  0020
0x07         PASSES         RW shadowed  0004
0x08         COMMIT         RW           0000
0x09         THRESH_EXP     RW shadowed  0000
0x0A         PPS_SECONDS    RO           0000
0x0B         PPS_LEN_HI     RO           0000
0x0C         PPS_LEN_LO     RO           0000
0x0D         LOOKAHEAD      RO           0000
0x0E         DROPPED        RO           0000 (from release 1.3)
0x10..0x17   PRE_CODE       RW shadowed  957F 4BB9 6F63 126D 3E87 1675 1479 0106
0x18, 0x19   DATA_CODE      RW shadowed  259F 0DD4
0x20..0x3F   DOPPLER[k]     RW shadowed  (k - 16) in bits 7:0
0x40..0x4A   REC0..REC10    RO           0000
0x4B         REC_POP        WO
others                      RO           0000
============ ============== ============ =======================================================

The bits of CTRL are given in the following table.

====== ========= ===================================================================
Bit    Name      Function
====== ========= ===================================================================
0      RUN       windows are searched at their close
1      CAPTURE   capture setting of both front ends
2      IRQ_EN    enables irq
3      PPS_FALL  0 counts the rising edge of pps, 1 the falling edge (from release
                 1.5, read as 0 in earlier releases)
15:4             read 0
====== ========= ===================================================================

Release 1.6 differs from release 1.5 in the value of CHIP_ID and in two
outcomes, each given in its table: a sample in the cycle in which the
freeze ends (residual buffer, RAKE, canceller and acquisition, section
4) and a ``ctl_start`` in the last busy cycle (correlator interface,
section 6). Release 1.5 differs from release 1.4
in CTRL bit 3 and the value of CHIP_ID. The rules of
PPS_FALL, the ceiling of the cycle count and the host's sequence for a
change of polarity are given in the Durance-ATR specification, section
Release 1.5: PPS polarity. Release 1.4 differs from release 1.3 in the
value of CHIP_ID alone.
Release 1.3 differs from release 1.2 at CHIP_ID and DROPPED. In releases
1.0 to 1.2, 0x0E reads 0000 and a dropped record is shown only by
OVERFLOW.

Meeting requests
================

Where two requests meet on one register, resource or cycle, the outcome
is fixed as in the following table. In every case not listed the requests
act on different state and their order is free. A load of the shadow
settings, and the cycle of a window close in the rows on COMMIT, is the
``win_close`` cycle of a searched close, one cycle after the cycle of the
sample that ends the window.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - record push and REC_POP in one cycle
     - Both take effect and the record count is unchanged, unless it was 16.
       Then the push is dropped and OVERFLOW set, and the pop removes the
       head.
   * - record push with 16 records queued
     - The new record is dropped and OVERFLOW set. The queue keeps its
       records, and the pass loop goes on. From release 1.3, DROPPED counts
       the drop in the same cycle, with a pop in that cycle or without.
   * - drop in the cycle in which a read of DROPPED fetches its word
       (from release 1.3)
     - The read returns the count before the drop, and the next read
       includes it.
   * - write to DROPPED, in a drop cycle or not (from release 1.3)
     - No effect on the count, which counts the drop of that cycle.
   * - 256 drops since the last read of DROPPED (from release 1.3)
     - The count wraps from 255 to 0, and the difference of two reads is
       short by 256.
   * - REC_POP with the queue empty, or before cycle t + 16 after a push
       into an empty queue in cycle t
     - No effect, because no record is at the head. The record is at the
       head from cycle t + 16.
   * - OVERFLOW set by a dropped push and cleared through FLAGS in one cycle
     - OVERFLOW stays set.
   * - shadowed register written during a pass
     - The shadow changes at once and reads back the new value. The active
       setting keeps its value until the next searched close with COMMIT
       pending.
   * - shadow write in the cycle of a load
     - The load takes the value before the write.
   * - COMMIT written in the cycle of a load
     - The load takes place, and COMMIT then holds the written bit, so a 1
       loads again at the following close.
   * - COMMIT written with 1 in the cycle of a window close while not pending
     - No load at this close. The settings load at the following searched
       close.
   * - PRE_CODE written in the cycle of a load
     - The new code is not part of the load and makes the next load raise
       the code change.
   * - CONV_PERIOD written during a frame
     - The frame runs out with its old period. The new one applies from the
       next frame start.
   * - CAPTURE changed during a frame
     - Applied from the next frame start, where both front ends restart. A
       decimated output still in progress is dropped only when the first
       capture sample arrives less than 180 cycles after the sample that
       completed it.
   * - SPI access that starts in the first cycle after reset
     - Served when spi_cs_n falls after edge r, the first clk edge that
       samples rst_n high. A frame whose spi_cs_n falls at or before edge r
       is ignored until spi_cs_n rises.
   * - SPI frame cut by reset
     - Everything before the reset is lost with the reset. After the
       release the rest of the frame is ignored until spi_cs_n rises.
   * - PPS edge in reset, or pps high at the release
     - Not counted. The next rising edge after pps has been sampled low at
       edge r or later is counted, because PPS_FALL resets to 0.
   * - PPS_FALL written with pps high or low (from release 1.5)
     - No edge. The first interval runs from the last counted edge of the
       old polarity to the first of the new one. With a low pulse of
       100 ms each second and a change from 0 to 1 written inside the
       pulse, it lasts 1.9 s, beyond the ceiling of the cycle count
       (2^27 - 1 cycles, 1.118 s), so PPS_LEN and the arrival times
       stamped after the count reaches the ceiling read it.
   * - PPS_FALL written while a pps transition is taken (from release 1.5)
     - The transition counts when PPS_FALL, as it stands in the cycle in
       which the time base takes the transition, selects its direction.
       It makes no second edge.
   * - PPS edge and window close in one cycle
     - The close is time-stamped with the counters of that cycle, before the
       edge is taken.

.. include:: interface/correlator.rst

.. include:: interface/datapath.rst
