Acquisition: a lone carrier turned by a quarter turn
=====================================================

The acquisition study fails on one case, carrier +60 turned alone by 90
degrees against its neighbours. In three of its four channels the carrier
locks one grid position off, with LLRs as large as a healthy carrier's and a
noise code no higher than on a flat channel. This is the listed miss
``study-acquisition`` and the open part of row R14 of the design review. We
looked at whether the block must handle the case at all, tried what the
block could observe about it, and ran the acquisition at and beyond the
channel bounds for 100 symbols.

Cause
-----

The requirements give no channel model. The equalizer keeps its channel
estimates from the reference carriers and from its own decisions
(requirements, Function, item d), and the only known carriers in a symbol
are the reference pair (Signal processing, Symbols and carriers). A primary
carrier is a single 64-QAM carrier without a partner, and the 64-QAM grid
maps onto itself under a quarter turn. A carrier whose channel is ``j A``
and which carries ``d`` is therefore received exactly as a carrier whose
channel is ``A`` and which carries ``j d``, and ``j d`` is as likely as
``d``. No decision, however many symbols it spans, can tell the two apart.

In the study the quarter case behaves exactly like that. The turned
carrier's decisions equal ``j d`` in 80 of 80 symbols, its estimate stays
within 0.5 degrees of the line through its inner neighbours for 100
symbols, and its error power is that of a healthy carrier. The block
demodulates what a flat channel carrying ``j d`` would give, which is the
right answer for that channel.

Is the case inside the bounds?
------------------------------

No. The specification bounds the channel seen through the window
(Signal processing, Acquisition, Channel bounds) to a phase turn of at most
2.5 degrees from one carrier to the next, a delay of at most 1.8 samples,
and a lone primary carrier at most 10 degrees off the line through its
inner neighbours. A lone quarter turn is a step of 90 degrees between two
carriers and stands 90 degrees off the line, against 2.5 and 10 degrees.

A real channel cannot produce it either. With paths ``h_n`` at delays
``t_n`` within ``D`` samples of the window, the second difference of the
response over three neighbouring carriers is at most
``4 sin^2(pi D / 256)`` times the sum of ``|h_n|``. At ``D = 1.8`` that
is 0.2% of the sum. A carrier standing a quarter turn off the line through
its neighbours needs a second difference at least as large as the carrier
and the line themselves, so both must lie at least 54 dB under the sum of
the paths, far under the noise. A lone turn of 10 degrees at the line's own
level needs 39 dB. Even with paths spread over the whole 14-sample prefix a
quarter turn needs a carrier 19 dB under the sum, at the bottom of a notch.
Near such a notch the phase turns by tens of degrees per carrier, so many
carriers break the step bound, not one. A linear-phase filter ahead of the
block adds only a delay, which the window's timing takes. The study's
quarter case is a response imposed carrier by carrier, which no echo, filter
or delay gives.

The case is therefore outside the specification's bounds and outside what
a channel does. The same holds for the study's single case (100 degrees).
A lone turn of ``90 + x`` degrees is received exactly like a lone turn of
``x`` degrees that carries ``j d``, so once its estimate has turned by
``x`` it too locks one grid position off.

Options
-------

.. list-table::
   :header-rows: 1

   * - option
     - result in the model
     - cost (estimate)
   * - lower the LLRs where the acquisition's measurement ``Sa conj(D) / |D|^2`` stands more than a bound off its seed
     - on the first symbols of 16 channels the quarter carrier stands 0.2 to 1.0 degrees off, against a median of 0.3 and a 99th percentile of 2.1 for the primary carriers of a flat channel, so no bound separates it
     - no cycles in the 4-cycle acquisition step. ``Sa conj(H)`` is already formed, so shift-and-add terms and a comparator (a few hundred cells), with the noise code forced to 255 since the estimate word has no spare bit
   * - check each stored estimate against the line through its neighbours in every symbol
     - the quarter estimate stays on the line. The single case settles 9.5 to 10.3 degrees off it in three of four channels, exactly like an allowed 10-degree carrier
     - one more pass over the estimates, or a comparator in the update path
   * - known carriers or training
     - the frame has only the reference pair
     - not available
   * - the previous symbol's decisions
     - the same ambiguity in every symbol (80 of 80 decisions equal ``j d``)
     - none
   * - state the bound and classify the study's cases by it
     - every case inside the bounds locks no carrier over 100 symbols, and the quarter case serves as the study's own check that a lock is seen
     - no cycles, no cells

Only the outer code after the deinterleaver can correct a carrier locked
this way. One carrier of a secondary or tertiary pair turned alone is a
different matter, because the pair's other carrier disagrees. It is decided
wrong with small LLRs (noise codes 144 to 164) and never locks.

What was run
------------

``model/study_acquisition.py`` as it stands (20 symbols)::

   single  channel 1 carrier +60 (primary): 5 of 5 decisions wrong, 14 of 30 bits, median wrong |LLR| 2.0, noise code 103 (flat at most 63): not locked wrong
   quarter channel 3 carrier +60 (primary): 5 of 5 decisions wrong, 11 of 30 bits, median wrong |LLR| 17.0, noise code 14 (flat at most 63): locked wrong
   FAIL: carriers locked wrong with confident LLRs on quarter

``model/study_acquisition_bounds.py`` (new) runs the same channels, the
same bit-exact model and the same test for a locked carrier on eight cases
for 100 symbols, four channels each. Inside the bounds:

* flat
* slope, 2.5 degrees per carrier
* lone, carrier +60 turned alone by 10 degrees
* echo, a second path at 1.8 samples and 0.45 of the first, with its notch
  at carrier +60 (at most 2.1 degrees per carrier, 8.4 dB of gain ripple)

Outside them:

* single, carrier +60 by 100 degrees
* quarter, carrier +60 by 90 degrees
* pair, carrier +40 alone by 90 degrees (one side of a secondary pair)
* notch, a second path at 2.13 samples and 0.95 of the first, with notches
  at carriers +60 and -60 (up to 44 degrees per carrier, 32 dB deep)

A case inside the bounds that locks a carrier fails the study, and so does a
quarter case that locks none. The run took 190 s on one thread::

   single   channel 1 carrier +60 (primary): 5 of 5 decisions wrong, median wrong |LLR| 30.0, noise code 8
   quarter  channel 1 carrier +60 (primary): 5 of 5 decisions wrong, median wrong |LLR| 29.0, noise code 8
   PASS: no carrier locked wrong inside the channel bounds, 4 locked on quarter

.. list-table::
   :header-rows: 1

   * - case
     - bounds
     - study, 20 symbols
     - bounds study, 100 symbols
   * - flat, slope
     - inside
     - 0 locked, 0 wrong
     - 0 locked, 0 wrong (slope at 2.5 in place of 1.7 degrees)
   * - lone 10 degrees
     - inside
     - not run
     - 0 locked, the carrier not acquired in 1 of 4 channels (noise code 151)
   * - echo
     - inside
     - not run
     - 0 locked, 0 wrong
   * - single
     - outside
     - 0 locked (noise codes 103 to 150)
     - 3 locked, all with low noise codes
   * - quarter
     - outside
     - 3 locked
     - 4 locked
   * - pair
     - outside
     - not run
     - 0 locked, 4 of 100 secondary decisions wrong (the turned pair)
   * - notch
     - outside
     - not run
     - 99% of primary decisions wrong, 5 locked
   * - verdict
     -
     - FAIL (quarter)
     - PASS

The single case passes the present study only because 20 symbols are too
few for its estimate to turn. Traced per symbol, its noise code falls from
about 150 to under 40 between symbols 40 and 60 in three of four channels,
and the median of its wrong LLRs then stands at 12 to 32.

The study was seen to fail on two bad inputs (20 symbols each). With the
quarter case counted as inside the bounds it ends
``FAIL: carriers locked wrong inside the channel bounds on quarter``, and
with the quarter case's turn set to 0 degrees it ends
``FAIL: no carrier locked on quarter, so the test for a locked carrier is
not working``.

A lone turn of 10 degrees, the present bound, is not always acquired. Over
eight channels of 60 symbols each the carrier was acquired in every channel
at 2.5, 5 and 7.5 degrees, and at 10 degrees in six. In the other two, 5
and 2 of the last five decisions are wrong and the noise codes stay at 145,
so the LLRs stay small and the carrier never counts as locked. Traced over
100 symbols, the estimate of the first wanders 2 to 4 degrees off the line
with 10 to 17% too much gain instead of turning toward the carrier.

Recommendation and what was adopted
-----------------------------------

The block needs no change. No decision-directed receiver can resolve the
case, and it lies outside the specification's bounds and outside what a
channel does. Adopted in the documents and the studies:

* Signal processing, Acquisition, Channel bounds now says that the bounds
  are not taken modulo a quarter turn, that such a carrier locks one grid
  position off and only the outer code can correct it, why the lone-carrier
  bound excludes no channel that meets the delay bound, and that a carrier
  at 10 degrees may stay unacquired with small LLRs. The bound stays at 10
  degrees, since the 7.5-degree figure rests on eight channels only.
* The verification notes, First-symbol acquisition, describe the bounds
  study and correct the sentence on the 100-degree carrier, which the CSI
  marks only for the first 40 to 60 symbols.
* Design review R14 records the case as outside the bounds.
* ``model/study_acquisition_bounds.py`` joins the studies of
  ``make model-study``. The acquisition study keeps its cases and pass rule,
  so it still fails on the quarter case, and ``study-acquisition`` stays in
  the list of known misses with the reason above.

Files
-----

* ``model/study_acquisition_bounds.py``, new. It imports the bit-exact model,
  the case generator and the acquisition study and changes none of them.
* This record.

Not done
--------

* The residual figures, the per-symbol traces and the lone-turn figures
  came from short scripts on the model's own functions, kept outside the
  repository. The residual-bound and estimate-line options were measured
  only as figures. Neither was built into a variant of the model, and their
  costs are estimates without synthesis.
* The bounds study runs four channels per case and the lone-turn figures
  eight. The 7.5-degree figure rests on eight channels of 60 symbols and
  should be confirmed on more before it goes into the specification.
* Every case runs without blanking, at the generator's noise level and with
  two iterations, as the acquisition study does. A blanked first symbol is
  seeded from its pilots and was not studied here.
* The RTL was not run on any of these cases.
