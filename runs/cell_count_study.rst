Cell count study
================

The RTL of commit 185ee9f synthesizes flat to 69,806 cells without buffers
and ties (``make synth``, ORFS synthesis with ``ABC_AREA=1`` against the slow
Liberty), 5,806 over the specification's ceiling of 64,000. This record
measures where the cells go, lists the changes that would remove them, and
says which set brings the count under the ceiling. The RTL in the repository
was not changed, and every trial ran on a copy outside it.

Measurement
-----------

The breakdown comes from the flow's own synthesis with the hierarchy kept
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), so every unit is
mapped by the same ABC area script, Liberty and Kogge-Stone adder map as the
flat run. ``scripts/cell_breakdown.py`` runs it into ``build/cell_breakdown``
and counts each instance's cells from the netlist, as ``synth-count`` does
(``sg13g2_buf*``, ``sg13g2_dlygate*`` and ties left out). Flops are the
``sg13g2_*df*`` and latch cells, and area is the Liberty area of what is
counted::

   python3 scripts/cell_breakdown.py            # synthesizes, about 3 min
   python3 scripts/cell_breakdown.py --netlist NETLIST.v

The hierarchical total is 72,633 cells (10,659 flops), 2,827 cells (4.0%)
above the flat 69,806 (10,142 flops), because constants and unused outputs
are not carried across unit boundaries and ABC maps each unit alone. The
shares below are therefore slightly high in absolute terms, and every saving
that decides something was measured again by flat synthesis.

.. list-table:: Cells per unit, hierarchical synthesis
   :header-rows: 1

   * - unit
     - flops
     - logic
     - cells
     - area (um2)
   * - equalizer
     - 2,280
     - 11,125
     - 13,405
     - 213,363
   * - acquisition
     - 823
     - 9,091
     - 9,914
     - 123,848
   * - demapper
     - 907
     - 8,553
     - 9,460
     - 121,643
   * - complex multiplier
     - 264
     - 7,961
     - 8,225
     - 91,004
   * - scheduler
     - 1,152
     - 5,926
     - 7,078
     - 104,901
   * - transform (with twiddles)
     - 489
     - 3,648
     - 4,137
     - 55,224
   * - loader
     - 515
     - 2,916
     - 3,431
     - 49,446
   * - canceller
     - 343
     - 2,988
     - 3,331
     - 42,865
   * - ingest
     - 700
     - 2,403
     - 3,103
     - 55,239
   * - blanker (with threshold wrapper)
     - 655
     - 1,963
     - 2,618
     - 50,228
   * - LLR output
     - 553
     - 1,977
     - 2,530
     - 43,688
   * - regfile
     - 192
     - 1,118
     - 1,310
     - 19,305
   * - pass control lanes, sequencer and clock gate
     - 395
     - 800
     - 1,195
     - 27,581
   * - ring store (with ring and mask wrappers)
     - 734
     - 429
     - 1,163
     - 39,458
   * - engine sequencer, bank port multiplexers and multiplier clock gate
     - 127
     - 822
     - 949
     - 14,675
   * - estimate, spectrum and bank wrappers
     - 443
     - 6
     - 449
     - 21,753
   * - APB slave
     - 83
     - 240
     - 323
     - 6,251
   * - reset synchronizers
     - 4
     - 8
     - 12
     - 276
   * - total
     - 10,659
     - 61,974
     - 72,633
     - 1,080,746

Five units hold 66% of the cells: the equalizer, the acquisition, the
demapper, the shared multiplier and the scheduler. Flops take about half
the area. The kit has no flop with an enable, so every register bit that
loads only sometimes costs a multiplexer in front of it. In the flat netlist
3,205 flops carry such an enable, and 2,483 of them sit in four storage
arrays: the scheduler queue (781), the sample FIFO (661), the LLR FIFO (548)
and the loader's window mask and bank write registers (493). Replacing those
multiplexers with clock gates removes about two cells per bit.

The acquisition came in with commit feecb4e, after the RTL of the routed
pass (58,970 cells in that run), and its 9,914 cells are most of the
difference. It runs only on a channel's first symbol after ``rst_n``, yet it
closes its four-cycle step with hand-written carry-save rows, prefix adders
and four parallel candidate sums, because plain sums miss timing in four
cycles.

The demapper computes the real and imaginary axes side by side, although a
pass gives it at most one carrier or combined pair every two cycles (Units
page, Implementation notes). A synthesis of the demapper with both axes fed
the same value, which merges the two datapaths, gives 5,807 cells against
9,471, so the second axis costs 3,664.

We found no large over-wide datapath against the bit-exact arithmetic of the
signal-processing page. The multiplier needs 17-bit operands for the inverse
differences and for the negated bin 0 estimate, and 34-bit products for
``rnd(., 14)``. The demapper's 30-bit LLR chain is about two bits wider than
``4 Q g`` needs, which is worth roughly 150 cells.

Reduction candidates
--------------------

Savings marked measured come from a synthesis of the changed module with the
same commands as the flow (script below), against the unchanged module in
the same script. Cycle figures are per channel-symbol with six iterations,
against the bench figure of 16,293 cycles on a first symbol, with
acquisition, and the specification's limit of 16,500.

.. list-table::
   :header-rows: 1

   * - item
     - change
     - cells saved
     - cycles
     - bit-exact
     - risk
   * - 1
     - clock gate per entry or register group instead of load enables: LLR
       FIFO (10 gates), sample FIFO (16), scheduler queue fields (32),
       loader window mask, mask buffers and bank write registers (4)
     - 1,087 + 1,297 + 1,500 + 884 = 4,768 (measured per module)
     - 0
     - yes, no arithmetic changes
     - low to medium: 61 more gated branches for the clock tree, each with
       the scan test enable
   * - 2
     - scheduler ages from a stamp taken at push and a two-bit wrap count per
       entry instead of 32 saturating 10-bit counters
     - 500 on top of 1 (measured, 5,447 to 4,947)
     - 0
     - yes, same ages including saturation (lockstep simulation below)
     - medium: ``head_age`` was +0.23 ns and goes through a subtractor
   * - 3
     - estimate macro written with its bit mask on primary carriers, so the
       equalizer's word lane carries 8 bits (bin 0 fraction) instead of 32
       for 17 stages
     - 911 (measured on the pass, 428 flops)
     - 0
     - yes, the macro keeps the same contents
     - low to medium: 64 mask pins become live and need the hold treatment
       of the data pins
   * - 4
     - demapper takes one axis a cycle: one normalizer, one weighting
       multiplier, three LLR shifters
     - 3,274 measured on the demapper (9,471 to 6,197), less about 250 for
       two more lane stages in the pass and equalizer, so about 3,000
       (estimated)
     - +14 (two stages in each of seven passes, which keeps estimate reads
       even and writes odd)
     - yes
     - medium to high: the pass stage map and its unit tests change
   * - 5
     - acquisition step of five cycles with plain sums and one saturation
       chain
     - 1,826 measured for the arithmetic (10,201 to 8,375), less about 100
       for the added stage, so about 1,700 (estimated)
     - +75 on a channel's first symbol only (16,368)
     - yes
     - medium: the acquisition schedule on the Units page changes. It also
       relieves the tightest path in the design (``x_imag``, +0.05 ns)
   * - 6
     - flow only: ``SYNTH_OPERATIONS_ARGS`` without the Kogge-Stone carry map
     - 1,798 (measured flat, 68,008)
     - 0
     - yes, RTL unchanged
     - medium: slack without wires falls from +0.05 to -0.09 ns before
       sizing and is +0.01 ns after
   * - 7
     - flow only: ``synth -booth`` (``SYNTH_ARGS``)
     - 2,306 (measured flat, 67,500), of which 1,268 in the multiplier and
       1,120 in the equalizer's squarers
     - 0
     - yes
     - high, not recommended as a global setting: the multiplier's first
       stage misses by 1.74 ns before sizing and 0.03 ns after, without
       wires, where the routed pass had its tightest paths
   * - 8
     - scheduler queue of 24 entries instead of 32
     - about 1,100 (estimated from the gated queue)
     - 0
     - yes
     - not recommended: overflow comes sooner under a long LLR stall, and
       the testbench relies on 32 entries
   * - 9
     - three-product complex multiply
     - 283 (measured against the split form)
     - 0
     - yes
     - not recommended: a pre-adder enters the first stage for little gain

Candidate 2 was held to the present scheduler by a lockstep Verilator run of
both versions, 12 million cycles with random pushes, stalls up to 1.2 million
cycles and register changes: 1,650 jobs, 326 dropped, 242 taken at the
saturated age, and no difference on any output. The same run with the wrap
test weakened reported 1,275,197 differing cycles.

Sets of changes
---------------

Each set was synthesized flat with the flow (``make -C $FLOW_HOME synth``
with ``VERILOG_FILES`` pointing at the changed copy). Slack is the worst
setup slack of ``clk`` at the slow corner without wires, after OpenROAD's
``repair_design`` and ``repair_timing``. Without ``repair_timing`` several sets
show up to -2 ns on high-fanout nets, so the slack only says that sizing can
close the logic, not that placement will. Sizing acts only where slack is
negative, which is why the present RTL stays at +0.05 ns while sets that
started below zero end higher.

.. list-table::
   :header-rows: 1

   * - set
     - cells (flat, measured)
     - flops
     - area (um2)
     - slack (ns)
     - cycles
   * - present RTL
     - 69,806
     - 10,142
     - 1,048,082
     - +0.05
     - 16,293
   * - 1 and 3
     - 64,688
     - 9,714
     - 987,991
     - +0.15
     - 16,293
   * - 1, 2 and 3
     - 63,861
     - 9,788
     - 984,345
     - +1.00
     - 16,293
   * - 1 and 3, flow change 6
     - 62,434
     - 9,713
     - 980,056
     - +0.21
     - 16,293
   * - 1, 3 and 4
     - 61,680
     - 9,464
     - 951,581
     - +0.13
     - 16,307
   * - 1, 2, 3 and 4
     - 60,783
     - 9,538
     - 951,006
     - +0.35
     - 16,307
   * - 1 to 5
     - 58,805
     - 9,500
     - 921,602
     - not timed
     - 16,382

The rows with candidate 4 hold the single-axis demapper but not the two added
lane stages (about 250 cells), and the last row holds the plain acquisition
arithmetic without its added stage (about 100 cells). The last row was not
timed, because its four-cycle loop is known to be too slow.

The zero-cycle changes 1 and 3 alone leave 688 cells over the ceiling. With
candidate 2 as well the count is 139 under, which leaves no room for what
layout and later fixes add. Note that the module savings came out about 10%
smaller in the flat runs (5,679 summed against 5,118 for candidates 1 and 3).
We recommend candidates 1, 3 and 4: about 61,900 cells with the lane
stages counted, 14 cycles more per channel-symbol (16,307 of 16,500), and no
change to the arithmetic of the signal-processing page. Candidate 5 adds
about 1,700 cells of margin for 75 cycles on first symbols only, and
candidate 6 about 1,800 without an RTL change, each at a timing risk. Every
one of these is an RTL change after the freeze, so the documents (Units page
module list and pass stages, the acquisition schedule for 5) and the unit
tests change with it.

Commands
--------

* ``python3 scripts/cell_breakdown.py``: the unit table above
* ``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk SYNTH_ARGS=-booth synth``
  and ``SYNTH_OPERATIONS_ARGS="-top drayton_amdem"`` (no carry map): the
  flow trials, counted as ``synth-count`` counts
* module trials, by a short Yosys script kept outside the repository:
  ``read_slang``, ``synth -flatten -run :fine`` and
  ``synth -run fine:`` with the Kogge-Stone map, ``dfflibmap``, ``abc`` with
  the flow's ``abc_area.script``, ``-D 11764`` and its driving cell and load,
  then ``cell_breakdown.py --netlist`` on the result
* OpenROAD on each flat netlist: slow Liberty, 11.764 ns clock, 0.35 ns
  uncertainty, 5% late cell derate, ``remove_buffers``, ``repair_design``,
  ``repair_timing -setup`` with the platform's ``setRC.tcl``

Not done
--------

* Candidates 4 and 5 were not written in full: the pass and equalizer
  stage changes of 4 and the added acquisition stage of 5 are estimates, and
  neither was simulated against the reference model.
* No set was placed or routed, so no slack above includes wires, clock
  gating skew or hold repair.
* The bench and the unit tests were not run on any changed RTL, and the
  cycle figures of 4 and 5 are derived from the pass and acquisition
  schedules, not measured.
