.. ------------------------------------------------------------------
.. 034_chip_first_whole_signoff.rst      First whole sign-off of the chip
.. ------------------------------------------------------------------

==============================================
Run 034: first whole sign-off run of the chip
==============================================

1 Run
=====

The chip was rebuilt under make from commit ``4766811`` on the
partition of run 012, and the whole sign-off ran on it. The run was
stopped in its DRC step after 40 minutes, since the kit's extra rules
alone would have taken over an hour on the 3 mm die. Every other check
had reported by then.

2 Findings
==========

The checks that failed are listed in the following table with their
first line and cause.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Report
     - Cause
   * - slack
     - ``setup/func/slow: -0.844 ns, u_cancel.segment[3] to
       u_resbuf.hydro0_low[4]; 34 of 16019 endpoints miss``
     - The layout's own reports came from the global router's estimate,
       which gave this path +0.21 ns. A weak gate drove 136 fF and an
       inverter 318 fF on the way into the residual buffer.
   * - slack
     - ``removal/shift/slow: -1.958 ns, rst_n to
       u_clkrst.u_rst_sync.stage1``
     - In shift mode rst_n was timed from 0 ns after the clock edge,
       inside the 2.7 ns insertion delay.
   * - slack
     - ``hold/shift/slow: -2.335 ns, adc_d[9] to u_adc.adc_sample0[9]``
     - The same for adc_d.
   * - crossings
     - ``reset/rst_n: rst_n reaches u_corr.rst_n, which is no
       flip-flop ... and 2271 more``
     - Synthesis built the test-mode reset select with a consensus term
       that holds the raw reset, so case analysis on test_mode did not
       cut it.
   * - exceptions
     - ``2 of 18 exceptions match no path in any mode``
     - The multicycle path to the ADC strobe: sign-off times the strobe
       as a clock only.
   * - equiv, rtl
     - ``4 of 3995 macro inputs differ: u_corr/scan_in[0..3]``
     - The chain ends are stitched onto the partition's scan inputs, which
       the configuration did not list as rewired.

A build before commit ``4766811`` had shown the scan outputs at
-2.64 ns in functional mode, with a 2 ns host budget against a 4.6 ns
pad, once the routed partition's view gave its chain ends a
clock-to-output arc. That commit holds the scan outputs low while
scan_en is low. The layout's own reports of run 034 still showed them,
because the layout times functional mode with scan_en free.

The DRC run without tiles had not finished. The extra rules that had
finished reported 611 minimum-area markers (M2.d, M3.d, M4.d), 595 of
them inside atr_corr, whose own run with the same rules and the same
GDS reports none. That difference was not explained in this run.

3 Fixes
=======

The fixes are given in the following table, each with its commit.

========================================  =========
Fix                                       Commit
========================================  =========
scan outputs held low while scan_en is    4766811
low
reset select as one kept kit multiplexer  0db1b07
tester input window of 5 to 10 ns in      0260384
shift mode, pad views, rewired scan
inputs, decks as at a release
repair on extracted wires after routing,  6742936
layout-only exceptions
========================================  =========
