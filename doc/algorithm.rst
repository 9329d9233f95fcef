Signal processing
=================

This page fixes the arithmetic of every unit exactly, so that the reference
model and the RTL give the same LLRs bit for bit. Integers are two's
complement. ``x >> n`` is an arithmetic (floor) shift. Two helper functions are
used throughout:

* ``rnd(x, n)`` is ``x`` for ``n = 0`` and ``(x + 2**(n-1)) >> n`` for ``n > 0``
  (round half up). A shift count above 17 is treated as 17.
* ``sat(x, w)`` clamps ``x`` to the signed ``w``-bit range.

``bitrev(n)`` reverses the 8 bits of ``n``. ``N = 256``.

Symbols and carriers
--------------------

A symbol has 270 samples, a 14-sample cyclic prefix and a 256-sample window.
Sample ``n`` of a channel's symbol (``n = 0`` carries ``smp_start``) lies in
the window when ``14 <= n <= 269``.

Carrier ``k`` is FFT bin ``k mod 256`` of the window.

.. list-table::
   :header-rows: 1

   * - group
     - carriers
     - decision ``D``
     - LLRs per beat
   * - analog carrier
     - 0
     - ``1`` (known)
     - no beat
   * - reference
     - +1, -1 (pair)
     - ``1`` on +1, ``-1`` on -1 (known pilots)
     - no beat
   * - tertiary
     - +2..+26 with -2..-26 (pairs)
     - QPSK, each axis in {-1, +1}
     - 2
   * - secondary
     - +28..+52 with -28..-52 (pairs)
     - 16-QAM, each axis in {-3, -1, 1, 3}
     - 4
   * - primary
     - -81..-57 and +57..+81 (single)
     - 64-QAM, each axis in {-7 .. 7}, odd
     - 6

Bins 27, 53..56 and 82..174 (that is -27 and -53..-56 too) carry nothing.
A pair carries one symbol ``d``: carrier ``+k`` carries ``d`` and carrier
``-k`` carries ``-conj(d)``. A symbol therefore gives 100 beats: 25 primary
below, 25 tertiary, 25 secondary, 25 primary above.

Blanker
-------

For each accepted sample ``(i, q)`` of channel ``c``, with the channel's state
word ``(mean, wp, start, count, blanked)``:

* envelope ``e = |i| + |q|`` (17 bits, so ``|-32768| = 32768``)
* threshold ``thr = (mult * (mean >> 5)) >> 3`` with ``mult`` the register
  ``BLANK_MULT``. ``mult = 0`` switches blanking off.
* ``blank = (mult != 0) and (e > thr)``
* ``mean`` holds 32 times the running mean (22 bits). When the sample is not
  blanked, ``mean = mean + e - (mean >> 5)``.

A sample that carries ``smp_start`` on a channel that is not synchronized
(after ``rst_n``) writes the word fresh: ``mean = e << 5``, ``wp = 0``, and the
sample is never blanked.

Then:

* the sample is written to the ring at ``wp`` and its blank bit to the mask
  at ``wp``, and ``wp = (wp + 1) mod 512``
* with ``smp_start``: ``start = wp`` (before the increment), ``count = 1``,
  ``blanked = blank``-if-in-window (never, since ``n = 0``)
* without: if ``count < 270``, ``blanked = blanked + 1`` when ``blank`` and
  ``count >= 14``, then ``count = count + 1``
* the sample that brings ``count`` to 270 completes the symbol, which is
  queued with ``(c, start, blanked)``
* a sample with ``smp_start`` while ``count`` is between 1 and 269 abandons
  the partial symbol, which is counted in ``SHORT_SYMBOLS``

Samples after the 270th without a new ``smp_start`` are written to the ring
and change ``mean``, but start no symbol.

Load
----

Window sample ``n`` (``0..255``) is the ring sample at pointer
``(start + 14 + n) mod 512``, replaced by ``0 + 0j`` where its mask bit is
set. It is stored at transform address ``bitrev(n)``. The load's peak is
``max(|re|, |im|)`` over the 256 stored values.

Transforms
----------

Data are 16+16-bit complex. Twiddles are Q14:
``C[k] = round(16384 cos(2 pi k / 256))``, ``S[k] = round(16384 sin(2 pi k / 256))``
for ``k = 0..127``, taken from a quarter-wave table of ``round(16384 sin(2 pi j / 256))``,
``j = 0..64`` (round half away from zero). The forward twiddle is
``W = C - jS`` and the inverse one ``W = C + jS``.

The complex product is ``t = B * W`` with
``tr = rnd(Br*Wr - Bi*Wi, 14)`` and ``ti = rnd(Br*Wi + Bi*Wr, 14)``.

Block floating point. Each stage ``s`` starts from the peak of its input (the
load's, or the previous stage's output peak) and shifts by
``sh = 2`` if ``peak >= 16384``, ``1`` if ``peak >= 8192``, else ``0``. Every
output is ``sat(rnd(v, sh), 16)`` per component, and the stage's output peak is
``max(|re|, |im|)`` over its 256 outputs. The transform's exponent is the sum
of the eight shifts.

Forward transform (decimation in time, bit-reversed in, natural out). For
stage ``s = 0..7`` and butterfly ``m = 0..127`` in that order:
``span = 2**s``, ``j = m mod span``, ``a = ((m >> s) << (s+1)) + j``,
``b = a + span``, twiddle index ``k = j << (7 - s)``.
``t = X[b] * W[k]``, ``X[a] = sat(rnd(X[a] + t, sh))``,
``X[b] = sat(rnd(X[a] - t, sh))`` (both from the old ``X[a]``).

Inverse transform (decimation in frequency, natural in, bit-reversed out).
For stage ``s = 0..7`` and butterfly ``m = 0..127``:
``span = 128 >> s``, ``j = m mod span``, ``a = ((m >> (7-s)) << (8-s)) + j``,
``b = a + span``, ``k = j << s``.
``u = X[a] + X[b]``, ``v = (X[a] - X[b]) * W[k]`` (17-bit operands into the
product), ``X[a] = sat(rnd(u, sh))``, ``X[b] = sat(rnd(v, sh))``.
Note that ``v`` is formed from 17-bit differences, so the inverse product takes
``Br, Bi`` of 17 bits.

Masked rebuild. The forward transform that follows an inverse reads, in its
first stage, address ``x`` as zero unless window sample ``bitrev(x)`` was
blanked. Its starting peak is the peak over the kept values.

Exponents
---------

Exponents are signed integers. The received spectrum ``S`` has ``eS``, the
first forward transform's exponent. The channel estimates of a channel have
``eH``. A rebuilt spectrum ``R``, from an inverse transform with exponent
``ei`` and the forward one after it with ``ef``, has ``eR = eH + ei + ef - 8``.

Spectrum of pass ``p``:

* ``p = 0``: ``Y = S``, ``eY = eS``
* ``p > 0``: ``eY = max(eS, eR) + 1``,
  ``Y = rnd(S, eY - eS) + rnd(R, eY - eR)`` per component (fits 16 bits)

Aligned spectrum: with ``d = eY - eH``, ``Ya = sat(Y << d, 16)`` when
``d >= 0``, else ``Ya = rnd(Y, -d)``.

A channel's first symbol after ``rst_n`` (its estimates not yet valid) sets
``eH = eS`` before pass 0. ``eH`` is kept in the channel's bin 0 estimate word.

Estimates
---------

Each channel has 82 estimate words, ``j = 0..81``:

* ``j = 0``: ``H0`` (16+16 bits), ``N0`` (8 bits), ``eH`` (6 bits, signed)
* ``j >= 1``: ``Hp, Hm`` (12+12 bits each, for ``+j`` and ``-j``) and
  ``Np, Nm`` (8 bits each)

``N`` is a noise power in a small float: code ``(e << 4) | f`` stands for
``(16 + f) << e``. ``enc(x)`` for ``x < 16`` is 0, else ``e = floor(log2 x) - 4``
(at most 15, above which the code is 255) and ``f = (x >> e) - 16``.

Equalizer and demapper, per carrier
-----------------------------------

With ``Ya`` and the carrier's ``H``:

* ``z = Ya * conj(H)``: ``zr = Yr*Hr + Yi*Hi``, ``zi = Yi*Hr - Yr*Hi``
* ``P = Hr*Hr + Hi*Hi``
* For a pair, ``z = z(+k) - conj(z(-k))`` and ``P = P(+k) + P(-k)``.
* Normalized: ``u = sat(rnd(zr, Z_SHIFT), 20)``, ``w = sat(rnd(zi, Z_SHIFT), 20)``,
  ``Q = min(rnd(P, Z_SHIFT), 2**18 - 1)`` with the register ``Z_SHIFT``.

Decision on one axis ``a`` (``u`` or ``w``), written as sign and magnitude:
``s = +1`` if ``a >= 0`` else ``-1``, and

* BPSK axis: ``1``
* 16-QAM axis: ``1`` if ``|a| < 2Q`` else ``3``
* 64-QAM axis: ``1`` if ``|a| < 2Q``, ``3`` if ``< 4Q``, ``5`` if ``< 6Q``, else ``7``

Raw LLRs of an axis (positive favours bit 0):

* BPSK and the first bit of every axis: ``L0 = a``
* 16-QAM: ``L1 = 2Q - |a|``
* 64-QAM: ``L1 = 4Q - |a|``, ``L2 = 2Q - ||a| - 4Q|``

CSI weight: with the carrier's noise code ``N = (e << 4) | f`` (for a pair the
larger of the two codes) and ``recip[f] = round(2048 / (16 + f))``,
``g = (recip[f] * (256 - blanked)) >> 8``, and each LLR is
``sat(rnd(L * g, e + LLR_SHIFT), 6)``. ``blanked`` is the symbol's blanked
window count and ``LLR_SHIFT`` a register.

Beat contents (``llr_data``, LLR 0 in bits 5:0):

* primary: ``L0(u), L1(u), L2(u), L0(w), L1(w), L2(w)``
* secondary: ``L0(u), L1(u), L0(w), L1(w), 0, 0``
* tertiary: ``L0(u), L0(w), 0, 0, 0, 0``

``llr_carrier`` is the carrier index, for a pair ``+k``. A symbol that the
scheduler drops sends its 100 beats with ``llr_data = 0``.

Rebuild input
-------------

After every pass but the last, the inverse transform's input ``V`` is written
for all 256 bins: ``V[k] = D * H`` per carrier (``D = 1`` on bin 0,
``-conj(d)`` on ``-k`` of a pair), with ``Vr = Dr*Hr - Di*Hi``,
``Vi = Dr*Hi + Di*Hr``, and ``V = 0`` on the bins that carry nothing. Its
starting peak is ``max(|re|, |im|)`` over ``V``.

Estimate update
---------------

In the last pass of a symbol, with the final decisions and ``Ya`` of that
pass, every carrier's estimate is updated and written back:

* error ``E = Ya - D*H``, ``err = min((Er*Er + Ei*Ei) >> 6, 2**20 - 1)``
* ``N`` decoded to ``n``, then ``n = n + ((err - n) >> 3)``, and ``N = enc(n)``
* ``H = H + rnd(E * conj(D), mu)`` per component, saturated to 12 bits
  (16 on bin 0), where ``mu`` is 8 for primary, 6 for secondary, 4 for
  tertiary and 3 for the reference pair and bin 0

For a channel's first symbol, before pass 0 the estimates are not read but
seeded: ``H0 = Ya(0)``, ``H(+1) = Ya(+1)`` and ``H(-1) = -Ya(-1)`` (the pilots'
decisions removed), every other carrier takes the pilot estimate of its side,
``H(+1)`` or ``H(-1)``, shifted right by the group's ``GROUP_SHIFT`` field,
and every ``N`` is ``enc(64)``. The seeds are taken from the first forward
transform's output (``Ya = S`` there, since ``eH = eS``). In the last pass of that symbol ``N`` is set
to ``enc(err)`` instead of being filtered.
