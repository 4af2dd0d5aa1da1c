.. ------------------------------------------------------------------
.. design_review.rst      Review findings and their coverage
.. ------------------------------------------------------------------

=========================
Durance-ATR design review
=========================

.. sectnum::

Findings
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each
finding below is a failing case that was worked through by hand. The
following table gives each case, its severity, the fix that the
specification now carries, and the test or run that covers it. A run named
``test=NAME`` is a run of the chip testbench (Durance-ATR specification,
verification chapter).

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The residual buffer holds exactly one window. A loop of 16 passes lasts
       up to 30 ms, in which 480 new samples per hydrophone would overwrite the
       oldest lags. A tag at lag 100 found in a late pass of hydrophone 1 has
       lost its preamble, and the canceller then subtracts it from new samples,
       which plants a negated preamble that a later window reports.
     - high
     - The window is frozen from its close to the end of its loop. New samples
       go to the staging store in u_pre1 and are moved into the residual
       macros after the loop. The canceller writes only inside the frozen
       window.
     - test=late_pass
   * - R2
     - With no lag limit, a burst starting at lag 1,100 is found one window
       early, before its last 298 samples have arrived. The RAKE reads wrapped
       samples, a wrong ID is queued, and the canceller removes the tag before
       the window that could decode it.
     - high
     - Lags count from the window's oldest sample and only lags 0 to 799 are
       accepted, so each burst is decoded whole in exactly one window. A
       finger past sample 2,047 is cut there.
     - test=lags
   * - R3
     - The residual and spectrum buses carry two samples a cycle. The forward
       transform's first and last stages then take 1,024 cycles each, and a
       separate product stage would push a pass past 225,000 cycles.
     - high
     - The inverse transform is decimation in time. Its first stage, whose
       twiddles are all one, forms both Doppler products and their butterfly
       in one cycle.
     - test=workload (FIGURE pass_cycles, held to 225,000 by sign-off)
   * - R4
     - A conversion every 250 cycles falls at phases 0, 2, 4 and 6 of a
       free-running divide-by-8 strobe. At phase 6, adc_cnv leaves 16.7 ns
       before the strobe edge against the 25 ns budget, and no single
       multicycle path holds at every phase.
     - high
     - One 250-cycle frame drives adc_cnv, adc_cs_n and adc_rd_n at fixed
       counts, and the strobe pulses only for the two reads. Each multicycle
       path is stated against the frame and asserted in the RTL.
     - RTL assertions in atr_adc_if, test=adc_frame
   * - R5
     - One gain per finger on the whole-bin Doppler grid leaves a tag half a
       bin off at -5.7 dB after cancellation, because its phase turns by
       1.91 rad over the burst. The tag is found again in later passes.
     - high
     - Finger gains are taken per segment: each data bit, and four segments
       of the preamble.
     - test=workload (the tag half a bin off gives exactly one record)
   * - R6
     - LANES = 1 is allowed by the sizing rule but gives a pass of about
       441,000 cycles, which fails the pass goal of 225,000.
     - high
     - The pass limit follows the lanes (225,000 at two, 450,000 at one, with
       at most four passes per hydrophone and window). The first synthesis
       selected one lane, so the locked goal of 225,000 is restated as
       450,000 and stands as an open item of the sign-off.
     - run record of the first synthesis, test=workload (FIGURE
       pass_cycles)
   * - R7
     - The planned atr_corr box of 1,390 x 420 um starts at 63% utilization
       for 18,000 cells and ends above 80% after scan, tree and repair.
     - medium
     - The box is sized from the first synthesis at no more than 55%
       starting utilization, scan flops included, and row C grows into the
       free height.
     - first placement of atr_corr, floorplan check
   * - R8
     - The bank read leaves about 0.7 ns. A tree within the skew limit but
       with the bank clock late fails it by about 0.06 ns, and a late capture
       clock needs about 1.3 ns of hold padding on the bank inputs.
     - medium
     - Skew is directed: each macro clock pin arrives 0.2 to 0.4 ns before the
       registers that capture its outputs.
     - routed timing of the bank bus in the bus plan, clock arrival
       script (release 1.1, run 043: bank read stage +0.472 ns, the lead
       met at all 12 macros; release 1.0, run 038, left banks 0 and 3
       short at 0.182 and 0.046 ns)
   * - R9
     - The first window after reset searches old or random SRAM content,
       which gives false records, and X from the SRAM models reaches the
       threshold decision and irq in four-state simulation.
     - medium
     - The residual macros are cleared after reset, and no window is searched
       before 2,048 new samples per hydrophone.
     - test=reset, four-state simulation after reset
   * - R10
     - A preamble code written during a pass would recompute the spectrum in
       the middle of the pass, and a Doppler table write before the host
       reads a record changes the meaning of its stored index.
     - medium
     - Settings are shadowed and take effect at a window close. A record
       holds the Doppler offset in bins, not the index.
     - test=settings
   * - R11
     - Lower-severity cases: a PPS edge between a burst and its window's
       close, an SPI frame cut by reset, ADC outputs driven by scan data in
       shift mode, a saturating first transform stage, MISO margin with a
       weak pad, and TopMetal1 capacity across the macro rows.
     - low
     - Cycle counter latched at each PPS and the close time-stamped. SPI armed
       only after spi_cs_n is seen high. ADC outputs inactive while test_mode
       is high. Fixed one-bit shift at the first stage. A 16 mA MISO pad. The
       bus plan counts the TopMetal1 tracks.
     - test=pps, test=reset, test=adc_frame, bus plan
   * - S1
     - A single-path burst half a sample off the sample grid despreads to 0.75
       at two adjacent lags. Subtracting each finger with its own despread
       value leaves the burst at -6 dB, so the next pass finds it again and a
       weaker tag stays masked. Bursts written sample-aligned hide this.
     - high
     - Fingers one sample apart are allowed, and their per-segment gains are
       solved jointly from the code's correlation between their lags.
     - test=lags
   * - S2
     - A strong burst starting after lag 799 is neither demodulated nor
       cancelled in its window. A weaker tag earlier in the same window whose
       data bits it overlaps is decoded with a wrong ID, and the weak tag is
       never searched again.
     - medium
     - Open in release 1.0. The fix (demodulate and subtract the part inside
       the window without a record, then add it back after the last pass)
       changes the correlator's peak search, the pass loop and the canceller.
     - test=lookahead, which fails on release 1.0
   * - S3
     - Nothing kept another tag's peak out of the RAKE fingers. A second tag
       3 dB weaker at another lag with the same Doppler became a finger of the
       first and was subtracted without a record.
     - high
     - Fingers are taken only from finger 0's Doppler shift and within a
       fixed distance of its lag. Every other peak is left for later passes.
     - test=late_pass
   * - S4
     - The outcome of a push into a full record queue was undefined, and each
       natural choice loses different data.
     - medium
     - A push into a full queue drops the new record and sets OVERFLOW, which
       the host reads and clears. The burst is still cancelled and the pass
       loop goes on.
     - test=late_pass
   * - S5
     - A window close in the middle of a host update of the preamble code
       would load half the old and half the new code, and tags of either code
       would correlate at half amplitude.
     - medium
     - Shadow settings are loaded at a window close only after the host has
       written COMMIT, which clears with the load.
     - test=settings
   * - S6
     - A burst at lag 800 has a sidelobe at lag 799 from its half-sample
       response. Lag 800 was not computed, so the sidelobe was accepted as a
       burst and the tag was decoded twice, once in each of two windows.
     - medium
     - Lag 800 is computed and kept in the peak list. Lag 799 is accepted
       only when it is strictly stronger than lag 800.
     - test=lags

Release 1.1 change
==================

The look-ahead cancellation of release 1.1 (review case S2) was reviewed
once in the plan, before design work, by a reader who had the
requirements, the plan and the release 1.0 specification and who looked
for all three kinds of failure: ordinary operation, limits and mode
changes, and the budgets. The following table gives each failing case, its
fix in the specification and the run that covers it. S2 above is closed by
``test=lookahead``, which failed on release 1.0 and passes on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - One list of eight shared by both kinds of lag. A tag at lag 100 and a
       burst with paths at lags 1,700, 1,708 and 1,716, each stronger than the
       tag, give nine look-ahead entries, so the list holds no accepted entry,
       the loop ends after one pass and the tag is lost.
     - high
     - Two lists. The accepted list is the release 1.0 list and alone decides
       the loop's end. Look-ahead entries have their own list of four.
     - test=ahead_lists (window 3)
   * - L2
     - Look-ahead passes spent where they cannot help. With PASSES 4, tags at
       lags 0, 150, 300 and 450 and a stronger burst at lag 1,750 that lies
       over none of them: the first pass cancels the burst and the fourth tag
       is lost. With PASSES 1 a window with one tag gives no record.
     - high
     - The look-ahead head is finger 0 only when it lies over the strongest
       accepted entry at or above the threshold, the store is empty and the
       pass is not the hydrophone's last.
     - test=ahead_loop (windows 5 and 6)
   * - L3
     - The segment cut by window position 2,047 left in the window. A tag at
       lag 780 under a burst 20 dB stronger at lag 1,000 keeps the burst's bit
       12 at full strength over 14 chips of its own bit 15.
     - high
     - The cut segment is decided from its chips inside the window and
       subtracted over them, and the store keeps what the add-back needs.
     - test=ahead_loop (window 3)
   * - L4
     - A store of per-segment gains (about 2,900 bits a burst, one per
       hydrophone) exceeds the cell area left at 52% starting utilization.
     - high
     - One store for both hydrophones, in a compact form that drives both the
       subtraction and the add-back: one gain per finger, one turn per
       segment and the decided bits.
     - synthesis and floorplan figures of runs 040 and 041 (starting utilization 52.53%, then 51.72%)
   * - L5
     - A burst at lag 1,795, 30 dB above a weak tag, has its half-amplitude
       sidelobe at lag 1,794, which takes the store, removes about 1.2 dB of
       the burst and leaves it over the weak tag.
     - medium
     - Lag 1,794 is a candidate only when it is strictly stronger than lag
       1,795 of the same operation.
     - test=ahead_lists (windows 6 to 8)
   * - L6
     - Without the release 1.0 rule at lags 799 and 800, the sidelobe at lag
       799 of a burst at lag 800 is decoded and recorded when the look-ahead
       head is not taken, and the burst is recorded again in the next window.
     - medium
     - The accepted list keeps the rule at lags 799 and 800, and accepted
       bursts take fingers only from the accepted list.
     - test=ahead_lists (windows 4 and 5)

Release 1.3 change
==================

The dropped-record count and the new CHIP_ID of release 1.3, built as a
functional ECO on the frozen release 1.2 layout, were reviewed once in the
plan, before design work, by a reader who had the requirements, the plan
and the released design (specification, host RTL, layout scripts and
sign-off configuration), and who looked for all three kinds of failure.
The following table gives each failing case, its fix in the specification
and the run or check that covers it. A run named ``test=NAME`` is a run of
the patched chip testbench, and ``check-host-queue`` is the project check
that runs the testbench of the host alone, on the patched copy in release
1.3 and on the RTL from release 1.4. The rows that name the ECO's
sign-off, its gate-level runs and its equivalence were run in run 046,
where each passed, and the gated-clock bad case of E1 ended in the
checker's status 2 with the eight counter registers named at their clock.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Most clock leaves of the host are gated (the 16 queue entries, the
       code words, the Doppler table and the active settings). A counter on
       a leaf below a queue entry's gate gets no edge in a drop cycle,
       because every entry gate is closed while the queue holds 16 and
       accepts nothing, so DROPPED stays 0.
     - high
     - The new registers hang only on free-running leaf nets of the host's
       branch, or on one new leaf buffer on a free-running net one level
       above a leaf. A gated leaf is never used.
     - test=late_pass at gate level on the ECO netlist (DROPPED 2 after
       its drops), equivalence of the ECO netlist to the patched RTL
   * - E2
     - The new reset pins cannot simply join the reset leaves next to them.
       The layout holds every reset tree net against changes, and a leaf
       that already drives 8 loads would exceed the fanout limit of 8. The
       same limit holds for the scan-enable nets.
     - medium
     - The new reset pins join reset leaves whose room under the limit adds
       up to 8, or one new reset leaf buffer on a tree net with room. The
       hold is lifted only for the connection and set again. The same rule
       holds for scan enable, and recovery and removal of the new pins are
       timed.
     - the ECO's sign-off electrical and timing checks (fanout, recovery,
       removal)
   * - E3
     - The cycle-level cases cannot be reached from the pins. Nothing at
       the pins shows the cycle of a drop, the model masks status reads
       while a loop runs, the chip testbench already has its twelve runs,
       and a further testbench must have the chip as its top and does not
       count at a release.
     - medium
     - Counts of one to a few are read in the existing run that drops
       records. A drop with a pop in the same cycle, a read whose sample
       falls in a drop cycle and the wrap are checked by a testbench of the
       host's queue and counter, run as a project check in make checks and
       CI.
     - test=late_pass (DROPPED 0 with the queue full, 2 after its two
       drops, 0 after reset), check-host-queue, which fails in checks-bad
       on a copy whose count stops at 255
   * - E4
     - A clear by a write loses drops. A host that reads 3 and then writes
       to clear leaves at least 190 cycles between the read's sample and
       the clear, and a drop inside them is never counted. The host only
       needs to clear because the count saturates.
     - medium
     - DROPPED counts modulo 256 from reset with no clear and no
       saturation, like the upper byte of LOOKAHEAD, and the host takes
       the difference of two reads. Writes to 0x0E have no effect.
     - check-host-queue (wrap after 256 drops, writes to 0x0E alone and
       in a drop cycle), test=late_pass (a write to 0x0E leaves 2),
       test=reset (a write to 0x0E after reset)
   * - E5
     - The project checks read release 1.2's folders and constants. The
       scan shift simulation and flat timing read the chip's own sign-off
       output, and the four-state check expects CHIP_ID DA71. An ECO
       configuration under its own name would be judged on release 1.2's
       netlist and pass, or fail on the new ID.
     - medium
     - Every project check runs on the ECO's sign-off output, netlist and
       patched RTL, and make signoff runs them for both layouts. The
       four-state check's CHIP_ID (DA72) is part of the test patch.
     - make signoff log, with the project checks run on both layouts

Release 1.4 base
================

The base of release 1.4, with the release 1.3 function in its RTL and
spare and revision cells at both levels, was reviewed once in the plan,
before design work, by a reader who had the requirements, the plan and
the released design (floorplan scripts and reports, the release 1.3
change and its records, and the cell LEF), and who looked for all three
kinds of failure. The findings were checked against the release 1.2
floorplan report (chip 51.94%, partition 54.85% in 76 rows) and the cell
LEF. The following table gives each failing case, its fix in the
specification and the run or check that covers it. The spare report is
the output of ``check-spares``, and its figures here come from the place
stage of the release 1.4 layout (run 049). The routed layout and the
sign-off of release 1.4 are those of run 050.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The first draft's spares do not fit. Sixteen full chip islands
       (about 4,600 um2), the release 1.3 cells (898 um2) and a partition
       grown by one row for its ten islands (6,009 um2 of box at the chip)
       give 52.1% against the 52% limit, with only 3,338 um2 left at
       release 1.2's 51.94%. The core cannot grow within the die.
     - high
     - The partition keeps its 76 rows and takes four reduced islands. The
       chip takes two full and sixteen reduced islands. The counts are
       derived from release 1.4's own floorplan with the spares counted,
       leaving about 2,000 um2 at the chip for the function's area to
       vary.
     - the floorplan check (``make check-floorplan``) and the spare
       report's start_utilization and start_recomputed items (run 049:
       chip 51.96% with 1,978 um2 left, partition 54.99% with 48 um2 left
       in 76 rows)
   * - B2
     - No island serves the host's read word. A fix that adds a readable
       register must OR it into the SPI read word, a path with about
       0.6 ns of slack. From an island 400 um away the added wire and two
       spare gates cost about 1.0 ns, and a metal-only change can neither
       resize nor add a cell.
     - high
     - Two full islands stand within 100 um of the SPI shift register,
       beside the revision cells.
     - the spare report's full_island_reach (run 049: full islands 26 and
       25 um from the nearest flop of the shift register)
   * - B3
     - Barring every bus station's channel from islands bars all of N2,
       whose stations span the macro rows, so a spectrum capture register
       at N2's centre lies at least 423 um from any allowed site and the
       400 um reach fails.
     - medium
     - Only a band of 30 um along each macro edge with pins is barred,
       where the capture and station registers stand. The rest of N2 and
       S2 takes islands.
     - the spare report's reach and the island placement rule with its
       30 um band (run 049: four islands in N2 and four in S2 between the
       macro columns, and no register of N2 among the eight farthest)
   * - B4
     - An island held only the ties that its own inputs need. A register
       of a later fix without a reset cannot be made from a spare flop on
       a reset tree leaf unless a tie-high with room stands near it.
     - medium
     - A tie cell drives at most 6 pins, so every island has a tie-high
       and a tie-low with room under the fanout limit of 8.
     - the spare report's island_ties (run 049: 18 chip islands and 4
       partition islands, none short of a tie with room)
   * - B5
     - Found while the plan was fixed, not by the reader. The reach of
       400 um cannot be met for every register within the share under
       52%.
     - low
     - 52% holds. The spare report lists the registers beyond 400 um as a
       weakness of the base.
     - the spare report's WEAK reach line (run 049: 84 of 7,420 chip
       registers beyond 400 um, the farthest at 663 um, in the bank
       channel south of atr_corr)

A further point concerns the metal-only change that the base is made
for, and is left to that change's own plan. A frozen table whose
exception names spare cells that keep their cells and places matches no
change and fails.

Release 1.5 change
==================

The PPS polarity and revision 74 of release 1.5, made on the release 1.4
layout by connections alone, were reviewed once in the plan, before
design work, by a reader who had the requirements, the plan, the
released design (host and PPS RTL, spare and scan scripts, the records of
runs 046 to 050, the integration notes) and the sign-off command's help
on frozen tables and equivalence. The findings were checked against the
released RTL, the spare script and the PPS time base of the
specification. The following table gives each failing case, its fix in
the specification and the run or check that covers it. Figures come
from run 053.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Touched nets can have base wires above Metal4: the spare flop's
       output and tapped register outputs are also scan links, and a
       link out of a side column crosses the macro strips on Metal5 or
       TopMetal1. Rerouted below Metal5, those wires are lost and the
       frozen layers and the digest check fail, or the net detours.
     - high
     - The change stage lists every touched net with the highest layer
       of its base wires before routing, picks spares and taps whose
       nets stay below Metal5 where a choice exists, and sets the
       change's layer list from that report.
     - the change stage's touched-net report (run 053: 30 nets; the edge
       net and the revision bit 2 tie-low net had Metal5 wires and no
       alternative, so Metal5 and Via4 joined the list; TopMetal1 and
       TopMetal2 held), sign-off's frozen item and ``check-digest-metal``
       (every layer outside the list equal to release 1.4)
   * - M2
     - A PPS_FALL write during the pulse makes a first interval of
       1.9 s, beyond the cycle count's ceiling of 2^27 - 1 (1.118 s), so
       PPS_LEN and about 15 windows' arrival times read the clamp. The
       chip bench's pulses are too short to show it.
     - high
     - The specification states the ceiling and the host's sequence
       (write within 0.9 s after PPS_SECONDS steps, discard that
       interval); the integration notes give it to host software.
     - ``check-pps-timebase`` at full scale (a write inside the pulse
       holds the count at 134,217,727; the sequence gives 108,000,000
       and 132,000,000 cycles), in CI; the pps run of the patched
       testbench
   * - M3
     - Only the full islands hold two XOR2, and they stand about 500 um
       from the PPS logic, so an edge select of two XORs runs ``s`` and
       ``p`` there and back.
     - medium
     - The netlist has one edge net (NAND2 of ``s`` and the inverse of
       ``p``). The nearest reduced island's NAND2, inverter and
       multiplexer select the falling edge; only PPS_FALL runs far,
       through the full island's buffer.
     - the change's equivalence proof (exit 0 on the changed and the
       final netlist), the used-spare list with each new net's length
       (run 053: ``eco_pps_fall_far`` 489 um, the island 187 um from the
       edge gate)
   * - M4
     - The equivalence job pairs registers by name, and PPS_FALL is a
       spare flop of another name; renaming it counts as a cell removed
       and added.
     - medium
     - The pair is named in the job's hints, and the job was run on the
       scripted copy of the release 1.4 netlist with the change's
       connections before routing.
     - ``make equiv-atr_chip_metal`` (exit 0 on ``change.v`` and on the
       final database, run 053)
