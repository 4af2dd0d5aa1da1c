.. ------------------------------------------------------------------
.. 032_chip_route.rst      Chip routing, SRAM row short and strobe budget
.. ------------------------------------------------------------------

====================================================
Run 032: chip routing, SRAM row short, strobe budget
====================================================

1 Run
=====

The clock stage's database was routed with signals on Metal2 to
TopMetal1. Before global routing, 901 antenna diodes were placed on the
nets that cross the edge of atr_corr: one beside each of its input pins
and one beside each gate that it drives, since its abstract states no
antenna areas. Repair at global route, antenna repair with a 20% margin,
and filler cells without decap followed, then detailed routing on four
threads.

2 First route
=============

Detailed routing closed its own violations in five rounds, but the final
check left 208 shorts between VDD and VSS, all on Metal4 and all on two
lines:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:VSS
       bbox = (864.4200, 1157.6100) - (866.1550, 1157.6100) on Layer Metal4
   violation type: Short
       srcs: net:VDD net:VSS
       bbox = (864.4200, 1956.8700) - (866.1550, 1956.8700) on Layer Metal4

At y = 1157.61 um the banks of row S4 meet the residual macros of row
S3, and at y = 1956.87 um the banks of row N4 meet the spectrum macros
of row N3. The SRAMs' Metal4 supply pins run to their edges, so a VDD
pin of one macro touches a VSS pin of the other.

Setup failed at one endpoint, the ADC strobe pad:

.. code-block:: text

   adc_rd_n (output)     8.477    8.864   -0.387 (VIOLATED)

The constraint held the strobe to 2 ns before the next clock edge, like
a host-side output, although its 10 pF pad alone takes about 4.5 ns at
the slow corner. Every ADC budget counts from the ``adc_rd_n`` pin
itself, so the strobe only needs to reach its pin within the clock
cycle after the frame count that starts it.

3 Fix
=====

Two macro rows that meet are now placed 2 um apart, taken from the
spare height of the channel rows. The output delay of ``adc_rd_n`` is
0 ns against the clock, with the reason written beside it.

4 Results
=========

The figures before and after the fix are given in the following table.

================================  ===============  ===============  ===============
Figure                            First route      Fixed            With routed
                                                                    atr_corr views
================================  ===============  ===============  ===============
router violations                 208              0                0
antenna violations (checker)      0                0                0
WNS, slow corner                  -0.387 ns        +0.193 ns        +0.274 ns
TNS, slow corner                  -0.387 ns        0.000 ns         0.000 ns
worst hold, both corners          +0.100 ns        +0.100 ns        +0.100 ns
gcell edges over capacity         82               --               51, then 173
channel spare per row             262.05 um        260.05 um        260.05 um
================================  ===============  ===============  ===============

The global router's overflow lay on 82 gcell edges at the east end of
the south bank channel, where the preamble code bus (127 bits) enters
atr_corr. In the last run 51 edges were over the adjusted capacity at
first and 173 after the incremental route of the repairs, all of them
within the raw track capacity, and detailed routing closed. The last
column is the run after atr_corr's views moved from its placed to its
routed database.

.. image:: images/032_chip_route.png
   :width: 600

5 Not checked
=============

Timing here comes from the router's own extraction in the flow's
session, with scan_en left free. The stricter antenna deck for the
partition's nets was not run.
