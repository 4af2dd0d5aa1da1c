.. ------------------------------------------------------------------
.. 041_release_1_1_area.rst      Release 1.1 area recovery to 52%
.. ------------------------------------------------------------------

=====================================================================
Run 041: release 1.1, area taken back to 52% starting utilization
=====================================================================

1 Cause
=======

Run 040 started the core at 52.53%, 29,260 um2 beyond the 52% share.
Two causes stood out in the synthesis reports. The RAKE and the
canceller gained about 30,200 um2 with flops at their scan twins' area,
much of it in copies of the burst geometry, four subtractors where the
write-back needs two, enable multiplexers before registers and new
accumulators for the turn. The partition gained 17,034 um2, which its
55% box turns into five rows, 30,046 um2 of the chip's core.

2 Fixes
=======

No fix changes a value that either level writes or outputs in any
cycle, so the specification and the model stand as they were.

**RAKE and canceller** (``a667116``). The turn is summed in the
canceller's rotation sums, which are idle while the RAKE sweeps a
look-ahead burst. The regenerated value is clipped to 18 bits before
two subtractors, the geometry is read from the burst bus or the store
instead of copies, one code chip is looked up instead of two segment
codes, the gain banks swap instead of copying, and clock gates replace
enable multiplexers. The two units went from 185,443 to 157,940 um2. A
bench ran them beside the units of ``474cb35`` for 1,851 look-ahead
passes, 3,088 accepted passes and 1,557 add-backs over eight seeds with
no difference in any cycle, and nine chip runs gave identical pins and
buffer traffic. The equivalence checker gave no answer on the pair
within 40 minutes, and proved two pieces (the clipped subtraction and
the code chip lookup).

**Partition** (``c54c619``). The lane's fifth cycle forms every mode as
one add and subtract pair and saturates before the sixth register, its
twiddle sums are 17 bits, the peak lists keep a count instead of valid
bits, and the code bin is read through lane 0's twiddle pipeline. The
partition went from 254,281 to 242,710 um2 (14,045 cells), which needs
74 rows. A bench ran the whole partition beside that of ``474cb35``
for 28 runs (8.2 million cycles, both values of ``LANES``, resets in
mid-operation) with no difference at any port. The code bin relies on
a reset that a clock edge sees, which the chip's reset synchronizer
gives; an assertion fires otherwise. The equivalence checker gave no
answer on the partition within 45 minutes.

**Not taken.** Block floating point for the four stored gains (11-bit
mantissas and one exponent) was built and tested at unit level. It
saved only 684 um2 more, because the exponent search and the shift
before the multiplier ate most of the 56 flops, and it changes the
regenerated values, so it was not taken.

3 Results
=========

The attempts are given in the following table, with the chip's
floorplan figure. Cell area counts every flop at its scan twin's area.

===================================  ============  ============  ============
Figure                               Run 040       RAKE, cancel  Run 041
                                     ``474cb35``   ``a667116``   ``c54c619``
===================================  ============  ============  ============
atr_corr cell area (um2)             254,281       254,281       242,710
atr_corr rows at 55%                 78            78            74
atr_chip cell area (um2)             638,148       612,854       617,380
macros with box (um2)                2,284,163     2,284,163     2,260,126
starting utilization                 52.53%        52.07%        51.72%
===================================  ============  ============  ============

The floorplan of the final design prints:

.. code-block:: text

   starting utilization 51.72%, at most 52%
   cells 617380 um2 (7412 flops), macros 2260126 um2

Against release 1.0 (51.4%), the change costs 11,797 um2 of chip cells
and one row of the partition's box (6,009 um2), 17,806 um2 of the
33,000 um2 that 52% left. The chip's synthesis reports 23,020 cells
(release 1.0: 22,173) and the partition's 14,045 (13,603).
