Units
=====

The RTL is flat at the top level ``drayton_amdem`` and has one module per file
in ``rtl/``. Every unit runs on ``clk`` except the APB slave. ``rst_n`` below
means the synchronized core reset. Datapath registers carry no reset.

Module list
-----------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``drayton_amdem``
     - top: reset synchronizers, units, scan ports (``scan_out`` tied 0)
   * - ``amdem_ingest``
     - pin registers, tag check, sync flags, 16-entry FIFO with a clock gate per entry
   * - ``amdem_blanker``
     - threshold read-modify-write with forwarding, envelope, running mean, ring and mask writes, symbol completion
   * - ``amdem_ring_store``
     - ring0..2 and mask wrappers, write and read ports, ingest priority
   * - ``amdem_scheduler``
     - queue of completed symbols with a clock gate per entry, ages, owed zero symbols per channel with a clock gate per count, iteration cut, drops, estimate-valid flags and retry counts set by the lock test
   * - ``amdem_engine``
     - phase sequencer, bank wrappers and their port multiplexers, shared multiplier
   * - ``amdem_loader``
     - ring and mask reads for a window, bank writes in bit-reversed order, window mask register, clock gates for the mask buffers, the held sample and the write registers
   * - ``amdem_transform``
     - butterfly addressing, forward (decimation in time) and inverse (decimation in frequency), block floating point
   * - ``amdem_cmul``
     - 16 by 17-bit complex multiply, exactly two register stages
   * - ``amdem_twiddle``
     - quarter-wave table and twiddle selection
   * - ``amdem_pass``
     - carrier order of a pass, spectrum and estimate wrappers, lock test
   * - ``amdem_acquisition``
     - a channel's estimates whenever it acquires: exponents, pilot seeds, the pair signs of the tertiary pairs, and the data seeds extrapolated outward from the pilots, on the shared multiplier, the equalizer's squarers and the canceller's alignment
   * - ``amdem_canceller``
     - combination of the stored and rebuilt spectra, alignment of each carrier to its estimate's exponent, rebuild input
   * - ``amdem_equalizer``
     - channel power, the +1 pilot's power, decisions times estimate at ``eH`` for the rebuild input, error power, estimate and noise update, estimate write word and bit mask
   * - ``amdem_demapper``
     - decisions and LLRs with CSI and blanked-fraction weights, one axis a cycle
   * - ``amdem_llr_out``
     - beat FIFO with a clock gate per entry, output register
   * - ``amdem_apb_slave``
     - APB3 in ``pclk``, holding registers, request and acknowledge, synchronizer of the core's reset state
   * - ``amdem_regfile``
     - core side of the handshake, registers and counters
   * - ``amdem_metal_revision``
     - the metal revision field of ``ID``, eight pairs of tie cells with each bit's net on one cell of its pair
   * - ``amdem_sram_*``
     - macro wrappers (read data in the third cycle after ``read_en``)
   * - ``amdem_clock_gate``, ``amdem_sync2``, ``amdem_reset_sync``
     - cell wrappers

Memory wrappers
---------------

A wrapper registers every macro input. A request in cycle ``t`` reaches the
macro's pins at the edge that ends ``t``, the macro is clocked at the end of
``t + 1``, and ``read_data`` holds the word from cycle ``t + 3`` until the
next read's word replaces it. The two-port bank reads on port A and writes on
port B.

Internal ports
--------------

Blanker to ring store: ``ring_write_en``, ``ring_write_chan[4:0]``,
``ring_write_pointer[8:0]``, ``ring_write_sample[31:0]`` (Q in 31:16, I in
15:0), and ``mask_write_en``, ``mask_write_chan``, ``mask_write_pointer``,
``mask_write_bit``. A write is always accepted.

Loader to ring store: ``ring_read_valid``, ``ring_read_ready``,
``ring_read_chan[4:0]``, ``ring_read_word[7:0]`` (pointer bits 8:1). The
request moves when both are high, and the 64-bit word (even pointer in bits
31:0) appears on ``ring_read_data`` with ``ring_read_data_valid`` three
cycles later. The mask port is alike, with ``mask_read_word[3:0]`` (pointer
bits 8:5) and 32-bit ``mask_read_data``. A read is refused in a cycle in which
the blanker writes the same macro.

Blanker to scheduler: ``symbol_push``, ``symbol_chan[4:0]``,
``symbol_start[8:0]``, ``symbol_blanked[8:0]``, ``symbol_restarted`` (the
running mean restarted during the symbol). The queue entry keeps
``symbol_restarted``, and its job is offered with ``job_first``.

Scheduler to engine: ``job_valid``, ``job_ready``, ``job_chan[4:0]``,
``job_start[8:0]``, ``job_blanked[8:0]``, ``job_iterations[2:0]``,
``job_zero`` (send zeros), ``job_first`` (acquire the estimates). The engine
samples ``ITERATIONS``-independent register values (``Z_SHIFT``,
``LLR_SHIFT``, ``GROUP_SHIFT``) when the job moves. ``job_done`` pulses when
the job's last beat has entered the output FIFO.

Engine to scheduler: ``estimate_judged`` pulses at the end of a job's last
pass when it updated the estimates, with ``pilots_lost``, ``data_lost`` and
``above_noise`` from the lock test (signal-processing page, Estimate update). The scheduler
applies them to the channel of the job it dispatched last, since the engine
takes one job at a time. The pulse comes two cycles before the engine can
take its next job, so that job's ``job_first`` already follows it.

Engine to pass: ``pass_start`` (pulse), ``pass_done`` (pulse), and, held for
the pass, ``pass_chan``, ``pass_first_symbol``, ``pass_index_zero``,
``pass_last``, ``pass_zero``, ``pass_blanked``, ``pass_bank_exponent[7:0]``
(signed: ``eS`` for pass 0, else ``ei + ef - 8``), ``z_shift``, ``llr_shift``,
``group_shift``. The pass returns ``pass_rebuild_peak[15:0]`` with
``pass_done``, and ``pass_judged``, ``pass_pilots_lost`` and
``pass_data_lost`` for the engine's ``estimate_judged``, ``pilots_lost`` and
``data_lost``. It reads and writes the banks by natural bin index through
``pass_bank_read_en``, ``pass_bank_read_bin[7:0]``, ``bank_read_data[31:0]``
(three cycles later) and ``pass_bank_write_en``, ``pass_bank_write_bin``,
``pass_bank_write_data``. It uses the shared multiplier through
``pass_mul_a`` (16+16), ``pass_mul_b`` (17+17) and ``mul_product`` (34+34,
two cycles later).

Scan enable. Every unit with a clock gate has a ``scan_en`` input, driven
from the top-level port, for its gates' test enable. Release 1.1 added the
port to ``amdem_ingest``, ``amdem_scheduler`` and ``amdem_loader``.

.. list-table::
   :header-rows: 1

   * - module
     - ``scan_en`` from
     - gates
   * - ``amdem_ingest``
     - top (added in release 1.1)
     - 16 sample FIFO entries
   * - ``amdem_scheduler``
     - top (added in release 1.1)
     - 32 queue entries, ``CHANNELS`` owed counts
   * - ``amdem_loader``
     - ``amdem_engine`` (added in release 1.1)
     - 2 mask buffers, the held sample, the bank write registers with the window mask
   * - ``amdem_blanker``
     - top
     - unit gate
   * - ``amdem_engine``
     - top
     - shared multiplier
   * - ``amdem_transform``
     - ``amdem_engine``
     - unit gate
   * - ``amdem_pass``
     - ``amdem_engine``
     - datapath gate
   * - ``amdem_llr_out``
     - ``amdem_pass``
     - 10 FIFO entries

Bank mapping. Transform point ``x`` (0..255) lives in bank ``parity(x)`` at
word ``x[7:1]``. Word bit 7 (the second transform slot) is held at 0, since
one transform is in flight at a time. A butterfly's two points differ in one
bit and so always lie in different banks.

Turnaround. From the edge that clocks a bank read into the macro to the edge
that clocks the write of its result is at most 8 cycles. With the wrapper
timing above, capture, two multiplier stages, add and subtract, and scale and
round, it is 7.

Word layouts
------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - bank and spectrum point
     - real 15:0, imaginary 31:16
   * - ring word
     - sample at the even pointer in 31:0 (Q in 31:16, I in 15:0), odd pointer in 63:32
   * - mask word
     - bit ``i`` is pointer ``{word, i}``
   * - estimate word 0
     - H0 real 19:0, H0 imaginary 39:20, N0 47:40, eH 53:48, eD 59:54, age 63:60
   * - estimate words 1 to 81
     - Hp real 11:0, Hp imaginary 23:12, Hm real 35:24, Hm imaginary 47:36, Np 55:48, Nm 63:56

The estimate address is ``82 * channel + j``.

Implementation notes
--------------------

* The mask is applied as the inverse transform writes its last stage, and the
  masked peak is taken there. Every inverse is followed by a masked forward
  transform, so the result equals masking at the forward transform's first
  read.
* A pass issues carriers in two-cycle slots (a single carrier and an idle
  cycle, or ``+k`` then ``-k``). Estimate reads fall in even cycles and their
  writes in odd ones, so the single-port estimate memory never sees both in
  one cycle. The bank write port writes every cycle, carrier results when
  they arrive and zeros for the 103 empty bins in between. A rebuilding pass
  takes 258 cycles, set by the 256 writes, and a last pass 237, set by the
  lanes draining.
* The scheduler counts owed zero symbols in 10 bits per channel. The counts
  share one read port and one incrementer, and each sits behind its own
  clock gate, so the bank costs its 240 flip-flops, 24 clock gates, a 24-way
  read multiplexer and one adder, rather than an incrementer and a load
  enable in every channel. A completing symbol takes the port in its cycle. In every other cycle the
  drain visits the next channel and, when the queue has room, moves one of
  its owed symbols into the queue, where a flag beside the entry makes the
  dispatch drop it.
* The APB slave samples the synchronized core reset as the data of a
  two-flop synchronizer whose reset is tied inactive. Every ``pclk``
  register takes the core state from its output alone, so the request,
  response and holding registers always agree on it.
* The LLR FIFO has 10 entries, and a slot with a beat is issued only while
  fewer than 10 entries are reserved. The specification's cycle budget shows
  that this never holds back a slot while ``llr_ready`` is high.
* A primary carrier's estimate word also holds the carrier of opposite sign,
  which the pass updates in another slot. Its write therefore goes through
  the estimate macro's bit mask (``Hp`` and ``Np`` for ``+k``, ``Hm`` and
  ``Nm`` for ``-k``), and the equalizer carries only bin 0's four fraction
  bits on each axis from the read to the write. Pair carriers, bin 0 and the
  acquisition write whole words.
* Pass 0 of a symbol that acquires starts with the acquisition, which
  holds the prestep for 313 cycles and writes the empty bins' zeros in the
  meantime. The pass then takes 550 cycles, whether it rebuilds or is the
  last.
* The lock test takes the pilot pair's combination from the equalizer at
  stage 10 of the pilots' slot, subtracts the pair's power there and
  compares the magnitude with the +1 pilot's power in the next cycle. It
  sums ``err`` at stage 19 of the update pass in one register, in lane
  order: the minus side from -81 to -57, the two pilots, the 50 secondary
  carriers and the plus side from +57 to +81. Each primary side and the
  secondary sum are compared with their limits in the cycle after their
  last carrier. The sums' bit lengths are registered, and each is judged
  against the pilots' length a cycle later (the minus side once the pilots
  are in), so ``above_noise`` is ready two cycles after carrier +81, before
  ``pass_done``. The +1 pilot's power is registered by the equalizer at stage 8
  of the pilots' slot, and it also sets the limits of the tertiary carriers
  and of the pilots at stage 19.
* The equalizer's pair combination holds a pair while its lead is at stage
  10, and its ``z_plus`` register then holds the minus carrier's ``z(-)``.
  The pair signs and the pair's turn formed from these registers run in
  lanes of their own to stage 18, where the lead takes them and its minus
  carrier, a cycle behind, takes them from stage 19. The turn lane carries
  the sign of ``m`` for the lead and whether the pair has a turn. At stage
  18 the error power's sum is compared with ``P1 >> 7``, and a tertiary
  carrier at or above it takes the step ``H (sr + j m)`` in place of
  ``E conj(D)``. Stage 19 rounds it by 5, or by 7 where the pair has a turn,
  and rounds a carrier's own step by 4.
* The common turn is taken once a pass, while the +1 pilot's lead is at
  stage 9: ``z_plus`` then holds the pilot's ``z`` and the equalizer's
  ``pilot_power`` its ``P1``, so two flops keep whether ``|zi|`` reaches
  ``P1 >> 5`` and the sign of ``zi``. At stage 18 every tertiary carrier forms
  ``rnd(j m H, 7)`` from its estimate as read and adds it to its step moved
  up by the step's shift (4, 5 or 7), which adds it to the rounded step
  exactly. The pilot comes before the first tertiary carrier in every pass.
* The primary carrier test keeps, at stage 19 of every pass, the largest
  new noise value of the primary carriers that it judges, saturated at
  ``2**17``, and 0 where none was judged. Carrier -81, the pass's first
  primary carrier, reloads it, so no value of an earlier pass, job or
  power-up reaches a result. A carrier is judged in every pass but an
  acquiring one where the sign of its ``err - n`` is not negative. In the
  cycle after carrier 81 leaves stage 19 of the update pass, the peak is
  compared with the pass's own ``P1 >> 7``, captured from the +1 pilot at
  stage 8 after carriers -81 to -57, and the result is kept a cycle, until
  the plus side's far-above result is known. A peak above ``P1 >> 7`` then
  sets the data carriers lost where the channel is settled (its age,
  captured from bits 63:60 of the bin 0 word with the exponents before
  pass 0, is at its limit of 15) or where the minus side's, the secondary
  carriers' or the plus side's errors stand far above the pilots' noise.
  The bin 0 word is written back with the age plus one, held at 15.
* The continuity test takes the octant of each new estimate at stage 21 and
  keeps the last four octants of each side, so each carrier is compared with
  the one four places before it on its side. The minus side's primary
  carriers come first, from -81 inward, so the octants of -57 to -60 are
  kept and compared with -49 to -52 when those come. A jump sets the data
  carriers lost and ``above_noise``, also after carrier +81, before
  ``pass_done``.

Pass stages
-----------

A slot is issued at lane stage 0 and its carriers move one stage a cycle.
The control lanes (``lane_valid``, ``lane_lead``, the carrier group and
``lane_bin``) run through 24 stages, 0 to 23. Release 1.1 added two stages
for the one-axis demapper. Every stage from the decisions on moved by 2,
except the beat's push, which stays at 17:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - work
   * - 0
     - 0
     - bank read, spectrum read (passes after pass 0), estimate read of a lead carrier in an even cycle
   * - 3
     - 3
     - read data arrive, estimate word selected, spectrum written (pass 0)
   * - 4
     - 4
     - noise code for the CSI weight
   * - 5
     - 5
     - alignment of the carrier to its estimate's exponent
   * - 6 to 10
     - 6 to 10
     - products and powers, pair combining at 9
   * - 10
     - 10
     - combined spectrum and power to the demapper, real axis first
   * - 12
     - 12
     - carrier group for the decision thresholds
   * - 15
     - 13
     - both decisions to the equalizer, decisions times estimate
   * - 16
     - 14
     - rebuild value selected by carrier group
   * - 17
     - 15
     - rebuild input written to the bank
   * - 17
     - 16 and 17
     - beat packed and pushed into the LLR FIFO (packed at 16 and pushed from its register at 17 in release 1.0)
   * - 19
     - 17
     - estimate and noise update
   * - 22
     - 20
     - write word and bit mask assembled
   * - 23
     - 21
     - estimate write of a lead carrier in an odd cycle (last pass only)

Estimate reads fall in even cycles and writes 23 cycles later in odd ones, so
the single port never sees both in one cycle. One added stage would have
broken that, which is why the demapper takes two.

Demapper
--------

A slot brings at most one carrier or combined pair every two cycles, so the
demapper has one datapath for both axes: one normalizer, one weighting
multiplier and three LLR shifters. The real axis goes through with the
carrier and the imaginary axis one cycle behind it. ``carrier_lead`` marks a
carrier at stage 10, and registers that serve both axes (the decision
thresholds, the weighted power and the LLR shift) hold for the imaginary
axis's cycle. By the carrier's stage, each axis registers at the end of the
stage:

.. list-table::
   :header-rows: 1

   * - stage
     - real axis
     - imaginary axis
   * - 10
     - normalized
     - held
   * - 11
     - magnitude, sign and weighted value; decision thresholds
     - normalized
   * - 12
     - decision; first LLR, weighted magnitude and weighted power
     - magnitude, sign and weighted value
   * - 13
     - second LLR and the third's difference
     - decision; first LLR and weighted magnitude
   * - 14
     - third LLR; both decisions registered for stage 15
     - second LLR and the third's difference
   * - 15
     - shifted by the LLR shift
     - third LLR
   * - 16
     - rounded and held
     - shifted
   * - 17
     -
     - rounded, and the beat is packed with the held real LLRs and pushed

Acquisition
-----------

The acquisition reads bins +1 and -1 in its cycles 1 and 2, reads bin 0 in
cycle 4, finds ``m`` from the pilots in cycle 6, writes word 0 in cycle 7
straight from the bank's read data and word 1 in cycle 8. It then takes one
carrier of each side per step of four cycles, 75 steps in all. The plus
carrier of step ``n`` enters the chain in cycle ``4n + 13`` and the minus
carrier one cycle later, and each runs through four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - seed ``sat(P, 12)`` from its register, straight to the shared multiplier and the squarers
   * - 2
     - the odd multiples of ``Sa`` and the multiples 1, 9, 25 and 49 of ``H``, while the multiplier forms ``Sa conj(H)`` and the squarers ``|H|**2``
   * - 3
     - decision on each axis, ``X`` summed from the selected multiples, and ``k T`` and ``P + k T`` for the side's next carrier
   * - 4
     - rounding, the new slope, and the next prediction ``P`` and seed, registered for the side's next step

A step's loop closes in exactly four cycles, because stage 4 writes the
registers that stage 1 reads in the next cycle. Step 0 takes its prediction
and seed from the pilots in cycles 12 and 13. The level is not kept apart, since
it enters only the next prediction. ``k`` is 1, except for the first carrier
after a gap, where it is 2 (carrier 28) or 5 (carrier 57).

Stage 4 has no time to saturate the new level and slope before it adds them,
so it sums the next prediction for each case in parallel (neither saturated,
level only, slope only, both) and selects one with the two overflow flags. A
correction has the sign of ``X``, so level and slope can leave the 16-bit
range only on that side, and the limit that replaces them follows from the
sign of ``X`` alone. Stage 3 reduces its threshold tests and ``X`` with
carry-save rows and finishes each with a log-depth carry, because the ripple
carry that synthesis gives a plain sum leaves no room for the decision and
``X`` in one cycle. Every strobe of the sequence is decoded from the next
count and registered, so no comparison of the count reaches the datapath or
the memories.

The acquisition owns three shared units while the pass holds its prestep,
since no carrier is in the lanes then:

* the shared multiplier, with ``a = Si + j Sr`` and ``b = H``, so its real
  part is ``Im(Sa conj(H))`` and its imaginary part ``Re(Sa conj(H))``, and
  no operand is negated. Both products fit 29 bits.
* the equalizer's squarers, fed with the seed in stage 1. Their sum is
  registered at the end of stage 2.
* the canceller's alignment, which aligns the bank's read data two cycles
  after it arrives. Pass 0 adds no rebuilt spectrum, so this is
  ``align(S, eS, e(k))``. A left shift is capped at 17 there, which
  saturates every nonzero 16-bit value as the full shift would.

The bank reads of step ``n`` therefore go out in cycles ``4n + 7`` and
``4n + 8``, and ``Sa`` reaches the multiplier in stage 1. Word ``k`` of step
``n`` is written in cycle ``4n + 15``, once both seeds are known.

A tertiary step takes no decision of its own carriers. Its pair signs come
from the two chain products of the step, which return in ``4n + 15`` and
``4n + 16``. The equalizer's pair combination, which the acquisition forces
on, takes the second product negated while the acquisition runs and
registers the two sums swapped, so at the end of ``4n + 16`` it holds
``zr = Re(z+) - Re(z-)``, ``zi = Im(z+) + Im(z-)`` and the power sum ``Q``,
as it does for a pair in a pass. The equalizer forms ``|zr| + |zi| - 2Q``
and ``zi dr - zr di`` from these registers, and the acquisition registers
their signs in cycle ``4n + 17``, which step ``n + 1`` reads from
its stage 3 (``4n + 19`` and ``4n + 20``). There stage 2 holds the seed in
place of ``Sa`` and no energy, and the decision is ``(sr, -si)`` on the plus
side and ``(sr, si)`` on the minus side, so the X formation of the other
groups gives that side's turn of its seed. Step 0 has no pair before it
and leaves both chains at their prediction.

The pass's estimate reads start only after the acquisition ends, so the
single port never meets a read and a write together.
