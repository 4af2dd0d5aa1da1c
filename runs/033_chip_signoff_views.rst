.. ------------------------------------------------------------------
.. 033_chip_signoff_views.rst      First sign-off checks of the routed chip
.. ------------------------------------------------------------------

==================================================
Run 033: first sign-off checks of the routed chip
==================================================

1 Runs
======

The routed chip of run 032 was given to sign-off in two partial runs,
one of the timing checks (slack, electrical, clocks, sdc, constrained,
exceptions) and one of the layout checks (placement, macros, grid,
routing, antenna), each in its own output folder.

2 Pad views
===========

With the chip's sign-off configuration as it stood, every check of both
runs stopped while the DEF was read:

.. code-block:: text

   [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70)
       for instance (IO_BOND_u_padring.u_pad_adc_cnv.u_io)

A run that reads a DEF loads only the kit's technology and cell LEFs and
those of the listed macros, so the 58 pads, 4 corners, 246 I/O fillers
and 58 bond pads were unknown. In a copy of the configuration the kit's
pad and bond pad views were added to the platform's lists (LEF, GDS and
netlist), and the two runs were repeated on it.

3 Findings
==========

The checks that did not pass on that copy are listed in the following
table with their cause.

============  ==========================================  ===================================
Check         Report                                      Cause and fix
============  ==========================================  ===================================
routing       ``top_layer``: 38 nets above TopMetal1,     The bond pads' ports were made on
              such as ``adc_cnv`` on TopMetal2 at         TopMetal2. The floorplan now moves
              1120.000 2979.000 um                        each signal port to the bond pad's
                                                          TopMetal1 shape.
electrical    ``u_padring/u_pad_adc_cs_n_0/u_io/pad``     The pad pins of the board loads are
              matches no macro or pad pin                 named as in the flat netlist
                                                          (``u_padring.u_pad_adc_cs_n_0.u_io/pad``).
sdc           ``spi_miso``, ``irq``, ``scan_in``,         The host and tester budgets count
              ``scan_out``, ``rst_n`` and ``adc_d`` in    from the registers' mean clock
              shift: [2.492, 4.492] ns against the pin    arrival, as the constraints state,
              edge                                        while a pad port is judged against
                                                          its pin edge unless its entry says
                                                          ``against = "mean"``.
============  ==========================================  ===================================

With the two configuration changes, electrical and sdc passed. Slack,
clocks, constrained, exceptions, placement, macros, grid and antenna
passed on the first repeat. The timing figures of that run were:

.. code-block:: text

   period_ns=8.333 setup_slack_ns=0.12683 hold_slack_ns=0.036759
   timed_endpoints=44494 exceptions=15 excepted_endpoints=13378

4 Not checked
=============

The routing check was not repeated after the ports moved to TopMetal1.
The antenna check does not see the inputs of the output pads and bond
pads, for want of antenna areas in their LEFs. The timing of atr_corr
rests on its Liberty views.
