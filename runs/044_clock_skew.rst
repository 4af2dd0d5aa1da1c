.. ------------------------------------------------------------------
.. 044_clock_skew.rst      Clock skew of release 1.1, cause and fix
.. ------------------------------------------------------------------

=================================================
Run 044: clock skew of release 1.1, cause and fix
=================================================

1 Run
=====

Release 1.1 (``c4979cf``) was built again in a clean worktree with four
threads, as the release run 043 built it, and its final layout gave the
same clock check: skew 0.668 ns, insertion 3.089 ns. The sign-off
command's extraction of that layout (``--only parasitics``) was then
read by the clock check and by ``make clock-sinks`` (``e617717``), which
writes the clock path of every register and SRAM clock pin with its
arrival, buffer depth, distance from the tap, clock gates and place.
The two fixes below were each taken from the chip's clock stage to its
final layout on release 1.1's netlist and partition, and judged with
the same check. The arrivals are in ns at the slow corner.

2 Arrivals of release 1.1
=========================

The histogram of the 9,488 sinks is given in the following table. The
tap is the last trunk buffer, at (383, 1705) um in the middle of the
west column.

==================  ======
Arrival (ns)        Sinks
==================  ======
2.40 to 2.65        16
2.65 to 2.95        9,248
2.95 to 3.05        123
3.05 to 3.10        101
==================  ======

The units with the latest registers, and the SRAMs, are given in the
following table.

====================  ======  =====  =====  =====  =====
Unit                  Sinks   Min    Mean   Max    Depth
====================  ======  =====  =====  =====  =====
``u_acq``             375     2.736  2.898  3.090  10
``u_host``            3,216   2.707  2.783  3.088  9-10
``u_resbuf``          621     2.422  2.776  3.085  7-10
``u_fe0``             738     2.748  2.822  3.084  8-10
``u_corr`` (all)      2,060   2.847  2.896  2.940  8
SRAM clock pins       16      2.422  2.531  2.605  6-8
====================  ======  =====  =====  =====  =====

The latest sinks and the earliest are listed in part below, from
``table.txt`` of ``make clock-sinks``. None of them sits behind a clock
gate.

.. code-block:: text

   sink                                        ns  depth  tap um  path um   x um   y um
   u_acq.burst_doppler[5]$_DFFE_PN0P_/CLK   3.090     10    1963     4345   2304   1746
   u_host.u_spi.reg_addr[2]$_DFFE_PN0P_/CLK 3.088     10    2238     4365   2387   1939
   u_resbuf.write_pointer[0]$_DFFE_PN0P_/CLK 3.085    10    2232     4401   2347   1973
   ...
   u_resbuf.u_res1.u_mem/A_CLK              2.422      7    1913     5588   1552    960
   u_spec1.u_mem/A_CLK                      2.448      8    1427     4212   1552   1963
   u_spec0.u_mem/A_CLK                      2.465      8     623     5175    748   1963
   u_cancel.state[0]$_DFFE_PN0P_/CLK        2.693      9    1564     4104   1093    850

3 Cause
=======

The tree is not late by its reach. Right after the tree builder, the
chip's registers arrived within 0.14 ns of each other by the layout
tool's estimate (2.490 to 2.627 ns), the latest registers in the
northeast included. The spread came from the SRAM clock buffers that
the clock stage hangs on the tree afterwards. Bank 1's buffer was hung
on ``clknet_6_4_0_clock_trunk_4``, and bank 3's on the net above it,
``clknet_leaf_20_clock_trunk_4``. Both nets lie on the path to the
latest registers (``clkbuf_leaf_20``, ``clkbuf_6_4_0``, ``clkbuf_7_8_0``
and five more buffers down to ``u_acq``). The hang chose the largest
buffer and a place halfway to the pin, so the tree net got the buffer's
input and a wire that routed to 1,812 um where its pins span 414 um.
Its capacitance rose from 0.161 pF estimated to 0.317 pF extracted.
Every register below it moved, by 0.26 ns at the estimate of the clock
stage (latest register 2.88 ns) and to 3.29 ns after routing. The hang
judged each trial by the SRAM's own arrival alone.

Routing then moved the registers by 0.09 to 0.21 ns against the clock
stage's estimate, 0.16 ns on average, so most of that shift is common
to all sinks. The ECO trimmed the tail to 3.015 ns by its estimate,
and the check read 3.090 ns. The 0.075 ns between them lies in the
nets that the ECO routed again around its resized buffers, whose new
wires its estimate does not have. The partition's registers read 0.04
ns later flat than by its timing view (2.940 against 2.902 ns).

4 Fixes
=======

**Hang at the driver, with the damage counted** (``ebc85f8``). Every
trial keeps the SRAM's buffer at the tree net's driver and adds five
times the delay that it gives the net's own loads to its miss. On the
same placement, the clock stage's estimate of the skew over registers
and SRAM clock pins fell from 0.635 to 0.404 ns, and the latest register
from 2.875 to 2.622 ns. Each hang now delays its net's loads by at most
0.006 ns.

**Second trim on the ECO's own layout** (``64cc562``). The first
attempt routed with the skew at 0.535 ns, but bank 3, whose clock
buffer the ECO had resized, read 0.094 ns earlier than the ECO
estimated and left its lead window (0.443 ns). The retrim stage runs
the ECO's sizing once more on the sign-off command's extraction of the
ECO's layout, with sizes only, and the finish stage starts from it.
Its estimate then equalled the check (skew 0.535 ns, latest register
2.884 ns). The tail span fell from 0.15 to 0.10 ns.

The tap stayed where it is. With the hang fixed, the tree's latest
registers arrive 0.12 ns after the mean at about 2,000 um from the tap,
and a tap at the core's centre would stand inside the partition.

5 Results
=========

The clock check on each final layout is given in the following table.

==============================  ======  =========  ===================
Layout                          Skew    Insertion  Leads outside
==============================  ======  =========  ===================
release 1.1 (``c4979cf``)       0.668   3.089      none
hang at the driver              0.535   2.884      bank 3, ``u_pre0``
and second trim                 0.535   2.884      ``u_pre0``
==============================  ======  =========  ===================

.. code-block:: text

   second trim:
   PASS  insertion_delay            2.884 ns at u_resbuf.pre_wdata[25]$_DFF_P_/CLK, limit 3.5
   PASS  skew                       0.535 ns over 9488 pins (2.349 at u_resbuf.u_res1.u_mem/A_CLK), limit 0.6
   PASS  lead/u_bank3.u_mem         clock 2.493 ns, 32 capture registers 0.329 to 0.359 ns later, wanted 0.2 to 0.4
   FAIL  lead/u_pre0.u_mem          clock 2.474 ns, 64 capture registers 0.195 to 0.404 ns later, wanted 0.2 to 0.4

The histogram after both fixes runs from 2.349 to 2.884 ns, with 9,126
of the sinks between 2.65 and 2.85 ns.

6 Open
======

``u_pre0``'s 64 capture registers spread over 0.209 ns after routing
(2.669 to 2.878 ns), wider than its 0.2 ns lead window, so no clock
time fits them all. Neither the clock stage's narrowing of the early
captures nor the ECO's tail trim moved them on this layout. These
layouts were built from release 1.1's netlist, and the release 1.2
layout is built from its own (run 045).
