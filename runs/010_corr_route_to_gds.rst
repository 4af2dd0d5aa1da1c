.. ------------------------------------------------------------------
.. 010_corr_route_to_gds.rst      atr_corr routed, filled and streamed
.. ------------------------------------------------------------------

=======================================
Run 010: atr_corr from placement to GDS
=======================================

.. image:: images/010_corr_final.png
   :width: 600

1 Cause
=======

The earlier route stage reported +0.128 ns of setup slack and +0.113 ns
of hold slack after detailed routing. Its log shows that these figures
were not read from the routed wires::

    [INFO LPN-0014] Timing and power keep their estimates until write_spef
    and read_spef bring them this extraction

The stage extracted the layout but never read the result back, so the
routed figures were still placement estimates. The clock tree was also
bounded at 0.3 ns of skew, and the tree builder spent it on timing::

    [INFO CTS-0901]  Latency 809.6 - 1026.0 ps, skew 216.5 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 308.2 ps apart

The chip level spends most of the 0.6 ns skew limit on directing the
clock at the macros, so skew inside the partition must stay small. The
abstract was written from the placed stage, and no stage filled the
rows, wrote a final database or streamed a GDS.

2 Fix
=====

* The clock tree is bounded at 0.1 ns of skew.
* Every stage from routing on writes its extraction to SPEF and reads
  it back before it reports.
* After detailed routing the router repairs setup and hold on the
  extracted wires in rounds, with 0.1 ns of margin for each. scan_en is
  left free, so the shift paths keep their hold repair.
* Each input port gets an antenna diode at its first gate (474 in all),
  because the chip reads no antenna values from the abstract.
* A finish stage places the plain fill cells (no decap, to keep M1.b
  clean), routes again to prove the filled rows clean, times both modes
  at both corners, estimates the supply drop, and writes ``final.def``.
  The GDS is streamed with KLayout and the kit's layer map, with every
  pin drawn on its pin datatype and labelled.
* The abstract is written from the final database and its SPEF, one
  corner a session, from the SDC without its driving cells.

3 Results
=========

The figures before and after the change are given in the following
table. Slack is from the flow's own extraction with the kit's nominal
rules, at the slow corner for setup and the fast corner for hold.

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Setup slack, func, slow           +0.128 ns (estimate)  +0.300 ns
Hold slack, func, fast            +0.113 ns (estimate)  +0.117 ns
Setup slack, shift, slow          not timed             +29.107 ns
Hold slack, shift, fast           not timed             +0.117 ns
Tree skew (tree builder)          216 ps                34 ps
Insertion delay, slow             0.81 to 1.03 ns       0.87 to 1.05 ns
Insertion delay, fast             not reported          0.38 to 0.44 ns
Router violations                 0                     0
Antenna violations                0                     0
Placed cells                      16,178                16,855
Utilization                       60.8%                 61.8%
Wire length                       0.905 m               0.911 m
================================  ====================  ====================

The routed repair found nothing to mend (``Routed: setup slack 0.292,
total 0.000, hold slack 0.116, pins at or over limits 0``). The drop
estimate, with every net switching in a fifth of the cycles at the
slow corner (14.5 mW), is 2.1 mV (0.19%) on VDD and 2.2 mV (0.20%) on
VSS, fed over the TopMetal1 pins. The whole flow from synthesis to the
abstract takes about 90 s on four threads.

4 Not checked here
==================

The flow's extraction uses nominal RC. Sign-off's figures with maximum
and minimum RC are in run 011. The drop estimate rests on an assumed
activity, not on the workload.
