Residual buffer, RAKE, canceller and acquisition
================================================

The residual buffer holds the last 2,048 samples of each hydrophone. At every
window close the acquisition sequencer freezes it, has the correlator search it
for preambles, and for each tag found runs the RAKE and the canceller over it,
so that the next pass searches what is left. Samples that arrive during the
search wait in a staging store and are moved into the buffer afterwards. The
four units are ``atr_resbuf``, ``atr_acq``, ``atr_rake`` and ``atr_cancel``,
all at the chip level.

Every rule below is exact. Integer division is written ``>>>`` (arithmetic
shift right, which rounds towards minus infinity), ``sat_n(v)`` limits ``v`` to
the range of an ``n``-bit two's complement number, and a complex value is
handled as its two components, each with the same rule.


1 Residual buffer
-----------------

1.1 Word layout
~~~~~~~~~~~~~~~

A sample is ``{I[15:0], Q[15:0]}``. Buffer position ``q`` (0 to 2,047) of a
hydrophone is held in word ``q >> 1``, bits 31:0 for an even ``q`` and bits
63:32 for an odd ``q``. The macros are assigned as in the following table.

=========  ==========  ==================  ==========
Macro      Hydrophone  Buffer positions    Selected by
=========  ==========  ==================  ==========
u_res0     0           0 to 1,023          ``q[10] = 0``
u_res1     0           1,024 to 2,047      ``q[10] = 1``
u_res2     1           0 to 1,023          ``q[10] = 0``
u_res3     1           1,024 to 2,047      ``q[10] = 1``
=========  ==========  ==================  ==========

The macro address is ``q[9:1]``.

1.2 Write pointer
~~~~~~~~~~~~~~~~~

The front ends deliver the samples of both hydrophones in the same cycle, so
one write pointer ``wp`` (11 bits) serves both. It starts at 0 when the clear
ends and advances by one for each accepted sample, modulo 2,048. A sample is
written at position ``wp``, which therefore always holds the oldest sample.

The macro byte mask is tied to all ones, so a word is written whole. A sample
at an even position is held in a register, and the word is written when the
odd sample arrives. A sample is accepted when ``fe0_valid`` is asserted, the
clear has ended, and the staging store is not full (section 2.3).

1.3 Clear after reset
~~~~~~~~~~~~~~~~~~~~~

After reset the four residual macros are written with zeros, one address per
cycle in all four at once, for 512 cycles. Samples that arrive during the clear
are not accepted and are not counted. The staging store is not cleared, because
it is read only where it has been written.


2 Windows
---------

2.1 Window timer and close
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window timer counts accepted samples from 0 to 799. The sample that it
counts as 799 ends a window, and the timer returns to 0. The window then holds
buffer positions ``wp`` to ``wp + 2047`` (modulo 2,048), window position ``n``
(lag) being buffer position ``(base + n) mod 2048`` with ``base = wp``. Closes
fall every 800 accepted samples since the clear, so ``base`` is always a
multiple of 32, and the window holds whole words.

A window is searched only when all of these hold at its close:

* ``cfg_run`` is high,
* it is the third close after reset or a later one (at least 2,400 samples,
  more than the 2,048 of a full buffer, have been written since the clear),
* the sequencer is idle, that is the previous loop and its move have ended
  and no preamble operation is running.

A close that does not meet them is skipped. It freezes nothing, does not pulse
``win_close`` and is not time-stamped, and the timer runs on. A searched close
is time-stamped (section 7), pulses ``win_close`` one cycle after the sample
that ends the window, and freezes the window in the same cycle.

2.2 Freeze and staging
~~~~~~~~~~~~~~~~~~~~~~

The window is frozen from its close until its loop ends. While it is frozen,
and while its staged samples are moved, every accepted sample goes to the
staging store ``u_pre1`` instead of the residual macros. Staged sample ``k``
(counting from 0 at the close) is word ``k`` of ``u_pre1``, with hydrophone 0
in bits 31:0 and hydrophone 1 in bits 63:32. Its buffer position is
``(base + k) mod 2048``, and ``wp`` advances for it as for any other sample.

Only the correlator's window reads, the RAKE and the canceller access the
residual macros while the window is frozen, and the canceller writes only
inside the frozen window.

2.3 Staging limits
~~~~~~~~~~~~~~~~~~

The staging store holds 512 samples per hydrophone. A sample that arrives when
512 are staged is discarded. It is not accepted, so neither the pointer nor the
window timer counts it. This happens only when the sample rate is raised far
above 16 kS/s (the capture setting or a short conversion period).

A pass is started only while fewer than 448 samples are staged. Otherwise the
loop ends at once for both hydrophones. At 16 kS/s (7,500 cycles a sample) a
pass of at most 450,000 cycles adds at most 60 samples. The eight passes of the
worst window at one butterfly lane (four per hydrophone) therefore add at most
480 samples, the last pass starts with at most 420 staged, and no pass is cut.
With PASSES above 4 at one lane the staging limit ends the loop instead.

2.4 Move after the loop
~~~~~~~~~~~~~~~~~~~~~~~

When the loop ends the staged samples are moved, two at a time, in the order
they arrived. Staged samples ``2i`` and ``2i + 1`` are read from ``u_pre1`` and
written as one word to both hydrophones' residual macros at buffer position
``base + 2i``. Samples that arrive during the move are staged behind the others.
The move ends when every staged sample has been moved and the staged count is
even. If it is odd, the move waits for the next sample. The following sample
is then written directly again, at an even position, and the staged count
returns to 0.


3 Pass loop
-----------

3.1 Preamble spectrum
~~~~~~~~~~~~~~~~~~~~~

After reset the sequencer starts a preamble operation (``ctl_op`` 1, with
``ctl_code`` equal to ``cfg_pre_code``) as soon as the correlator is idle. When
the settings loaded at a searched close report a changed code
(``cfg_code_changed``), a new preamble operation runs first in that window's
loop, before its first forward transform. The spectrum is marked ready from the
end of that operation until the next code change.

3.2 Loop
~~~~~~~~

The loop searches hydrophone 0 and then hydrophone 1. Each hydrophone gets up
to PASSES passes. A pass consists of these steps:

#. Forward transform of the hydrophone's window (``ctl_op`` 0).
#. SHIFTS shift operations (``ctl_op`` 2). Operation ``i`` (0 to SHIFTS - 1)
   uses ``ctl_shift = i`` and ``ctl_doppler = DOPPLER[i]``.
#. Threshold decision and finger selection (section 4). When no accepted peak
   passes the threshold, the hydrophone's loop ends.
#. For an accepted burst, the RAKE and the canceller, interleaved segment by
   segment (sections 5 and 6), and the record (section 7).
#. For a look-ahead burst, the RAKE's sweeps, the store, and the canceller's
   subtraction with the stored gains (sections 5.5 and 6.4). No record is
   pushed.

A pass on a look-ahead burst counts against PASSES. When a hydrophone's loop
ends, however it ends, and the look-ahead store holds a burst, the add-back of
section 6.5 runs before hydrophone 1's loop or the move. The loop ends when
hydrophone 1 has ended or at the staging limit of section 2.3. The window then
thaws and the move of section 2.4 starts. Each correlator
operation is started with a one-cycle ``ctl_start`` while ``ctl_busy`` is low,
and the next step waits for its ``ctl_done``.

The settings (threshold, SHIFTS, PASSES, codes and Doppler table) are read from
the host's active copies, which change only at a searched close and are
therefore constant during a loop.


4 Threshold decision and finger selection
-----------------------------------------

The correlator keeps two peak lists, each sorted from the strongest entry:
the accepted list of up to eight entries at lags 0 to 799 and the look-ahead
list of up to four entries at lags 800 to 1,794 (correlator chapter, section
9). Their entries share one exponent and the lags of each list are unique.
The value of an entry is ``pk_mag * 2^pk_exp``, and the threshold is
``THRESHOLD * 2^THRESH_EXP``. Values are compared exactly as integers.

The accepted list alone decides whether a tag is found. ``A`` is entry 0 of
the accepted list. When that list is empty or the value of ``A`` is below the
threshold, no tag is found and the hydrophone's loop ends. Otherwise ``B`` is
entry 0 of the look-ahead list, and the pass is a look-ahead pass, with ``B``
as finger 0, when all of these hold:

* the look-ahead list holds an entry and the value of ``B`` reaches the
  threshold,
* ``B`` is stronger than ``A`` (``pk_mag`` of ``B`` greater than that of ``A``),
* ``B`` lies over ``A``, that is its lag is below ``L_A + 1246``,
* the look-ahead store is empty (section 6.4),
* fewer than PASSES - 1 passes of this hydrophone have run, so that the pass
  is not its last under PASSES.

Otherwise the pass is an accepted pass, with ``A`` as finger 0, as in release
1.0. A look-ahead burst that lies over no accepted tag, or that would take the
last pass, leaves the pass to the accepted tag, because cancelling it there
cannot help a later pass of the window. Finger 0 has the lag ``L0`` and the
shift ``s0``. The remaining fingers come from finger 0's own list: the entries
1 to ``pk_count - 1`` of that list are considered once each, in list order. An
entry becomes the next finger when all of these hold:

* its value reaches the threshold,
* its shift is ``s0`` and its lag lies within 16 samples of ``L0``,
* fewer than four fingers have been chosen,
* no finger lies one sample from its lag, or exactly one does and that finger
  has no partner yet.

In the last case the two become partners. Every other peak, including those of
the same tag at other Doppler shifts, is left for later passes, so a second tag
at another lag is never taken as a finger. A half-sample arrival gives two
fingers one sample apart, which become partners, and the partner rule never
lets three adjacent lags form a chain.

Finger ``f`` has lag ``L_f``, in the order of selection, and ``F`` is the
number of fingers. ``L_min`` and ``L_max`` are the smallest and largest finger
lags, and ``E = L_min - (L_min mod 2)``. The burst's Doppler offset ``d`` is
``DOPPLER[s0]``.


5 RAKE
------

5.1 Burst and segments
~~~~~~~~~~~~~~~~~~~~~~

A burst occupies 1,246 samples, burst sample ``m`` lying at window position
``L + m``. Chip ``k = m >> 1`` is preamble chip ``k`` for ``k < 127`` and data
chip ``(k - 127) mod 31`` of data bit ``(k - 127) / 31`` otherwise. Chip ``i``
of a code is +1 when bit ``i`` of ``cfg_pre_code`` or ``cfg_data_code`` is 1,
and -1 when it is 0. ``c(m)`` is that code chip, without the data symbol.

A tag sends symbol ``a_b`` on data bit ``b``, with ``a_-1 = +1`` and
``a_b = -a_(b-1)`` when its bit ``b`` is 1, ``a_b = a_(b-1)`` when it is 0. A
tag whose samples turn by ``2 pi d / 2048`` per sample is found at Doppler
offset ``d``.

The burst is split into 20 segments, whose boundaries are listed in the
following table.

=========  ========================  ===========================  ======
Segment s  Chips                     Burst samples                Length
=========  ========================  ===========================  ======
0, 1, 2    preamble 32s to 32s + 31  64s to 64s + 63              64
3          preamble 96 to 126        192 to 253                   62
4 to 19    data bit s - 4            254 + 62(s - 4), 62 samples  62
=========  ========================  ===========================  ======

``start_s`` is the first burst sample of segment ``s`` (``start_20`` = 1,246),
and ``N_s`` is its chip count (32 for segments 0 to 2, 31 otherwise).

5.2 Rotation
~~~~~~~~~~~~

The rotation phase at window position ``p`` is ``phi(p) = (d * p) mod 2048``,
and its table index is ``t(p) = ((phi(p) + 4) >> 3) mod 256``. The rotation is
``(C[t], S[t])`` with ``S[t] = round(256 sin(2 pi t / 256))`` and
``C[t] = S[(t + 64) mod 256]``. ``S`` is built from the quarter table ``T[k]``
as ``T[t]`` for ``t`` up to 64, ``T[128 - t]`` up to 128, ``-T[t - 128]`` up to
192 and ``-T[256 - t]`` above. The quarter table is listed in the following
table, eight entries a row.

=====  ===  ===  ===  ===  ===  ===  ===  ===
k      +0   +1   +2   +3   +4   +5   +6   +7
=====  ===  ===  ===  ===  ===  ===  ===  ===
0      0    6    13   19   25   31   38   44
8      50   56   62   68   74   80   86   92
16     98   104  109  115  121  126  132  137
24     142  147  152  157  162  167  172  177
32     181  185  190  194  198  202  206  209
40     213  216  220  223  226  229  231  234
48     237  239  241  243  245  247  248  250
56     251  252  253  254  255  255  256  256
64     256
=====  ===  ===  ===  ===  ===  ===  ===  ===

The derotated sample is

.. code-block:: text

   v_I(p) = (x_I(p) * C[t] + x_Q(p) * S[t] + 128) >>> 8
   v_Q(p) = (x_Q(p) * C[t] - x_I(p) * S[t] + 128) >>> 8

and fits 17 bits.

5.3 Despreading
~~~~~~~~~~~~~~~

The despread value of finger ``f`` in segment ``s`` is

.. code-block:: text

   y(f,s) = sum of c(m) * v(L_f + m)   over start_s <= m < start_(s+1)

at two samples a chip. It fits 23 bits. The RAKE reads positions
``E + start_s`` to ``L_max + start_(s+1) - 1`` for segment ``s`` and forms the
sums of all fingers in one sweep. The reads of segment ``s`` follow the
canceller's writes of segment ``s - 1`` (section 6.3). A position that those
writes changed can lie in the first word read, but it is never summed.

5.4 Differential detection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference of data bit 0 is segment 3, the last 31 chips of the preamble,
and that of bit ``b > 0`` is the segment of bit ``b - 1``. Values are scaled
before the products. With ``mag(a) = a`` for ``a >= 0`` and ``-a - 1``
otherwise, ``n`` is the bit length of ``max(mag(y_I(0,3)), mag(y_Q(0,3)))``
(0 for a value of 0) and ``sh = n - 9`` when ``n > 9``, else 0. Then

.. code-block:: text

   r(f)   = sat_10(y(f,s-1) >>> sh)                      reference, per component
   z(f)   = sat_16(y(f,s) >>> sh)
   M(b)   = sum over f < F of  r_I(f) * z_I(f) + r_Q(f) * z_Q(f)
   bit b  = 1 when M(b) < 0, else 0                      s = b + 4

The tag ID holds bit 0 in bit 15 and bit 15 in bit 0.

5.5 Look-ahead bursts
~~~~~~~~~~~~~~~~~~~~~

A look-ahead burst starts at lag 800 or later, so its last segments lie
beyond window position 2,047. Finger ``f`` sums only the burst samples with
``L_f + m <= 2047``, and ``y(f,s)`` is the sum over those (0 when none is
left). Segment ``s`` lies in the window when ``L_min + start_s <= 2047``, and
``S`` (4 to 20) is the number of such segments. The RAKE sweeps segments 0 to
``S - 1`` and reads positions ``E + start_s`` to the lesser of
``L_max + start_(s+1) - 1`` and 2,047. A segment cut by position 2,047 is
therefore despread from its chips inside the window. Bits 0 to ``S - 5`` are
decided as in section 5.4, the cut segment's bit from its partial sums. The
bits beyond are not decided and are stored as 0.

For the store, the RAKE also forms the imaginary part of the products of
section 5.4 and adds up the turn of the burst from one segment to the next,
with the data symbol removed:

.. code-block:: text

   N(b)  = sum over f < F of  r_I(f) * z_Q(f) - r_Q(f) * z_I(f)
   T(b)  = N(b) when bit b is 0, -N(b) when it is 1
   P_I   = sum over the decided bits of  |M(b)| >>> 8
   P_Q   = sum over the decided bits of  T(b) >>> 8

``P_I`` and ``P_Q`` start at 0 in each look-ahead pass and fit 25 bits. They
stay 0 when no bit is decided, which happens only for ``L_min`` = 1,794.


6 Canceller
-----------

6.1 Segment gains
~~~~~~~~~~~~~~~~~

Each finger gets one complex gain per segment. A finger without a partner
takes its own despread value, ``w = y(f,s)``. Two partner fingers one sample
apart overlap by half a sample period, and their chip waveforms correlate by
0.5. Their gains are taken jointly from that known correlation,
``w = 2 y(f,s) - y(partner,s)``. The gain is

.. code-block:: text

   g(f,s) = ((w >>> 6) * K + 512) >>> 10

with ``K`` from the following table, which is ``2^16 / (2 N_s)`` for a single
finger and ``2^16 / (3 N_s)`` for a partner, rounded.

===========  ======  =======
N_s          Single  Partner
===========  ======  =======
32           1024    683
31           1057    705
===========  ======  =======

``g`` fits 18 bits. For a data segment the gain taken from the despread value
times the decided symbol is multiplied by the same symbol again in the
regenerated chips. The canceller therefore uses the despread value directly,
and its result does not depend on the bit decisions. A burst received as
``0.5 (code at lag L + code at lag L + 1)`` despreads to 0.75 at both lags,
and cancelling each lag with its own value leaves it at -6 dB. The partner
gains remove it to below -25 dB.

6.2 Regeneration and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At window position ``p`` the regenerated burst, in the derotated frame, is

.. code-block:: text

   R(p) = sum over fingers with 0 <= p - L_f <= 1245 of  c(p - L_f) * g(f, seg(p - L_f))

where ``seg(m)`` is the segment holding burst sample ``m``. ``R`` fits 20
bits. It is turned back by the rotation of section 5.2 and subtracted:

.. code-block:: text

   r_I(p) = (R_I(p) * C[t] - R_Q(p) * S[t] + 128) >>> 8
   r_Q(p) = (R_Q(p) * C[t] + R_I(p) * S[t] + 128) >>> 8
   x(p)  <- sat_16(x(p) - r(p))

Saturation is the only limit on the result, and each position is written once
per burst, so the outcome does not depend on the order of the fingers.

6.3 Sweeps
~~~~~~~~~~

The RAKE and the canceller alternate. After the RAKE's sweep of segment ``s``
(``s`` = 0 to 19) the canceller computes the gains of segment ``s`` and
subtracts at positions ``L_min + start_s`` to ``L_min + start_(s+1) - 1``. Each
finger covering such a position is in segment ``s`` or ``s - 1``. A last sweep
covers ``L_min + 1246`` to ``L_max + 1245`` with the gains of segment 19. Whole
words are read and written, and a sample outside the sweep's range is written
back unchanged.

The lags of an accepted burst are at most 799, so its fingers end at position
2,044 at the latest. The rule that a finger is cut at window position 2,047
therefore holds without a check for an accepted burst. For a look-ahead burst
it holds by a check: every sweep ends at position 2,047, the sweeps stop after
segment ``S - 1``, and the last sweep runs only when ``L_min + 1246`` is at
most 2,047. The canceller never writes outside the frozen window.

6.4 Look-ahead store
~~~~~~~~~~~~~~~~~~~~

One look-ahead store serves both hydrophones, because the bursts of
hydrophone 0 are added back after its own last pass, before hydrophone 1 is
searched. It holds one burst in the form of one gain per finger, one turn per
segment for the whole burst, and the decided bits. The same stored form drives
the subtraction and the add-back, so the add-back restores exactly what the
subtraction removed. The fields are given in the following table.

==========  ==========  ================================================
Field       Bits        Content
==========  ==========  ================================================
full        1           the store holds a burst
base        10          ``E / 2``
odd         1           ``L_min`` is odd
spread      6           ``L_max - E``
offset      4 x 6       ``L_f - E`` of fingers 0 to 3
doppler     8           ``d``, the Doppler offset of finger 0's shift
gain        4 x 2 x 18  ``G_f``, complex, of fingers 0 to 3
turn        10          ``alpha``, signed
bits        16          decided bits 0 to 15, 0 where not decided
==========  ==========  ================================================

The store therefore holds 220 bits. A finger that the burst lacks has
``G_f`` = 0, so the finger count need not be kept: an absent finger
regenerates nothing. A per-segment gain for each finger, as an
accepted burst uses, would take 20 x 4 x 2 x 18 = 2,880 bits, about 3,100
cells, which the cell area left at 52% starting utilization cannot take.

The gain of finger ``f`` is the mean of the segment gains of section 6.1 over
the preamble, partner rule included:

.. code-block:: text

   G_f = (g(f,0) + g(f,1) + g(f,2) + g(f,3) + 2) >>> 2          fits 18 bits

The turn ``alpha`` is the phase step from one segment to the next, in units of
``2 pi / 16384``. It is the angle of ``P`` (section 5.5), found by ten steps of
the vectoring mode of CORDIC:

.. code-block:: text

   when P_I = 0:  alpha = 0
   otherwise:
     shift P_I and P_Q right together (>>> 1) until
       P_I < 2^15 and -2^15 <= P_Q < 2^15
     x = P_I,  y = P_Q,  z = 0
     for i = 2 .. 11, each step from the values before it:
       y >= 0:  x = x + (y >>> i),  y = y - (x >>> i),  z = z + a_i
       y < 0:   x = x - (y >>> i),  y = y + (x >>> i),  z = z - a_i
     alpha = min(511, max(-512, z))

   a_2 .. a_11 = 639, 324, 163, 81, 41, 20, 10, 5, 3, 1
                                            round(16384 atan(2^-i) / 2 pi)

A tag half a bin off the Doppler grid turns by 0.095 rad (248 units) per
segment, so the steps start at the third CORDIC angle, which covers 0.49 rad,
and a turn beyond 511 units (one bin off the grid) is clipped. The fine unit
keeps the error of the turn near one unit, which adds up to 0.01 rad over the
20 segments.

6.5 Subtraction and add-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a look-ahead pass the canceller takes no part in the RAKE's sweeps except
to form ``g(f,s)`` of segments 0 to 3 for the gains. After the RAKE's last
sweep and the turn, the store is filled, and the canceller sweeps segments 0
to ``S - 1`` and the last sweep of section 6.3, limited as in section 6.3, with
the stored gains in place of ``g(f,s)``:

.. code-block:: text

   t_s     = ((alpha * (2s - 3) + 64) >>> 7) mod 256
   h_I     = (G_I * C[t_s] - G_Q * S[t_s] + 128) >>> 8
   h_Q     = (G_Q * C[t_s] + G_I * S[t_s] + 128) >>> 8
   g*(f,s) = sat_18(a_s * h)

``C`` and ``S`` are the tables of section 5.2. ``a_s`` is +1 for segments 0
to 3, and for a data segment ``a_s = -a_(s-1)`` when bit ``s - 4`` is 1 and
``a_s = a_(s-1)`` when it is 0. The gain is turned to the middle of the
preamble, where ``G_f`` is measured. Regeneration, rotation and the sweeps
follow sections 6.2 and 6.3 with ``g*`` for ``g``, and only positions up to
2,047 take part. The subtraction is ``x(p) <- sat_16(x(p) - r(p))``.

When a hydrophone's loop ends with the store full, whether at a threshold
miss, at PASSES or at the staging limit, the stored burst is regenerated in
the same way and added back, ``x(p) <- sat_16(x(p) + r(p))``, and the store is
emptied. The add-back runs before hydrophone 1's loop or the move. Positions
below 800 hold no part of a look-ahead burst, and the move overwrites the
oldest of them.

Every position is restored exactly, unless a subtraction or an add-back
saturated there. A subtraction with the stored gains can saturate only where
the burst and the sample are both near full scale, and an accepted burst's
subtraction between the two can saturate as in release 1.0. At such a position
the add-back adds ``r(p)`` with saturation like anywhere else, so the sample
keeps the part that saturation cut, and the next window sees that much of the
burst missing or in excess. Nothing more is done there, because the front end
itself clips at such amplitudes. Positions at which a subtraction or an
add-back with the stored gains saturated are counted in the LOOKAHEAD register
(I/O chapter).

6.6 Cancellation depth
~~~~~~~~~~~~~~~~~~~~~~

The stored form follows a tag that is off the Doppler grid by its turn, so
its depth stays close to that of the per-segment gains of an accepted burst.
Both keep the error of a straight phase ramp inside each segment, which limits
them at half a bin off the grid. The depth is the burst's energy over what is
left at its positions after the subtraction, for one finger without noise.
The figures in the following table come from ``scripts/cancel_depth.py``,
which follows the integer rules of sections 5 and 6 for 50 bursts of random
code, bits and phase at lag 800 and amplitude 8,000 each, at a carrier
offset of 5 bins plus the offset from the grid (seed 1). Every
burst gave the same depth to 0.1 dB.

=================  ==================  ================  =============
Offset from grid   Per-segment gains   Stored form       Mean turn
=================  ==================  ================  =============
0                  42.9 dB             42.9 dB           -0.9
0.25 bin           36.1 dB             35.0 dB           123.0
0.5 bin            30.9 dB             30.4 dB           247.0
=================  ==================  ================  =============

At half a bin off the grid the stored form leaves the burst 30.4 dB down,
against 30.9 dB for the per-segment gains. A burst 20 dB above a weaker tag is
then left about 10 dB below it, where the weaker tag's bits are decided as if
it were alone. One gain per finger without the turn would remove only about
6 dB of such a burst (design review, finding R5).


7 Records
---------

7.1 Fields
~~~~~~~~~~

Every accepted pass pushes one record with ``rec_push``, and a look-ahead pass
pushes none. A look-ahead burst at lag 800 to 1,599 is recorded in the next
window, where it lies at lag 0 to 799, and one at lag 1,600 to 1,794 in the
window after that, so each burst is recorded once. The fields,
from the most significant bit of ``rec_data``, are given in the following
table.

==========  =====  ============================================
Field       Bits   Content
==========  =====  ============================================
tag_id      16     decided bits, bit 0 in bit 15
hydro       1      hydrophone of the pass
doppler     8      ``DOPPLER[s0]``, signed bins
arr_sec     16     arrival, PPS seconds
arr_cyc     27     arrival, ``clk`` cycles after that PPS edge
finger0..3  4x11   lags of fingers 0 to 3, ``11'h7FF`` when absent
mag, exp    16, 6  ``pk_mag`` and ``pk_exp`` of finger 0
==========  =====  ============================================

A record pushed while the host's queue is full is dropped by the host. The
burst is still cancelled and the loop continues.

7.2 Arrival time
~~~~~~~~~~~~~~~~

The close is time-stamped in the cycle in which ``fe0_valid`` delivers the
sample that ends the window. ``pps_seconds``, ``pps_cycles`` and
``pps_last_len`` of that cycle are kept as ``Wsec``, ``Wcyc`` and ``Wlen``, and
the sample period as ``Ts = P`` in the capture setting or ``30 P`` otherwise,
where ``P = max(CONV_PERIOD, 40)``. ``Ts`` is taken from CONV_PERIOD and
CAPTURE as they stand in the cycle of the closing sample. The arrival is
the time at which the
burst's first sample (window position ``L0``) was written:

.. code-block:: text

   t   = Wcyc - (2047 - L0) * Ts              signed
   sec = Wsec
   while t < 0:
       t   = t + (Wlen if Wlen != 0 else 2^27)
       sec = (sec - 1) mod 2^16
   arr_cyc = t,  arr_sec = sec

This is exact at any PPS phase as long as the seconds before the close last
``Wlen`` cycles. It takes one cycle per borrowed second. The front ends' fixed
latency is not removed. If ``CONV_PERIOD`` or the capture setting changes
within the window, the arrival is not exact.


8 Cycle budget
--------------

The RAKE and the canceller each have one multiplier and take four cycles per
window position, because a position needs four products. A RAKE sweep reads
``L_max - E`` plus 64 or 62 positions and a canceller sweep about as many, so
a burst takes about ``2 x 21 x 4 x (64 + L_max - E)`` cycles plus a few hundred
for the gains and the detection. A look-ahead burst takes no more, because its
sweeps stop at position 2,047. The stored gains take 22 cycles a segment, at
most 440 for a burst, and the turn 43 cycles.
The correlator runs with one butterfly lane. The cycles of a pass are given in
the following table.

=============================================  ==========================
Step                                           Cycles
=============================================  ==========================
forward transform and 32 shift operations      about 408,000
peak scan of both lists and finger selection   33
RAKE and canceller, one finger                 10,650
RAKE and canceller, three fingers over 9 lags  11,500
RAKE and canceller, four fingers over 32 lags  about 17,000
look-ahead store, turn and stored gains        at most 490
record                                         at most 40
total, four fingers                            about 426,000
add-back, one finger                           about 5,700
add-back, four fingers over 32 lags            about 9,000
=============================================  ==========================

The RAKE and canceller figures for one to three fingers were measured in the
unit testbench of release 1.0, and the four-finger figure follows from the
sweep length. The look-ahead lags add 223 cycles to each shift operation
(correlator chapter, section 11), 7,136 to a pass of 32 shifts. The add-back
is one canceller pass without the RAKE. The pass limit at one lane is 450,000
cycles. The sequencer then runs at most four passes per hydrophone in a window
(PASSES at most 4), and the store holds at most one burst, added back once
per hydrophone. The worst window therefore takes eight passes and two
add-backs, about 3.43 million cycles, or 28.6 ms of the 50 ms window step. At
16 kS/s a pass adds at most 57 staged samples and an add-back 2, so the last
pass starts with at most 401 staged samples, below the staging limit of 448.
