Design review
=============

The plan was reviewed against the requirements before design work, by reading
and arithmetic, with each finding worked through a concrete case. The table
keeps each finding, its fix in the specification, and the test or run that
covers it. Rows R13 to R17 come from a second reading of the plan, and rows
R18 to R21 from a review of the floorplan after the outline was recomputed,
made by reading and by read-only queries of the placed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - bank1 at (2250, 1800) overlapped the estimate macro, bank0 sat 56 um below the estimate's pin edge, ring1 and the estimate stood 19.5 um apart
     - serious
     - macros moved apart, at least 30 um. With the outline recomputed for 52% the banks stand 205 um east of the estimate macro, so the traffic from the north edge no longer crowds that gap (the floorplan page has the places)
     - floorplan check in CI, ``signoff`` macros on the placed design
   * - R2
     - 24 samples on consecutive cycles against a blanker that takes one every two cycles and an 8-entry FIFO, and forwarding only the last written state
     - serious
     - at most 24 samples in any 48 cycles, 16-entry FIFO, overflow counted, forwarding from every in-flight update
     - bench run ``burst`` (at the limit and beyond), blanker unit test
   * - R3
     - a sample tagged 27 writes other channels' words
     - serious
     - tags of ``CHANNELS`` or more dropped and counted
     - bench run ``tags``
   * - R4
     - four products per carrier on the shared multiplier make a pass of about 335 cycles
     - serious
     - one product per carrier, own squarers, shift-and-add for decisions times estimate
     - ``FIGURE symbol_cycles`` in the workload run against 16,500
   * - R5
     - the block exponent changes between two symbols of a channel and the stored estimates meet a spectrum at twice their scale
     - serious
     - one estimate exponent per channel, each symbol's spectrum aligned to it
     - reference model and bench case ``tracking`` (level step across the scaling threshold)
   * - R6
     - blanking spreads the analog carrier into every bin and no iteration removes it
     - serious
     - bin 0 estimated like a pilot and rebuilt in every iteration
     - model study ``model/study_bin0.py``, bench case ``impulses``
   * - R7
     - ``llr_ready`` registered before use loses and repeats beats
     - serious
     - ``llr_ready`` loads the output register and reads the FIFO directly
     - bench run with back-pressure, LLR output unit test
   * - R8
     - ``rst_n`` during a waiting APB request hangs the access and lands the write in reset registers
     - serious
     - core reset state synchronized into ``pclk`` on both edges (row F4), access ends with ``apb_pslverr``, waiting request dropped, ``rst_n`` at least four ``pclk`` periods, and the core performs only a request that it has seen low since it left reset (row F7)
     - bench run with ``rst_n`` in each cycle of a handshake, unit test ``tb_core_reset``
   * - R9
     - ``presetn`` clears address and data while the core's synchronizer still presents the request
     - serious
     - holding registers without reset, loaded only while request and acknowledge are low
     - bench run with ``presetn`` in each cycle of a handshake, APB unit test
   * - R10
     - after ``rst_n`` a channel continues stale SRAM state and sends beats for a symbol that never arrived
     - serious
     - per-channel sync flag, fresh blanker state at ``smp_start``, estimates seeded on the first symbol
     - bench resets in mid-traffic and from a random start, four-state simulation
   * - R11
     - about 1,150 macro input endpoints need hold buffers against the 8% limit and revision B's 4%
     - minor
     - macro clock pins about 0.7 ns early, bit masks tied high on whole-word macros, hold repaired with a 30 ps margin
     - hold-buffer share script and sign-off hold at every corner in both modes: release 1.0 0.68% (revision A) and
       0.69% (revision B), release 1.1 1.15% and 1.17%, hold met in every release run (run records "Revision A
       release build", "Revision B", "Release 1.1 revision A", "Release 1.1 revision B")
   * - R12
     - the 2048x64 read path has 1.49 ns, not 1.8, and the 512x32 read was missing
     - minor
     - budget corrected, each macro behind the same clock gate as its capture registers, or with them on the free clock
     - placed slow-corner timing of every macro read path
   * - R13
     - blanker and equalizer both write the threshold word with masks tied high, so each can restore the other's stale fields
     - serious
     - the exponent moved to the bin 0 estimate word, so each memory has one writer
     - bench case ``tracking`` (a channel's samples keep arriving while its symbol is equalized)
   * - R14
     - the first symbol has no valid decisions for loading data-carrier estimates, and a rotated channel locks 64-QAM at a wrong quadrant
     - serious
     - before pass 0 of a channel's first symbol, each side's data carriers are acquired outward from the pilots: a level-and-slope chain, held at the pilots' level, predicts each carrier's seed, the carrier is decided on that seed and the chain corrected (313 cycles). Since the repairs of row F3 any symbol whose channel's lock test failed acquires again, and a symbol with blanked samples does not complete an acquisition. The channel is bounded to a phase turn of 2.5 degrees per carrier and 10 degrees for a lone primary carrier. A carrier turned alone by a quarter turn locks one grid position off, since no decision can tell it from a carrier with other data. That case lies outside the bounds, which are not taken modulo a quarter turn, and no channel within the delay bound produces it
     - model study ``model/study_acquisition.py`` (flat, slope and single pass, quarter fails and is the listed miss ``study-acquisition``), the bounds study ``model/study_acquisition_bounds.py`` (100 symbols, no lock inside the bounds), every bench case's first symbols, the pass unit test
   * - R15
     - an output register that loads only on ``llr_ready`` deadlocks against a receiver that raises ready after valid
     - serious
     - the output register loads when ``!llr_valid || llr_ready``
     - bench run with ready raised only after valid, LLR output unit test
   * - R16
     - a dropped symbol shifts every later symbol of its channel in the deinterleaver
     - serious
     - a dropped symbol still sends its 100 beats, with zero LLRs, in order, and so does a symbol that completes behind a held link (row F1)
     - scheduler unit tests of the drop rule and of the held link, bench cases ``hold_24``, ``hold_16`` and ``owed_limit``
   * - R17
     - 12-bit estimates with one shared exponent cannot hold both the analog carrier and the weakest data carriers; with bin 0 in its own word, the data carriers still took the analog carrier's block exponent, and a tertiary carrier 55 dB under it held 12 to 23 LSB and was 11 to 18% off after 20 symbols
     - serious
     - the data carriers have their own exponent, set by the pilots, and each group is held at the pilots' level through ``GROUP_SHIFT``. Bin 0 keeps its exponent in a 20+20-bit word with 4 bits below its unit, and the rebuild input is formed at that exponent
     - model study ``model/study_precision.py`` at 40 to 55 dB (3.2 to 4.9% rms in every row), every bench case
   * - R18
     - the recomputed outline leaves two rows between bank0's south keep-out and the notch's top edge; eight of bank0's capture registers were placed there and route 250 to 734 um round the macro to its north-facing pins
     - minor
     - a keep-out that would leave under 20 um of rows against the core's edge runs on to the edge (also along the north and south macro rows)
     - next placement run and the floorplan check
   * - R19
     - the spectrum store faced north while the canceller that reads it was placed south of it, so its 32 capture registers and 5 drivers route round the 417 um macro (13.95 mm of wire against 6.56)
     - minor
     - the spectrum store turned to N, pins south toward the canceller
     - next placement run and the floorplan check
   * - R20
     - bank1 splits the demapper (869 cells above it, 804 between the banks, 42 nets round it), and the multiplier was placed 1.6 mm from the bank pins where the worst path ends
     - minor
     - fixed without regions: both banks stand against the east edge and bank1 against the north edge, so no cell can be placed above or beside a bank, and the LLR pins sit in the gap west of bank1. The global-route estimate of the placement went from 118 overflows to none and its worst setup slack from +0.139 to +0.35 ns. The multiplier is not fenced. Its registers were placed about 1 mm from bank0's pins and the worst path still meets timing
     - run record "routed pass"
   * - R21
     - with the 5% derate the early macro clock's help to hold is 0.95 D - 1.05 (D - 0.7), at most 0.665 ns for a register branch delay D of 0.7 ns, against a worst macro-input hold of -0.669 ns at the slow corner with ideal clocks (3 inputs fail at best, 72 at D = 1.5 ns)
     - minor
     - fixed by accepting delay cells: the macros lead by 0.72 ns at the slow corner and 0.33 ns at the fast one, and hold repair at the clock tree, at global route and in the routed-layout ECO adds 515 hold buffers in all (0.67% of cell area). The sign-off hold checks pass in both modes at every corner after the ECO
     - run record "routed pass", sign-off slack check

Release 1.1
-----------

Release 1.1 takes candidates 1, 3 and 4 of the record "Cell count study"
into the RTL: clock gates in place of load enables in four storage arrays,
the estimate macro written through its bit mask on primary carriers, and a
demapper that takes one axis a cycle with two more lane stages in the pass.
All three are bit-exact. Outline, pins, pin order, macro places, grid and
feed points stay release 1.0's, and both revisions are laid out again. The
plan for the change was reviewed by reading, against the requirements, the
plan and the records of release 1.0. The rows below keep its findings in the
form of the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - the record ``runs/signoff.csv`` holds release 1.0's counts exactly and its other figures within 2%, while release 1.1 changes cells, area, power, endpoints and revision B's changed cells. The first clean release runs therefore end ``SIGNOFF FAIL`` on ``record``, and renewing the record inside ``make signoff`` would make the check compare the layout with itself
     - serious
     - the first release runs at a commit may fail on ``record`` alone. The record is renewed by its own target (``make signoff-record``) on those layouts and committed with the run records. A clean-checkout ``make signoff`` at that commit must then pass for both revisions, and that commit is the release
     - the first release runs (release 1.1's first build) failed on ``record`` alone, and the record was renewed by ``make signoff-record``. The clean-checkout ``make signoff`` of commit a387ec4 then ended ``SIGNOFF PASS`` for both revisions, ``record`` passing on 14 and 15 figures, and a387ec4 is release 1.1 (run record "Release 1.1 release run")
   * - P2
     - a storage gate fires ahead of its flops by its own delay and a leaf buffer, about 0.5 to 0.9 ns at the slow corner, while placement times with ideal clocks. The sample FIFO's entry enable comes through the 24-way lookup of the channel's sync flag and the blanker's pop, so it can pass at placement and fail after the tree
     - serious
     - each new gate's enable is timed from placement on with that lead modelled, and an enable that fails is driven from a register. The worst enable paths are reported again with propagated clocks after the tree
     - ``make gate-enables`` after placement (in CI) and ``make clock-report`` after the tree: release 1.1's first build met every enable, least slack 4.304 ns placed with the modelled lead and 3.994 ns after the tree, 3.889 ns on the final layout; no enable needed a register (run record "Release 1.1 revision A")
   * - P3
     - revision B holds every net to 0.8 ns, clock nets included, and keeps the tree untouched, while revision A builds its tree to 1.2 ns. A new gate whose output carries more than about 125 fF reaches 0.8 ns at the slow corner, and revision B has no legal repair for it
     - serious
     - revision A's tree is built and repaired so that every clock-net pin stays under 0.72 ns at the slow corner, and this is shown before revision B runs
     - ``make clock-nets`` on revision A's final layout, part of ``make signoff``: 0.206 ns worst of 16,080 clock-net pins in release 1.1's first build, shown before revision B ran. On revision B the same
       pins reach 0.209 ns, and its release run passed the electrical check at 0.8 ns on every net (worst 0.720 ns, a
       data pin) with the tree unchanged (frozen check, run record "Release 1.1 revision B")
   * - P4
     - the locked bench never holds live data in a full sample FIFO. The rate rule keeps the backlog at 12 or fewer of 16, and ``burst`` checks only the overflow count, so an entry enable without the full term overwrites an accepted head sample and the bench still passes
     - serious
     - each gated array gets a unit test at its limits (full, push with and without pop at every pointer, against a queue model), written before its RTL and run in CI
     - ``make unit-arrays`` (``tests/unit/arrays/``), seen to fail on an enable without the full term in ``make unit-arrays-faults``
   * - P5
     - revision B's goal of 3,813 changed cells is 4% of release 1.0's 95,348 standard cells. The new revision A has about 7,900 fewer, so the goal would pass up to about 4.4% and disagree with the project's own count
     - serious
     - the bound is recomputed from the new revision A's standard cells (fill, taps and antenna diodes left out) and committed before revision B runs
     - bound recomputed from release 1.1's revision A (86,668 standard cells, 3,466) and committed before revision B ran; revision B's ``goals`` and ``scripts/revb_compare.py`` on the same layout
   * - P6
     - if the one-axis demapper pushed each beat a cycle or more later, a beat would hold its reservation longer, the 10-entry reservation could fill with ``llr_ready`` high and a beat slot would be lost about every 11, some 18 cycles per last pass (16,325 rather than 16,307 cycles per channel-symbol)
     - minor
     - the reservation depth was checked against the new push stage. The beat is packed without a register, so it is still pushed at lane stage 17 and 10 entries still cover a beat in every slot (specification, Cycle budget). No change of depth
     - ``FIGURE symbol_cycles`` of the locked bench: 16,297 on the release 1.1 RTL against 16,293 before, which is the two cycles of the last pass and two of the acquiring pass 0, with no credit stall
   * - P7
     - the plan allowed ``signoff/pending`` to hold listed misses in a ``--release`` run, which passes only with nothing open
     - minor
     - release 1.1 needs ``signoff/pending`` empty. A target that three attempts miss is listed, and release 1.1 is then not signed off
     - ``signoff/pending`` is empty at commit a387ec4, and both release runs there passed under ``--release`` with nothing pending (30 and 31 checks, run record "Release 1.1 release run")

No requirement was eased. The estimate macro's 64 mask inputs are driven
from registers from this release on, where they were tied high, so they join
the data inputs among the macro input hold endpoints of R11 and R21.

Release 1.2
-----------

Release 1.2 puts spare cells and a metal revision field into revision A's
base layers, lays both revisions out again, and then changes the event
counters by a metal-only ECO on both. The plan was reviewed by reading,
against the requirements, the plan, release 1.1's records and the sign-off
command's help. The rows below keep its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - a fix that kept only the clearing write's own event still lost every event between a host's read and its clearing write (13 to 14 ``clk`` cycles through the handshake, and 85 more per microsecond between the accesses with an event every cycle), and both behaviours would have read the same ``ID``
     - serious
     - a read of a counter returns its value and clears it in the same cycle, a write still clears, and the clearing cycle's event is kept, at saturation too. Bits 15:8 of ``ID`` are a metal revision field of tie-cell pairs, 1 in the base layers and 2 with the fix
     - ``make unit-regfile`` (base behaviour), ``make unit-regfile-fix`` (the patched RTL) and ``make unit-regfile-fix-fault`` (the fix's expectations fail on the base RTL), all in CI; the patched bench's register checks (``make counter-fix-bench``); ``equiv`` and ``rtl`` of both fixed layouts
   * - S2
     - with one ``a21o_1`` and one ``mux2_1`` per cluster and a 200 um grid, the counters' gates came from clusters up to 316 um away, and an ``a21o_1`` into a 400 um net rises in about 0.8 ns at the slow corner, past revision B's limit with no legal repair in metal
     - serious
     - stronger kinds in every cluster (``a21o_2``, ``mux2_2``, ``buf_4``), a lattice of 100 um over the control units, every control-unit cell within 100 um of a cluster (floorplan page, Spare cells)
     - ``make check`` on every placement; the fix script's slew check of the touched nets against 0.8 ns on revision B before its route is accepted; ``drayton_amdem_revb_counter_fix``'s sign-off
   * - S3
     - about 130 spare ``sdfrbp_1`` in the stitched and final netlists while the shift simulation had models of ``sdfrbpq`` and the clock gate only, so Icarus stopped on an unknown module; a spare ``sdfrbpq`` would have been taken by the stitching stage
     - serious
     - spare flops are ``sdfrbp_1``, and the shift simulation's models include it
     - ``make scan-shift`` in CI on the placed base with its spare flops, and in ``make signoff`` on every layout
   * - S4
     - the fix's ``[frozen]`` table listed the used spares under ``except``, but a reconnected spare changes only metal, no kept item reports it, and an exception that matches nothing fails, so both fixes would end ``SIGNOFF FAIL`` on correct layouts
     - serious
     - no ``except`` in the fixes' ``[frozen]`` tables
     - the ``frozen`` check of both fixes
   * - S5
     - revision B's stage stopped at 4% of every standard cell but fill, decap, antenna and tap cells, so with spares its guard passed a round that the goal (4% of the cells without spares) failed
     - minor
     - spares are left out of every count that revision B's bound uses, and given apart; a spare that revision B's stage moves, resizes or uses stops it
     - revision B's ``goals`` and ``scripts/revb_compare.py`` on the same layout
   * - S6
     - a fix that takes a spare flop onto the nearest leaf buffer finds it full (eight sinks, the kit's fanout limit), and the installed OpenROAD refuses to connect a pin of an untouchable instance (ODB-0369, seen when the spares stage first marked cells before tying them)
     - minor
     - a leaf with fewer than eight sinks and the 0.72 ns clock-pin limit checked again; the ECO script clears a spare's mark before it reconnects it, and restores it after
     - the counter fix needs no flop; the script's own log of every mark cleared and restored
   * - S7
     - four layouts in series take about 8 hours, and ``make -j`` without a cap would put about 40 threads on 15 cores
     - minor
     - ``make signoff`` runs up to three recipes side by side, as the dependencies allow, and every recipe that runs a tool on several threads first takes them from a pool of 14 (``scripts/threads.sh``)
     - the release run's record, with its wall time. Release 1.2's first release run (record "Release 1.2 release run") found the cap incomplete: it holds threads, not memory, and a release run of a fix (about 14 GB) was killed for want of memory beside a fix stage, another release run and two DRC runs; open

Repairs after release 1.2
-------------------------

Driving the block's ports against the requirements and the specification
found four faults that every legal input could reach: a symbol that
completes behind a long-held link gave no beat, the blanker locked up after
a small first sample or a station's onset, a channel's estimates were
acquired once after ``rst_n`` and never again, and the assertion of the core
reset reached the APB slave's registers without its synchronizer. Rows F1 to
F4 keep them. The repairs were then reviewed by reading the specification
pages alone, against the requirements, with each finding worked through a
concrete case. Rows F5 to F21 keep that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - 24 channels at the nominal workload, ``llr_ready`` held low for 6 ms: the 15 symbols that complete while 32 wait give no beat, and every later symbol of their channels lands one place early in the deinterleaver
     - serious
     - a symbol that finds the queue full, or whose channel owes symbols, is owed to its channel and sent as a zero symbol in the channel's order, up to 1,023 owed symbols a channel (Interface, Long hold)
     - scheduler unit test ``tb_scheduler_hold`` at 24 and 16 channels and its fault run without the owed path; bench cases ``hold_24``, ``hold_16`` and ``owed_limit``
   * - F2
     - a first sample of ``(0, 0)``, or noise before a station comes on the air, blanks every later sample of the channel until ``rst_n``
     - serious
     - 16 blanked samples in a row restart the running mean from the 16th (Signal processing, Blanker)
     - blanker unit test and its fault run without the restart, the front unit test's level steps, bench cases ``blank_start`` and ``blank_onset``, model check
   * - F3
     - an impulse in a channel's first symbol, a station coming on the air, analog audio over the tertiary carriers, a delay near the bound and level changes each leave 20 to 50% of the decisions wrong for good, since the estimates and exponents were acquired once
     - serious
     - a lock test after every judged symbol acquires the channel again, exponents included; a symbol with blanked samples does not complete an acquisition; the acquisition holds its chains on tertiary pairs under audio (Signal processing, Acquisition and Lock test)
     - bench cases ``acq_impulse``, ``acq_onset``, ``acq_audio``, ``acq_delay`` and ``acq_level`` with the data sent; model checks; acquisition, bounds and precision studies
   * - F4
     - ``rst_n`` falls a few hundred ps before the ``pclk`` edge that ends a write's setup phase: the response registers refuse the access while the request register takes it, and the write lands after the release
     - serious
     - the core reset state reaches every ``pclk`` register through one synchronizer on both edges; the crossing entry covers the synchronizer alone
     - unit test ``tb_core_reset`` with one cone delayed by 0.3 ns, and its fault run on a copy whose core-state synchronizer is cleared at once; sign-off ``crossings``
   * - F5
     - a locked station starts bass in bins +1 and -1; each pilot tested alone fails the lock test, and the channel acquires again from pilot seeds that carry the audio, 54 to 58% of its bits wrong from the fourth symbol
     - serious
     - the pilots' lock test takes the real part of their pair's combination, in which conjugate-symmetric audio cancels, and a pilot whose error reaches a third of it keeps its estimate and noise. An acquisition made while the bass lasts still seeds each pilot from its own bin and can fail; seeds in the analog carrier's frame would cost about 450 cells and 21 cycles, and the limit is stated instead (Signal processing, Acquisition)
     - model check "locked through bass on the pilots", acquisition study's bass runs; acquisition under bass open
   * - F6
     - a tertiary pair under programme audio keeps its estimate by the update limit while its noise estimate follows the audio, so every LLR of pairs 2 to 20 rounds to 0
     - serious
     - a carrier that the audio limit holds keeps its noise estimate as well
     - model check "tertiary LLRs kept under audio", the precision study's LLR-size bar (mean ``|LLR|`` of the pairs under audio 3.8 to 6.3, at least half of the quiet rows')
   * - F7
     - ``rst_n`` held its minimum length while ``pclk`` is stopped: the slave never sees the reset, a write whose setup phase ends at the first edge after ``pclk`` restarts is dropped with ``apb_pslverr``, and the core takes its request after the release
     - serious
     - the core performs a request only after it has seen the request line low since it left reset; a request already high then ends with an error acknowledge and is not performed
     - ``tb_core_reset`` with ``pclk`` stopped through ``rst_n`` and restarted at 240 offsets around the release (54 steps let the write through before), and its fault run without the release filter
   * - F8
     - a level rise of more than ``BLANK_MULT``/8 blanks 16 samples before the mean restarts; the symbol counts as blanked, skips its lock test and writes its update, so the next clean symbol is decided on the old estimates as well
     - minor
     - a restart of the running mean during a symbol marks its queue entry, and the symbol acquires
     - bench case ``acq_step`` (fails without the mark), the blanker unit test's per-symbol mark, model check of a 15 dB step
   * - F9
     - an impulse burst of 17 samples or more restarts the mean at the impulse's level, and the rest of the burst passes
     - minor
     - none beyond F8: bursts of up to 15 samples are blanked and rebuilt, and a longer one costs its own symbol (stated in Signal processing, Blanker)
     - blanker unit test's bursts of 15 and 16 samples, model check
   * - F10
     - with impulses in every window, each acquiring symbol is blanked and does not complete its acquisition
     - minor
     - none: an acquisition needs a window without a blanked sample, which takes 1.7 symbols on average at 100 impulses a second, 16 at 500 and 246 (1.4 s) at 1,000, as stated
     - acquisition bounds study
   * - F11
     - a correct weak station near the data test's threshold acquires at random, and each acquiring symbol weights its LLRs with the seed's noise code, up to 22 dB too confident
     - minor
     - none: the retry limit keeps acquisitions of such a station to 3.1 to 8.0% of its symbols (acquisition bounds study), and the primary carrier test judges a channel only once its acquisition is 15 symbols old; the specification states that a correct station fails its data test at 22 dB and below and its pilot test at no level down to 17 dB, and that an acquiring symbol's LLRs can be too confident; keeping the noise estimates across an acquisition needs a read of every estimate word, which the acquisition never makes
     - acquisition bounds study's lock-test report
   * - F12
     - a read that the core has taken when ``rst_n`` asserts might end with reset-state data and no error
     - minor
     - none needed: the read response register has no reset and is loaded when the core takes the read; the interface page says so
     - ``tb_apb``'s reset sweeps with reads, and its fault run that clears the register on reset
   * - F13
     - the first access allowed after a reset starts one ``pclk`` cycle too early when a synchronizer resolves late
     - minor
     - the first access after ``rst_n`` starts after the third ``pclk`` edge (Interface, Resets)
     - ``tb_core_reset``'s first-access check at the third edge
   * - F14
     - ``rst_n`` during a long hold contradicts "``llr_valid`` stays high until the beat moves" and "every completed symbol gives its beats"
     - minor
     - ``rst_n`` is stated as the exception to both, and the deinterleaver is reset with the block
     - interface page only
   * - F15
     - ``DROPPED_SYMBOLS`` counts lost and zero symbols alike, so a host cannot see a loss
     - minor
     - no counter added: a loss needs 1,023 symbol periods in a row with owed symbols (5.9 s), which the page states; a loss and a zero dispatch in one cycle are both counted
     - bench case ``owed_limit``
   * - F16
     - no width is stated for a queued symbol's age, and a wrapped age would demodulate an overwritten ring
     - minor
     - none needed in the RTL: ages saturate at 1,023 units, so such a symbol is sent as zeros; the page says so
     - scheduler unit test's saturated-age phase
   * - F17
     - whether a zero symbol loads ``SYMBOL_CYCLES``, and its saturation, were not stated where the counters are given
     - minor
     - stated: a zero symbol loads it, a last pass waiting for ``llr_ready`` counts the wait, and it saturates at 0xFFFF
     - interface page only
   * - F18
     - ``3 + 5n`` units under-reckon a symbol that acquires by up to 246 cycles
     - minor
     - none needed: only the window load reads a symbol's ring words and mask bits, and the 3 units of ``n = 0`` cover it with ``DEADLINE`` at most its reset value; the page states what the rule protects
     - bench run ``deadline``
   * - F19
     - the budget still gave the acquisition to first symbols only, the pass limit for an acquiring pass 0 was given twice (309 and 316 cycles), and the deadline was given as 442,275 cycles
     - minor
     - the budget counts the acquisition on every symbol (16,462 cycles), the pass limit (313 cycles) is given once, the deadline is 442,270 cycles
     - pass unit test's acquisition allowance, bench workload figure
   * - F20
     - no run filled the queue or reached the owed limit, and no case blanked 16 samples in a row
     - minor
     - bench cases ``hold_24``, ``hold_16``, ``owed_limit``, ``blank_start``, ``blank_onset``, the blanker unit test's bursts of 15 and 16 samples
     - the cases named
   * - F21
     - four rules stated twice and differently while the repairs stood in separate copies of the pages (the Blanker, the order across channels, a stopped ``pclk``, ``SYMBOLS`` and ``SYMBOL_CYCLES``)
     - minor
     - one copy of each in the merged pages
     - reading of the merged pages
   * - F22
     - a clean station with quiet programme audio: audio under a unit on an axis corrects the tertiary steps of the chains, and about one first symbol in eight acquires wrong
     - serious
     - the audio test holds both chains from half a unit of audio on an axis (Signal processing, Acquisition)
     - clean-stations study, model check of acquisitions under 0.6 to 0.9 units, pass unit test's half-unit jobs, bench case ``lock_four``
   * - F23
     - three wrong acquisitions in a row take a clean station for a noise-limited one, which then keeps its wrong estimates until ``rst_n``
     - serious
     - at the retry limit a symbol that read its estimates with errors far above the pilots' noise makes the next symbol acquire again (Signal processing, Estimate update and Acquisition)
     - bench case ``lock_retry``, scheduler unit test and its fault run, model checks, acquisition bounds study's re-acquisitions
   * - F24
     - one side's estimates turned by a quarter turn from the end of the tertiary carriers on pass the pilots' test and the primary data test, since the 16-QAM and 64-QAM grids map onto themselves
     - serious
     - the data test also fails when the secondary pairs' errors pass ``P1`` and stand far above the pilots' noise, which a side turned against the other gives
     - bench case ``lock_turn``, pass unit test's turned side, model check
   * - F25
     - under programme audio the chains hold their slope of 0 over every tertiary pair with audio, so a station whose delay passes about 1 sample acquires wrong on every try while the audio lasts
     - serious
     - every tertiary step corrects both chains from the signs of the previous pair's error in the pair combination, in which the audio cancels, and the audio test is gone (Signal processing, Acquisition)
     - bench case ``lock_delay``, acquisition and bounds studies under audio, pass unit test's pair-sign vectors and mutants, model checks of the pair signs and corrections
   * - F26
     - a locked station's tertiary estimates follow the part of the audio under the update's limit, and decisions made on them feed the update back, so wrong tertiary decisions grow over tens of symbols
     - serious
     - a tertiary estimate steps from its pair's signs instead of its own error, and the audio limit holds only its noise code (Signal processing, Estimate update)
     - bench case ``lock_drift``, tertiary drift study
   * - F27
     - both sides' estimates turned oppositely by a quarter turn from some carrier on keep the pair combinations and every grid, so the lock test passes and the channel keeps them for good
     - serious
     - the data carriers are also lost, far above the pilots' noise, when two new estimates four carriers apart along a side lie more than one octant apart (Signal processing, Estimate update)
     - pass unit test's continuity vectors and mutants, model checks of the octants and the continuity test
   * - F28
     - a locked station whose channel phase turns slowly decides tertiary pairs wrong under its audio, since the pair signs cannot see a turn common to both estimates of a pair and the audio leaks into the combination as the turn grows
     - serious
     - a tertiary carrier under ``P1 >> 7`` steps by its own error, and the others step by the pair's turn, the sign-sign correlation of the pair's error with ``conj(z(-k))``, where it has one; every tertiary estimate also turns by the +1 pilot's turn, one step of 1/128 radian where ``Im(Ya(+1) conj(H(+1)))`` reaches ``P1 >> 5``, since the pair's turn alone falls behind a channel turning at 0.4 degree a symbol or more (Signal processing, Estimate update)
     - bench cases ``lock_rotation`` and ``lock_turning`` (0.5 degree a symbol), tertiary drift study's turning stations up to 0.5 degree a symbol, pass unit test's off-channel pairs, turned pilots and mutants, model checks of the turn, the step and the common turn
   * - F29
     - near the delay bound the acquisition can seed one primary carrier next to the gap a grid position off, its own decisions then hold it there, and the lock test does not see a single carrier; about one clean station in 30,000 drawn at 1.35 to 1.8 samples keeps such a carrier wrong for hundreds of symbols
     - not serious
     - the data carriers are also lost when a primary carrier's new noise value passes ``P1 >> 7`` on a symbol after the acquiring one whose error reaches the noise value that it updates, where the channel's acquisition age has reached its limit of 15 symbols or the data carriers' errors stand far above the pilots' noise, so such a carrier fails the lock test on the symbol after the seeded one and the channel acquires again, with other data; the seeds next to the gap that an acquisition from a symbol with noise sets off the channel settle within the pilots' noise. The pass keeps its largest judged noise value, compares it with its own ``P1 >> 7`` after carrier 81 and takes the result with the far-above results a cycle later, and the channel's age is kept in the bin 0 estimate word (Signal processing, Estimate update)
     - bench cases ``lock_held`` (the station at 1.48 samples from power-up), ``lock_noise`` (four stations under white noise) and ``lock_own_power`` (a weak and a strong station alternating in single passes), ``make bench-init`` (the bench with every unreset flop at 1 or at random, and its fault run), pass unit test's crafted carrier jobs and mutants, model checks of a carrier held off the channel, of two draws of a station at 1.48 samples that release 1.7's rules held wrong and of both cases, white noise study

No target was eased. With the mends of F22 to F29 the flow's synthesis,
which maps carries with Yosys's own Brent-Kung tree, counts 63,963
logic cells against the setting of 64,000, at 16,301 cycles per
channel-symbol (16,500).
