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
word ``(mean, run, restarted, wp, start, count, blanked)``:

* envelope ``e = |i| + |q|`` (17 bits, so ``|-32768| = 32768``)
* threshold ``thr = (mult * (mean >> 5)) >> 3`` with ``mult`` the register
  ``BLANK_MULT``. ``mult = 0`` switches blanking off.
* ``blank = (mult != 0) and (e > thr)``
* ``mean`` holds 32 times the running mean (22 bits), and ``run`` counts the
  channel's blanked samples in a row (4 bits).
* When the sample is not blanked, ``mean = mean + e - (mean >> 5)`` and
  ``run = 0``.
* When it is blanked and ``run = 15``, so that it is the 16th blanked sample
  in a row, ``mean = e << 5`` and ``run = 0``. The sample itself stays
  blanked, and it restarts the mean.
* When it is blanked and ``run < 15``, ``mean`` is kept and
  ``run = run + 1``.

A sample that carries ``smp_start`` on a channel that is not synchronized
(after ``rst_n``) writes the word fresh: ``mean = e << 5``, ``run = 0``,
``wp = 0``, and the sample is never blanked.

A run of 16 blanked samples is taken as a change of the channel's level, not
as an impulse, and the mean starts again from the 16th sample as it does at a
fresh start. This lets the blanker follow a station that comes on the air, or
whose level steps above the threshold, and recover from a first sample far
below the station (a first sample of ``(0, 0)`` gives ``thr = 0``). The
symbol in which the mean restarts acquires the channel's estimates (see
Acquisition), since they no longer fit its level. With ``mult = 0`` no sample
is blanked, so ``run`` stays 0 and every sample updates the mean.

* The shift of 5 gives the mean a time constant of 32 samples, short against
  a symbol and long against an impulse.
* ``mult`` is in eighths, so that the threshold can be set from 1/8 to about
  32 times the mean.
* The run of 16 samples (344 us) is four times the longest impulse burst that
  the blanker removes in the cases (4 samples), and short enough that a level
  step blanks at most 16 of a symbol's 256 window samples before the mean
  restarts.
* ``run`` never exceeds 15, so it takes 4 bits of the 64-bit threshold word,
  and ``restarted`` takes one more.

Impulse bursts of up to 15 samples are blanked and rebuilt. The 16th sample
of a longer burst restarts the mean at the impulse's level, about 60,000 for
an impulse of 24,000 to 32,767 on each component. The rest of the burst is
kept, and so is every impulse in the next 55 to 74 samples, while the mean
falls back by 31/32 a sample. The burst's symbol therefore acquires, is
decided wrong with confident LLRs and fails its lock test, so the next symbol
acquires again, and a clean one is right.

Then:

* the sample is written to the ring at ``wp`` and its blank bit to the mask
  at ``wp``, and ``wp = (wp + 1) mod 512``
* with ``smp_start``: ``start = wp`` (before the increment), ``count = 1``,
  ``blanked = blank``-if-in-window (never, since ``n = 0``), and
  ``restarted`` is set when this sample restarts the mean and cleared
  otherwise
* without: ``restarted`` is set when the sample restarts the mean and kept
  otherwise, and if ``count < 270``, ``blanked = blanked + 1`` when ``blank``
  and ``count >= 14``, then ``count = count + 1``
* the sample that brings ``count`` to 270 completes the symbol, which is
  queued with ``(c, start, blanked, restarted)``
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
first forward transform's exponent. A channel keeps two estimate exponents,
``eH`` for bin 0 and the rebuild input and ``eD`` for every other carrier. The
estimate of carrier ``k`` has the exponent

* ``e(0) = eH``
* ``e(k) = eD - s(k)`` otherwise, where ``s(k)`` is the ``GROUP_SHIFT`` field
  of the carrier's group and 0 for the reference pair

``GROUP_SHIFT`` gives each group's level below the pilots, so every data
estimate is held at about the pilots' size. The weakest group then keeps the
pilots' precision in its 12 bits, whatever the level of the analog carrier
that sets ``eS``.

A rebuilt spectrum ``R``, from an inverse transform with exponent ``ei`` and
the forward one after it with ``ef``, has ``eR = eH + ei + ef - 8``.

Spectrum of pass ``p``:

* ``p = 0``: ``Y = S``, ``eY = eS``
* ``p > 0``: ``eY = max(eS, eR) + 1``,
  ``Y = rnd(S, eY - eS) + rnd(R, eY - eR)`` per component (fits 16 bits)

``align(x, e1, e2)`` moves ``x`` from exponent ``e1`` to ``e2``. With
``d = e1 - e2`` it is ``sat(x << d, 16)`` when ``d >= 0``, else ``rnd(x, -d)``.
Carrier ``k`` is equalized with its aligned spectrum
``Ya(k) = align(Y(k), eY, e(k))``.

A symbol that acquires the channel's estimates (see Acquisition) sets, before
pass 0, ``eH = eS`` and ``eD = eS - m`` with ``m = 9 - floor(log2 p)``, where
``p`` is the largest of ``|re|`` and ``|im|`` over ``S(+1)`` and ``S(-1)``
(``m = 9`` when ``p = 0``). The larger pilot's larger component then stands at
512 to 1024 in its estimate. Both exponents are kept in the channel's bin 0
estimate word until the channel acquires again, so a station whose level
changes by more than the estimates follow gets exponents that fit it again.

Estimates
---------

Each channel has 82 estimate words, ``j = 0..81``:

* ``j = 0``: ``H0`` (20+20 bits), ``N0`` (8 bits), ``eH`` and ``eD``
  (6 bits each, signed)
* ``j >= 1``: ``Hp, Hm`` (12+12 bits each, for ``+j`` and ``-j``) and
  ``Np, Nm`` (8 bits each)

``H0`` holds four bits below the unit of ``eH``. Wherever bin 0's estimate is
used below, ``H`` is ``H0 >> 4`` per component. Only the update works on the
full 20 bits.

``N`` is a noise power in a small float: code ``(e << 4) | f`` stands for
``(16 + f) << e``. ``enc(x)`` for ``x < 16`` is 0, else ``e = floor(log2 x) - 4``
(at most 15, above which the code is 255) and ``f = (x >> e) - 16``.

Equalizer and demapper, per carrier
-----------------------------------

With the carrier's ``Ya`` and ``H``:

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
for all 256 bins at the exponent ``eH``: ``V[k] = align(D * H, e(k), eH)`` per
component and carrier (``D = 1`` on bin 0, ``-conj(d)`` on ``-k`` of a pair),
with ``(D * H)r = Dr*Hr - Di*Hi``, ``(D * H)i = Dr*Hi + Di*Hr``, and ``V = 0``
on the bins that carry nothing. Its starting peak is ``max(|re|, |im|)`` over
``V``.

Estimate update
---------------

In the last pass of a symbol, with the final decisions and each carrier's
``Ya`` of that pass, every carrier's estimate is updated and written back:

* error ``E = Ya - D*H``, ``err = min((Er*Er + Ei*Ei) >> 6, 2**20 - 1)``
* ``N`` decoded to ``n``, then ``n = n + ((err - n) >> 3)``, and ``N = enc(n)``
* ``H = sat(H + rnd(E * conj(D), mu), 12)`` per component, where ``mu`` is 8
  for primary, 6 for secondary and 3 for the reference pair
* on bin 0, ``H0 = sat(H0 + rnd((E * conj(D)) << 4, 3), 20)``, which is
  ``H0 + 2E`` before saturation
* a tertiary carrier with ``err < P1 >> 7`` steps by its own error as
  above, with ``mu`` 4
* any other tertiary carrier steps from its pair instead,
  ``H = sat(H + rnd(H * (sr + j*m), s), 12)`` per component, from the
  pass's ``Ya(+k)``, ``Ya(-k)`` and the pair's two estimates as read. ``sr``
  and ``si`` are the pair's signs of the acquisition's tertiary steps (see
  Acquisition) and ``t`` is the pair's turn below. Where ``t`` is not 0,
  ``m = t`` on both carriers and ``s = 7``. Otherwise ``m = si`` on the plus
  carrier and ``-si`` on the minus carrier, and ``s = 5``.
* the pair's turn takes ``c = conj(z(-k))`` without its 12 low bits,
  ``cr = zr(-k) >> 12`` and ``ci = -(zi(-k) >> 12)``, with
  ``P = cr + ci`` and ``M = cr - ci``. With the pair's decision signs
  ``dr`` and ``di``, ``gr = dr*sgn(P)`` and ``gi = -dr*sgn(M)`` where
  ``dr = di``, and ``gr = dr*sgn(M)`` and ``gi = dr*sgn(P)`` otherwise, and
  ``t = (sgn(ei)*gr - sgn(er)*gi) / 2`` with the pair signs' ``er`` and
  ``ei``. ``sgn(x)`` is +1 for ``x >= 0`` and -1 below.
* every tertiary carrier, whichever step it takes, also turns by the
  pilot's common turn ``m``: its new estimate is
  ``sat(H + rnd(X, s) + rnd(j*m*H, 7), 12)`` per component, with ``X`` and
  ``s`` of its step above and ``rnd`` of each component of ``j*m*H``. With
  ``zi = yi*hr - yr*hi`` of the +1 pilot's ``Ya`` and estimate as read for
  the pass, ``m`` is ``sgn(zi)`` where ``zi >= P1 >> 5`` or
  ``-zi - 1 >= P1 >> 5``, and 0 otherwise.
* a tertiary carrier with ``err >= P1 >> 5`` keeps its ``N``, and a pilot
  with ``err >= P1 >> 9`` keeps its ``H`` and its ``N``, where
  ``P1 = Hr*Hr + Hi*Hi`` of the +1 pilot's estimate as read for the pass.
  Such an error is at least the size of a QPSK point at the pilots' level,
  or about a third of the pilot, which is analog audio rather than noise.
  The noise estimate would rise until every LLR of the pair rounds to 0,
  although the pair's combination cancels the audio, and a pilot's estimate
  would walk off the channel.

The programme's audio lies over the tertiary pairs, up to 20 dB above them.
An update from each carrier's own error would take the audio into the
estimates, and decisions made with those feed the update back. A carrier
whose error stays under half a QPSK point at the pilots' level (``P1 >> 7``)
carries no audio to speak of, in silence or on the higher pairs, and its own
error follows the channel as in the other groups. Under audio the pair's
signs see the pair's common scale and the opposite turn of its two
estimates, in which the audio cancels. A turn ``t`` of both estimates the
same way leaks the audio ``A`` into the combination's error as ``-2jAt``,
while ``conj(z(-k))`` holds ``A - l*d``. The rotated error ``e*conj(D)`` is
then ``-jt`` times ``v = conj(z(-k))*conj(D)``, so both sign products in
``t`` are ``-sgn(t)`` while the audio stands above the data and the noise,
and they disagree, giving no turn, about as often as not once the estimates
hold the channel. Every ``m`` keeps the two estimates' sizes equal, so the
steps do not pull the sides apart. The turn steps by ``1/128`` radian, fine
enough that the dither of a locked pair stays well inside the QPSK decision
at the lowest pair with audio 28 dB over its point.

The pair's turn alone moves a pair by at most ``1/128`` radian a symbol, and
by nothing on a symbol where its two sign products disagree, so a channel
that turns every bin alike by 0.4 degree a symbol or more gains on the
tertiary estimates until the audio leaks past the QPSK decision. The common
turn takes that turn from the pilots, which follow it: the +1 pilot's
estimate lags such a channel by about 8 times its turn a symbol and steps by
an eighth of its lag, so ``16 zi / P1`` is the pilot's own turn in steps of
``1/128`` radian. Every tertiary estimate takes one step the same way where
that turn reaches half a step, which leaves the pair's turn a rest of at most
half a step a symbol up to a turn of 1.5 steps (0.67 degree) a symbol.
Noise and audio over the pilots, such as the programme's bass, move ``m``
as well, and the pair's turn then takes out what they add.

The tertiary drift study holds these figures. On 100 clean stations over 80
symbols, with audio and in silence, no decision is wrong from the fourth
symbol on. With the channel's phase turning alike on every bin, 40 stations
keep every decision right at 0.1, 0.25, 0.4, 0.5 and 0.6 degree a symbol, in
silence and under audio. At 0.75 degree a symbol the primary estimates lag
the turn and the stations acquire again about every 25 symbols (see
Acquisition), and at 1 degree a symbol about every 10 symbols.

The update applies from the channel's next symbol. In the last pass of a
symbol that acquired the estimates ``N`` is set to ``enc(err)`` instead of
being filtered, except where the limit keeps it at ``enc(64)``. A pair under
audio from its acquisition on therefore weights its LLRs with ``enc(64)``,
and one whose audio starts later keeps the noise estimate it had before.

The same pass tests whether the estimates still hold the channel. With the
pass's ``z`` and ``P`` of the pilots, as the equalizer forms them, and the
errors ``err`` of the pass:

* the pilots are lost when ``|zr(+1) - zr(-1) - P(+1) - P(-1)| > P1 >> 2``.
  This is the real part of the pair's combination ``z(+1) - conj(z(-1))``
  less its power. Audio over the pilots is conjugate symmetric, so it cancels
  there as it does in the demapper's pair combination while the two pilot
  estimates have equal power. A scale error ``s`` of the estimates gives
  ``2 s P1``, so a level change of more than 1.0 dB up or 1.2 dB down fails
  the test.
* the data carriers are lost when, on either side, the sum of ``err`` over
  the 25 primary carriers passes ``P1 >> 3``, which is an error of about
  0.57 of a unit on an average carrier. The 64-QAM carriers are the first to
  go wrong, and the whole chain of the acquisition ends in them.
* the data carriers are also lost when the sum ``Es`` of ``err`` over the 50
  secondary carriers passes ``P1`` and stands far above the pilots' noise
  (below). The 16-QAM and 64-QAM grids map onto themselves under a quarter
  or half turn, so a side whose estimates are turned from some carrier on
  keeps small errors on its primary carriers. The secondary pairs are
  decided on both sides' combination, which a turn of one side against the
  other breaks, so their errors grow to several units.
* the data carriers are also lost when a primary carrier that the test
  judges has a new noise value ``n``, before its coding, above ``P1 >> 7``,
  where the channel has settled (its acquisition age has reached its limit
  of 15 symbols) or the data carriers' errors stand far above the pilots'
  noise (below). A carrier is judged on every update symbol after the
  acquiring one whose error reaches the noise value that it updates
  (``err >= n`` before the update). A carrier that its own decisions hold a
  grid position off, as an acquisition near the delay bound can seed it,
  keeps errors of a fraction of a unit that the side's sum of 25 hides; its
  ``n`` stands at about ``P1 >> 7`` and above for hundreds of symbols, and
  its errors keep reaching it. On a clean station those errors stand far
  above the pilots' noise, so the test fails on the symbol after the
  acquiring one. After an acquisition from a symbol with noise, the seeds
  next to the gap from 52 to 57 stand off the channel, and the noise values
  of carriers 57 to 62, started from the acquiring symbol's errors, stand at
  the limit for some symbols while the update (``mu`` 8) brings the seeds
  in, at a pace that depends on the points sent, since the error grows with
  ``|D|**2`` (2 to 98). Those errors stand within the pilots' noise, which
  the same noise raises, so such seeds are judged only once the channel has
  settled. A carrier in noise alone stands above ``P1 >> 7`` only when the
  side's sum nears its own limit. Carriers -81 to -57 pass before the
  pilots in the pass, so the test keeps the largest judged noise value,
  compares it with the pass's own ``P1 >> 7`` after carrier 81 and takes
  the result with the far-above results. The channel's age, the update
  passes since its acquisition, is kept in the bin 0 estimate word: the
  acquisition sets it to 0 and each update pass adds one, up to 15.
* the data carriers are lost, with errors far above the pilots' noise, when
  two carriers four places apart along a side have new estimates more than
  one octant apart. The places of a side are taken in the chains' order
  (pilot, 2 to 26, 28 to 52, 57 to 81), and the octant of ``(re, im)`` is
  ``2 q + u``, with the quadrant ``q`` of 0 to 3 counted anticlockwise from
  the positive real axis (``re >= 0`` and ``im >= 0`` is 0, ``re < 0`` and
  ``im >= 0`` is 1, both below 0 is 2, ``re >= 0`` and ``im < 0`` is 3) and
  ``u`` 1 when ``|im| > |re|`` in quadrants 0 and 2 and when ``|re| > |im|``
  in quadrants 1 and 3. Two octants ``a`` and ``b`` are more than one apart
  when ``(b - a) mod 8`` is 2 to 6. Both sides turned oppositely by a
  quarter turn from some carrier on keep the pairs' combination and every
  grid, so they pass the other tests. The channel bounds hold four places
  within 10 degrees (20 across the gap from 52 to 57) and a lone carrier
  within 10 more, while estimates a quarter turn apart are always two
  octants apart and estimates under 45 degrees apart never are. A turn
  made within four places therefore shows at once, and one spread wider
  shows as the estimates settle on either side of it.

The pilots' noise is ``n = err(+1) + err(-1)`` of the pass, which holds no
decision. A sum ``X`` of errors over the carriers of a group with shift
``g`` stands far above it when ``len(X) > len(n) + 2g + m``, where ``len``
is the bit length (0 for 0) and the margin ``m`` is 10 for one primary side
and for the secondary sum. In white noise alone a primary side stands about
12.5 times ``4**g`` above ``n``, and the estimates' own errors add to it.
On the symbols that stations limited by white noise read at their retry
limit (acquisition bounds study, 19 to 25 dB) the larger primary side
stands a median of 6 bit lengths over ``len(n) + 2g``, 10 at the 99th
percentile and at most 13, and the secondary sum 5, 9 and 11, so a margin of
10 keeps 99 in 100 of them reading their estimates. A clean station's pilots
have ``n`` of 0. On clean stations acquired wrong (with the audio test's old
whole-unit threshold, which acquires some wrong) the larger of the two
margins stood 12 to 18 bit lengths over ``2g`` in the clean stations study's
800 stations, and 8 to 17 in 2,400 more, where 10 of 78 such symbols stood at
8 to 10 and kept their estimates (Verification, Lock-test margins).

The pilots' test measures the estimates' scale whatever the data and the
audio carry. It passes a turn of the channel of up to 29 degrees, because
audio in quadrature over the pilots cannot be told from a turn there, and a
turn is left to the primary test, which fails for a turn of 5 degrees or a
scale error of 0.7 dB on an average carrier. Acquisition uses both results.

A correct channel fails the primary test when the noise power of its primary
carriers nears ``0.32 P1``, an Es/N0 of 21.2 dB on 64-QAM, and the estimates'
own error adds to it. In the acquisition bounds study it fails on every
symbol at 22 dB, on 44% of the symbols at 23 dB and on none at 25 dB. The
pilots' test fails one correct symbol in a thousand at a pilot SNR of
22.4 dB, the power ``P1`` over the noise power of a bin, which is a primary
Es/N0 of 14.5 dB when the pilots stand 24 dB over a primary unit. In the
study it fails on no symbol down to 17 dB.

Acquisition
-----------

A channel acquires its estimates on its first symbol after ``rst_n`` and on
every symbol after one whose lock test asked for it. The exponents, every
estimate and every noise estimate are then acquired afresh before pass 0
from the first forward transform's output, aligned as pass 0 aligns it,
``Sa(k) = align(S(k), eS, e(k))``:

* ``H0 = S(0) << 4``, ``H(+1) = sat(Sa(+1), 12)``,
  ``H(-1) = sat(-Sa(-1), 12)`` (the pilots' decisions removed)
* every ``N`` is ``enc(64)``
* every data carrier is seeded by extrapolating outward from the pilots

Each side runs a chain with a level ``G`` and a slope ``T``, complex values
of 16-bit components. The plus side starts at ``G = H(+1)`` and the minus side
at ``G = H(-1)``, both with ``T = 0``. Each chain takes the carriers 2 to 26,
28 to 52 and 57 to 81 of its side in that order. A carrier lies ``n = 2``
(carrier 28) or ``n = 5`` (carrier 57) carriers past the one before it, and
``n = 1`` otherwise. For each carrier, with ``Sa`` its aligned spectrum:

* prediction ``P = sat(G + n * T, 16)`` and seed ``H = sat(P, 12)``, which is
  the carrier's estimate
* a decision ``D`` on the carrier alone (a pair is not combined here), with
  the decision rule of the demapper applied to the full products
  ``a = Re(Sa * conj(H))`` and ``Im(Sa * conj(H))`` against ``Q = |H|**2``
* ``X = Sa * conj(D) - |D|**2 * H``, which is ``E * conj(D)`` with
  ``E = Sa - D * H``
* ``G = sat(P + rnd(X, a), 16)`` and ``T = sat(T + rnd(X, b), 16)`` per
  component

.. list-table::
   :header-rows: 1

   * - group
     - ``a``
     - ``b``
   * - tertiary
     - 6
     - 8
   * - secondary
     - 6
     - 7
   * - primary
     - 8
     - 9

The correction is ``|D|**2 / 2**a`` of the distance from the prediction to
the carrier's own measurement, so the larger constellation points, which
carry the better phase, move the chain most. Because every data estimate is
held at the pilots' level, the chain needs no rescaling where the groups
change. Pass 0 then decides every carrier against these seeds as against any
stored estimate.

Analog audio. The programme's audio lies over the tertiary carriers, up to
20 dB above them, and a chain corrected by it walks off before it reaches
the secondary and primary carriers. The audio is conjugate symmetric about
the analog carrier, while a pair carries ``d`` and ``-conj(d)``, so the
tertiary steps correct both chains from the pair's combination, in which the
audio cancels, rather than from each carrier alone. At a tertiary step both
chains predict and seed as above, and each pair is then measured against its
two seeds ``H+`` and ``H-``:

* ``zr = Re(Sa(+k) * conj(H+)) - Re(Sa(-k) * conj(H-))`` and
  ``zi = Im(Sa(+k) * conj(H+)) + Im(Sa(-k) * conj(H-))``, the demapper's pair
  combination, and ``Q = |H+|**2 + |H-|**2``
* the pair's decision ``D = (dr, di)``, with ``dr = +1`` when ``zr >= 0``,
  else ``-1``, and ``di`` likewise from ``zi``
* ``er = zr * dr + zi * di - 2 Q`` and ``ei = zi * dr - zr * di``, the pair's
  error ``z * conj(D) - |D|**2 * Q``, and their signs ``sr`` and ``si``
  (``+1`` for a value at or above 0, else ``-1``)

The next tertiary step takes its correction from these signs, with its own
seeds, instead of ``X`` from a decision:

* plus side ``X = (sr * Hr - si * Hi, sr * Hi + si * Hr)``
* minus side ``X = (sr * Hr + si * Hi, sr * Hi - si * Hr)``

and ``G`` and ``T`` follow from ``X`` with the tertiary ``a`` and ``b`` as
above. The first tertiary step (carrier 2) has no pair before it and is not
corrected, and the signs of the last pair (carrier 26) are not used.

To first order in the estimates' errors, ``er`` holds the common scale error
of the two chains and ``ei`` their opposite turn, the error that a delay
gives. The audio enters neither, and nor does a common turn, which the
combination does not see. A correction scales the level by ``1/64`` and
turns it by ``1/64`` radian, each in the direction of its sign, and moves the
slope by a quarter of that, so the chains follow the channel's phase across
the tertiary carriers whatever the audio. A correction waits a step because
the pair's minus carrier is measured after the plus carrier's chain closes
its step (Units, Acquisition).

A symbol with a blanked window sample (``blanked`` above 0) that acquires
leaves both chains at their pilot: neither ``G`` nor ``T`` is corrected, so
every data carrier is seeded with its side's pilot estimate. Each blanked
sample spreads the analog carrier over every bin at about 0.8 primary units,
so a few of them move the received points by more than the spacing of the
16-QAM and 64-QAM grids, and decisions on that spectrum would walk the chains
off the channel.

Acquiring again. Each channel has an acquire flag and a retry count ``r``
(0 to 2), both set by ``rst_n`` to acquire and 0. A symbol acquires when its
channel's flag is set or when the blanker restarted the running mean during
the symbol (see Blanker), whatever the flag. After the last pass of a symbol
that acquired or had no blanked window sample, and was not dropped, its lock
test decides:

.. list-table::
   :header-rows: 1

   * - lock test
     - next symbol
     - ``r``
   * - pilots lost
     - acquires
     - 0
   * - pilots and data carriers held
     - reads the estimates
     - 0
   * - data carriers lost, symbol blanked (it acquired)
     - acquires
     - kept
   * - data carriers lost, ``r`` under 2
     - acquires
     - ``r + 1``
   * - data carriers lost, ``r`` of 2, symbol acquired
     - reads the estimates
     - 2
   * - data carriers lost, ``r`` of 2, symbol read its estimates, errors far
       above the pilots' noise
     - acquires
     - 2
   * - data carriers lost, ``r`` of 2, symbol read its estimates, errors
       within the pilots' noise
     - reads the estimates
     - 2

A symbol with blanked samples that read its estimates changes neither. Its
errors carry what the iterations left of the leakage, so it does not judge
estimates that were right before it. A channel whose data carriers are still
lost after two more acquisitions in a row, with errors within the pilots'
noise, is taken to be limited by noise rather than wrongly acquired, since
another acquisition costs its update history and gains nothing there. It
keeps its estimates and their update until one of its symbols passes the
test or its pilots are lost. Errors far above the pilots' noise (a primary
side or the secondary sum, see Estimate update) on a symbol that read the
estimates mean wrong decisions on a clean station, so its next symbol
acquires again, and so on until an acquisition passes. An acquiring symbol
is not judged so, because its pilots' errors are nearly zero against seeds
taken from its own bins. A station that comes on the air, changes its level
or is acquired on an impulse or wrongly is therefore demodulated right
within a few symbols of clean signal. A step of the level that restarts the
blanker's mean costs only the symbol in which it falls.

The acquisition has these limits, which the block does not detect:

* The pilots are seeded each from its own bin, so audio over bins +1 and -1
  in the acquiring symbol goes into the seeds. Under the acquisition study's
  audio, the first symbol of a station is right in 40 of 40 runs without a
  tone over the pilots, 35 of 40 with a tone of 0.05 of the pilot, 11 of 40
  with a tenth and none from two tenths (acquisition bounds study). A
  station acquired during its programme therefore acquires again on each
  symbol until one whose bass stays under about a tenth of the pilot. A
  station that is locked keeps its estimates through the bass, since its
  lock test and its pilots' update leave the audio out.
* A symbol with a blanked window sample that acquires leaves its data seeds
  at the pilots and fails its data test, so a channel acquires only from a
  symbol whose window has no blanked sample. At ``f`` impulses a second a
  window is clean with probability ``exp(-5.50 ms * f)``, so the acquisition
  waits 1.7 symbols on average at 100 impulses a second, 16 at 500 and 246
  (1.4 s) at 1,000. A locked channel is not judged on a symbol with blanked
  samples that reads its estimates, so it keeps them at any rate.
* An acquiring symbol weights its LLRs with every ``N`` at ``enc(64)``,
  whatever the noise. Near the primary test's figure the true error power of
  a primary carrier is 40 to 160 times 64 for pilot components of 512 to
  1,024, so the LLRs of such a symbol stand up to 22 dB too high. A channel
  of noise alone acquires on three symbols of four (acquisition bounds
  study), and those symbols send LLRs of noise weighted the same way. Keeping
  ``N`` over an acquisition would need the old ``eD`` and a read of every
  estimate word, which the acquisition does not make.
* A station at its retry limit acquires again when a symbol that read its
  estimates has errors far above the pilots' noise. Noise or interference on
  the data carriers that the pilots do not share therefore makes it acquire
  more often: with noise on its primary carriers alone it acquires on 10 to
  15% of its symbols (acquisition bounds study). Stations limited by white
  noise acquire on 3.1 to 8.0% of their symbols.
* A channel whose phase turns alike on every bin by more than 0.6 degree a
  symbol leaves its primary estimates behind, so some primary decisions go
  wrong and the lock test makes the channel acquire again: 123 of 3,080
  station-symbols at 0.75 degree a symbol in silence and 128 under audio,
  and about one in ten at 1 degree (tertiary drift study).
* A carrier held off the channel while the channel is locked, with its
  estimate 1.15 times too large and turned by 10 degrees, is decided wrong
  on some symbols until its noise value reaches ``P1 >> 7``, and the channel
  then acquires again, within 20 symbols in each of the eight cases of the
  model check of a carrier held off the channel.
* Under white noise the primary carrier test judges a channel only once
  its acquisition is 15 symbols old, and a carrier that the noise of the
  acquiring symbol holds off then fails it, so stations acquire a little
  more often, and some of those acquisitions are wrong: at a primary Es/N0
  of 35 dB, 3.1% of the symbols against 2.8% without the test with
  ``GROUP_SHIFT`` 0x342 and 4,308 wrong decisions against 4,033 over 40
  stations, and 1.7% against 1.5% with 0x564; at 38 dB 0.0 to 0.2% against
  0.0 to 0.1% (white noise study).
* The continuity test sees a turn of a side's estimates once it stands
  between two carriers four apart. A turn spread over more than about eight
  carriers shows there only as the estimates settle on either side of it.

Channel bounds. The chain extrapolates in a straight line, so a phase that
turns by the same step from carrier to carrier is followed with a lag that
grows with the square of the step. The specification therefore bounds the
channel, as seen through the window that ``smp_start`` sets:

* the phase may turn by at most 2.5 degrees from one carrier to the next,
  which is a delay of at most 1.8 samples between the channel and the window.
  Above 1.35 samples a few first symbols in a thousand have wrong bits
  (acquisition bounds study: 2 of 2,000 in silence and 4 of 2,000 under
  audio, and in silence one third symbol, the first of an acquisition that
  followed), where the chain's lag meets the five carriers of extrapolation
  from carrier 52 to 57. The lock test fails on that symbol or the next, and
  the acquisition that follows, with other data, is right. Where such a
  seed holds a single primary carrier a grid position off, the carrier's
  noise value fails the primary carrier test on the next symbol (Estimate
  update), and the acquisition that follows is right: the two draws of a
  station at 1.48 samples that release 1.7's rules held wrong fail the test
  on their second symbol and are right from their third (model check). The
  test adds no acquisition to the study's six symbols a station in silence
  (2,002 acquisitions of 2,000 stations, as without the test; 2,004 under
  audio). At 3.5 degrees
  11% of the primary decisions of a station's first symbol are wrong
  (verification notes, First-symbol acquisition).
* the primary and secondary groups stand at the levels that ``GROUP_SHIFT``
  states. The tertiary group may stand half a step (41%) off, since QPSK
  decisions do not depend on the scale. A 64-QAM group held 41% off is
  decided wrong on its outer points, and its lock test keeps failing.
* a single primary carrier may stand at most 10 degrees off the line through
  its inner neighbours, since its seed comes from them. At 15 degrees some of
  its decisions are still wrong after 20 symbols.

The bounds are not taken modulo a quarter turn. The 64-QAM grid maps onto
itself under a quarter turn, so a lone primary carrier turned by a quarter,
half or three-quarter turn, give or take 10 degrees, is received exactly like
a carrier inside the bounds that carries other data. It locks one grid
position off with confident LLRs, the block cannot detect it, and only the
outer code can correct it. The lone-carrier bound excludes no channel that
meets the delay bound: with every path within 1.8 samples of the window, the
second difference of the response over three neighbouring carriers is at
most 0.2% of the sum of the paths' magnitudes, so a carrier can stand 10
degrees off the line through its neighbours only 39 dB under that sum, and a
quarter turn only 54 dB under it. At 10 degrees a lone carrier is not always
acquired (six channels of eight in 60 symbols). Where it is not, its
decisions stay partly wrong with small LLRs, so it is marked by the CSI and
never counts as locked.
