.. ------------------------------------------------------------------
.. 042_release_1_1_closure.rst      Release 1.1 antennas, clock and sign-off
.. ------------------------------------------------------------------

=====================================================================
Run 042: release 1.1, antennas, SRAM clock lift and sign-off
=====================================================================

1 Run
=====

Both levels were built in the working build folder from commit
``c54c619`` (the design of run 041) and signed off with ``--record``:
the partition at ``c54c619``, the chip at ``fd98dd5`` after the antenna
fix below. The chip's ECO stage was then run three more times for the
clock skew, each followed by the sign-off command's extraction and the
clock check. The kit's extra DRC rules and the fill estimate ran on the
release run's layout (run 043).

2 Causes and fixes
==================

**Antennas after the ECO.** The chip's first sign-off failed its
antenna check on four nets (ratios up to 276 against 200):

.. code-block:: text

   fail nets: 4 nets break an antenna rule: net22423 on Metal3 at hold19080/A
   (ratio 276.51, at most 200.00), net3749 on Metal3 at hold22716/A (ratio
   202.18, at most 200.00), net3767 on Metal5 at hold22701/A (ratio 223.16,
   at most 200.00) and 1 more

The ECO's hold buffers and resized cells hang long new wires on gates,
and the ECO routed them without the diodes of the routing stage. The
ECO now reads the antenna report after its detailed routing, puts a
diode beside each gate that it names and routes those nets again, in at
most two rounds (``fd98dd5``). One round with five diodes cleared the
four nets. Repairing the antennas on the global routes before detailed
routing, as the routing stage does, inserted jumpers on 108 nets and
left the same four violations.

**SRAM clock lift.** The clock check of that layout failed on skew
(0.924 ns) and on the lead of bank 2 (0.742 ns):

.. code-block:: text

   FAIL  skew                       0.924 ns over 9488 pins (2.147 at u_bank2.u_mem/A_CLK), limit 0.6
   FAIL  lead/u_bank2.u_mem         clock 2.147 ns, 32 capture registers 0.742 to 0.772 ns later

The ECO had lifted bank 2's clock buffer twice. After the first lift the
estimate of its arrival rose from 2.567 to 3.165 ns, because a lifted
pin sits on a net whose extraction lacks it, and the second lift was
made on that estimate; the final layout clocked the bank 0.5 ns earlier
than the ECO estimated. A lift after which the estimate grows is now
undone and lifting stops (``199a203``). Every SRAM then meets its lead,
including banks 0 and 3 that release 1.0 left short, and the skew is
0.668 ns.

**Skew over registers and macro clock pins.** The skew stays above its
0.6 ns limit, between the latest chip register (3.07 ns, in
``atr_acq``) and the residual SRAMs, whose capture registers arrive
early (2.70 to 2.72 ns) and which must lead them by 0.2 ns. Three
attempts are recorded in the following table. The kept layout is the
first, with every lead met.

==============================================  ==========  ===========
Attempt                                         Skew (ns)   Leads met
==============================================  ==========  ===========
lift undone (kept)                              0.668       12 of 12
SRAMs held 0.10 ns from the skew limit          0.669       12 of 12
residual SRAMs aimed at their lead's late end   0.649       9 of 12
==============================================  ==========  ===========

The ECO's estimate of the latest register is 0.05 to 0.07 ns early
against the check on sign-off's extraction, and the trim of the tail
stops after three resized buffers (3.287 to 3.161 ns estimated). The
skew is listed as open with its figure.

**Equivalence of the chip.** ``make equiv-atr_chip``, which proved the
release 1.0 layout in 4.9 s, ended without an answer on release 1.1
(exit 2 after 135 s, no relation found between the registers). Named
with its reset (``rst_n`` low for four cycles) it used up its search
budget at 1,560 s. The suspects lie in the canceller, whose enable
multiplexers became clock gates in ``a667116``. The sign-off command's
own comparison of the chip passes, with 42 of 26,238 compare points on
random cycles.

3 Sign-off
==========

.. code-block:: text

   atr_corr at c54c619:
   SIGNOFF FAIL atr_corr (not signed off): 26 passed; failed: mutants
   fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
   figures: synth_cells=14045 setup_slack_ns=0.24548 hold_slack_ns=0.13909 power_mw=21.306

   atr_chip at fd98dd5:
   SIGNOFF FAIL atr_chip (not signed off): 29 passed; failed: levels
   figures: synth_cells=22987 cell_area_um2=7.5353e+05 setup_slack_ns=0.27615
            hold_slack_ns=0.096101 power_mw=55.05

The partition's control mutants were caught with the multipath case of
``ahead_lists`` and the release 1.1 runs in its bench (``62b57df``:
16 of 20), and the chip's levels check failed only on the partition's
verdict. Both levels' figures went into runs/signoff.csv.
