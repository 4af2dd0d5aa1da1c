.. ------------------------------------------------------------------
.. bus_plan.rst      Pipeline stations and routing of the long buses
.. ------------------------------------------------------------------

=====================
Durance-ATR bus plan
=====================

1 Design
========

Three buses run between the correlator partition ``atr_corr`` in row C
and the SRAM macros of the chip level. The twelve macro strips block
Metal1 to Metal4 and fill about half of the core, so each bus either
runs straight between facing pin edges or crosses a macro row above
Metal4. Every bus is registered at both ends. A macro output is always
captured by a register at the macro's pin edge, with no logic in
between, because the macro's clock to output of 6.6 ns at the slow
corner leaves little of the 8.333 ns period.

The buses are listed in the following table.

========== ============================================ ========== =================================
Bus        Ends                                         Width      Rows crossed
========== ============================================ ========== =================================
bank       ``u_bank0`` to ``u_bank3``, ``bank_`` ports  256 bits   none (40 um channels of row C)
spectrum   ``u_spec0``, ``u_spec1``, ``spec_`` ports    64 bits    N3, N4
preamble   ``u_pre0``, ``pre_`` ports                   64 bits    N3, N4
residual   ``u_res0`` to ``u_res3``, ``res_`` ports     64 bits    S3, S4
========== ============================================ ========== =================================

The bank width counts read and write data (128 bits each). The
spectrum and preamble buses carry 64 bits of write data out and 64 bits
of read data back, and the residual bus carries read data only.

2 Pipeline stations
===================

2.1 Bank bus
------------

The banks face ``atr_corr`` across channels of about 40 um, and each
``bank_`` pin of the partition sits straight across from the macro pin
it drives or reads. There is no station at the chip level. The stages
are given in the following table.

====== ======================================================= =======================================
Stage  From                                                    To
====== ======================================================= =======================================
1      ``atr_corr`` address, enable and write data registers   bank macro inputs
2      bank macro read data                                    ``atr_corr`` register ``bank_data_q``
====== ======================================================= =======================================

Stage 2 is the tightest path of the design. About 0.7 ns remains after
the derated clock to output of 6.97 ns, the scan flop setup, the
partition's port buffer and 0.25 ns of setup uncertainty. The clock of
each bank therefore arrives 0.2 to 0.4 ns before the capture registers
(Clock and power, in the Durance-ATR specification).

2.2 Spectrum and preamble buses
-------------------------------

Both buses have one chip-level station on address, enables and write
data, and one capture register on read data, all placed in the N2
channel between ``u_pre0`` (pins south) and ``u_spec0``, ``u_spec1``
(pins north). The stages are given in the following table.

====== ================================================ ========================================================
Stage  From                                             To
====== ================================================ ========================================================
1      ``atr_corr`` ``spec_`` or ``pre_`` registers     ``spec_station_*``, ``pre_station_*``
2      station registers                                ``u_spec0``, ``u_spec1``, ``u_pre0`` inputs
3      macro read data                                  ``spec0_capture``, ``spec1_capture``, ``pre0_capture``
4      capture registers (and spectrum select)          ``atr_corr`` ``spec_data_q``, ``pre_data_q``
====== ================================================ ========================================================

A read takes 4 edges from the partition's address register to its
input register, and a write lands 2 edges after the partition's output
register. Stages 1 and 4 span from the N2 channel to row C, about
450 um, across ``u_spec0``, ``u_spec1`` and the upper banks.

2.3 Residual bus
----------------

``atr_resbuf`` arbitrates the single ports of the residual macros
between the window read, the RAKE and the canceller, so the ``res_``
stream is valid-qualified and its latency is not fixed. The capture
registers sit in the S2 channel between ``u_res0``, ``u_res1`` (pins
south) and ``u_res2``, ``u_res3`` (pins north). The stages are given in
the following table.

====== ========================================== ==============================================
Stage  From                                       To
====== ========================================== ==============================================
1      ``atr_corr`` ``res_req``, ``res_index``    ``atr_resbuf`` read control
2      ``atr_resbuf`` control and write data      ``u_res0`` to ``u_res3`` inputs
3      macro read data                            ``res_capture``
4      capture registers and word selects         ``atr_corr`` ``res_data_q``, ``res_valid_q``
====== ========================================== ==============================================

Stages 1 and 4 span from the S2 channel to row C, about 400 um, across
``u_res0``, ``u_res1`` and the lower banks.

3 Layers and repeaters
======================

Chip-level signals may use Metal2 to TopMetal1, and TopMetal2 carries
power only. Inside ``atr_corr`` signals use Metal2 to Metal5. The
layers planned for each bus are given in the following table.

========== ======================================================================
Bus        Planned layers
========== ======================================================================
bank       Metal2 and Metal4 at the pins, straight across the channel
spectrum   Metal5 and TopMetal1 over the N3 and N4 macro rows, or the side columns
preamble   Metal5 and TopMetal1 over the N3 and N4 macro rows, or the side columns
residual   Metal5 and TopMetal1 over the S3 and S4 macro rows, or the side columns
========== ======================================================================

No repeater is placed by hand. Repeaters on the long stages are
inserted by the layout flow's timing repair and counted afterwards
from the routed chip, over the worst path to each endpoint of a stage.

4 Measured stage slack
======================

``make check-bus-slack`` times the routed chip flat, with the
partition's netlist and parasitics inside it, at the slow corner in
functional mode. It reports the worst setup slack of every stage, its
repeaters and the length of its chip-level wires on each layer.

The worst routed stage slack of each bus is given in the following
table, from run 056. The layers are those of the chip-level nets on the
worst paths to the 64 worst endpoints of each stage, longest first.

========== ================= =========================================== =========
Bus        Worst stage slack  Layers used                                 Run
========== ================= =========================================== =========
bank       +0.286 ns          Metal2, Metal3, Metal4                      056
spectrum   +0.823 ns          Metal2, Metal3, Metal4, Metal5              056
preamble   +0.982 ns          Metal2, Metal3, Metal4, Metal5              056
residual   +0.701 ns          Metal2, Metal3, Metal4, Metal5, TopMetal1   056
========== ================= =========================================== =========

The stage slacks per bus in run 056 are given in the following table,
with the repeaters that the flow's repair placed on those paths.

========== ======================== ========= =========
Bus        Stage                    Slack     Repeaters
========== ======================== ========= =========
bank       read address and write   +4.378 ns 0
bank       read data to atr_corr    +0.286 ns 80
spectrum   atr_corr to station      +4.806 ns 13
spectrum   station to macros        +4.831 ns 256
spectrum   macros to capture        +0.823 ns 64
spectrum   capture to atr_corr      +2.959 ns 93
preamble   atr_corr to station      +4.155 ns 61
preamble   station to macro         +3.631 ns 200
preamble   macro to capture         +0.982 ns 64
preamble   capture to atr_corr      +4.773 ns 65
residual   request from atr_corr    +1.312 ns 3
residual   control to macros        +5.273 ns 212
residual   macros to capture        +0.701 ns 64
residual   capture to atr_corr      +0.837 ns 73
========== ======================== ========= =========

The bank read data crosses the 40 um channels to atr_corr through the
80 repeaters that the flow's repair placed on its worst paths. Slack
that rests on the SRAMs' timing views alone is an estimate, because the
macros have no extracted internal timing.
