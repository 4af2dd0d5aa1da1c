.. ------------------------------------------------------------------
.. 047_partition_bench_cases.rst      Look-ahead exchange and mutant proofs
.. ------------------------------------------------------------------

====================================================
Run 047: look-ahead exchange cases and mutant proofs
====================================================

1 Cause
=======

At release 1.2 (run 045) the partition's coverage fell to 98.8% of lines
and 98.9% of branches, because no run made the peak search exchange
look-ahead entries, and partition mutants 11, 94 and 98 in that logic
survived. ``make prove-mutants`` still named the release 1.1 numbers of
the survivors, and chip mutant 96 was argued, not proved.

2 Change
========

The RTL and the layout are those of release 1.2; only the testbench, the
model and the proofs changed (``8f5ecc5``, ``3218be7``).

- ``ahead_lists``, hydrophone 1 of windows 9 and 10: a signal past both
  lists raises the exponent of the -68 operation by one, which makes two
  look-ahead entries of different shifts equal with the higher lag
  first, so the chip must exchange them.
- ``lookahead``, hydrophone 1: a multipath tag whose fingers 2 and 3 come
  from accepted entries 5 and 6, two apart in magnitude.
- The model counts ties that an alignment leaves out of lag order, and
  each run first checks that the model still sees its case. Both cases
  hold at amplitudes tuned with the model (1321.3 and 1016); each guard
  was seen to fail on a bad input (1321.0 and 1070).
- The proofs take the release 1.2 numbers (``seq_99``, ``peak_12``,
  ``corr_18``, ``corr_108``, ``lane_108``, ``corr_6``) and gain
  ``cancel_96`` with a formal model of the clock gate.

3 Before and after
==================

The following table compares the mutant and coverage checks (``--only
mutants,coverage``) with release 1.2's (run 045). The draws are the same.

========= =================== ===================
Level     Release 1.2 (045)   Run 047
========= =================== ===================
atr_corr  26 of 30, 14 of 20  27 of 30, 16 of 20
          98.8%, 98.9%        99.4%, 99.2%
atr_chip  29 of 30, 18 of 20  29 of 30, 18 of 20
          99.4%, 98.7%        99.6%, 98.8%
========= =================== ===================

Mutants 94 and 98 are caught by ``ahead_lists`` (REC9 of the tag reads
0CEA and 0CEB where 0CE8 is expected), and 11 by ``lookahead`` (REC7
shows finger lag 394 where 410 is expected). The partition's survivors
are 0, 12 and 18 (all) and 95, 99, 102 and 108 (control); the chip's 6
(all) and 96 and 99 (control). Sign-off lists the proved ones (partition
12, 18, 99, 108; chip 6, 96) as survivors, as its own proof does not
decide them.

``make prove-mutants`` passed every proof and failed every control, in
1,347 s on one thread:

.. code-block:: text

   seq_99     mutant PASS 22 s    control FAIL 4 s
   peak_12    mutant PASS 26 s    control FAIL 5 s
   corr_18    mutant PASS 197 s   control FAIL 174 s
   corr_6     mutant PASS 448 s   control FAIL 8 s
   corr_108   mutant PASS 213 s   control FAIL 14 s
   lane_108   mutant PASS 8 s     control FAIL 5 s
   cancel_96  mutant PASS 219 s   control FAIL 4 s

The two cases add 136,738 cycles (1.9% of the twelve runs). The
partition's bench check took 83 s for all twelve runs on a shared
machine, and 91 s before the cases in the same session.

4 Open
======

Partition mutants 95 and 102 shorten every correlator operation by one
cycle, which the chip's pins cannot time; mutant 0 can only swap a
candidate with entry 2, which reaches the fingers only through the
neighbour rule; chip mutant 99 was not studied. The exchange in
``ahead_lists`` does not change that window's fingers, since the
exchanged entry belongs to another shift than finger 0: a copy of the
RTL without the exchange stops at the RTL's lag-order assertion, but
release 1.1, which has neither, would pass the case.
