.. ------------------------------------------------------------------
.. 052_mutant_survivors.rst      Survivors of the release 1.4 mutant checks
.. ------------------------------------------------------------------

=============================================
Run 052: survivors of the release 1.4 mutants
=============================================

1 Cause
=======

The mutant checks of release 1.3 (run 048) left partition mutants 0, 95
and 102 with neither a catching run nor a proof, and chip mutant 99
(``ctl_busy``) unstudied. Release 1.4 changes the host unit only, so the
partition's draw stays. The checks were run again on the release 1.4 RTL
(``04f05a1``) with ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants -j 4``:

.. code-block:: text

   atr_corr  27 of 30 caught (1 others proved equivalent)
             16 of 20 caught (1 others proved equivalent)
   note: survivor 0 (all): rtl/corr/atr_corr_peak.sv:429: bit 8 of 'ahead_insert_magnitude[lane]' inverted ...
   note: survivor 95 (control): rtl/corr/atr_corr_seq.sv:180: bit 0 of 'finish_count - 2'd1' inverted ...
   note: survivor 102 (control): rtl/corr/atr_corr_seq.sv:180: bit 0 of 'finish_count - 2'd1' stuck at 0 ...
   atr_chip  29 of 30 caught, 19 of 20 caught (1 others proved equivalent)
   99,control,equivalent,,"rtl/corr/atr_corr_seq.sv:155: the arm 'STATE_RUN : begin' is never taken, in the logic of u_corr.u_seq.ctl_busy ..."

Sign-off's own proof decided chip mutant 99 this time (2.3 s) and drew
mutant 110 in its place.

2 Change
========

The RTL is that of ``04f05a1``. The testbench, the model and the proofs
changed.

- ``4453152``: the model sets STATUS bit 1 11,359 cycles after the first
  active edge after a reset, which is the preamble operation's specified
  11,357 cycles with one cycle on each side, and judges it exactly.
  ``reset`` samples STATUS one edge before that after its first reset and
  at that edge after its last. Mutants 95 and 102 end every operation a
  cycle early, so the flag rises an edge early.
- ``4856fb7``: ``fingers`` searches a second window, a look-ahead burst
  of five paths at lags 900 to 916 over a tag at lag 700, at Doppler 10.
  Lag 912 passes entry 2 of the look-ahead list by 99 with bit 8 set, so
  mutant 0 drops the path at 900 from the fingers and the tag decodes as
  2B8D. The model keeps the magnitudes of each look-ahead pass for the
  run's guard, which was seen to fail with the path at 912 at 1,930.0.
- ``6f92698``: proof ``busy_99`` of chip mutant 99 in ``make
  prove-mutants``.

3 Before and after
==================

The following table compares the mutant checks at ``04f05a1`` with those
at ``4856fb7``, run side by side at a load of 17 to 20.

========= =================== =================== ===================
Level     04f05a1             4856fb7             Survivors after
========= =================== =================== ===================
atr_corr  27 of 30, 16 of 20  28 of 30, 18 of 20  12, 18; 99, 108
atr_chip  29 of 30, 19 of 20  29 of 30, 19 of 20  6; 96
========= =================== =================== ===================

Every survivor after the change is proved equal at the pins. The failing
checks are these:

.. code-block:: text

   95, 102  test=reset    ERROR register 02 read 0002, expected 0000 (mask ffff)
   0        test=fingers  ERROR register 40 read 2b8d, expected 2b4d (mask ffff)

The twelve runs take 7,426,704 cycles against 7,288,376 (``reset`` +720,
``fingers`` +137,608). The sign-off bench check reported 42.7 s and
43.1 s at ``04f05a1`` and 35.2 s and 33.5 s at ``4856fb7``, which the
machine's load moved more than the cycles did.

``make prove-mutants`` at ``6f92698`` on the release 1.4 RTL passed every
proof and failed every control, in 889 s on one thread (1,347 s in run
047 on the same partition RTL) at a load of 10 to 30:

.. code-block:: text

   seq_99     mutant PASS 12 s    control FAIL 3 s
   peak_12    mutant PASS 18 s    control FAIL 2 s
   corr_18    mutant PASS 120 s   control FAIL 128 s
   corr_6     mutant PASS 285 s   control FAIL 4 s
   corr_108   mutant PASS 141 s   control FAIL 7 s
   lane_108   mutant PASS 6 s     control FAIL 3 s
   cancel_96  mutant PASS 146 s   control FAIL 2 s
   busy_99    mutant PASS 10 s    control FAIL 2 s

4 Open
======

The STATUS reads hold the acquisition sequencer to its own cycles around
the preamble operation, which the specification leaves open. The
five-path window holds for one window only, at a margin of 99 in the
comparison that mutant 0 moves by 256. Coverage was run at ``4856fb7``
only, where it gave 99.4% of lines and 99.2% of branches (partition) and
99.6% and 98.8% (chip), as in run 047.

In the four-state simulator (``make sim-atr_chip``) the guard of the
five-path window fails, because that simulator's ``$urandom`` gives other
noise from the same seed:

.. code-block:: text

   BENCH FAIL run fingers: 1 errors, the first: look-ahead paths: the model gives
   fingers 916 908 912 900 and magnitudes 8636 at lag 904 and 8708 at lag 912, ...

The guards of ``lookahead`` and ``ahead_lists`` fail there in the same
way, at ``04f05a1`` too. The other nine runs pass in it, ``reset`` with
its STATUS reads among them.
