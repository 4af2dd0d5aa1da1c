Correlator partition
====================

1 Ports
-------

``atr_corr`` has one clock, ``clk``, and the active-low reset ``rst_n``, which
the chip level releases synchronously to ``clk``. Every input is captured by a
register before any logic, and every output comes straight from a register.
The ports are listed in the following table.

=================  =====  =====  ==================================================
Port               Dir    Width  Content
=================  =====  =====  ==================================================
``clk``            in     1      core clock, 120 MHz
``rst_n``          in     1      reset, active low
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs, 0 until the chains are stitched
``bank_rd_en``     out    4      read enable of bank b in bit b
``bank_rd_addr``   out    36     read word of bank b in bits 9b+8:9b
``bank_rd_data``   in     128    read data of bank b in bits 32b+31:32b
``bank_wr_en``     out    4      write enable of bank b in bit b
``bank_wr_addr``   out    36     write word of bank b in bits 9b+8:9b
``bank_wr_data``   out    128    write data of bank b in bits 32b+31:32b
``spec_cs``        out    1      spectrum buffer access
``spec_we``        out    1      spectrum buffer write
``spec_addr``      out    10     spectrum word, 0 to 511 in ``u_spec0``, 512 to
                                 1,023 in ``u_spec1``
``spec_wdata``     out    64     ``{bin k + 1024, bin k}`` for word k
``spec_rdata``     in     64     read data, same packing
``pre_cs``         out    1      ``u_pre0`` access
``pre_we``         out    1      ``u_pre0`` write
``pre_addr``       out    9      ``u_pre0`` word
``pre_wdata``      out    64     conjugate preamble spectrum word
``pre_rdata``      in     64     read data, same packing
``res_req``        out    1      window stream request
``res_index``      out    10     requested index n
``res_valid``      in     1      window stream data valid
``res_data``       in     64     ``{x[n + 1024], x[n]}``
``ctl_start``      in     1      one-cycle start pulse
``ctl_op``         in     2      0 forward, 1 preamble, 2 shift, 3 reserved
``ctl_doppler``    in     8      signed bin offset d of a shift operation
``ctl_shift``      in     5      table index of that offset, stored with peaks
``ctl_code``       in     127    preamble code, chip i in bit i, 1 means +1
``ctl_busy``       out    1      an operation is running
``ctl_done``       out    1      one-cycle pulse at the end of an operation
``ctl_exp``        out    6      block exponent of the last operation
``pk_list``        in     1      list shown, 0 accepted, 1 look-ahead
``pk_sel``         in     3      entry of that list shown on the ``pk_`` outputs
``pk_count``       out    4      number of entries of that list, 0 to 8 or 0 to 4
``pk_lag``         out    11     lag of the entry, 0 to 799 or 800 to 1,794
``pk_shift``       out    5      ``ctl_shift`` of the operation that gave the entry
``pk_mag``         out    16     magnitude of the entry
``pk_exp``         out    6      exponent of every entry
=================  =====  =====  ==================================================

The arithmetic behind ``spec_``, ``pre_``, ``ctl_exp`` and ``pk_`` is defined in
the correlator chapter of the Durance-ATR specification.

2 Control
---------

An operation starts with a one-cycle ``ctl_start`` pulse. ``ctl_op``,
``ctl_doppler`` and ``ctl_shift`` are sampled in the cycle of the pulse, and
``ctl_code`` must stay stable until ``ctl_done``. ``ctl_busy`` rises two cycles
after the pulse. ``ctl_done`` is high for one cycle, in the cycle in which
``ctl_busy`` falls, and ``ctl_exp`` holds the new exponent from that cycle on
and the exponent of the previous operation before it (0 after reset).
All writes of the operation have reached the memories by then.

3 Memory ports
--------------

A bank read issued with the address in ``bank_rd_addr`` during cycle n is
captured from ``bank_rd_data`` at the end of cycle n + 1. A bank write in
``bank_wr_en``, ``bank_wr_addr`` and ``bank_wr_data`` during cycle n is done by
the macro at the end of that cycle. The enables of a bank are low whenever the
bank is not accessed.

``spec_cs``, ``spec_we``, ``spec_addr`` and ``spec_wdata`` change together, and
the same holds for the ``pre_`` outputs. Read data is expected in the
partition's input register four cycles after the address leaves the partition,
which the chip-level station and capture registers provide. A write reaches the
macro two cycles after it leaves the partition. Reads and writes of one of
these memories never fall in the same operation step.

4 Window stream
---------------

In stage 0 of a forward operation, ``res_req`` is high for one cycle per index,
with ``res_index`` counting from 0 to 1,023 in consecutive cycles. The window
buffer answers every request exactly once, in request order, with ``res_valid``
high for one cycle and ``{x[n + 1024], x[n]}`` on ``res_data``. The latency
may vary and answers may have gaps, but requests are never refused, and the
stage ends after the 1,024th answer. Each cycle of latency beyond one and each
gap lengthens the forward operation by one cycle, and its budget of 6,800
cycles leaves room for a latency of up to 52 cycles. Samples count from the
window's oldest sample.

5 Peak outputs
--------------

``pk_list`` and ``pk_sel`` are registered, and the ``pk_`` outputs follow a
change of either two cycles later. Entry 0 is the strongest. The outputs show
the list as it stands, and both lists are final whenever ``ctl_busy`` is low.

6 Concurrent requests
---------------------

The outcome wherever requests meet is given in the following table.

======================================================  ==============================================
Case                                                    Outcome
======================================================  ==============================================
``ctl_start`` while ``ctl_busy`` is high                ignored
``ctl_start`` in the cycle after an accepted pulse      ignored, although ``ctl_busy`` is still low
``ctl_start`` in the cycle of ``ctl_done``              accepted
``ctl_start`` in the first cycle with ``rst_n`` high    accepted
``ctl_start`` with ``ctl_op`` = 3                       ignored, no ``ctl_busy`` and no ``ctl_done``
``pk_list`` or ``pk_sel`` changed while busy            the outputs may show the list while it is
                                                        aligned or merged in inverse stage 10 and the
                                                        update after it; they are final at ``ctl_done``
forward operation started                               both lists are emptied when the operation is
                                                        accepted, and ``pk_count`` is 0 at ``ctl_done``
preamble operation                                      the peak lists and the spectrum buffer are kept
read and write of one bank address in one cycle         never issued; an assertion in the RTL checks it
reset during an operation                               the operation ends without ``ctl_done``; while
                                                        ``rst_n`` is low every enable is low, and after it
                                                        both lists are empty and ``E_S``, ``E_P`` and
                                                        ``ctl_exp`` are 0
======================================================  ==============================================

A shift operation that follows a reset before a forward and a preamble
operation have run reads whatever the spectrum buffer and ``u_pre0`` hold. The
acquisition sequencer orders the operations so that this never happens.
