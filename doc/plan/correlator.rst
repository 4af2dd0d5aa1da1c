Correlator
==========

1 Function
----------

The correlator partition ``atr_corr`` computes the cross-correlation of the
2,048-sample window with the 127-chip preamble at a set of Doppler shifts and
keeps the strongest lags in two lists: the accepted list of lags 0 to 799,
whose bursts lie wholly in the window, and the look-ahead list of lags 800 to
1,794, whose preambles lie in the window but whose data bits run past it. It
performs three operations, each started by ``ctl_start``:

* forward (``ctl_op`` = 0): a 2,048-point transform of the window into the
  spectrum buffer. It also empties both peak lists.
* preamble (``ctl_op`` = 1): a 2,048-point transform of the preamble code into
  the conjugate preamble spectrum in ``u_pre0``.
* shift (``ctl_op`` = 2): the product of the spectrum, offset by ``d`` bins,
  with the conjugate preamble spectrum, an inverse transform of the product and
  an update of both peak lists.

All three are radix-2 transforms with block-floating-point scaling. They are
computed in place in the four banks ``u_bank0`` to ``u_bank3`` by ``LANES``
butterfly lanes. This section and sections 2 to 9 define the results bit for
bit. Sections 10 to 12 define the memory mapping, the timing and the control
handshake.

2 Number formats
----------------

A complex sample occupies 32 bits: the real part (I) in bits 31:16 and the
imaginary part (Q) in bits 15:0, both 16-bit two's complement. This applies to
the window stream, the banks, the spectrum buffer and ``u_pre0``.

The following operations on integers are used throughout. Complex operands
are processed part by part.

.. code-block:: text

   asr(v, n)  = floor(v / 2^n)                   arithmetic right shift
   rnd(v)     = floor((v + 2^14) / 2^15)         round half up, drop 15 bits
   sat(v)     = min(32767, max(-32768, v))
   conj(z)    = zr - j*zi
   z * w      = (zr*wr - zi*wi) + j*(zr*wi + zi*wr)   exact integer product
   bitrev_n(v)  reverses the n low bits of v

Products and sums are exact. Rounding and saturation happen only where the
formulas below write ``rnd`` and ``sat``.

3 Twiddle factors
-----------------

The twiddle table ``T`` holds 513 unsigned values, one quarter wave of the
cosine:

.. code-block:: text

   T[k] = min(32767, floor(32768 * cos(pi * k / 1024) + 0.5))    k = 0 .. 512

``T[0]`` is 32767, ``T[512]`` is 0, ``T[256]`` is 23170 and ``T[1]`` is 32767.
The script ``scripts/gen_twiddle.py`` evaluates this formula in double
precision and writes the RTL module ``atr_corr_twiddle``, which holds one
octant as the pairs ``{T[i], T[512 - i]}`` for ``i`` = 0 to 256. No value lies
within 10^-4 of a rounding boundary, so any double-precision evaluation gives
the same table.

The twiddle factor of exponent ``e`` (0 to 1,023) approximates
``32768 * exp(-j*2*pi*e/2048)`` and is built from ``T`` as follows:

.. code-block:: text

   W(e) =  T[e]        - j*T[512 - e]        e = 0 .. 511
   W(e) = -T[1024 - e] - j*T[e - 512]        e = 512 .. 1023

The second line equals ``-j * W(e - 512)`` exactly. The inverse transform uses
``conj(W(e))``.

4 Butterflies
-------------

Three butterflies are used. Each takes two complex inputs ``a`` and ``b``, an
input shift ``sigma`` (0, 1 or 2) and a complex multiplier, and produces two
16-bit complex outputs ``A`` and ``B``.

.. code-block:: text

   Decimation in frequency, DIF(a, b, sigma, w):
     a' = asr(a, sigma)            b' = asr(b, sigma)
     p  = a' + b'                  q  = a' - b'
     A  = sat(p)                   B  = sat(rnd(q * w))

   Decimation in time, DIT(a, b, sigma, w):
     a' = asr(a, sigma)            b' = asr(b, sigma)
     A  = sat(rnd(2^15 * a' + b' * w))
     B  = sat(rnd(2^15 * a' - b' * w))

   Product, PROD(s1, q1, s2, q2):
     r1 = asr(s1, 1) * q1          r2 = asr(s2, 1) * q2
     A  = sat(rnd(r1 + r2))        B  = sat(rnd(r1 - r2))

The operation order is part of the definition: the input shift comes first,
the product is exact, ``2^15 * a'`` is added to or subtracted from the exact
product, and one rounding and one saturation follow. With the input shifts of
section 5, ``p`` and ``q`` always fit in 16 bits, and saturation can occur only
in the first stage of a transform.

5 Block-floating-point scaling
------------------------------

Each transform has 11 stages, numbered 0 to 10. Stage 0 always takes
``sigma`` = 1. The shift of stage ``s`` + 1 follows from the 2,048 outputs of
stage ``s``:

.. code-block:: text

   M        = OR over the outputs z of stage s of
              (zr XOR {16{zr[15]}})[14:0] | (zi XOR {16{zi[15]}})[14:0]
   L        = number of leading zeros of the 15-bit M (15 when M = 0)
   sigma    = 2 - L   when L < 2,   else 0

``L`` is the number of redundant sign bits of the largest part, so after the
shift every input of the next stage lies in [-2^13, 2^13), which leaves two
guard bits against the growth of a butterfly (at most 1 + sqrt(2)). The outputs
of stage 10 feed no further stage and are not counted. The block exponent of a
transform is the sum of its 11 shifts. A transform output ``y`` therefore
stands for ``y * 2^E`` in the scale of the transform's input.

The mask ``M`` plays the part of the leading-zero counter that controls the
normalization shift of a floating-point adder, and ``sigma`` that of the
exponent correction, as described in section III.B and in step 4 of
section III.D of *Pipelined Floating-Point Arithmetic Unit (FPU) for Advanced
Computing Systems using FPGA*. Here the shift applies to a whole stage and only
to the right, and it depends only on bits 14 and 13 of ``M``. The exponent
sums need adders of five and six bits only, for which section 5 of
*Performance Evaluation of FPGA Implementations of High-Speed Addition
Algorithms* finds the carry-ripple form the cheapest.

6 Forward operation
-------------------

The window ``x[n]`` (``n`` = 0 to 2,047, ``n`` = 0 the oldest sample) is read
from the window stream. The transform works on an array ``y`` of 2,048 complex
values with ``y[n] = x[n]`` at the start:

.. code-block:: text

   for s = 0 .. 10:
     h = 1024 >> s
     for every i in 0 .. 2047 with bit (10 - s) of i = 0:
       e = (i mod h) << s
       (y[i], y[i + h]) = DIF(y[i], y[i + h], sigma_s, W(e))

After stage 10, ``y[i]`` holds bin ``X[bitrev_11(i)]``. The butterfly of stage
10 at ``i = 2g`` gives bins ``k = bitrev_10(g)`` and ``k + 1024`` together,
and spectrum word ``k`` (0 to 1,023) is written as
``{X[k + 1024], X[k]}`` (bits 63:32 and 31:0). Words 0 to 511 lie in
``u_spec0`` and words 512 to 1,023 in ``u_spec1``. The block exponent of the
operation is ``E_S``, which is kept until the next forward operation and also
appears on ``ctl_exp``. The operation empties the peak list and sets its
exponent ``E_list`` to 0.

7 Preamble operation
--------------------

The preamble operation transforms the code at two samples a chip, each chip of
amplitude 16,384, followed by zeros:

.. code-block:: text

   x[n] = +16384 + j*0   when n < 254 and ctl_code[n >> 1] = 1
   x[n] = -16384 + j*0   when n < 254 and ctl_code[n >> 1] = 0
   x[n] = 0              when n >= 254

The transform is that of section 6. Its result ``X`` is stored conjugated,
``Q[k] = conj(X[k])`` for ``k`` = 0 to 1,024, with the imaginary part
``sat(-Xi[k])``. Because the input is real, the bins 0 and 1,024 have an
imaginary part of zero, and the remaining bins follow from symmetry:

.. code-block:: text

   Qf[k] = Q[k]                  k = 0 .. 1024
   Qf[k] = conj(Q[2048 - k])     k = 1025 .. 2047

The words of ``u_pre0`` are packed as listed in the following table.

==========  ===============================  ====================
Word        Bits 63:32                       Bits 31:0
==========  ===============================  ====================
0           Re Q[0] (63:48), Re Q[1024]      Q[512]
            (47:32)
1 .. 511    Q[1024 - j]                      Q[j]
==========  ===============================  ====================

The block exponent ``E_P`` is kept until the next preamble operation and also
appears on ``ctl_exp``. The operation leaves the spectrum buffer and the peak
list unchanged. ``ctl_code`` must stay stable from ``ctl_start`` to
``ctl_done``.

8 Shift operation
-----------------

The shift operation takes the signed bin offset ``d`` (``ctl_doppler``, -128
to 127) and the table index of that offset (``ctl_shift``). ``S[m]`` is bin
``m`` of the spectrum buffer. The first stage, the product stage, forms the
products and their butterfly at once:

.. code-block:: text

   for k = 0 .. 1023:
     s1 = S[(k + d) mod 2048]          s2 = S[(k + d + 1024) mod 2048]
     (y[k], y[k + 1024]) = PROD(s1, Qf[k], s2, Qf[k + 1024])

Its fixed shift of one bit is the ``asr(s, 1)`` of the product butterfly, so
``sigma_0`` = 1. Stages 1 to 10 form an inverse transform by decimation in
time, which takes its input in natural order:

.. code-block:: text

   for t = 1 .. 10:
     h = 1024 >> t
     for every i in 0 .. 2047 with bit (10 - t) of i = 0:
       e = bitrev_t(i >> (11 - t)) << (10 - t)
       (y[i], y[i + h]) = DIT(y[i], y[i + h], sigma_t, conj(W(e)))

After stage 10, lag ``L`` of the correlation is ``c[L] = y[bitrev_11(L)]``.
Lags 0 to 1,795 are used. For ``L`` below 1,024,
``bitrev_11(L) = 2 * bitrev_10(L)`` and
``bitrev_11(L + 1024) = 2 * bitrev_10(L) + 1``, so the butterfly of stage 10
that reads ``y[2 * bitrev_10(L)]`` and ``y[2 * bitrev_10(L) + 1]`` gives lag
``L`` as output ``A`` and lag ``L + 1024`` as output ``B``. Stage 10 computes
the butterflies of ``L`` = 0 to 1,023, once each, and uses the outputs listed
in the following table.

=================  ================  ===============================================
Butterfly ``L``    Output            Use
=================  ================  ===============================================
0 to 799           ``A``, lag L      accepted lags
800 to 1,023       ``A``, lag L      look-ahead lags, lag 800 also serves the rule
                                     at lag 799
0 to 770           ``B``, L + 1024   look-ahead lags 1,024 to 1,794
771                ``B``, 1,795      only the rule at lag 1,794 (section 9)
=================  ================  ===============================================

Up to lag 1,794 the 254 samples of the preamble lie wholly in the window.
Higher lags correlate with wrapped samples and are never used. The extra lags
cost 223 butterflies per shift operation, those of ``L`` = 801 to 1,023,
because output ``B`` of the first 772 butterflies comes with output ``A``.

The operation exponent is ``E_cur = E_S + E_P + E_inv``, where ``E_inv`` is the
block exponent of this transform (``sigma_0`` to ``sigma_10``). ``E_cur``
appears on ``ctl_exp`` and is at most 63.

Up to rounding, ``c[L] * 2^E_cur`` equals 2^-4 times the correlation of the
window, shifted by ``-d`` bins, with the preamble of section 7:

.. code-block:: text

   c[L] * 2^E_cur  ~  2^-4 * sum over m of x[m + L] * exp(-j*2*pi*d*(m + L)/2048) * xp[m]

where ``xp`` is the real preamble signal of section 7 and indices wrap modulo
2,048. A tag with a carrier offset of ``d`` bins therefore peaks at the shift
``d``.

9 Peak lists
------------

The magnitude of a lag is

.. code-block:: text

   u   = |cr[L]|          v = |ci[L]|          (|-32768| = 32768)
   mag = max(u, v) + floor(min(u, v) / 2)       0 .. 49152

The partition keeps two lists of entries (``mag``, ``lag``, ``shift``). The
accepted list holds up to eight entries at lags 0 to 799 and the look-ahead
list up to four entries at lags 800 to 1,794. Both share one exponent
``E_list``, so the value of an entry of either list is ``mag * 2^E_list``. The
entries of each list are sorted from the strongest: entry X comes before
entry Y when ``X.mag > Y.mag``, or when the magnitudes are equal and
``X.lag < Y.lag``. No lag appears twice in a list, and the two lists never
hold the same lag.

The accepted list alone decides whether a tag is found, so a look-ahead burst
never takes an accepted entry's place. Four look-ahead entries serve a burst
of up to four fingers. The list is kept that short because every entry costs
about 33 flops in the partition, and a longer list cannot give a look-ahead
burst more fingers than the four of the RAKE.

The candidates of a shift operation for the accepted list are lags 0 to 798,
and lag 799 only when its ``mag`` is strictly greater than the ``mag`` of lag
800 of the same operation. Both magnitudes are taken as defined above, before
the alignment of step 1 below. Lag 800 is never a candidate of the accepted
list. A burst that starts at lag 800 is decoded in the next window, where it
lies at lag 0, but at two samples a chip its correlation at lag 799 is half of
its peak. The rule leaves a burst at lag 800, or at 799.5 where both lags are
equal, to the next window, and keeps a burst at lag 799 in its own window.

The candidates for the look-ahead list are lags 800 to 1,793, and lag 1,794
only when its ``mag`` is strictly greater than the ``mag`` of lag 1,795 of the
same operation (output ``B`` of the butterfly of ``L`` = 771). Lag 1,795 is
never a candidate. The rule keeps the half-amplitude sidelobe of a burst at
lag 1,795, whose preamble runs past the window, out of the list, in the same
way as the rule at lag 799.

Each shift operation updates both lists in three steps, each list with its
own candidates:

1. The exponents are aligned. ``E_new = max(E_list, E_cur)``. Every entry's
   ``mag`` is shifted right by ``E_new - E_list`` bits, and every candidate's
   ``mag`` by ``E_new - E_cur`` bits (a shift of 16 or more gives 0).
   ``E_list`` becomes ``E_new``.
2. Each lag keeps one representative. For a lag that has an entry and a
   candidate, the candidate replaces the entry only if its ``mag`` is strictly
   greater, and the entry then takes ``shift`` = ``ctl_shift``. A candidate of
   a lag without an entry is a representative with ``shift`` = ``ctl_shift``.
3. The eight representatives first in the sort order form the new list.

Steps 2 and 3 take the four representatives first in the sort order for the
look-ahead list. Truncation in step 1 depends on the order of the shift
operations, which is why the exponents are aligned once per operation and not
per entry. The result of steps 2 and 3 does not depend on the order in which
the candidates are examined. After any shift operation the accepted list holds
eight entries and the look-ahead list four, because every operation offers at
least 799 and 994 candidates.

The outputs show entry ``pk_sel`` (0 is the strongest) of the list that
``pk_list`` selects (0 the accepted list, 1 the look-ahead list) as listed in
the following table.

============  ==================================================
Output        Content
============  ==================================================
``pk_count``  number of entries of the list, 0 to 8 or 0 to 4
``pk_lag``    ``lag`` of entry ``pk_sel``, 0 when
              ``pk_sel >= pk_count``
``pk_shift``  ``shift`` of that entry, 0 when absent
``pk_mag``    ``mag`` of that entry, 0 when absent
``pk_exp``    ``E_list``, the same for every entry
============  ==================================================

After reset and after a forward operation, ``pk_count`` of both lists and
``pk_exp`` are 0. With ``pk_list`` = 1, ``pk_sel`` 4 to 7 shows no entry.

10 Bank mapping
---------------

Position ``i`` (0 to 2,047) of the transform array lies in bank ``bank(i)`` at
word ``i[10:2]``:

.. code-block:: text

   bank(i)[0] = i[0] ^ i[2] ^ i[4] ^ i[6] ^ i[8] ^ i[10]
   bank(i)[1] = i[1] ^ i[3] ^ i[5] ^ i[7] ^ i[9]

The word and the bank give back ``i[1:0]``, so the mapping is one to one.

In one cycle the banks serve one or two butterflies of one stage. With two
lanes, the butterflies of a cycle are chosen so that their four positions are
``base + {0, 1, 2, 3} * 2^m`` for one bit pair (``m + 1``, ``m``), with those
two bits of ``base`` zero. The pairs used are listed in the following table.

===============================  ================  ==========================
Stage                            Lanes in a cycle  Bits that differ
===============================  ================  ==========================
forward stages 1 to 9 (``s``)    2                 ``10 - s`` and ``9 - s``
inverse stages 1 to 9 (``t``)    2                 ``11 - t`` and ``10 - t``
inverse stage 10                 1 or 2            1 and 0
forward stage 0, product stage   1                 10
forward stage 10                 1                 0
===============================  ================  ==========================

Changing bit ``m`` of a position flips ``bank[m mod 2]``. The two bits of a
pair are one odd and one even bit, so they flip different bank bits, and the
four positions reach four different banks. A single butterfly differs in one
bit and reaches two banks. No stage therefore has a bank conflict, neither in
its reads nor in its writes.

Lane 1 takes the butterfly whose twiddle exponent is that of lane 0 plus 512,
so one table lookup serves both lanes (section 3). In forward stage ``s`` this
is position ``i + h/2``, in inverse stage ``t`` position ``i + 2h``, and in
inverse stage 10 the butterfly of ``L + 512``. Each list then takes up to
two candidates a cycle, one from each lane in lane order, and the rules at
lags 799 and 1,794 hold back the candidate of lane 1 for one cycle. With
``LANES`` = 1 each list takes at most one candidate a cycle.

Every position is read once and written once in a stage, and a butterfly
writes the positions it has read. A read and a write in the same cycle
therefore belong to different butterflies of one stage and never meet on one
address. The first read of a stage is issued only after the last write of the
previous stage has left the partition (section 11), so no cycle reads and
writes one address of one bank, and every read sees the previous stage's
result.

11 Schedule
-----------

A butterfly read from the banks follows the loop in the following table.
Cycle 0 is the cycle in which the read address register holds its address.

=====  ==================================================  ==========
Cycle  Step                                                Place
=====  ==================================================  ==========
0      read address register                               port
1      bank read, data captured in the input register      macro
2      operand select, input shift, DIF pre-add, sums of   lane
       the multiplier operands
3      three real products (16 x 17 and 16 x 18 bits)      lane
4      complex sum of the products                         lane
5      add and subtract with the rounding offset, and      lane
       saturate
6      OR mask, write crossbar                             lane
7      write data register                                 port
8      bank write                                          macro
=====  ==================================================  ==========

The complex product ``q * w`` is formed from three real products,
``x*(qr + qi)``, ``qi*(x + y)`` and ``qr*(y - x)`` for ``w = x + j*y``, which
gives exactly the integer product of section 2. Cycle 9 of the plan remains a
spare station. The next stage issues its first read in the cycle after the
last write data register of the previous stage is loaded. A butterfly that
reads the spectrum buffer and ``u_pre0`` starts two cycles earlier, because
their chip-level stations add two cycles between the address register and the
input register. Window data enters the lane in the cycle after ``res_valid``,
and ``lambda`` below is the number of cycles from ``res_req`` to
``res_valid``.

The cycles of each step at ``LANES`` = 2 are given in the following table.
``D`` is the number of one-bit shifts that align the peak list (0 to 16, and
0 while the list is empty).

====================================  ================  ========
Step                                  Cycles            Budget
====================================  ================  ========
forward stage 0, window stream        1,031 + lambda    1,034
preamble stage 0, code                1,032             1,034
stages 1 to 9, each                   520               522
forward and preamble stage 10         1,032             1,034
product stage                         1,034             1,034
inverse stage 10 and list update      521 + D           522
start and end of an operation         5
forward operation                     6,748 + lambda    6,800
preamble operation                    6,749             6,800
shift operation                       6,240 + D         6,300
====================================  ================  ========

With ``LANES`` = 1, lane 0 takes the two butterflies of each cycle above in
two successive cycles, lane 0's butterfly first. Stages 1 to 9 then take
1,032 cycles each, the product stage reads each spectrum and preamble word
twice and takes 2,058 cycles, and inverse stage 10 takes 1,033 + ``D`` cycles
for its 1,024 butterflies. A forward operation takes 11,356 + ``lambda``
cycles and a shift operation 12,384 + ``D``. The look-ahead lags add 223
cycles to each shift operation (release 1.0 computed 801 butterflies in 810 +
``D`` cycles), or 7,136 cycles to a pass with 32 shifts, which then stays near
408,000 cycles plus the RAKE and the canceller, within the one-lane limit of
450,000. With ``LANES`` = 2, stage 10 took 512 cycles in release 1.0 already,
and its cycles are unchanged. The results are the same at both values of
``LANES``.

12 Control
----------

An operation starts with a one-cycle ``ctl_start`` pulse while ``ctl_busy`` is
low. ``ctl_op``, ``ctl_doppler`` and ``ctl_shift`` are taken in the cycle of
the pulse. ``ctl_busy`` rises two cycles after the pulse and falls with the
one-cycle ``ctl_done`` pulse, in which ``ctl_exp`` and the peak list hold
their new values. A new ``ctl_start`` may come in the cycle of ``ctl_done``.
By then every write of the operation has reached its memory, so the next
operation reads the new spectrum or preamble words.

A ``ctl_start`` is ignored while an operation runs, which includes the cycle
after an accepted pulse, when ``ctl_busy`` is still low. ``ctl_op`` = 3 is
reserved and ignored. The acquisition sequencer issues a forward operation at
each window close, a preamble operation when the code changed, then up to 32
shift operations.
