Frozen RTL pass
===============

This is the pass of the frozen RTL (the RTL of commit feecb4e, with
first-symbol acquisition and the data carriers' own exponent) on the outline
recomputed for it, from synthesis to a filled GDS, with two full sign-off
runs. The first ran on the layout after the ECO stage and failed on one SRAM
input's slew. A scripted stage on the routed layout then buffered that
input, and the second full run read the result. Every stage ran with the
scripts of commit 6712a70 (the macro input stage) and its parents back to
c4aa699 (outline, capture registers and ECO margins).

.. image:: frozen_pass/layout.png
   :width: 600

The picture is the final layout (``make build/pnr/final.png``): Metal2
green, Metal3 red, Metal4 blue and Metal5 orange over pale cell outlines.

Outline and placement
---------------------

The frozen RTL synthesizes to 69,806 logic cells without buffers and ties
(143,779 with ABC's buffers, which placement removes). On the previous
outline it placed at 54.3%. The outline is now 3,690 x 2,460 um with a
1,230 x 1,476 um notch, derived in Floorplan, section Outline, and every
macro, pin and feed point moved with the edges. ``make check``::

   core 7129291 um2, cells 1340831 um2, macros 2338765 um2, utilization 51.6% (target 52%)
   check_floorplan: pass

In the routed pass the placer left the registers that take the macro
outputs up to 270 um from their pins, and three outputs drove more than
their 64 fF at sign-off. ``place.tcl`` now sets each register that alone
takes a macro output 45 um in front of its pin and holds it there during
global placement (442 registers, every macro output in use). After
legalization the farthest lies 58 um from its pin, and no macro output
is over its load limit in either full run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - notes
     - time
   * - placement
     - +0.127 (ideal clocks)
     - 
     - 62 slew misses repaired (83 buffers, 15 resized); six remain on the scan enable and test mode nets, which the functional constraints hold constant and the flow constraints free from the tree on
     - 8 min
   * - clock tree
     - +0.044
     - +0.030
     - 2,753 tree buffers, 466 hold buffers (0.53%), register skew 0.88 ns slow, macro lead 0.60 ns slow and 0.26 ns fast
     - 9 min
   * - global route, before repair
     - -0.508
     - -0.044
     - no overflow
     - 
   * - global route, after repair
     - +0.078
     - -0.030
     - 57 buffers, 14 cells resized, hold left 0.030 ns short at one endpoint (RSZ-0064), 176 jumpers and 107 diodes
     - 7 min
   * - detailed route
     - 
     - 
     - 18,901, 2,591, 1,794, 44, 5, 5, 0 violations; one antenna round for 20 nets (28 diodes); 8 threads
     - 41 min
   * - ECO, on the extracted route
     - +0.530 before, +0.507 after
     - -0.065 before, +0.030 after
     - 116 port buffers, 144 slew misses repaired with 30% margins (79 buffers, 70 resized), 35 hold buffers, 454 cells changed, 1,050 nets routed again, two antenna rounds
     - 43 min
   * - macro input stage
     - +0.508
     - +0.030
     - two SRAM inputs buffered, four nets routed again, one antenna round
     - 25 min

The flow's figures come from its own nominal extraction. The global-route
congestion map (white under 50% of the tracks, yellow 75%, red 99%) has
its highest use at 97.1% and 632 of 94,436 tiles over 90%, along the north
row's pin edge in the central channel and at the corner between the
estimate macro and the banks.

.. image:: frozen_pass/congestion.png
   :width: 500

First full sign-off run
-----------------------

``signoff run signoff/drayton_amdem.toml -j 8 --record`` on the layout
after the ECO stage took 57 minutes. It ended ``SIGNOFF FAIL`` with 28
checks passed and electrical failed, and frozen, rebuilt, levels, faults
and record had nothing to judge::

   FAIL  electrical   17 of 20 items passed, 445 s
     fail pending/capacitance/*: nothing fails under the pending row drayton_amdem:electrical:capacitance/*: remove the row
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_pass.u_estimate.u_macro/A_DIN[31] 0.6361 ns (at most 0.5952)
     fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_engine.u_pass.u_estimate.u_macro/A_DIN[31] 0.6361 ns (at most 0.5952)

Passed: lock, design, bench (15 items, 16,293 cycles), coverage, mutants,
gatesim (22 items), size, equiv, rtl, structure, crossings, placement,
macros, grid, routing (0 violations, 0 opens, 0 shorts, 5.128 m of wire),
antenna, power (53.7 mW on the workload at typical), ir (0.040%, 0.48 mV),
drc (590 rules, 0 markers, without the kit's extra rules), lvs, corners,
parasitics, slack, clocks (slew 118.6 ps at typical, skew 0.79 ns, port
registers within 0.374 ns of the mean), sdc, constrained, exceptions,
goals.

The pending capacitance row of the routed pass no longer matched anything,
which is the capture registers' doing. The one input over its slew limit
was driven by a sg13g2_buf_2 that the ECO stage had placed 640 um away, on
a net that it routed anew. The flow's nominal extraction read 0.571 ns
there, 10% under sign-off, whose slow corner scales capacitance by 1.12 and
derates nets by 5%.

Macro input stage
-----------------

``flow/scripts/pin_eco.tcl`` (stage ``9_2_pins``) reads the ECO layout with
its own extraction, and gives each macro input whose slew is over 75% of
its 0.595 ns a sg13g2_buf_4 of its own, 45 um in front of the pin. Only
the new cells are legalized, and only their four nets are routed again::

   pin_eco: u_engine.u_pass.u_estimate.u_macro/A_DIN[31] 0.571 ns, buffered
   pin_eco: u_ring_store.u_ring0.u_macro/A_DIN[50] 0.462 ns, buffered
   pin_eco: 2 macro inputs given a buffer of their own

Afterwards the slowest macro input reads 0.428 ns on the flow's
extraction, and the flow's setup and hold are unchanged.

Second full sign-off run
------------------------

``signoff run signoff/drayton_amdem.toml -j 8 --record`` on the layout
after the macro input stage took 52 minutes and ended::

   PASS  electrical   19 of 19 items passed, 398 s
   PASS  slack        39 of 39 items passed, 417 s
   PASS  lvs          14 of 14 items passed, 3029 s
   PASS  drc          3 of 3 items passed, 3098 s
   figures: bench_symbol_cycles=16293 ... power_mw=53.706 period_ns=11.764 setup_slack_ns=0.14859 hold_slack_ns=0.014046
   SIGNOFF PASS drayton_amdem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff/pending`` is empty, and ``runs/signoff.csv`` holds the figures of
this run. The slowest macro input now reads 0.476 ns against 0.595 (ring1
``A_DIN[52]``), the largest macro output load 17.0 fF against 64, and the
widest fanout 8. Power is 53.7 mW on the workload at typical (45.9 mW on
the previous RTL), and the static drop 0.040% (0.48 mV) on each rail fed at
the 570 ``VDD`` and 512 ``VSS`` crossings of the chip's TopMetal2. Clock-pin
slew at typical is at most 118.6 ps, the register skew 0.79 ns, and the
port registers lie within 0.371 ns of the mean arrival.

Worst paths of the run (``build/signoff/drayton_amdem/timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.149, ``u_engine.z_shift_job[3]`` to ``u_demapper.w[11]``
     - +0.068, ``u_bank0.data_q[30]`` to the bank0 macro
   * - func, typical
     - +2.952, ``llr_ready`` to ``u_pass.reserved[2]``
     - +0.045, ``u_blanker.symbol_start[2]`` to the threshold macro
   * - func, fast
     - +3.926, same path
     - +0.014, ``u_bank1.data_q[31]`` to the bank1 macro
   * - shift, slow
     - +4.647, ``rst_n`` to ``u_regfile.u_request_sync.stage1``
     - +0.068, as in func
   * - shift, fast
     - +7.992, same path
     - +0.014, as in func

The setup margin at sign-off, +0.149 ns, is 0.36 ns under the flow's own
+0.508 ns, which reads nominal extraction without the 5% derates. The
routed pass of the previous RTL had +0.424 ns.

Own checks
----------

On the final layout, after the macro input stage (``make own-checks``,
``make fourstate``, ``make scan-shift SCAN_NETLIST=build/pnr/final.v``):

::

   hold buffers 565, 9226 um2 of 1447311 um2 in 95285 standard cells, 0.64% (limit 8%)
   utilization 53.1% (target 52%, band 46 to 58%)
   build/pnr/final.gds: 475 cells, top drayton_amdem, TopMetal2 on GDS layer 134
   TopMetal2 shapes: 0
   fourstate: 14333 clk and 8431 pclk edges checked, 300 beats
   chain 0: length 1442, 256 bits checked, 0 errors
   chain 7: length 50, 256 bits checked, 0 errors
   scan-shift: 8 passed, 0 failed

All five pass. Chains 0 to 6 hold 1,441 or 1,442 flops each.

The shift simulation had never run on a netlist with hold buffers: its cell
models left out every ``sg13g2_dl*`` cell, the delay cells among them, so
the final netlist did not elaborate. The models now leave out only flops
and latches. The fault copy with two links of chain 3 exchanged still
fails.

What failed or was not checked
------------------------------

* DRC ran without the kit's extra rules, as a release run does over 10,000
  cells. The extra rules passed on the routed pass of the previous RTL and
  were not run on this layout.
* The sign-off command computes utilization over the bounding box of the
  core (42.3%); the project's own figure over the L is 53.1%.
* The grid generator left out two Metal5 to TopMetal1 vias of ``VSS`` at the
  south edge (x 852 and 2,364 um, PDN-0110). Both nets are connected, and the
  static drop is 0.04%.
* The cell count, 69,806, is over the specification's ceiling of 64,000
  (record "Cell count study").
