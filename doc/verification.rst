Verification
============

The reference model (``model/``) computes, from a sample stream and the
register settings, every beat that the block must send. The top-level
testbench drives the stream and compares each beat with the model's.

Case files
----------

Each case lives in ``tests/cases/NAME/`` and is written by
``model/make_cases.py`` (``make model``). All files are read with
``$readmemh`` and end with a line of all ``F`` digits.

``samples.hex``, one 48-bit word per sample in stream order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:40
     - idle cycles before this sample
   * - 37
     - ``smp_start``
   * - 36:32
     - ``smp_chan``
   * - 31:16
     - ``smp_q``
   * - 15:0
     - ``smp_i``

``beats.hex``, one 56-bit word per expected beat in link order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 52:48
     - ``llr_chan``
   * - 43:36
     - ``llr_carrier``
   * - 35:0
     - ``llr_data``

``registers.hex``, one 48-bit word per register write made after reset and
before the first sample: address in bits 43:32 and data in bits 31:0.

Reference model
---------------

``model/amdem_model.py`` is a cycle-free model of the data path in Python
with numpy. It takes the sample stream in order, runs ingest, blanker and
symbol completion per sample, and demodulates the completed symbols in the
order they completed: load, forward transform, acquisition or reading of the
estimates, the passes, and per iteration the inverse and the masked forward
transform. The last pass gives the 100 beats. Every stage is a function that a
unit test can call (``load_window``, ``fft_forward_dit``, ``fft_inverse_dif``,
``fft_forward_masked``, ``seed_estimates``, ``run_pass``, ``rebuild_input``,
``update_estimates``, ``demodulate``, ``Block.sample``, ``Block.reset``). The
transforms work a whole stage at a time on integer arrays, and the self-checks
compare them bit for bit with loops written directly from the
signal-processing section.

``python3 model/amdem_model.py tests/cases/NAME --compare`` recomputes a
case's beats from its ``samples.hex`` and ``registers.hex`` and compares them
with ``beats.hex``. ``make model`` writes every case and runs the self-checks.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no notion of time. It has no FIFO, so it reports a stream that
breaks the rate rule rather than counting overflows. It has no deadline, so it
never cuts or drops a symbol, and ``ITERATIONS`` alone sets the iterations.
The testbench applies the deadline rule itself (see Deadline below).
``RING_WAITS`` and ``SYMBOL_CYCLES`` are not modelled, and the testbench bounds
them from the times it sees at the pins. ``Block.reset`` gives
the state after ``rst_n``, but which beats of a reset in mid-traffic are lost
depends on time and is left to the testbench.

The model takes a symbol's window from the ring when the symbol completes. This
equals the engine's later read only while later samples of the channel have
not overwritten it, so the generator dispatches every case on a pessimistic
schedule and fails when the assumption could break. In that schedule a symbol
with ``n`` iterations takes 512 x (3 + 5n) + 600 cycles and its load ends
1,000 cycles after dispatch. No later sample of the channel may reach the
symbol's ring words before that, and the symbol's age plus its time must stay
16 units under ``DEADLINE``.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signal-processing section leaves a few points open. The model settles them
as follows.

* The generator fails if a pilot seed of a case would saturate at 12 bits.
* The words of the carriers that carry nothing (27 and 53..56 on both sides)
  are never seeded, read or updated. They cannot reach a beat.
* In the last pass the decisions, the CSI weights and the LLRs use the
  estimates as read. The update written in that pass applies from the
  channel's next symbol.
* ``eH`` and ``eD`` are set by each symbol that acquires the channel's
  estimates and kept until the next such symbol.
* A fresh start sets ``mean = e << 5`` and applies no running-mean update on
  top of it.
* ``BLANKED_SAMPLES`` counts at the same event as the symbol's own blanked
  count. It therefore includes window samples of a symbol that is later
  abandoned and leaves out samples after the 270th. No case blanks a sample of
  an abandoned symbol.
* The combined spectrum ``Y`` is stated to fit 16 bits, and each product
  ``D * H`` of the rebuild input fits while the estimates fit 12 bits (16 on
  bin 0). The model stops with an error instead of saturating either, and no
  case reaches that point.
* A sample tagged 24 to 31 occupies its cycle for the rate rule, and every
  case keeps the whole stream within that rule.

Synthetic signal
~~~~~~~~~~~~~~~~

``model/make_cases.py`` builds each channel-symbol from fixed seeds. Every
carrier carries random data with the bit mapping that the LLR signs imply
(a positive axis carries bit 0, and the 64-QAM magnitudes 1, 3, 5, 7 carry
01, 00, 10, 11). The reference pair carries ``+1`` on +1 and ``-1`` on -1.
The group levels follow the case's ``GROUP_SHIFT``. The pilot is the primary
unit times ``2**p``, with ``p`` the primary field, and every other group's
unit is the pilot divided by ``2**`` its own field, so that a flat channel's
data estimates all stand at the pilots' level. A primary unit is 30 LSB in the time domain (40 in
``tags``, 38 and 47 on the two channels of ``tracking``).

* The analog carrier at bin 0 is 30 dB above a primary carrier (205 primary
  units). A little conjugate-symmetric audio sits on bins 2..8, at most half a
  tertiary unit each.
* The channel has a gain of 0.85 to 1.15, a random phase, a gain slope of up
  to 3% and a phase rotation of up to 0.04 rad at carrier 81.
* Gaussian noise of 12 LSB rms is added to each component. An impulse adds
  24,000 to 32,767 with a random sign to each component of 1 to 4 samples, and
  only impulse samples are clipped to 16 bits.

With these levels the first forward transform has an exponent of 6 to 8, the
load's peak is 6,700 to 12,100 (32,767 in ``tags``, whose impulse is kept,
and an exponent of 5 with a peak of 3,600 to 4,300 in the faded symbols of
``fade``),
``eD`` is ``eS`` or ``eS + 1``, and every data estimate stays under 1,130 in
magnitude (bin 0 under 16,200) except in ``tags``, ``revisit``,
``overscaled`` and ``saturation``, where some reach the 12-bit limit.

Cases
~~~~~

Samples and beats are counted without the comment and end lines. The cycle
bound is the pessimistic schedule's end and can serve as a testbench timeout.
The decision error column gives the share of last-pass decisions that differ
from the data sent, from the generator's summary (``build/model/cases.txt`` of
``make model``). It shows that the cases demodulate and is not a
requirement.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - ``ITERATIONS``
     - ``BLANK_MULT``, ``Z_SHIFT``, ``LLR_SHIFT``, ``GROUP_SHIFT``
     - samples
     - beats
     - cycle bound
     - decision errors
   * - ``workload``
     - channels 0..23, one symbol each and the ``smp_start`` of the next, one sample every second cycle, one burst of 1 to 3 impulse samples in about 40% of the symbols
     - 6
     - 32, 10, 12, 0x454
     - 6,504
     - 2,400
     - 432,838
     - 2.0%
   * - ``tracking``
     - channels 4 and 9, three symbols each with 22 idle cycles between samples. Symbols 2 and 3 are 2% louder, which moves ``eS`` from 7 to 8 on both channels
     - 2
     - 32, 10, 13, 0x454
     - 1,620
     - 600
     - 55,932
     - 0%
   * - ``impulses``
     - channels 2, 13 and 21, one symbol each with four bursts of 1 to 4 impulse samples (33 samples blanked)
     - 3
     - 24, 10, 12, 0x454
     - 810
     - 300
     - 31,084
     - 23%
   * - ``tags``
     - channels 7 and 23 in runs of four consecutive samples, 77 samples tagged 24..31 mixed in, bursts of 12 cycles and 12 idle. Blanking is off and channel 7 has one impulse sample, which is kept
     - 1
     - 0, 9, 13, 0x343
     - 617
     - 200
     - 10,639
     - 45.5%
   * - ``early_start``
     - channel 23: six samples before its first ``smp_start`` (dropped), 100 samples of an abandoned symbol, a full symbol with two impulse samples, and 20 samples without ``smp_start``
     - 1
     - 32, 10, 13, 0x454
     - 396
     - 100
     - 5,468
     - 1.0%
   * - ``burst``
     - channels 0..23, one symbol each, 24 samples on consecutive cycles then 24 idle cycles, a few impulses
     - 0
     - 32, 11, 11, 0x454
     - 6,480
     - 2,400
     - 64,198
     - 3.8%
   * - ``small``
     - channel 5, one symbol with two impulse samples, 24 samples of the one channel on consecutive cycles then 24 idle
     - 1
     - 32, 10, 13, 0x454
     - 270
     - 100
     - 5,251
     - 2.0%
   * - ``revisit``
     - channels 0..23, two symbols each, sent one ring macro at a time (channels 16..23, 0..7, 8..15, twice) with 4 idle cycles between samples. In the first symbol of every even channel sample 120 (window sample 106) is moved just under the blanking threshold (1 to 63 below it, envelope bit 6 clear), 10 samples in all
     - 0
     - 32, 10, 12, 0x454
     - 12,960
     - 4,800
     - 113,310
     - 16%
   * - ``deadline``
     - channels 3 and 17, one symbol each, completing 2 cycles apart, then a second symbol of channel 3 with 20 idle cycles between samples
     - 1
     - 32, 10, 13, 0x454
     - 810
     - 300
     - 15,186
     - 0%
   * - ``overscaled``
     - channels 6 and 19, one symbol each with the groups sent as for 0x454, one sample every second cycle
     - 0
     - 32, 2, 16, 0x888
     - 540
     - 200
     - 5,370
     - 64.5%
   * - ``queue``
     - channels 0..23, one symbol each, then a second symbol on channels 0..9, one sample every second cycle
     - 0
     - 32, 10, 12, 0x454
     - 9,180
     - 3,400
     - 85,558
     - 0%
   * - ``fade``
     - channels 11 and 20, three symbols each with 14 idle cycles between samples. From symbol 2 the analog carrier is 10.5 dB weaker, which moves ``eS`` from 7 to 5 while ``eH`` stays 7. Symbol 3 has two bursts of 1 or 2 impulse samples (7 samples blanked)
     - 1
     - 32, 10, 13, 0x454
     - 1,620
     - 600
     - 36,268
     - 2.2%
   * - ``saturation``
     - channels 8 and 15, one symbol each with every group sent at the pilot's level (as for 0x000) and channel phases half a turn apart, one sample every second cycle
     - 0
     - 32, 12, 16, 0xAAA
     - 540
     - 200
     - 5,370
     - 60%

The errors in ``revisit`` come from the samples under the threshold. Each is
kept, as it must be, and is about four times the running mean, so it spreads
over every bin of its symbol. Nothing is blanked there, so the acquisition
follows the decisions on that spectrum and some data estimates run to the
12-bit limit. The lock test of each of these ten first symbols fails, so the
channel's second symbol acquires again and has no wrong decision. In ``overscaled`` ``GROUP_SHIFT`` claims the groups 256 times
under the pilot, while the signal keeps them 16 and 32 times under it, so
every data estimate is held 8 to 16 times too large and saturates at 12 bits.
``Q`` then passes its 18-bit limit on 199 of the 200 carriers, and 68% of the
LLRs saturate (generator's summary). The case exists for that limit and is
not meant to demodulate.
In ``saturation`` ``GROUP_SHIFT`` claims every group 1,024 times under the
pilot while the signal sends them at its level, so the aligned data carriers
stand far outside the 12-bit estimates and the secondary and primary
corrections keep one sign along each chain. Of the 600 corrections of its two
acquisitions (two components of 150 carriers on two channels), counted on the
model, the 200 tertiary ones move the chains by 1/64 of the seed from the pair
signs and none passes 16 bits. Of the other 400, 92 take both the level and
the slope past 16 bits and 88 the level alone. Every secondary and primary
estimate ends with a component at the 12-bit limit, and 10% of the LLRs
saturate (generator's summary). This case is not meant to demodulate either.

In ``fade`` the last pass of each faded symbol has ``eY`` of 6 against
``eH`` of 7, so bin 0 is aligned to the right before its estimate is
updated. The third symbol's blanked samples then carry that estimate into
every bin through the rebuild. The generator fails if any of the four faded
symbols' last passes is not under ``eH``.

The errors in ``impulses`` come from the seeding. A first symbol with blanked
samples is seeded from its pilots alone, and each blanked sample has spread
the analog carrier over the pilot bins, so a first symbol with many blanked
samples starts from poor pilot seeds. The iterations rebuild the leakage but
do not revisit the seeds. The lock test fails on all three channels, so their
next symbols, which the case does not send, would acquire again.

Each case folder also holds ``counters.hex``, the values of the counters at
0x040 to 0x058 after the last beat, one 48-bit word per counter in the layout
of ``registers.hex``.

Station cases
~~~~~~~~~~~~~

Eight cases are judged by what the block makes of a station, beyond their
beats. They use a station in place of the synthetic signal above: an analog
carrier of a stated level, the pilot at a stated share of it, the groups at
the levels of ``GROUP_SHIFT`` 0x454, a delay between the channel and the window
(a phase slope of 1.41 degrees per carrier and sample of delay), no gain
slope and 1.5 LSB rms of noise per component. Two more files go with them.

``sent.hex``, one 56-bit word per beat in link order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 52:48
     - ``llr_chan``
   * - 43:36
     - ``llr_carrier``
   * - 11:6
     - the LLRs that carry a bit, LLR 0 in bit 6
   * - 5:0
     - the bits sent, a positive LLR carrying 0

``scoring.hex``, one 56-bit row per range of a channel's symbols, counted from
0 per channel:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 52:48
     - channel
   * - 47:36, 35:24
     - first and last symbol of the range
   * - 23:12
     - wrong LLR bits allowed per 1,000 non-zero ones (FFF for no bound)
   * - 11:0
     - share of the symbol's LLR bits, per 1,000, that must be exceeded by its non-zero ones

A wrong LLR bit is a non-zero LLR whose sign disagrees with the bit sent. Every
range of the acquisition cases also asks for more than half of the LLR bits to
be non-zero, so that a symbol of zeros cannot pass.

.. list-table::
   :header-rows: 1

   * - case
     - stream
     - ``ITERATIONS``, ``BLANK_MULT``
     - bound
   * - ``blank_start``
     - channel 6, six symbols of a station (carrier 5,159, pilot 5%), whose first sample, with ``smp_start``, is (0, 0)
     - 0, 32
     - from symbol 1, ``BLANKED_SAMPLES`` does not grow and some LLR is non-zero
   * - ``blank_onset``
     - channel 13, two symbols of noise of 53 rms per component, then five symbols of a station (carrier 5,907, pilot 5%)
     - 0, 32
     - the same from symbol 3
   * - ``acq_impulse``
     - channel 2, delay 1.2 samples, window sample 100 of the first symbol set to (32000, -32000), then seven clean symbols
     - 6, 32
     - no wrong bit from symbol 4
   * - ``acq_onset``
     - channel 9, two symbols of noise of 60 rms, then seven symbols of a station
     - 6, 0
     - no wrong bit from symbol 5
   * - ``acq_audio``
     - channels 1, 8, 14 and 22, delays under 1 sample, pilots at 3.5 to 7%, audio tones on bins 2..20 at 0.12/k of the analog carrier on each side with random phases (13% rms), six symbols
     - 6, 32
     - at most 10 wrong bits per 1,000 from symbol 3
   * - ``acq_delay``
     - channels 3, 10, 17 and 20 at delays of 1.45, 1.55, 1.65 and 1.74 samples, six symbols. Channel 20's first symbol is one that an acquisition extrapolating in a straight line from carrier 52 to 57 gets wrong on one primary side
     - 2, 32
     - no wrong bit from symbol 3
   * - ``acq_level``
     - channel 4 from a carrier of 3,000, rising 12 dB in equal steps over symbols 2..25, and channel 19 from 9,000, falling 6 dB over symbols 2..11, each followed by 20 symbols at the new level
     - 2, 32
     - no wrong bit in symbols 0 and 1, nor from symbol 29 (channel 4) and 15 (channel 19)
   * - ``acq_step``
     - channel 7, a station of carrier 3,000 that steps up by 15 dB at window sample 100 of symbol 3, more than ``BLANK_MULT`` allows, so that the blanker restarts its mean inside that symbol, three symbols at the new level, then a fall of 6 dB at the start of symbol 7, which loses the pilots, and two more symbols
     - 2, 32
     - no wrong bit in symbols 0 to 2, 4 to 6 and 8 to 9

The bounds start at the fourth clean symbol after the event: after the
impulse, after the station comes on and after the level change ends, except
in ``acq_step``, whose symbol after each step must be right. In the
blanker cases they start at the first symbol that lies wholly after the
station's first sample, which in ``blank_onset`` is the symbol after the one
that the station starts. ``acq_onset`` has blanking off, so that its station
is demodulated whatever running mean the noise leaves.

``acq_noise`` goes with them in the recovery run and is judged by its beats
alone. Channels 0 and 22 carry noise of rms 50 alone for eight symbols
(``ITERATIONS`` 2, ``BLANK_MULT`` 32), so each acquires three times, keeps
its estimates at the retry limit and acquires again when its pilots are
lost, twice, while the other channels' retry counts stay 0. A count read
from another channel, below or above the judged one, changes the beats.

Held-link cases
~~~~~~~~~~~~~~~

``hold_24`` and ``hold_16`` send 40 symbols on channels 0..23 and 48 on
channels 0..15, one symbol after another and channel after channel, one
sample every 4 cycles, while the bench holds ``llr_ready`` low. Once every one
of them has given its beats, one more symbol of each channel follows, one
sample every 8 cycles, so that the engine keeps up. The block is built with
24 channels and the bench sets no parameter, so ``hold_16`` uses 16 of them.
``ITERATIONS`` is 0, and ``DEADLINE`` (49 and 33) is the largest under which
every symbol that is still dispatched finds its ring intact. Such a symbol
waits at most ``(DEADLINE - 2) x 512`` cycles and is loaded within 1,000
cycles of its dispatch, and 300 cycles are kept in hand.

Since the bench cannot tell which symbols the scheduler will drop, each case
holds two more files. ``hold.hex`` holds the number of symbols that complete
while the link is held (four digits). ``histories.hex`` holds, for each
channel, each of its symbols j and each pattern p of its earlier symbols (bit
i set when symbol i was demodulated), the 100 beats that symbol j gives after
that history, in the layout of ``beats.hex`` with j in bits 55:53 and p in
bits 47:44, ordered by channel, then j, then p. A dropped symbol touches no
estimate, so a later symbol of its channel is demodulated as though the
dropped one had not completed. ``beats.hex`` is the run in which no symbol is
dropped.

``owed_limit`` reaches the owed limit on channel 0 alone, with ``ITERATIONS``
0 and ``DEADLINE`` at its reset value. Its ``samples.hex`` holds four symbols,
the first with one sample every second cycle and the others with one every 8
cycles, and its ``hold.hex`` the number of times (1,060) that the bench sends
the first symbol while ``llr_ready`` is low. The engine holds the first of
them, 32 wait in the queue and are late by the time the link is released,
the channel is owed the next 1,023, and the last 4 are lost. The bench sends
the other three symbols once the 1,056 symbols have given their beats. The
generator runs the whole stream through the model and demodulates the first
symbol and the three later ones, since the others touch no estimate. The case
takes about 10 s of the ``recovery`` run, which no shorter stream can avoid:
1,060 symbols take 572,000 cycles at the rate rule, and the 1,055 symbols of
zeros about 250,000 more to leave.

Transform vectors
~~~~~~~~~~~~~~~~~

``tests/cases/transform/`` holds five vectors for a unit test of the
transform. ``NAME_in.hex`` and ``NAME_out.hex`` hold 256 points each by
transform address, one 32-bit word per point with the imaginary part in bits
31:16 and the real part in bits 15:0. ``NAME_scalars.hex`` holds three words:
the starting peak, the transform's exponent and the output peak. Because an
all-``F`` point is valid data, the testbench reads these files by count.

.. list-table::
   :header-rows: 1

   * - vector
     - transform
     - input
     - starting peak
     - exponent
   * - ``forward``
     - forward
     - the load of ``small`` (bit-reversed layout)
     - 7,910
     - 7
   * - ``forward_full``
     - forward
     - random full-scale points with -32768 in both parts
     - 32,768
     - 7
   * - ``inverse``
     - inverse
     - the rebuild input after the first pass of ``small`` (natural order)
     - 9,359
     - 1
   * - ``rebuild``
     - masked forward
     - the output of ``inverse`` (bit-reversed layout), with ``rebuild_mask.hex``
     - 3,868
     - 0
   * - ``inverse_full``
     - inverse
     - random full-scale points with -32768
     - 32,768
     - 7

``rebuild_mask.hex`` holds one digit per transform address, 1 where the
masked forward transform keeps the point. Its starting peak is the peak over
the kept points.

Self-checks
~~~~~~~~~~~

``model/test_model.py`` runs each check on good inputs, where it must pass,
and on a wrong input, where it must fail. A check that raises counts as
failed.

.. list-table::
   :header-rows: 1

   * - check
     - wrong input
   * - twiddles equal ``round(16384 cos)`` and ``round(16384 sin)`` computed directly
     - one cosine entry off by 1,000
   * - forward transform times ``2**exponent`` against numpy's FFT, within 16 output LSB (4 LSB rms)
     - the same twiddle
   * - inverse transform against 256 times numpy's inverse FFT, within 24 LSB (6 LSB rms)
     - the same twiddle
   * - inverse then forward returns the input times ``2**(8 - ei - ef)``, within 48 LSB (8 LSB rms) of the final scale
     - the same twiddle
   * - both transforms equal, bit for bit, loops written from the signal-processing section
     - the same twiddle
   * - two symbols give 200 beats in carrier order, by channel, with unused LLRs 0
     - the carrier order reversed
   * - clean symbols with known estimates (0 and 2 iterations, and two blanked samples with 2 iterations) and with acquired estimates on a flat channel give LLR signs equal to the bits sent
     - estimates of the wrong sign
   * - a crafted stream gives the expected counters, ring pointers and mask bits (unsynchronized samples, tags, a short symbol, blanks at window samples -1 and 0 and after the 270th)
     - a tag of 23 in place of 24
   * - a first sample of ``(0, 0)`` before a station, and noise of rms 53 before a station, leave at most 16 blanked window samples in the station's first symbol and none after it, every impulse sample of bursts of 1 to 4 is blanked, and ``BLANK_MULT`` 0 blanks nothing
     - a run of blanked samples that never restarts the mean
   * - a case run twice with ``rst_n`` between gives the same beats twice
     - the second run without ``rst_n``
   * - a station locked at carrier 3,000 that steps up by 15 dB at window sample 100 of its fourth symbol has no wrong or zero LLR bit but in that symbol
     - a restart of the mean that leaves the symbol reading its estimates
   * - the rate rule
     - 25 samples on consecutive cycles
   * - noise codes
     - an encoder that always gives ``enc(64)``
   * - the bass runs of case C (Acquiring again) keep their estimates, with no wrong bit from the fourth symbol and no acquisition after the first
     - the pilots tested one by one, their error sum against ``P1 >> 10``
   * - the same runs keep the mean ``|LLR|`` of their tertiary pairs under the audio at half its size before it
     - ``N`` following the audio where the audio limit holds it
   * - every other run of case C has no wrong bit from the fourth symbol
     - the pair signs taken from ``z(+k) + conj(z(-k))``, in which the audio adds, and no pair correction
   * - the pair signs equal a literal rule on 20,000 random spectra and seeds, and literal pairs give their signs, also under conjugate-symmetric audio
     - the error against ``Q`` in place of ``2Q``, a zero error signed -1, the signs of the sum
   * - the pair correction turns the plus side's seed by ``sr + j si`` and the minus side's by ``sr - j si``
     - the minus side turned as the plus side
   * - a flat channel's acquiring symbol with 0.6 to 0.9 of a tertiary unit of audio over every tertiary pair gives every LLR sign right
     - the signs of the sum
   * - stations near the delay bound are right from their fourth symbol
     - no acquisition again, and both sides turned by the plus side's signs
   * - every case folder reproduces its ``beats.hex``
     - a copy of ``small`` with one LLR bit flipped

The table leaves out the checks of acquisition again after an impulse, an
onset and a level change, and those of the lock test and the retry rule. The
tolerances were set from the worst errors seen on full-scale, small, constant
and single-point inputs, with margin.

Of the 38 checks, 37 pass in a run of ``model/test_model.py`` on commit
703b778. "Acquired again at the retry limit after a turn" fails and is listed
as the miss ``model`` in ``tests/known_misses``: on its multipath channel at
30 dB and ``Z_SHIFT`` 10, the symbol after the acquisition that the turned
side causes has LLRs of 0 on three bits of primary carrier 59, while every
decision is right and the lock test and the retry path behave as the check
asks.

Blanked analog carrier
~~~~~~~~~~~~~~~~~~~~~~

``model/study_bin0.py`` (``make model-study``) measures how the primary
carriers fare when blanking spreads the analog carrier. Each row has 40
symbols with the analog carrier 30 dB above a primary carrier, estimates equal
to the channel, and 0 to 4 window samples blanked at random. The columns give
the primary decision error rate after the first pass and after three
iterations with and without bin 0 in the rebuild input, from ``make
model-study`` on the model of commit d228687.

.. list-table::
   :header-rows: 1

   * - blanked samples
     - first pass
     - without bin 0
     - with bin 0
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 0.038
     - 0
     - 0
   * - 2
     - 0.475
     - 0.550
     - 0
   * - 3
     - 0.498
     - 0.564
     - 0
   * - 4
     - 0.587
     - 0.671
     - 0

One blanked sample leaks about 0.8 primary units into every bin, which the
decisions still absorb. From two samples on, only a rebuild that includes
bin 0 removes the leakage.

First-symbol acquisition
~~~~~~~~~~~~~~~~~~~~~~~~

``model/study_acquisition.py`` runs a channel from ``rst_n`` through 20
symbols with ``demodulate``, so that the first symbol acquires the estimates
and every later one updates them. Each case has four channels at the
generator's levels with ``GROUP_SHIFT`` 0x454, ``Z_SHIFT`` 10, ``LLR_SHIFT``
12, two iterations and no blanking. On top of the generator's gain and phase
the channel is one of:

* flat
* slope, a phase slope of 1.7 degrees per carrier (a delay of 1.2 samples)
  that turns carrier 60 by 100 degrees against carrier 1
* single, carrier +60 alone turned by 100 degrees
* quarter, carrier +60 alone turned by 90 degrees

A carrier is locked wrong when every decision of its last five symbols is
wrong and the median size of its wrong LLRs is at least half the median LLR
size of its group on the flat channel (20 primary, 8 secondary and 7
tertiary, so half is 10, 4 and 3.5). The last column counts the locked
carriers whose noise code is no higher than any of the group's on the flat
channel. The table gives the fraction of wrong decisions and counts carriers
over all four channels (200 primary, 100 secondary and 100 tertiary per case),
from ``make model-study`` on the model of commit d228687. These cases keep the
generator's audio. The bounds study runs its inside cases under programme audio
as well.

.. list-table::
   :header-rows: 1

   * - case
     - group
     - wrong, first symbol
     - wrong, last five
     - locked wrong
     - with low noise
   * - flat, slope
     - primary, secondary, tertiary
     - 0
     - 0
     - 0
     - 0
   * - single
     - primary
     - 0.020
     - 0.020
     - 0
     - 0
   * - quarter
     - primary
     - 0.020
     - 0.020
     - 3
     - 3
   * - single, quarter
     - secondary, tertiary
     - 0
     - 0
     - 0
     - 0

Acquired outward from the pilots, the slope case is right from its first
symbol. In the two single-carrier cases the turned carrier is the only wrong
one (4 of 200). At 100 degrees it settles one quadrant off, 10 degrees from
its nearest grid, so its error power keeps its noise code high (106 on the
worst channel, against at most 63 on the flat channel) and its wrong LLRs
small (median 2). The CSI marks it only for a while: over the 100 symbols of
the bounds study below the single case locks 3 carriers, like the quarter
case. At 90 degrees the grid fits the turned carrier exactly, its noise code
stays low (34 on the worst channel), its wrong LLRs have a median of 14 there,
and three of the four count as locked. No estimate drawn from the neighbours
can tell that case apart from a carrier that carries other data, so the
specification's channel bounds leave it out. Its estimate follows its
neighbours, so the continuity test does not see it either.

The study exits with 1 when any carrier is locked wrong, so it fails on the
quarter case, which is listed as the miss ``study-acquisition`` in
``tests/known_misses``. It exits with 1 as well when a run of Acquiring again
misses its bar, which none does. The bounds in the signal-processing section
rest on the same study with other turns. In runs of its four channels of 20
symbols on the model of commit d228687, every decision is right at a slope of
3 degrees per carrier, while at 3.5 degrees 11% of the primary decisions of
the first symbol are wrong and 0.1% of those of the last five. Carrier +60
turned alone by 10 degrees has wrong decisions in its last five symbols in two
channels of four, and at 15 degrees in all four.

Acquiring again
~~~~~~~~~~~~~~~

The first part of ``model/study_acquisition.py`` runs one channel each of 40
stations through the events that the estimates must recover from, and 28 more
through the same events under programme audio. A station
lies inside the channel bounds: an analog carrier of 3,000 to 9,000 (3,000 to
5,250 for a rise), pilots at 3.5 to 7% of it, every group at the level that
``GROUP_SHIFT`` 0x454 states, a delay between the channel and the window and
noise of 1 LSB rms per component. The count is the LLR bits whose sign
disagrees with the data sent, over the non-zero LLR bits of a symbol (about
450). A run passes when no symbol from the fourth clean one after its event
has such a bit, or at most 1% under audio. The 1% leaves room for a stray
tertiary decision, which is not a lost acquisition (a lost one costs tens of
bits). The clean stations study below counts the stray decisions.

* A, an impulse of (32000, -32000) on a random window sample of the first
  symbol, blanked, then seven clean symbols, delays 0.3 to 1.8 samples, six
  iterations.
* B, noise of rms 20, 53 or 100 per component alone for two or five symbols,
  then the station, six iterations.
* C, analog audio on every symbol: tones of 0.12/k of the analog carrier on
  bins 2 to 20, conjugate symmetric with random phases (about 13% rms
  modulation), delays up to 1 sample, six iterations. Four more runs acquire
  on three silent symbols and then take the same audio with bin 1 added,
  0.12 of the carrier or 1.7 to 3.4 pilots over the pilots, for seven
  symbols, and pass only with no wrong bit at all.
* E, three symbols at the first level, then a rise of 12 dB or a fall of
  6 dB in equal steps over 1 (a step), 8, 10, 24, 30 or 100 symbols, then
  eight symbols at the final level, two iterations. The event is the first
  symbol at the final level.
* A, B and E again, with other seeds and the audio of C on every symbol of
  the station.

The delays near the bound (case D) are run by the bounds study below. The
figures come from ``make model-study`` on the model of commit d228687.

.. list-table::
   :header-rows: 1

   * - case
     - channels
     - worst symbol from the fourth clean one
     - clean symbols until every later one is right
     - acquisitions per channel
   * - A, impulse in the first symbol
     - 12
     - 0
     - 0 (the first clean symbol acquires)
     - 2
   * - B, on the air after noise
     - 6
     - 0
     - 0
     - 3 or 5
   * - C, analog audio
     - 8
     - 0
     - 0 (right from the first symbol)
     - 1
   * - C, bass from symbol 3
     - 4
     - 0
     - 0
     - 1
   * - E, rise of 12 dB over 1 to 100 symbols
     - 5
     - 0
     - 1 for the step, else 0
     - 2 to 10
   * - E, fall of 6 dB over 1 to 100 symbols
     - 5
     - 0
     - 1 for the step, else 0
     - 1 to 5
   * - A under audio, delays 0.3 to 1.8 samples
     - 12
     - 0
     - 0 (the first clean symbol acquires)
     - 2
   * - B under audio, delays 0 to 1.25 samples
     - 6
     - 0
     - 0
     - 3 or 5
   * - E under audio, rise of 12 dB
     - 5
     - 0
     - 1 for the step, else 0
     - 2 to 9
   * - E under audio, fall of 6 dB
     - 5
     - 0
     - 1 for the step, else 0
     - 1 to 5

Each case acquires again at the latest on the symbol after its event. A
blanked first symbol holds the chains at the pilots and its lock test fails,
so the first clean symbol acquires. The noise symbols of B fail the test as
well. After five of them the channel has acquired three times in a row,
keeps its estimates for one symbol, and acquires again when the pilots' test
fails on the changed noise, so the station's first symbol is acquired in
every run. Under C the tertiary steps correct the chains from the pair signs,
in which the audio cancels, and the first symbol has no wrong bit in any run.
During a rise or a fall the lock test fails every two to four symbols on the
ramps of 8 to 30 symbols, and the channel acquires at its new level. A step
leaves only the step's own symbol wrong (142 bits for the rise and 114 for
the fall, in silence and under audio). Under audio every run is right from
its fourth clean symbol up to the delay bound of 1.8 samples, as in silence,
so the study fails only on the quarter case of First-symbol acquisition.

``model/study_acquisition_bounds.py`` runs the same channels, model and test
for a locked carrier for 100 symbols, four channels a case, and sorts its
cases by the specification's bounds. Inside them are flat, a slope of 2.5
degrees per carrier, carrier +60 turned alone by 10 degrees, and an echo (a
second path at 1.8 samples and 0.45 of the first, notched at carrier +60).
Outside them are single, quarter, pair (carrier +40, one side of a secondary
pair, alone by 90 degrees) and notch (a second path at 2.13 samples and 0.95
of the first). The inside cases run again with the programme audio of
Acquiring again in place of the generator's. A case inside the bounds that
locks a carrier fails the study, and so does a quarter case that locks none.
The study was seen to fail with the quarter case counted as inside the bounds
and with its turn set to 0 degrees (record "Acquisition: a lone carrier turned
by a quarter turn").

In the run of ``make model-study`` on the model of commit d228687 no carrier
inside the bounds locks, in silence or under audio, and the study passes. In
silence the 10-degree carrier keeps 4 of its last 5 decisions wrong in one
channel of four, with wrong LLRs of median 0, and under audio none. Outside
the bounds single locks 3 carriers and quarter 4. Pair locks none, its turned
carrier wrong with wrong LLRs of median 2, and notch none, with 99% of its
primary decisions wrong and wrong LLRs of median 9, under the bar of 12.

Its first part runs clean first symbols of 2,000 stations at delays of 1.35
to 1.8 samples and 300 at 0 to 1.35 samples (the stations of Acquiring
again, six symbols each, two iterations), in silence and again, with other
seeds, under programme audio. It passes when no channel has a wrong LLR bit
from its fourth symbol on in silence, and no symbol over 1% under audio. In
the same run:

.. list-table::
   :header-rows: 1

   * - delays
     - channels
     - wrong first symbol, in silence / under audio
     - wrong second symbol
     - wrong from the fourth symbol
     - acquisitions, in silence / under audio
   * - 1.35 to 1.8 samples
     - 2,000
     - 2 / 4
     - 0 / 0
     - 0 / 0
     - 2,002 / 2,004
   * - 0 to 1.35 samples
     - 300
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 300 / 300

In silence the two wrong first symbols have 49 and 35 wrong bits (at 1.727
and 1.419 samples), and under audio the three largest have 77, 71 and 29 (at
1.764, 1.637 and 1.717 samples). Each fails its lock test, and the next
symbol acquires again and is right. The study takes about 6 minutes on four
processes, so it runs in ``make model-study`` and not in CI.

The bounds study also reports the lock tests against noise and the
acquisition under a tone over the pilots, with no bar of its own. A correct
station (carrier 6,000, pilots of 300, 24 dB over a primary unit) acquires on
two clean symbols and is then received at a primary Es/N0 under white noise,
eight channels of 36 symbols a level and ``GROUP_SHIFT``, two iterations, no
audio. ``GROUP_SHIFT`` 0x444, 0x454 and 0x464 put the secondary group 0, 1
and 2 steps under the primary one. The secondary test is the secondary pairs'
errors over ``P1`` and far above the pilots' noise. Far above counts, of the
symbols that read their estimates at a retry count of 2 with their data
carriers lost, those whose errors stood far above the pilots' noise, so that
the next symbol acquired. The figures come from the same run, with margins of
10 over the pilots' noise.

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - data carriers lost, 0x454
     - secondary test failed, 0x444 / 0x454 / 0x464
     - far above at r of 2, 0x444 / 0x454 / 0x464
     - symbols that acquire, 0x444 / 0x454 / 0x464
   * - 17
     - 100%
     - 3.5 / 3.1 / 0.7%
     - 1.8 / 1.8 / 1.4%
     - 4.5 / 4.5 / 4.2%
   * - 19
     - 100%
     - 2.1 / 1.7 / 1.7%
     - 1.4 / 2.9 / 2.6%
     - 4.2 / 5.6 / 5.2%
   * - 20
     - 100%
     - 0.3 / 2.8 / 1.4%
     - 0.7 / 2.9 / 2.9%
     - 3.5 / 5.6 / 5.6%
   * - 21
     - 100%
     - 0.7 / 1.7 / 1.7%
     - 0 / 2.6 / 4.1%
     - 3.1 / 5.6 / 6.6%
   * - 22
     - 99.0%
     - 1.0 / 2.1 / 1.0%
     - 1.2 / 3.1 / 4.2%
     - 6.9 / 6.9 / 8.0%
   * - 23
     - 56.6%
     - 0.3 / 2.1 / 0.3%
     - 1.0 / 4.4 / 3.2%
     - 6.2 / 6.9 / 6.2%
   * - 24, 25
     - 0
     - 0
     - none
     - 0

The pilots' test failed on no symbol, and the secondary test on none whose
primary test passed, so on a correct station it costs nothing by itself. Of
the 4,421 symbols that read their estimates at the retry limit with their
data carriers lost, 102 stood far above the pilots' noise (15, 42 and 45 at
0x444, 0x454 and 0x464), and a noise-limited channel acquires on 3.1 to 8.0%
of its symbols. The pilots' noise is the error of two bins alone and so
varies widely from symbol to symbol, which the margin has to cover (see
Lock-test margins below).

A station whose primary carriers alone carry noise, at a primary Es/N0 of 15,
18 or 21 dB with everything else clean (``GROUP_SHIFT`` 0x454, the same eight
channels a level), loses its data carriers on 100, 100 and 98.6% of its
symbols and acquires on 14.6, 14.6 and 10.4% of them. Its pilots carry only
the front end's noise, so its primary sides often stand far above the
pilots' noise, and the retry rule cannot tell that from a wrong acquisition.
Its primary decisions are wrong on 62, 41 and 15% of all symbols and on 61,
43 and 15% of the acquiring ones, but every acquiring symbol weights its LLRs
with ``enc(64)`` and starts the noise estimates again.

A channel of noise alone (rms 50) acquires on 30 of its 40 symbols. The
first symbol of a station under the audio of case C, with a tone of random
phase over bins +1 and -1, is right in 40 of 40 stations without the tone,
35 with a tone of 0.05 of the pilot, 11 with 0.1 and none from 0.2. These
stations stand at delays of 0 to 1.5 samples.

Clean stations under programme audio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/study_clean_stations.py`` runs 800 clean stations from ``rst_n``, one
channel at a time, 12 symbols each. Each station draws an analog carrier of
3,000 to 9,000, pilots at 3.5 to 7% of it, ``GROUP_SHIFT`` fields of 2 to 4
(primary), 3 to 5 (secondary) and 3 to 4 (tertiary), a delay of -1 to 1
sample, a phase, and noise of 0.3 to 1.5 LSB rms per component. It carries
the programme audio of Acquiring again on every symbol (0.12/k of the analog
carrier on bins 2 to 20, a random phase per bin and symbol, the conjugate on
-k, nothing on the pilots). Even seeds run two iterations and odd ones six,
with ``Z_SHIFT`` 8, ``LLR_SHIFT`` 12 and no blanking. A decision is wrong when
the final decision of a carrier or pair is not the point sent (100 decisions
a symbol).

The specification promises that a station is demodulated right within a few
symbols of clean signal. The study reads that as no wrong decision from the
fourth symbol on and fails otherwise. In the run of ``make model-study`` on
the model of commit d228687 it passes: all 800 channels are right on their
first symbol and from their fourth, and each acquires once. On
release 1.4's model (commit d0f03d6) it fails, with 42 tertiary decisions
wrong from the fourth symbol in 25 channels. The study takes about a minute
on four processes.

Tertiary estimates over many symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/study_tertiary_drift.py`` runs 100 of the clean stations above
(seeds 7000 to 7099) for 80 symbols each, under the same audio and in
silence, and fails on any wrong decision from the fourth symbol on. In the
run of ``make model-study`` on the model of commit d228687 no decision is
wrong in any of the 8,000 station-symbols under audio or the 8,000 in
silence, and the study passes. A tertiary estimate steps by ``rnd(X, 4)``
from its pair's signs, in which the audio cancels, so the audio does not
enter the estimates. On release 1.4's model (commit d0f03d6), whose tertiary
estimates stepped by their own errors under the limit ``P1 >> 5``, the study
fails with a wrong tertiary decision in 20.7% of the symbols 11 to 40 and
44.0% of the symbols 41 to 80 under audio. It takes about two minutes on four
processes.

Lock-test margins
~~~~~~~~~~~~~~~~~

This section is the record of the choice of the margins of 10, measured on
release 1.4's model (commit d0f03d6), whose acquisition held the chains over
tertiary pairs with audio.

The retry rule judges the symbols that read their estimates at a retry count
of 2 with their data carriers lost. We recorded the lock test's sums on those
symbols and took as a symbol's margin the larger of ``len(X) - len(n) - 2g``
over its two primary sides, and the same for its secondary sum with the
secondary ``g``. Either margin above 10 sends the next symbol to acquisition.
The noise-limited symbols are those of the bounds study's white-noise
stations from 19 to 25 dB at the three ``GROUP_SHIFT`` values, on the same
seeds. That model read no symbol at the retry limit on 3,200 clean stations
(the clean stations study's 800 and 2,400 more, seeds 1800 to 4199), so the
clean stations acquired wrong come from a copy of it with a threshold of a
whole unit of audio in place of half a unit, which acquires some of them
wrong.

.. list-table::
   :header-rows: 1

   * - symbols at the retry limit
     - symbols (channels)
     - primary sides, median / 99th percentile / largest
     - secondary sum, median / 99th percentile / largest
     - larger of the two, smallest
     - over 10
   * - white noise, 19 to 25 dB
     - 3,638 (118)
     - 6 / 10 / 13
     - 5 / 9 / 11
     - 3
     - 36
   * - clean, acquired wrong with the whole-unit threshold, seeds 1000 to 1799
     - 25 (9)
     - 15 / 18 / 18
     - 12 / 15 / 15
     - 12
     - 25
   * - the same, seeds 1800 to 4199
     - 78 (39)
     - 12 / 17 / 17
     - 11 / 17 / 17
     - 8
     - 68

The two kinds stand apart on the pilots' noise. On a noise-limited station
``n`` is above 0 on almost every symbol (21 of 3,638 had 0), and the sums stand
a median 6 (primary) and 5 (secondary) bit lengths over ``len(n) + 2g``, so
a margin of 10 lies at their 99th percentile and one symbol in a hundred
acquires again. On every clean symbol acquired wrong ``n`` was 0, so its
sums count from ``2g`` alone, and in the study's 800 stations a wrong side
stood 12 to 18 over it. The tails meet, however. On the 2,400 further
stations 10 of the 78 symbols stood at 8 to 10 in three channels, and one of
them (seed 2347, ``GROUP_SHIFT`` 0x354, delay 0.86 samples) still has 15
wrong primary and secondary decisions in symbol 12, where margins of 7 and 8
would have sent it to acquisition.

Acquisition test plan
~~~~~~~~~~~~~~~~~~~~~

* ``make model`` regenerates every case from the model, so every bench run
  compares the RTL's acquisition and lock test with the model's beat for
  beat. Blanked first symbols (``small``, ``impulses`` and some of
  ``workload``) take the pilot seeds, unblanked ones (``revisit``, ``tags``,
  ``queue``, ``tracking``, ``fade`` and the rest of ``workload``) the full
  chains, whose tertiary steps take the pair signs, under programme audio in
  the station and lock cases. In ``revisit`` ten first symbols fail their
  lock test and their channels acquire again on the second symbol.
* ``saturation`` drives the level and the slope of the chains past 16 bits,
  and ``overscaled`` the level alone. No input takes the slope alone past 16
  bits (see Slope-alone branch).
* The pass unit test checks every estimate word after its run, the seeds
  included, and the lock results of every pass that updated the estimates.
  Its vectors come from the model, which also decides from those results
  which symbols acquire. Its symbols have group shifts from 0 to 3, spectra
  of random level, a pilot at full scale (``m`` of -5), blanked and unblanked
  windows, one channel whose groups are sent 4 times stronger than
  ``GROUP_SHIFT`` claims, so that its seeds reach the 12-bit limits, and two
  flat channels whose estimates pass the lock test. Both tests fail on some
  symbols, and channels acquire again blanked and unblanked and reach the
  retry limit. A dropped first symbol must touch no memory. A pass 0 that
  acquires may take the acquisition's cycles of the cycle budget
  (Specification, Cycle budget) more than another pass.
* The vectors put audio of 0.3 to 1.3 of the pilots, negated on the minus
  side, over tertiary pairs 4, 9, 15 and 22, and the generator fails unless
  the pair signs used take each sign of the scale and of the turn and every
  quadrant of the pair's decision.
* Crafted jobs preload estimates and send tertiary pairs whose channel
  stands off them in scale (0.8 or 1.25), common turn (0 or 8 degrees
  either way) and opposite turn (5 degrees either way), under audio of 2.5
  times the plus estimate at a random phase. The generator fails unless the
  tertiary steps of each side take every sign pair of ``sr`` and ``si``
  without a turn and each turn ``t`` of +1 and -1, 50 times each, and unless
  50 carriers take their own step. The self-check's equalizer mutants of the
  update all fail the test: the own step's shift at 5, the pair step's at
  4, the turn step's at 6, no turn, the turn negated, the turn opposite on
  the minus side, the turn's sign dropped from the lane, ``P`` summed where
  it is a difference, the sign of ``vi`` inverted, no own step, and the own
  step's limit at ``P1 >> 6`` (run of commit 0ca3087).
* Eight more crafted jobs turn the pilots' channel from their estimates by
  1, 3.5 or 8.5 degrees either way, over off-channel pairs, loud audio or
  turning sides, so that the common turn takes each sign at least four
  times and none at 1 degree; the generator fails unless each job's common
  turn is the one its angle gives. The self-check's mutants of these all
  fail the test: no common turn, its sign inverted, its limit at
  ``P1 >> 4``, its rounding dropped, on the pair steps alone, at shift 7 on
  the pair steps without a turn, and taken a stage late.
* Crafted jobs hold the primary carrier test. Their estimates carry the
  channel's age, some send the pilots without noise and scaled by 1 + f and 1 - f
  (f of 0.05 gives a pilots' noise of 28, within which one carrier off its
  estimate stays, and f of 0 none), and the generator stops unless the
  model's noise values, rising flags, far-above results and lock result are
  the ones each job is made for: carrier -58 1.15 times and 10 degrees off
  its estimate, with the point (3, 3) sent, at age 15 (lost, with the
  side's sum under its limit), at ages 14 and 8 within the pilots' noise
  (not lost: not settled), with the minus side far above the pilots' noise
  at age 8 (lost), carrier +81 off at age 14 with only the plus side's sum
  far above (lost, which the plus side's result a cycle after carrier 81
  decides), the secondary carriers turned by 10.8 degrees far above (lost),
  a noise value exactly at ``P1 >> 7`` (not lost), and a stored noise value
  above its error (not lost: not rising); carrier 81 sent at (8, 8) in an
  acquiring pass (not judged); two channels whose single passes alternate,
  with ``P1`` 16 times apart and carrier -70 off so that its noise value
  lies between the two limits (the weak one lost, the strong one not); a
  settled job with nothing off right after one that failed the test (not
  lost); carriers -81 and +70 off (the larger kept), -81 off but falling,
  a secondary carrier off (not lost), +81 off (lost), and carrier -58 on
  its estimate, whose job writes back an age of 15. The self-check's
  mutants of the test all fail it, each caught by its own crafted job: the
  settled term dropped, always true, from age 14 or from age 8; the minus
  side's, the plus side's or the secondary carriers' far-above result
  dropped; the result decided at the cycle after carrier 81 with the plus
  side's partial sum; the kept result taken a cycle late; the acquiring
  pass judged; the limit taken at ``>=``, at ``P1 >> 6`` or at
  ``P1 >> 8``; the peak not cleared where carrier -81 is not judged, never
  reloaded, reloaded on carrier -80, or holding the last judged value;
  carrier -81 judged on reload whatever its error; the rising condition
  ignored; each carrier compared at stage 19 with the pilot power held
  then; the age wrapping after 15 and the age not written (``make
  unit-pass-selftest``, 101 of 101 checks, on the RTL of commit c93e938).
  One edit is equal to the RTL and stays out of the self-check: the
  carrier result read at once a cycle after carrier 81 in place of the
  kept one, since no lane reaches stage 19 or the +1 pilot's stage 8 in
  that cycle. It is argued, not proved, and it passed five runs of the unit
  test. The generator's other seeds are not used: seeds 3 to 6 stop on the
  random jobs' reach of a data test failed by the secondary pairs alone,
  before the crafted jobs.
* ``make unit-pass`` also runs the pass with every flop and memory word
  started at random (``+verilator+rand+reset+2``, three seeds). A mutant
  with unreset lanes, which passes from a zero start, fails on two of the
  three.
* The unit test's self-check (``make unit-pass-selftest``) must see the
  test fail on corrupted vectors (a flipped lock result among them), an
  acquisition limit of 250 cycles, ``slow_slope`` (a slope shift of 8 in
  place of 7), five mutants of the pair signs and mutants of the pass, an
  acquisition on a dropped symbol among them. The pair-sign mutants are
  ``no_pair_correction`` (tertiary steps left uncorrected), ``same_turn`` (the
  minus side turned as the plus side), ``single_power`` (the pair's error
  against ``Q`` in place of ``2Q``), ``scale_inverted`` (the scale sign
  inverted) and ``plain_combination`` (the equalizer's pair combination as in
  a pass, in which the audio adds). The edits of ``slow_slope``,
  ``single_power`` and ``scale_inverted`` match no text of
  ``amdem_acquisition.sv``, whose slope shifts read ``4'd7 : 4'd9`` and whose
  pair error the equalizer forms. In a run on commit 703b778 the self-check
  therefore fails at ``slow_slope``, which leaves the RTL as it is, after the
  corrupted vectors and the limit have each failed the test, and the mutants
  after it are not run. Built alone on the same vectors, ``no_pair_correction``,
  ``same_turn`` and ``plain_combination`` each fail the test at the first
  rebuild of pass 0.
* ``make model-check`` runs the cases of Acquiring again and of the delays
  near the bound in small sets (``model/test_model.py``), each of which fails
  with the model's acquisition again switched off. The runs under audio also
  fail with the pair signs taken from ``z(+k) + conj(z(-k))``, in which the
  audio adds, and with the pair correction dropped, and the delays near the
  bound with both sides turned by the plus side's signs. The bass runs of
  case C must keep their estimates and the mean ``|LLR|`` of their tertiary
  pairs under the audio at half its size before it. They fail with the
  pilots tested one by one (the error sum of both against ``P1 >> 10``) and
  with ``N`` following the audio where the audio limit holds it. The level
  step of ``acq_step``'s kind (15 dB at window sample 100) must leave only the
  step's symbol wrong, and fails when the restart does not make the symbol
  acquire.
* ``make model-study`` runs the acquisition study above, which must show no
  locked carrier on the flat, slope and single cases and every run of
  Acquiring again right, in silence and under programme audio, the bounds
  study, which must show none inside the channel bounds and no channel near
  the delay bound still wrong from its fourth symbol, in silence and under
  audio, the clean stations study and the tertiary drift study, which must
  show every channel right from its fourth symbol, and the precision study
  below down to 55 dB.
* ``FIGURE symbol_cycles`` in the workload run, whose 24 symbols all acquire,
  must stay at or under 16,500 (16,301 in the sign-off bench run). A symbol
  that acquires again costs what a first symbol costs.

Continuity test coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The continuity test (Signal processing, Estimate update) is compared with
the model wherever the model's beats or lock results depend on it. We
counted where it fires with a wrapped copy of the model of commit d228687.

* Bench. Over the beats of every case it fires on 8 symbols, all of them
  noise before or instead of a station (5 in ``acq_noise``, 2 in
  ``blank_onset``, 1 in ``acq_onset``), whose data carriers the other tests
  already find lost. ``model/make_cases.py`` on the model without the test
  writes the same files for every case, so no bench run can see it.
* Pass unit test. It sets the far-above result of 2 symbols of the vectors
  of seed 1 and 6 of seed 2, all with their pilots lost, where the other
  tests leave it clear. The vectors without the test differ in those lock
  results, which the unit test compares, so a continuity test that never
  fires fails there. No job loses its data carriers by the continuity test
  alone.
* ``model/test_model.py`` has no check of the octants or of the continuity
  test, and no mutant of the self-checks touches it.

A station with both sides turned oppositely by a quarter turn, the case the
test is for, is therefore driven neither at the pins, nor in the unit test,
nor in the model checks.

Slope-alone branch
~~~~~~~~~~~~~~~~~~

The acquisition's correction has a branch for a slope that passes 16 bits
while the corrected level stays inside (``else if (slope_over)`` in
``amdem_acquisition.sv``). No bench case reaches it, and
``model/check_slope_branch.py`` shows that no input can. It models one
component of one chain in SMT-LIB bit-vectors with the model's shifts,
rounding and saturations. Every carrier's group, its step to the next carrier
(1, 2 or 5) and its correction ``X`` are left free, with ``X`` bounded only by
the arithmetic:

.. list-table::
   :header-rows: 1

   * - group
     - level and slope shifts
     - largest ``|X|``
   * - tertiary
     - 6, 8
     - 69,632
   * - secondary
     - 6, 7
     - 233,472
   * - primary
     - 8, 9
     - 659,456

The bound is both spectrum components at -32,768 times the largest axis
level, plus the largest ``|D|^2`` times a seed of -2,048, so it covers every
spectrum and every decision, and the tertiary steps' ``X`` from the pair
signs, at most 4,096. z3 finds that no four carriers from any chain
state end in the branch, and that no chain of one to three carriers from its
start (a 12-bit pilot seed and a zero slope) does either. The branch is
therefore unreachable, and no case can be written for it. The reason is the
ratio of the shifts. A correction moves the level at least twice as far as
the slope, so a slope near its limit with the level still inside needs the
level near the opposite limit just before, and no carrier leaves the chain in
that state.

The check runs in ``make model-check`` (about 2 s, with ``z3`` installed)
and fails if the branch can be reached. It was seen to fail with
``--window 3``, since three carriers from a free state can reach it. The
branch stays on the coverage report's uncovered list. The coverage bar is met
without it, so no exclusion is written.

Tertiary estimate precision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/study_precision.py`` measures how closely the 12-bit estimates hold
the weakest tertiary carriers when the analog carrier sets the block
exponent. The analog carrier is held at 6,148 LSB in the time domain, the
generator's level, and the other levels are set against it: the analog
carrier 20, 30 or 40 dB above a primary carrier and a tertiary carrier 40, 45,
50 or 55 dB below the analog carrier. ``eH`` is 7 in every row, and the table
gives ``eD``. The pilot stands half a step off a power of two over the
tertiary level, so that the tertiary estimates start from a level 41% high,
the worst that ``GROUP_SHIFT`` leaves. The primary and secondary groups stand
at the levels that ``GROUP_SHIFT`` states, as the channel bounds ask, so the
analog carrier stands within 1.5 dB of the row's level above a primary
carrier. Each row runs four channels for 20 symbols from ``rst_n`` with two
iterations and no blanking, and compares the 50 tertiary estimates with the
true channel at the estimates' scale of each symbol.

A row passes when:

* the rms relative error of the tertiary estimates is under 10%. An error of
  10% leaves an error vector 20 dB under the carrier, which costs QPSK about
  0.3 dB at a pair SNR of 8 dB.
* the tertiary decision error rate is at most 1.5 times the rate with the true
  channel on the same aligned spectrum, plus 0.002. Near 1% of QPSK symbol
  errors a factor of 1.5 is about 0.5 dB of SNR, and 0.002 is four decisions
  of the 2,000 in a row.

With the front end's noise alone (12 LSB rms), no tertiary decision was wrong
in any row, with the design's estimates or with the true channel. The column
without audio leaves out carriers 2..8, which the generator's audio disturbs.
Every figure of this section comes from ``make model-study`` on the model of
commit c93e938, which the RTL of release 1.10 matches. Every row meets the
estimate bar, the closest with 7.4% (40 dB above a primary carrier, 50 dB
below the analog carrier). The row at 40 and 55 dB, which missed the bar
under release 1.8's carrier test (11.2%, its channels acquiring on 34% of
their symbols), stands at 5.7% with 15% of its symbols acquiring.

.. list-table::
   :header-rows: 1

   * - analog above primary (dB)
     - ``eD``
     - estimate size (LSB), 40, 45, 50, 55 dB below
     - rms error
     - rms error without audio
     - worst estimate
   * - 20
     - 9 or 10
     - 672, 564, 637, 504
     - 3.9, 3.5, 3.7, 5.0%
     - 1.8, 2.0, 2.9, 4.0%
     - 16%
   * - 30
     - 7 or 8
     - 723, 427, 463, 539
     - 3.7, 3.4, 4.7, 4.7%
     - 1.8, 1.9, 3.2, 3.5%
     - 19%
   * - 40
     - 6 or 7
     - 647, 562, 486, 516
     - 4.4, 4.1, 7.4, 5.7%
     - 2.3, 2.6, 5.9, 4.4%
     - 27%

With the noise raised to a tertiary pair SNR of 8 dB (analog carrier 30 dB
above a primary carrier), the update's own noise sets the estimate error, so
only the decision bar applies there. These rows run 16 channels, since with
four (2,000 decisions) the bar lies within a dozen decisions of the ideal
rate's noise.

.. list-table::
   :header-rows: 1

   * - tertiary below analog (dB)
     - rms error
     - decision errors
     - bar
     - symbols that acquire
   * - 40
     - 20.2%
     - 0.0254
     - 0.0215
     - 18.1%
   * - 45
     - 21.0%
     - 0.0177
     - 0.0215
     - 19.1%
   * - 50
     - 20.3%
     - 0.0196
     - 0.02045
     - 20.6%
   * - 55
     - 16.9%
     - 0.0191
     - 0.0230
     - 18.1%

The bar is 1.5 times the rate with the true channel (0.0130, 0.0130, 0.0123
and 0.0140) plus 0.002. The row at 40 dB misses it, so the study fails, and
it is listed as the miss ``study-precision`` in ``tests/known_misses``.
Release 1.4's model (commit d0f03d6), whose tertiary chains and update
followed each carrier's own error, met the bar there with 0.0198. The cause
is not known. At 8 dB the primary carriers cannot be acquired through the
noisy tertiary chain, so their lock test fails. Each channel acquires three
times in a row and then keeps its estimates, and the retry rule's test sends
a few of the symbols that read them back to acquisition (18 to 21% of the
symbols acquire).

The last rows replace the generator's audio with the acquisition study's
(0.12/k of the analog carrier on bins 2 to 20, 8 to 48 tertiary units on
carrier 2), front-end noise only, four channels a row. They must also keep
the mean ``|LLR|`` of the tertiary pairs under audio (2 to 20) at half or more
of the same row's in the first table, so that a pair whose ``N`` follows the
audio and erases its LLRs misses. The estimate bar does not apply to them.

.. list-table::
   :header-rows: 1

   * - tertiary below analog (dB)
     - rms error
     - rms error without audio (carriers 21..26)
     - worst estimate
     - decision errors
     - mean ``|LLR|`` under audio
     - the same row, first table
   * - 40
     - 17.4%
     - 2.7%
     - 50%
     - 0
     - 3.98
     - 4.96
   * - 45
     - 5.1%
     - 2.4%
     - 16%
     - 0
     - 3.41
     - 3.01
   * - 50
     - 4.9%
     - 2.9%
     - 18%
     - 0
     - 3.32
     - 1.67
   * - 55
     - 6.1%
     - 3.8%
     - 16%
     - 0
     - 4.59
     - 1.23

No decision is wrong. Over every tertiary carrier the rms error is 4.9 to
17.4%, against 2.4 to 3.8% over the carriers above the audio; the row at 40
dB, whose audio stands lowest against its pairs, holds the largest error
(17.4%, worst estimate 50%), which was not traced. The audio limit holds the
noise codes of the pairs under the loudest audio at their acquisition's
``enc(64)``, which at 50 and 55 dB lies under the true noise, so those rows'
LLRs under audio stand above the first table's.

The seven studies run with ``make model-study``, which writes their output
to ``build/model_study/`` and fails if any of them fails. On the model of
commit c93e938 two fail, each listed in ``tests/known_misses``:

* the acquisition study, on the quarter case, outside the channel bounds
* the precision study, on one of its four rows at a tertiary pair SNR of 8 dB

The blanked analog carrier, bounds, clean stations, tertiary drift and white
noise studies pass. The tertiary drift study judges its turning stations up
to 0.6 degree a symbol and reports the faster turns (Signal processing,
Estimate update). The white noise study runs 40 stations a row under white
noise at a primary Es/N0 of 35 and 38 dB, each with the primary carrier test
and without it, and fails a row whose stations acquire on more than 8.0% of
symbols 6 to 40:

.. list-table::
   :header-rows: 1

   * - ``GROUP_SHIFT``, Es/N0
     - acquired, with the test
     - wrong decisions, with the test
     - acquired, without
     - wrong decisions, without
   * - 0x342, 35 dB
     - 3.1%
     - 4,308
     - 2.8%
     - 4,033
   * - 0x453, 35 dB
     - 2.9%
     - 3,535
     - 2.9%
     - 3,535
   * - 0x564, 35 dB
     - 1.7%
     - 4,263
     - 1.5%
     - 4,068
   * - 0x342, 38 dB
     - 0.1%
     - 15
     - 0.1%
     - 15
   * - 0x453, 38 dB
     - 0.0%
     - 0
     - 0.0%
     - 0
   * - 0x564, 38 dB
     - 0.2%
     - 929
     - 0.1%
     - 938

Top-level testbench
-------------------

``tb/drayton_amdem_tb.sv`` drives the block's pins and nothing else. It is
written from the interface specification and the case files, and it reads no
signal inside ``dut``. Each run is chosen by ``+test=NAME``, with ``+seed=N``
for its random choices and ``+period_ns`` for ``clk``. ``pclk`` runs at 20 ns
with a phase that follows the seed, so the two clocks keep drifting against
each other. Runs start from the project's root and read ``tests/cases``, or
the folder given by ``+cases=DIR``.

Stimulus
~~~~~~~~

* Samples come from ``samples.hex`` with the idle cycles it gives, one sample
  per ``clk`` cycle with ``smp_valid`` high. The bench follows every channel's
  synchronization and sample count as the sample stream section states, so it
  knows the cycle in which each symbol completes. A case whose symbols do not
  match its beats (100 per completed symbol), or whose stream breaks the rate
  rule, fails at load.
* The APB master follows APB3: a setup cycle, then the access phase held until
  ``apb_pready``. ``presetn`` also resets the master, so an access in flight
  when it asserts is abandoned.
* After each reset the writes of ``registers.hex`` are made and every RW
  register is read back before the first sample.
* Both resets are applied for 80 ns, their minimum length, and assert at a
  seeded point inside a ``pclk`` cycle, clear of its edges.

The first access after a reset starts in the first cycle in which the RTL
takes it. After ``presetn`` its setup phase is in the ``pclk`` cycle after
the second ``pclk`` edge that follows the release, as the interface page
allows. After ``rst_n`` it is in the ``pclk`` cycle after two ``clk`` edges
and then two ``pclk`` edges, because the APB slave sees the core's reset
state through a second synchronizer. The interface page allows it one
``pclk`` cycle later, for a synchronizer that resolves late, which RTL
simulation never shows.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - beat comparison
     - a beat taken (``llr_valid`` and ``llr_ready`` high) differs from the next beat of ``beats.hex`` in ``llr_chan``, ``llr_carrier`` or ``llr_data``, or comes after the last one
   * - missing beats
     - beats are still due after the stream has ended and nothing is offered for 40,000 cycles
   * - no extra beat
     - a beat appears in the 20,000 cycles after the last expected one
   * - link protocol
     - ``llr_valid`` falls, or the beat changes, before the beat is taken
   * - registered link outputs
     - ``llr_valid``, ``llr_data``, ``llr_chan`` or ``llr_carrier`` changes between ``clk`` edges while ``rst_n`` is high. ``llr_ready`` is driven a quarter cycle after the edge, so a path from it to the outputs shows here
   * - reset on the link
     - ``llr_valid`` is high at a ``clk`` edge while ``rst_n`` is low
   * - quiet link after ``rst_n``
     - ``llr_valid`` is high after ``rst_n`` and before a symbol has completed since it. The queue and the engine start empty, so nothing can be offered
   * - counters
     - after the last beat a counter differs from ``counters.hex``, or ``SYMBOL_CYCLES`` reads 0
   * - engine counters, with ``llr_ready`` always high
     - ``SYMBOL_CYCLES`` lies outside the span from the last symbol's latest to its earliest dispatch to its last beat (2 cycles of margin each way), or ``RING_WAITS`` is above the bound given under Engine counters
   * - APB responses
     - ``apb_pready`` does not come within 64 ``pclk`` cycles, a listed address ends with ``apb_pslverr``, an unlisted one ends without it, or an erroring read returns other than 0
   * - watchdog
     - the run outlasts a cycle budget taken from the sizes of its cases

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks in addition
   * - ``+test=workload``
     - ``workload`` with ``llr_ready`` always high
     - prints ``FIGURE symbol_cycles``, gives the activity for power
   * - ``+test=resets_alone``
     - ``small`` with filler samples after its stream, ``rst_n`` alone after 20 beats with samples carrying ``smp_start`` during the reset, an access in the first cycle after it, then ``small`` again from its start with filler samples, ``presetn`` alone after 20 beats and an access in the first cycle after it
     - ``ID`` and the RW reset values after ``rst_n``, register values kept through ``presetn``, the second pass beat for beat
   * - ``+test=resets_together``
     - 5,000 to 50,000 cycles of seeded random samples (three channels, tags, short symbols, bursts past the rate rule) and random APB reads and writes with random ``llr_ready``, both resets together, then ``small``
     - RW reads against the values written, every register at its reset value afterwards
   * - ``+test=reset_handshake``
     - a write to each RW register in turn, with a reset alone asserted in its setup cycle, in each access cycle up to the one with ``apb_pready`` and in the cycle after, at three points within the cycle, first ``rst_n`` then ``presetn``
     - with ``rst_n`` the access ends, with ``apb_pslverr`` if the reset came in its setup cycle, and every register reads its reset value afterwards. With ``presetn`` the target reads its old or its written value (its old one if the reset came in the setup cycle) and every other register its old value. Then four times ``rst_n`` alone and a read of ``ID`` whose setup phase follows two ``clk`` edges and one ``pclk`` edge after the release, which must end with ``apb_pslverr`` and read 0, and a read right after it that must succeed
   * - ``+test=backpressure``
     - ``small`` and ``tracking`` with ``llr_ready`` random (30%), raised only after ``llr_valid`` is seen, stalled twice per symbol (up to 6,000 cycles in ``small``, 200 in ``tracking``) and nearly always high, a quarter of each symbol's beats each
     - beats waited for ``llr_ready``
   * - ``+test=burst``
     - ``burst``, then 64 samples on consecutive cycles to channels whose symbols are complete
     - ``FIFO_OVERFLOW`` is 0 after the case and 13 to 48 after the 64 samples, and no beat follows them
   * - ``+test=tags``
     - ``tags``, then 65,540 samples tagged 24..31 at the full rate (24 on consecutive cycles, 24 idle)
     - the stream holds tagged samples and ``TAG_DROPS`` counts exactly them, ``TAG_DROPS`` holds 0xFFFF after the flood while the other counters keep their values, and a write clears it
   * - ``+test=early_start``
     - ``early_start``
     - ``SHORT_SYMBOLS`` is 1
   * - ``+test=cases``
     - the register map, then ``impulses``, ``tracking``, ``overscaled``, ``fade`` and ``saturation``
     - ``ID`` and reset values, unlisted addresses, bits 1:0 ignored, every RW field written with all ones, zeros and a pattern, ``ITERATIONS`` 7 stored as 6, writes to ``ID`` and ``SYMBOL_CYCLES`` ignored, one counter cleared alone and then each counter cleared by a write
   * - ``+test=deadline``
     - ``deadline`` with ``ITERATIONS`` 6 and ``DEADLINE`` 9 written after the case's registers, ``queue`` with ``DEADLINE`` 4, then ``small`` with ``DEADLINE`` 0
     - each symbol's iterations follow from the deadline rule as under Deadline, a dropped symbol gives 100 beats with ``llr_data`` 0, ``CUT_SYMBOLS`` and ``DROPPED_SYMBOLS`` count them exactly, and ``deadline`` both cuts and drops
   * - ``+test=revisit``
     - ``revisit``
     - as every run. A second symbol per channel reads the estimates of the first, and the loads run while another ring macro is written
   * - ``+test=recovery``
     - ``hold_24``, ``hold_16``, ``owed_limit``, ``blank_start``, ``blank_onset``, ``acq_impulse``, ``acq_onset``, ``acq_audio``, ``acq_delay``, ``acq_level``, ``acq_step``, ``acq_noise``, then the lock cases ``lock_retry``, ``lock_turn``, ``lock_four``, ``lock_interferer``, ``lock_delay``, ``lock_drift`` and ``lock_rotation``
     - in the held-link cases, ``llr_ready`` low from the case's start until 100 cycles after its held symbols have completed, then high. Each beat joins the next symbol due on its channel, which must have completed and must give its 100 beats either as ``histories.hex`` has them for the channel's dropped symbols so far or with ``llr_data`` 0 throughout. Every held symbol gives its beats before the link is silent for 40,000 cycles, the symbols sent after the drain are demodulated, ``DROPPED_SYMBOLS`` counts the symbols of zeros, ``SYMBOLS`` every symbol and ``CUT_SYMBOLS`` none. In ``owed_limit`` the first symbol gives the model's beats, the next 1,055 give ``llr_data`` 0 with the carriers of ``beats.hex``, the three later symbols follow with the model's beats and nothing follows them, ``DROPPED_SYMBOLS`` reads 1,059 (the 1,055 symbols of zeros and the 4 lost), ``SYMBOLS`` 1,059 and ``CUT_SYMBOLS`` 0. In the blanker cases ``BLANKED_SAMPLES``, read 16 cycles after each symbol completes while the next one is still in its cyclic prefix, and the LLRs are held to their bounds. In the acquisition cases each symbol's wrong bits are held to their bounds. In the lock cases every symbol from the case's first scored one (the third of each station, the fourth in ``lock_delay``, the fifth in ``lock_interferer``) may have at most 5 of every 1,000 non-zero LLR bits disagree with the data sent, and in ``lock_drift`` none from the 25th and in ``lock_rotation`` none from the 21st, with at least half of its bits non-zero

``+test=hold``, ``+test=blanker``, ``+test=acquisition`` and ``+test=lock``
run one part of ``recovery``, and ``+only=NAME`` one case of it.

The sign-off command's bench on the mended RTL (``signoff run
signoff/drayton_amdem.toml --only lock,design,bench``) passes all 16 runs,
with ``FIGURE symbol_cycles`` at 16,301. Its runs took 78 s in all, over the
40 s above which the command warns that its gate-level simulation and mutant
checks grow slow. ``lock_drift`` has the largest cycle bound of any case
(876,284 cycles, generator's summary).

The lock cases hold clean stations with quiet programme audio (0.12/k of the
analog carrier on bins 2 to 20), generated by the model. The first three hold
stations that the acquisition and lock test of release 1.3 left locked wrong.
``lock_retry`` holds two stations at the retry limit with wrong estimates and
``lock_turn`` two with one side a quarter turn off while the lock test
passed, each station alone in turn at ``ITERATIONS`` 2, and ``lock_four``
four stations together at ``ITERATIONS`` 6 and ``GROUP_SHIFT`` 0x342. The model before the
mend gives 116 to 445 wrong bits per 1,000 in their scored symbols, and on
the RTL of release 1.3 the run fails at beat 0 (and, with that model's
beats in place, on the data sent at symbol 2). ``lock_interferer`` takes the
retry rule's new path: a clean station on channel 5 (``GROUP_SHIFT`` 0x342,
``ITERATIONS`` 2) whose first three symbols carry an interferer of 16
primary units on each of carriers 57 to 62, so that each acquisition loses
its data carriers with its pilots held and the channel reaches its retry
limit with the high side's estimates wrong. The first clean symbol reads
them with that side's errors 7 bit lengths over the far-above bound, so
symbol 4 acquires again and is right. The generator asserts this path on
the model. With the old retry rule, which keeps the estimates at the limit,
the block stays wrong (57 of 446 bits from symbol 4) and the run fails at
beat 400. The pilots' noise of these stations is 0, so none of these four
cases takes the far-above test with a non-zero pilots' noise, which the pass
unit test covers. ``lock_delay`` and ``lock_drift`` are described below.

Filler samples go only to channels whose symbol is complete, at most 200 to a
channel, so they start no symbol and overwrite no ring word that a queued
symbol still needs. In the first pass of ``resets_alone`` every other filler
sample carries a tag of 24 or more. The second pass leaves them out, since
its counters are compared with ``counters.hex``.

The long stalls are kept to ``small`` for a reason. The cases run the stream
much faster than the real sample rate, so a queued symbol's ring words are
overwritten after about 11,000 cycles in ``tracking``, long before
``DEADLINE`` would act, and a long stall there would change beats that the
model cannot predict.

The bound on ``FIFO_OVERFLOW`` follows from the FIFO alone. At least 16 of
the 64 samples are stored, and the blanker takes at most one every two
cycles, so between 64 - 16 - 32 - 3 and 64 - 16 are lost, with 3 cycles of
margin for the pipeline ahead of the FIFO.

Delay under audio (``lock_delay``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lock_delay`` holds the acquisition's tertiary steps to the pair signs near
the delay bound under programme audio. Four stations of the lock cases'
kind (channels 1, 6, 12 and 19, seeds 38, 42, 193 and 268 in
``model/make_cases.py``) stand at delays of 1.71, -1.67, -1.71 and 1.63
samples, ``GROUP_SHIFT`` 0x353, and run together at ``ITERATIONS`` 6 for 10
symbols each. From the fourth symbol of each station at most 5 of every
1,000 non-zero LLR bits may disagree with the data sent.

The seeds were drawn at delays of 1.1 to 1.8 samples and kept where the
design before the mend fails. There the chains, held at their prediction over
the pairs under audio, seed one primary side a quarter turn off and the other
three quarters off, which the pilots' and data tests pass, so every symbol
stays wrong. Scored against the case's ``sent.hex``, release 1.4's model
(commit d0f03d6) has 179 to 227 wrong bits of about 447 in every scored
symbol, and the model of commit d228687 none in any symbol. The lock run on
release 1.4's RTL fails at channel 1's fourth symbol (179 of 448). A copy of
the model of commit d228687 with release 1.4's tertiary update passes too, so
the case holds the acquisition rather than the update.

Tertiary drift (``lock_drift``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lock_drift`` holds the tertiary update under audio over many symbols.
Three stations of the same kind (channels 4, 11 and 16, seeds 143, 544 and
1031) stand at delays of 0.21, -0.10 and -0.30 samples, ``GROUP_SHIFT``
0x442, and run together at ``ITERATIONS`` 2 for 40 symbols each. From the
25th symbol of each station no non-zero LLR bit may disagree with the data
sent, so a single wrong tertiary axis fails its symbol.

The seeds were drawn under half a sample of delay and chosen on the model
with the pair-sign acquisition but release 1.4's tertiary update, whose
estimates follow the audio under the update's limit until some pairs are
decided wrong, so that the case holds the update. Scored against the case's
``sent.hex``, a copy of the model of commit d228687 with that update has one
wrong bit in each of 9 scored symbols, on all three channels, release 1.4's
model (commit d0f03d6) in each of 8, on channels 4 and 16, and the model of
commit d228687 none in any symbol.

Turning channel (``lock_rotation``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lock_rotation`` holds the tertiary update to a channel whose phase turns
with time. Four stations under audio (channels 0 to 3, carriers of 7,906,
8,319, 4,728 and 8,685, pilots of 421, 325, 322 and 393, delays of 0.490,
0.058, -0.432 and -0.049 samples, noise of 0.76, 0.47, 1.34 and 0.38 rms,
data from seed 2600) run together at ``ITERATIONS`` 2 and ``GROUP_SHIFT``
0x332 for 80 symbols each, and the phase of every bin of a station turns by
0.25 degree a symbol from its start phase. From the 21st symbol of each
station no non-zero LLR bit may disagree with the data sent.

The model of release 1.5 (commit ddec070), whose tertiary step takes the
pair signs alone, gives 295 wrong bits of 107,980 non-zero ones in symbols
21 to 80, in 141 of the 240 symbols, all on tertiary carriers 2 to 9. On
release 1.5's RTL with that model's case the run fails at channel 3's
symbol 21, counted from 0 (1 of 450 bits). The model and RTL of the mend give no wrong bit. The
case has 2,334,763 cycles in its bound and runs for about 33 s, in the
``recovery`` run, since the sign-off command's design check allows at most
12 bench runs.

``lock_turning`` holds the tertiary update to a channel that turns faster
than the pair's turn follows alone. Four stations under audio (channels 0 to
3, carriers of 8,090, 4,607, 3,685 and 3,887, pilots of 522, 184, 212 and
260, delays of 0.408, -0.183, 0.331 and -0.088 samples, start phases of
3.598, 3.894, 1.908 and 1.369 rad, noise of 1.06, 0.66, 1.19 and 0.42 rms,
data from seed 4300) run together at ``ITERATIONS`` 2 and ``GROUP_SHIFT``
0x344 for 80 symbols each, and the phase of every bin of a station turns by
0.5 degree a symbol. From the 21st symbol of each station no non-zero LLR
bit may disagree with the data sent. The case made by release 1.7's model
(commit 4ba43b1) has a decision error rate of 0.0012 and an LLR sign error
rate of 0.0003 over its symbols, and on release 1.7's RTL with that case the
run fails at channel 1's symbol 42, counted from 0 (1 of 450 bits). The
model and RTL with the common turn give no wrong bit. The case runs in the
``recovery`` run too.

Primary carrier test (``lock_held``, ``lock_noise``, ``lock_own_power``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lock_held`` holds the test to a clean station near the delay bound whose
acquisition seeds one primary carrier a grid position off. One channel from
power-up runs 30 symbols at ``ITERATIONS`` 0 and ``GROUP_SHIFT`` 0x442
without audio: a carrier of 7,797, pilots of 409, a delay of -1.48
samples, a phase of 3.661 rad and noise of 1.15 LSB rms, the station of the
model check at 1.48 samples. Data and noise come from seed 129467, the one
of about 141,000 seeds of the case generator's own draw that holds a
carrier off (the generator draws the cyclic prefix's noise as well, so the
model check's draws do not carry over). The generator asserts on the model
that the channel acquires on symbols 0 and 2 alone (counted from 0), that
symbol 1's lock test loses the data carriers with errors far above the
pilots' noise, and that no decision is wrong from symbol 3 on; and that
with the test judging a channel only at its age limit, as release 1.9's did,
symbol 1 passes, the channel acquires again only on symbol 18, carrier -64
is wrong on 14 symbols and the scoring fails. Its scoring row allows no
wrong non-zero LLR bit from symbol 3 on. Release 1.9's RTL (commit dd50783)
with this case fails the ``recovery`` run at ``lock_held``'s beat 200,
the first beat of symbol 2, where it does not acquire again; with release
1.9's model beats in place of the case's, the same run fails the scoring on
symbol 10. The scoring is thin: of carrier -64's 14 wrong symbols under
release 1.9's rule, most carry their wrong bit with an LLR that rounds to
0, and only symbols 10, 13, 14 and 16 fail it. The beats hold the rest.

``lock_noise`` holds the carrier test to stations limited by white noise.
Four stations without audio (channels 0 to 3, carriers of 3,799, 7,622,
7,882 and 3,123, pilots of 246, 452, 522 and 154, delays of 0.711, -0.917,
-0.242 and -0.363 samples, phases of 3.921, 1.437, 5.598 and 6.108 rad,
data and noise from seed 4716) run together at ``ITERATIONS`` 2 and
``GROUP_SHIFT`` 0x342 for 40 symbols each, with white noise at a primary
Es/N0 of 35 dB (80.21, 147.39, 170.05 and 50.30 LSB rms), which puts the
secondary 16-QAM carriers near 17 dB. The generator asserts that the model
acquires on at most 8% of symbols 6 to 39 (3 of 136); with release 1.8's
rule, every carrier judged on every symbol after the acquiring one, the
model acquires on 36, and a model check fails on it. Release 1.8's RTL
(commit 0cb0fda) with this case and release 1.8's other cases fails the
``recovery`` run at ``lock_noise``'s beat 800 (channel 0, carrier -81).

``lock_own_power`` holds the test to each pass's own ``P1``. Two stations
without audio alternate single passes (``ITERATIONS`` 0, ``GROUP_SHIFT``
0x342, 20 symbols each, seed 4701): channel 0 at a carrier of 3,000 and
pilots of 150 with carrier -70 alone turned by 20 degrees against its
channel, and channel 1 at 12,000 and 600, 12 dB stronger. The generator
asserts that channel 0's lock test fails by the carrier test alone (first
on symbol 15); against channel 1's ``P1 >> 7`` it would pass. Both cases
run in the ``recovery`` run, and their scoring rows bound nothing: the case
holds the RTL to the model's beats.

``make bench-init`` builds the same bench with Verilator apart from the
sign-off command, whose bench starts every flop without a reset at 0, and
runs ``hold_24`` (clean stations in single passes, so each channel's first
update pass is its acquiring one) with every such flop at 1 and at random
(two seeds), and ``lock_own_power`` with every such flop at 1.
``make bench-init-fault`` builds it with an equalizer whose carrier -81
leaves the carrier test's peak as it stands, and its run of
``lock_own_power`` with every flop at 1 must fail. A stale peak reaches a
result only on a settled channel or with errors far above the pilots'
noise, which ``lock_own_power``'s turned carrier gives; ``hold_24``'s clean
channels stop short of both, and its fault run passed on release 1.10's
RTL, so the fault run moved to ``lock_own_power``. On the RTL of commit
c93e938 the four runs end ``BENCH PASS``, and the fault run fails at
``lock_own_power``'s beat 203 (channel 0, symbol 1, carrier -78): the
power-up peak reached channel 0's first lock test, whose outcome then
differs from the model's. On the RTL of commit
c2f78b6 the fault run of ``hold_24`` failed at its channel 0, symbol 1,
beat 0, with the LLRs of a second acquisition where the model has none:
the failure that release 1.8's gate-level simulation showed with its flops
started at 1 or at random. Built from release 1.8's RTL (commit 0cb0fda),
the run of ``hold_24`` with every such flop at 1 fails at the same beat. A
build of the full bench takes about 50 minutes
of one core, so these runs are not a CI step.

Dispatch times
~~~~~~~~~~~~~~

The bench cannot see a dispatch, so it brackets it. Symbols are dispatched in
the order they completed, when the engine is free. With ``llr_ready`` always
high the engine is free within a few cycles of the last beat of the symbol
ahead, so we take a symbol's dispatch to lie between the later of its
completion and that last beat less 64 cycles, and the later of the two plus 16
cycles. The measured dispatch is 2 cycles after the last beat ahead, or 6
after the completion when the engine waits.

Deadline
~~~~~~~~

A symbol's age at dispatch is the number of 512-cycle unit ends since its
completion, so a wait of ``w`` cycles gives an age of ``floor(w / 512)`` or one
more. The deadline run works out, for each symbol and every age that its
dispatch bracket allows, the largest ``n`` up to ``ITERATIONS`` with
``age + 3 + 5n`` at most ``DEADLINE``. It fails if these ages disagree, since
the case would then sit on a unit boundary. A symbol that no ``n`` fits is
expected as 100 beats of zeros with the case's channels and carriers. Any
other symbol must get the iterations that the case's beats were made with.

In ``deadline`` with ``ITERATIONS`` 6 and ``DEADLINE`` 9 the first symbol is
dispatched at once (age 0 or 1) and gets one iteration (8 or 9 units). The
second completes 2 cycles later and waits for the first, 3,826 to 3,906
cycles, so it is 7 or 8 units old and not even ``n = 0`` fits. The second
symbol of channel 3 completes after both and again gets one iteration, so
``CUT_SYMBOLS`` must read 2 and ``DROPPED_SYMBOLS`` 1. With ``DEADLINE`` 0
every symbol is dropped.

In ``queue`` with ``DEADLINE`` 4 a symbol of age 0 or 1 gets no iteration and
any older one is dropped. The first symbol is dispatched at once, is counted
as cut (no iteration of six) and takes about 1,460 cycles, so the other 23 of
the first round wait 1,460 cycles or more. Each drop takes about 237 cycles,
and the second round completes while the drops still run, so its 10 symbols
wait at least 1,510 cycles. All 33 are dropped. The queue has 32 entries used in turn from ``rst_n``, so every entry
holds a symbol that only its age drops.

The generator holds ``queue`` to neither the deadline margin nor the ring rule,
since its dropped symbols are never loaded. The model still computes their
beats, which the bench replaces with zeros.

Engine counters
~~~~~~~~~~~~~~~

``SYMBOL_CYCLES`` runs from the last symbol's dispatch to the end of its last
pass. The bench checks it only in runs with ``llr_ready`` held high, where
that end lies within a few cycles of the last beat. It must lie between the
last beat less the latest dispatch and the last beat less the earliest, with
2 cycles of margin.

A window load reads its channel's ring macro (channel ``c`` is in macro
``c / 8``) and at most 9 mask words, and a read is refused only in a cycle in
which the blanker writes the same macro. The blanker writes at most every
second cycle, so each refused read goes at the next cycle. ``RING_WAITS`` can
therefore grow by at most 9 per symbol, plus one for each sample written to the
symbol's own ring macro between its earliest dispatch and 400 cycles after its
latest. The bench counts those samples from the cycles it drove them in. In
``revisit`` each ring's symbols are loaded while the next ring's channels send,
so the bound is 440 and the count 79.

Throughput
~~~~~~~~~~

The workload run records the cycle of every symbol's last beat. The interval
between two last beats is counted only when the later symbol had completed
before the symbol ahead of it was dispatched, which the bench judges by the
last beat before that one. The engine is then busy for the whole interval. The
figure is the mean of these intervals, 22 of the 24 in ``workload``.

Seeing the checks fail
~~~~~~~~~~~~~~~~~~~~~~

Each check has been seen to fail, on a behavioural stand-in of the block with
one fault switched on, on the RTL with a wrong copy of a case, on the RTL with
one mutation of the sign-off mutation check switched on or on an edited copy
of the RTL, or with the bound of the check itself moved.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - run
   * - beat comparison
     - one beat sent twice (stand-in), one LLR bit flipped in a copy of ``tags`` (RTL)
     - ``backpressure``, ``tags``
   * - missing beats
     - output stopped after 550 of 600 beats, or never started
     - ``resets_together``, ``resets_alone``
   * - no extra beat
     - the last beat of the last symbol sent twice
     - ``early_start``
   * - link protocol
     - ``llr_data`` changed while its beat waited
     - ``backpressure``
   * - registered link outputs
     - ``llr_valid`` gated by ``llr_ready``
     - ``backpressure``
   * - reset on the link
     - ``llr_valid`` forced high during ``rst_n``
     - ``resets_alone``
   * - counters
     - ``TAG_DROPS`` counting two per tag (stand-in), 2 short symbols expected in a copy of ``early_start`` (RTL)
     - ``tags``, ``early_start``
   * - ``FIFO_OVERFLOW`` bound
     - overflows not counted
     - ``burst``
   * - ``SYMBOL_CYCLES``
     - stuck at 0
     - ``tags``
   * - APB responses
     - no ``apb_pready`` at 0x010, no ``apb_pslverr`` at unlisted addresses
     - ``cases``
   * - RW fields and random reads
     - ``BLANK_MULT`` storing 7 bits
     - ``cases``, ``resets_together``
   * - ``rst_n`` in a handshake
     - a waiting request kept through the core's reset
     - ``reset_handshake``
   * - ``presetn`` in a handshake
     - holding registers cleared by ``presetn``, and the setup-cycle expectation inverted
     - ``reset_handshake``
   * - case files
     - a folder that does not exist, a copy of ``burst`` with one gap shortened past the rate rule, ``TAG_DROPS`` of 0 expected in a copy of ``tags``
     - ``tags``, ``burst``
   * - back-pressure reached
     - the required waiting raised above what the run gives
     - ``backpressure``
   * - watchdog
     - the cycle budget cut below the workload's length
     - ``workload``
   * - quiet link after ``rst_n``
     - the queue's count not cleared by ``rst_n`` (RTL copy)
     - ``resets_alone``
   * - ``SYMBOL_CYCLES`` span
     - bit 9 of the symbol cycle count held at 0 in its increment (RTL)
     - ``early_start``
   * - ``RING_WAITS`` bound
     - a ring read refused whenever any ring macro is written (RTL)
     - ``revisit``
   * - deadline rule
     - the age of one queue entry never growing, the start of a pass for a dropped symbol never taken (RTL)
     - ``deadline``
   * - ``CUT_SYMBOLS`` and ``DROPPED_SYMBOLS``
     - bit 1 of the ``DROPPED_SYMBOLS`` increment held at 1 (RTL)
     - ``deadline``
   * - ``TAG_DROPS`` saturation
     - the counters' hold at 0xFFFF removed (RTL)
     - ``tags``
   * - early access after ``rst_n``
     - the ``pclk`` synchronizer of the core's reset state cut to one flop (RTL copy)
     - ``reset_handshake``
   * - beat comparison in the new cases
     - the limit of ``Q`` removed, bit 6 of the envelope held at 1 in the threshold compare, channel 1's estimates always taken as unseeded (RTL)
     - ``cases``, ``revisit``
   * - beat comparison on acquired first symbols
     - the acquisition's seed power formed from 23-bit signed squares, which turns negative for a component of -2048 (RTL)
     - ``revisit``
   * - beat comparison after a fade
     - the canceller's ``analog_left`` held at 1 (RTL)
     - ``cases``
   * - beat comparison with saturated acquisition chains
     - the acquisition's slope wrapping at 16 bits instead of saturating (RTL)
     - ``cases``
   * - held-link beats
     - a completed symbol not queued at a full 32-entry queue (RTL), one data bit of a history flipped and ``DEADLINE`` 3 in copies of ``hold_24`` with 30 held symbols
     - ``recovery``
   * - beats and counters at the owed limit
     - the owed limit never seen, so a channel's owed count wraps from 1,023 to 0 (RTL copy): 36 of the 1,056 symbols give their beats and the link falls silent
     - ``hold`` with ``owed_limit``
   * - ``BLANKED_SAMPLES`` growth
     - the running mean set from a (0, 0) sample and moved only by samples that are not blanked (RTL)
     - ``recovery``
   * - wrong LLR bits
     - estimates acquired only from a channel's first symbol after ``rst_n`` (RTL), a range's non-zero share raised to 999 and a range past the case's last symbol in copies of ``acq_level`` and ``acq_delay``
     - ``recovery``

What the bench leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``RING_WAITS`` is bounded from above but never predicted exactly, since the
  model has no time.
* Only ``TAG_DROPS`` is driven to saturation. The other counters share its
  logic, but their own limits are not reached.
* A symbol cut to a count of iterations other than its case's, or to none
  when the case has some, is not reached, since its beats are not modelled.
* Scan and ``test_mode`` are held at 0.
* The held link is driven at ``ITERATIONS`` 0 and with a fast stream. The
  nominal workload (24 channels at 46.51 ksps, six iterations, a 6 ms hold)
  would take about 1.9 million cycles, as long as every other run together.
* A build with ``CHANNELS`` 16 is not simulated at the top level.

Faults that cannot be seen at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five single-bit faults that the mutation check draws change nothing that the
ports can show, so no bench run can catch them. Three are proved equal to the
RTL at the block's ports (see Mutant equivalence proofs). The other two rest
on the arguments given here.

* The reset of stage 13 of the pass's lane valid bits (proved,
  ``lane_reset``). The clock runs during the core reset, which outlasts
  ``rst_n`` by two ``clk`` edges in its synchronizer, and stage 12 is held
  clear, so stage 13 is cleared by its first edge in reset all the same.
* Bit 4 of a candidate held at 0 in the load's peak compare (argued, no
  proof). The load's peak is used only for the first transform stage's shift,
  which compares it with 8,192 and 16,384. The kept peak is at least the
  largest candidate with bit 4 cleared and at most the largest candidate, and
  clearing bit 4 of a value of 8,192 or more leaves it on the same side of
  both limits, so the shift and every output stay the same.
* Bit 6 of the level-held prediction inverted in the lower compare of its
  16-bit saturation in the acquisition (``value < -20'sd32768``, proved,
  ``level_held_compare``). On 20 bits that compare is true exactly when bit 19
  is set and bits 18:15 are not all set, so no bit below 15 can change it.
* ``pass_index_zero`` cleared instead of held while the engine is idle
  (proved, ``index_zero_idle``). The two differ only from the end of a symbol
  whose last pass was pass 0 until the next job is taken, which sets the bit
  in both. In those cycles the pass is not busy, its lanes are empty and
  ``pass_start`` is low, so every use of the bit, and of ``pass_last`` which
  follows it, is masked in the pass and the engine. Only the canceller
  registers it, on the pass's gated clock, which stops after the pass and runs
  again only once the next job has set the bit.
* ``at_13`` held at 1 in ``load_minus`` of release 1.4's acquisition (argued,
  no proof). There the seed register loaded the minus pilot seed in every
  cycle in which neither stage 4 nor the plus pilot loaded it, and every use
  of the seed fell in a cycle after one of those loads. The mended
  acquisition has no ``load_minus``: ``at_13`` loads the minus pilot into the
  prediction and the seed registers together, and no test borrows the seed
  register, so the argument does not carry over to it.

Unit tests
----------

Each unit test has a fault run, which passes only when the test fails on
its fault.

.. list-table::
   :header-rows: 1

   * - target
     - tests
     - fault run
   * - ``make unit-transform``
     - the transform against the model's vectors, and the engine's jobs, load and exponents in Verilator and Icarus
     - a transform with two more pipeline stages fails the turnaround check, inside the same target
   * - ``make unit-pass``
     - the pass against the model's passes with four ``llr_ready`` patterns, two seeds and a reset in mid-pass, in Verilator and Icarus, and the LLR output alone
     - ``make unit-pass-selftest``: corrupted vectors, tightened limits and mutants of the pass, the acquisition and the LLR output
   * - ``make unit-front``
     - ingest, blanker and ring store with level steps that restart the running mean, the APB slave with the register file (each reset in every cycle of a handshake, reads and writes, the core reset near the setup edge with the two cones 0.3 ns apart, and ``rst_n`` while ``pclk`` is stopped), and the scheduler, also under a held link
     - ``make unit-front-faults``: one forced fault per test, and the front, hold and core reset tests on copies of the RTL from which one patch takes one repair (the blanker's restart, the owed symbols, the core-state synchronizer's reset and the core's filter of a request high at its release)
   * - ``make unit-blanker``
     - ingest and blanker against the model's blank bits and blanked counts after ``rst_n``: a first sample of ``(0, 0)`` before a station, noise before a station, impulse bursts of 1 to 4 samples, bursts of 15 and 16 impulse samples each followed by a lone impulse, and ``BLANK_MULT`` 0
     - ``make unit-blanker-fault``: the same test on a copy of the blanker without the restart (``tests/unit/blanker/no_restart.patch``), which keeps the mean through any run of blanked samples
   * - ``make unit-arrays``
     - the storage arrays at their limits (below)
     - ``make unit-arrays-faults``
   * - ``make fourstate``
     - no control output unknown after reset (Icarus)
     - ``make fourstate-fault``

Storage arrays
~~~~~~~~~~~~~~

A storage gate loads its entry whenever its enable is high, so a wrong
enable overwrites live data, and at a full array the top-level bench cannot
show it. The rate rule keeps the sample FIFO's backlog at 12 or fewer of its 16
entries, and ``burst`` checks only the overflow count, so an enable without
the full term would overwrite an accepted head sample and still pass. The
tests in ``tests/unit/arrays/`` therefore drive each gated array to its
limits through its clock gates and compare what leaves it with a queue
model.

.. list-table::
   :header-rows: 1

   * - array
     - limits
   * - sample FIFO (``amdem_ingest``)
     - full, then a push with a pop and a push without one at every write pointer, 0 to 15
   * - LLR FIFO (``amdem_llr_out``)
     - full, with ``llr_ready`` low and then released
   * - symbol queue (``amdem_scheduler``)
     - 32 symbols queued, then a push with a job taken and one without
   * - loader (``amdem_loader``)
     - the mask buffers, the held sample and the bank write registers through window loads

Each test keeps its queue model, compares every entry that leaves, and fails
unless every write position was reached in each case at the limit. The LLR
FIFO test runs three ``llr_ready`` patterns, and the loader test every first
pointer offset of a mask word (0 to 31) under five ready patterns, plus
windows at both ends of the ring, 176 loads in all.

``make unit-arrays-faults`` builds six faulty copies of one RTL file each
and passes only when the test fails on every copy:

* the sample FIFO and the symbol queue with the entry enable without the
  full term, so a push into a full array writes the head entry
* the LLR FIFO with a full term added, so a push beside a pop at full is
  lost (the FIFO itself has none, since the pass reserves an entry for every
  beat it issues)
* the loader with its two-words-held limit on mask reads removed, with both
  mask buffers written on every arrival, and with the held sample loaded only
  when a pair is ready

The edits work on the storage with a gate per entry and on the storage with
a load enable, so the tests ran on the RTL of release 1.0 before the gates
were written: all four passed and all six faults were caught there, and the
same holds on the gated RTL. The older tests miss most of these faults:
``tb_front`` passes with the sample FIFO fault and ``tb_llr_out`` with the
LLR FIFO fault, while ``tb_scheduler`` catches the queue fault once and the
engine test in ``tests/unit/transform`` catches the three loader faults.

Some limits are not tested here. The scheduler reloads its job outputs from
the head every cycle, so a head overwritten by an overflow is invisible when
the next pop follows at once, and the queue test holds pops off for two
cycles after each overflow. Neither the LLR FIFO nor the sample FIFO guards
itself: a push at a full LLR FIFO without a pop and a pop of an empty sample
FIFO are outside their interfaces and are not driven. The runs are two-state
(Verilator), so uninitialized storage would not show as unknown, and the
gate model has no delay, so the enables' timing is left to the gate enable
report of the flow.

Mutant equivalence proofs
-------------------------

``make equivalence`` proves three surviving mutants equal to the RTL at the
ports of ``drayton_amdem``. Each has a case file in ``tests/equivalence/``,
and ``tests/equivalence/prove.py`` runs it in ``build/equivalence/NAME/``.
CI runs the three at once (``make -j 3 equivalence`` in
``scripts/run_tests.sh``), which takes about 95 s. A proof that is not
complete fails the target, whether it ends in a counterexample, an undecided
result or an error.

The script never edits ``rtl/``. It writes a mutated copy of one RTL file by
exact text replacements, each of which must match as often as the case file
says, so a case that no longer fits the RTL fails. Both copies are read with
``read_slang`` under the design's file list, flattened, and prepared alike:

* Units away from the mutation are cut. Each cut instance becomes ports, its
  outputs become inputs that both copies share and its inputs become outputs
  that must agree. This is sound because a cut unit is the same in both
  copies and starts in the same state, so it gives the same outputs as long
  as its inputs are proved equal. The SRAM macros stay black boxes of the
  kit's models.
* Memories are mapped to registers, and every register becomes an output. All
  registers are therefore compared in every cycle and start equal, except the
  bits that a case names as the mutated register's own.
* ``test_mode`` and ``scan_en`` are held at 0, as in functional use.

Resets are modelled per ``clk`` cycle, so an asynchronous reset acts for
whole cycles. That is exact here because the core reset leaves its
synchronizer only on a ``clk`` edge, at least two edges after any assertion
of ``rst_n``. ``rst_n`` is low in the first cycle and free afterwards, so a
reset in mid-traffic, of any length, is covered too.

.. list-table::
   :header-rows: 1

   * - case
     - survivor
     - mutated copy
     - cut
     - method
     - result
   * - ``lane_reset``
     - 0
     - stage 13 of ``lane_valid`` in a block of its own without reset, taking stage 12 at every edge
     - every unit but the reset synchronizers, the engine's and the pass's own logic
     - k-induction in SBY (``smtbmc z3``), depth 3
     - proved, 77 s
   * - ``index_zero_idle``
     - 9
     - ``pass_index_zero <= 1'b0`` when IDLE sees no job
     - as ``lane_reset``
     - k-induction in SBY (``smtbmc z3``), depth 3, with the invariants below
     - proved, 69 s
   * - ``level_held_compare``
     - 3
     - the real component's level-held prediction saturated by a copy of ``saturate_16`` with bit 6 of its lower compare's input inverted
     - as ``lane_reset``, but the acquisition is kept
     - register correspondence in ABC (``dprove``)
     - proved, 25 s

In ``lane_reset`` stage 13 starts free in each copy and is never compared.
Stage 12 and stage 14 are, so the induction needs no other invariant. The
lane valid bits are declared ``[0:23]`` and flattened with stage 0 on top, so
stage 13 is bit 10 of the compared register (bit 8 while the lanes had 22
stages). A wrong bit leaves stage 13 compared and fails the proof, as the
first attempt did.

In ``index_zero_idle`` the bit itself is not compared, and these invariants
hold it where it may differ:

* the copies' bits agree, or the engine is in IDLE with the bit set in the
  original and clear in the mutant
* the pass is busy only in PASS
* a pass that is not busy has no lane valid, is not issuing and is not
  acquiring
* ``pass_start`` is high only in PASS
* ``pass_done`` is high only while the pass is not busy and ``pass_start`` is
  low

The canceller is a cut unit, and its ``index_zero`` input must agree only in
cycles in which the pass is busy. Its outputs all come from its own
registers, and its clock, gated by the pass's busy flag, ticks at the end of a
cycle only when the pass was busy in it.

``level_held_compare`` changes combinational logic only, so every register
pair stays equal from the same start. ABC proves that correspondence by
induction from the all-zero start of its AIGER model. The induction does not
depend on that start.

None of the three is a bounded result. Both k-induction proofs pass their
base case and their induction step, so they hold in every cycle and not only
in the first three.

``make equivalence-selftest`` runs each case's bad edit, which changes the
ports, and passes only when none of them is proved. Each was run:

.. list-table::
   :header-rows: 1

   * - case
     - bad edit
     - outcome
   * - ``lane_reset``
     - stage 17 keeps its value through the reset (the lane bits not compared)
     - base case fails in step 1 at the LLR FIFO's push, a beat from before the reset
   * - ``index_zero_idle``
     - a job starts with ``pass_index_zero`` clear (depth 6)
     - base case fails in step 5, the bits disagree outside IDLE
   * - ``level_held_compare``
     - bit 15 in place of bit 6
     - undecided after 161 s, not proved

What the proofs leave out:

* Scan. ``test_mode`` and ``scan_en`` are held at 0, and a reset in
  ``test_mode`` bypasses the synchronizer.
* Faults inside cut units. Those are left to the bench and the unit tests.
* The load's peak compare (bit 4 of a candidate), which is argued only.

Checks on the final layout
--------------------------

``make signoff`` runs the sign-off command on the GDS and then the checks
that the command does not make. Each was seen to fail on a bad copy of its
input.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - fails when
     - seen failing on
   * - ``scripts/check_hold_buffers.py``
     - the final database; cells named ``hold*`` by the resizer's hold repair, against all standard cells but fill
     - hold buffers reach 8% of the cell area
     - a copy with 6,000 extra delay cells (8.16%)
   * - ``scripts/check_utilization.py``
     - the final database; cells but fill, and macros, over the L-shaped core of the rows
     - utilization lies outside 46 to 58% (52% target)
     - copies at 60.3% and 43.7%
   * - ``scripts/check_gds_layers.py``
     - the final GDS, every cell, TopMetal2 (layer 134) from the kit's layer map
     - any TopMetal2 shape
     - one box in the top cell, one inside a standard cell
   * - ``make fourstate``
     - the RTL in Icarus
     - a control output is unknown after reset
     - ``make fourstate-fault``, a control output forced unknown
   * - ``make scan-shift``
     - the final netlist with the chain table of the stitch stage
     - a pattern does not come out of a chain after its length
     - ``make scan-shift-fault``, two links of chain 3 swapped

   * - ``make clock-nets``
     - revision A's final database and its slow-corner extraction, every pin of every net from the clock ports through buffers and clock gates to the register and macro clock pins
     - a clock-net pin is over 0.72 ns at the slow corner, or no clock net is found
     - ``make clock-nets-fault``, the same layout at a limit of 0.1 ns
   * - ``make gate-enables`` (CI, after placement)
     - the placed database at the slow corner with ideal clocks; each clock gate's enable slack less 1.932 ns, the largest lead of release 1.0's gates
     - an enable would miss, or no gate is found
     - ``make gate-enables-fault``, a lead of one period

The functional constraints set no clock-path slew limit. The 0.72 ns bound
on revision A's clock nets leaves revision B, which keeps the tree and holds
every net to 0.8 ns, a margin on every clock pin (design review, finding
P3). The sign-off command judges clock-pin slew at the typical corner.

Mutants of the release 1.1 RTL
------------------------------

The sign-off command's coverage and mutant checks on the release 1.1 RTL
(``signoff run signoff/drayton_amdem.toml --only
lock,design,bench,coverage,mutants -j 8``, bench 60 s, mutants 312 s) give,
beside release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 RTL
   * - general mutants caught
     - 27 of 30
     - 28 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - lines
     - 99.7%
     - 99.7%
   * - branches
     - 99.1%
     - 99.2%
   * - ``FIGURE symbol_cycles``
     - 16,293
     - 16,297

The draw follows each expression's text, so it changed with the RTL. The
two survivors are mutant 0, the reset of stage 13 of the pass's lane valid
bits, proved equal at the ports by ``lane_reset``, and mutant 2, bit 6 of
the level-held prediction in the lower compare of its saturation, proved by
``level_held_compare``. Survivor 9 of release 1.0 (``index_zero_idle``) is
not drawn from the new RTL, and its proof is kept and still passes.

Surviving mutants of the acquisition change
-------------------------------------------

This section is release 1.0's record.

The mutation run of the sign-off command in CI (26 of 30 general mutants
caught) left four survivors, and a run on the same RTL draws the same four.
With ``fade`` and ``saturation`` in ``+test=cases`` the run catches 27 of 30
general mutants and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - survivor
     - fault
     - outcome
   * - 0
     - the reset of stage 13 of the pass's lane valid bits (``amdem_pass.sv``)
     - proved equal at the ports (``lane_reset``)
   * - 3
     - bit 6 of the level-held prediction inverted in the lower compare of its 16-bit saturation (``amdem_acquisition.sv``)
     - proved equal at the ports (``level_held_compare``)
   * - 9
     - ``pass_index_zero`` cleared instead of held while the engine is idle (``amdem_engine.sv``)
     - proved equal at the ports (``index_zero_idle``)
   * - 13
     - the canceller's ``analog_left`` held at 1
     - caught by ``fade``

Survivor 13 shows only when a later symbol's last pass has an exponent under
the analog carrier's and the next symbol has blanked samples, which is what
``fade`` provides. The other three are explained under Faults that cannot be
seen at the pins, and proved under Mutant equivalence proofs.

Survivor 3 lies in the branch where the level alone passes 16 bits, which
``overscaled`` and ``saturation`` reach. It was once taken for a bit of the
slope-alone branch, but that branch cannot be reached by any input (see
Slope-alone branch), so no case is written for it. The mutated compare looks
only at bits 19:15 of its input, and ``level_held_compare`` proves the block
unchanged. A scratch copy of the RTL with the survivor's edit passed all 11
bench runs. With bit 15 in place of bit 6 the copy failed ``+test=cases`` at
the first beat of ``overscaled``, so the bench does check this branch.
``saturation`` reaches the branch where both pass, on both sides, and checks
the slope's own saturation, which was seen to fail with the slope wrapping at
16 bits.

The run below was made with its own output folder after the proofs were
added (``signoff run signoff/drayton_amdem.toml --only
bench,coverage,mutants --out build/mutants_h -j 4``, 455 s)::

   PASS  bench        15 of 15 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 453 s

It caught 27 of 30 general mutants (one more proved equivalent by the
command) and 20 of 20 in control logic, and the three survivors are 0, 3 and
9 as before. The bench cannot see them, so they stay survivors of the
command's check. Coverage still lists the slope-alone branch as uncovered.

The carry-save threshold tests and the parallel saturation cases of the
acquisition's stages 3 and 4 were compared with the plain formulas on 3
million random inputs, with saturations and exact threshold hits among
them, by a script that is not kept in the repository. The bench and the
pass unit test are the checks that remain.
