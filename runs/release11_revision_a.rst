Release 1.1 revision A
======================

This is the first release 1.1 build of revision A: a clean checkout of commit
33a690b with an empty build folder, rebuilt by ``make`` from synthesis to a
filled GDS. The RTL is the release 1.1 freeze (clock-gated storage arrays,
estimate writes through the bit mask, one-axis demapper). Outline, pins,
macro places, grid and feed points are release 1.0's, since the flow scripts
that make them did not change. The layout is the database that revision B of
release 1.1 starts from.

.. image:: release11_a/layout.png
   :width: 600

The picture is the final layout (``make build/pnr/final.png``): Metal2
green, Metal3 red, Metal4 blue and Metal5 orange over pale cell outlines.

Stages
------

``make synth place gate-enables stitch cts clock-report grt congestion_png
route gds corner-timing clock-nets`` took 141 minutes (8,482 s). OpenROAD
ran with four threads, and detailed routing and the ECO stages with eight.
The stages up to the clock tree gave the same figures as the record "Release
1.1 trial to global route", line for line.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - notes
     - time
   * - synthesis, floorplan, macros, scan, pins, grid
     -
     -
     - 61,665 logic cells without buffers and ties (release 1.0: 69,806)
     - 3 min
   * - placement
     - 0.000 (ideal clocks)
     -
     - 442 capture registers at their macro pins; gate enables: 66 gates, least slack 4.304 ns with 1.932 ns of lead
     - 7 min
   * - clock tree
     - +0.115
     - +0.030
     - 2,619 tree buffers, 625 hold buffers (0.76%), register skew 0.777 ns slow, macro lead 0.622 ns slow and 0.302 ns fast; gate enables with propagated clocks, least slack 3.994 ns
     - 8 min
   * - global route, before and after repair
     - -0.886, +0.055
     - -0.136, -0.055
     - no overflow; 18.6% of the routing resource used
     - 8 min
   * - detailed route
     -
     -
     - 17,020, 2,211, 1,359, 19, 3, 1, 1, 1, 1, 0 violations; two antenna rounds (44, 1, 0)
     - 52 min
   * - ECO, on the corner-scaled extraction
     - +0.434 before (no setup repair)
     - -0.106 before, repaired at 30 ps
     - 111 port buffers, 199 slew misses (98 buffers, 97 resized), 102 hold buffers, 663 cells changed, 1,314 nets routed again, two antenna rounds
     - 40 min
   * - macro input stage
     -
     -
     - 13 SRAM inputs over 75% of 0.595 ns buffered (worst ``u_estimate`` ``A_DIN[15]`` 0.794 ns), 26 nets routed again
     - 14 min
   * - final database, corner timing, clock nets
     - +0.480
     - +0.017
     - worst clock-net pin slew 0.206 ns at the slow corner (limit 0.72)
     - 3 min

Setup closed with more margin than in release 1.0 (+0.480 ns against
+0.130 ns). The worst path is again the shared multiplier's first stage
(``u_engine.operand_pass`` to ``u_engine.u_cmul.re_im_low[22]``), and the
demapper's paths no longer appear among the worst. Hold is closest at the
bank macros' inputs, as before (``u_bank1`` ``write_address_q[5]``, +0.017 ns
fast).

The global-route congestion map (white under 50% of the tracks, yellow 75%,
red 99%) peaks along the north row's macro edge in the central channel and
round the small macro in the middle of the core, as in release 1.0.

.. image:: release11_a/congestion.png
   :width: 500

Clock tree and gates
--------------------

The tree settings are release 1.0's (record "Release 1.1 trial to global
route" for the plan and the reasoning). Beside release 1.0's release build,
at the slow corner after the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - clock gates
     - 5
     - 66
   * - register skew
     - 0.879 ns
     - 0.777 ns
   * - mean register insertion delay
     - 3.237 ns
     - 3.632 ns
   * - macro lead, slow and fast
     - 0.600, 0.262 ns
     - 0.622, 0.302 ns
   * - hold buffers after the tree
     - 466 (0.53%)
     - 625 (0.76%)

Every pin of every clock net on the final layout, extracted and scaled for
the slow corner (``make clock-nets``, ``build/pnr/timing/clock.slow.rpt``)::

   clock nets 2689, pins 16080, worst slew 0.206 ns at clkbuf_leaf_10_u_engine.u_loader.pair_clk/A
   clock pins over 0.720 ns: 0
   gates 66, enables failing 0, least slack 3.889 ns at u_ingest.g_entry\[12\].u_entry_gate.u_cell

So revision B, which keeps the tree and holds every net to 0.8 ns, starts
with 0.594 ns of margin on every clock pin. ``make clock-nets-fault``, the
same layout at a limit of 0.1 ns, fails as it must. The new gates lead their
registers by 0.48 to 0.67 ns, and every enable meets timing on the final
layout with 3.889 ns or more.

Estimate macro mask inputs
--------------------------

The estimate macro's 64 bit-mask inputs are driven from this release on.
``make estimate-pins`` on the final layout, each corner in a session of its
own::

   estimate_pins: slow_1p08V_125C mask 64 pins, worst slew 0.364 ns, setup slack 8.916 ns, hold slack 0.314 ns
   estimate_pins: slow_1p08V_125C data 64 pins, worst slew 0.418 ns, setup slack 9.687 ns, hold slack 0.244 ns
   estimate_pins: fast_1p32V_m40C mask 64 pins, worst slew 0.144 ns, setup slack 10.405 ns, hold slack 0.057 ns
   estimate_pins: fast_1p32V_m40C data 64 pins, worst slew 0.159 ns, setup slack 10.691 ns, hold slack 0.024 ns

The mask inputs take the data inputs' treatment (registers in the wrapper,
the macro clock's lead, the macro input stage) and come out with more
margin than the data inputs.

Worst paths
-----------

Worst setup and hold path of each mode and corner in the flow's last timing
(``make corner-timing``, one session each):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns), path
     - hold (ns), path
   * - func, slow
     - +0.480, ``u_engine.operand_pass`` to ``u_engine.u_cmul.re_im_low[22]``
     - +0.051, ``u_bank1.data_q[29]`` to the ``u_bank1`` macro
   * - func, typical
     - +3.101, ``llr_ready`` to ``u_llr_out.llr_data[35]``
     - +0.027, ``u_bank1.write_address_q[5]`` to the ``u_bank1`` macro
   * - func, fast
     - +3.992, ``llr_ready`` to ``u_llr_out.llr_data[35]``
     - +0.017, ``u_bank1.write_address_q[5]`` to the ``u_bank1`` macro
   * - shift, slow
     - +3.833, ``rst_n`` to ``u_regfile.counter[34]``
     - +0.051, as in func
   * - shift, typical
     - +6.275, ``rst_n`` to ``u_regfile.counter[34]``
     - +0.027, as in func
   * - shift, fast
     - +7.679, ``rst_n`` to ``u_regfile.counter[34]``
     - +0.017, as in func

The database's content stamps (sha256, first 16 digits): ``final.odb``
fccc1abe88b386f8, ``final.def`` 9854801d483e42f9, ``final.v``
0273afeb54601370, ``final.gds`` fa50fff6f893eec8.

Flow against sign-off
---------------------

``make correlation`` on this layout (``build/pnr/timing`` against the
release run's ``build/signoff/drayton_amdem``)::

   correlation: PASS (slack within 30 ps, slew within 2%)

Setup and hold agree to the picosecond in every mode and corner, and the
worst slew to 1 ps (func slow: +0.480 / +0.480 setup, +0.051 / +0.051 hold,
0.445 / 0.444 ns at ``u_ring2`` ``A_DIN[19]``; func fast: +3.992 / +3.992,
+0.017 / +0.017, 0.169 / 0.169 ns).

Sign-off
--------

``make signoff-release-reva`` in the build's checkout, then at commit
f2a4e5a (no input of the layout changed), ran ``signoff run
signoff/drayton_amdem.toml -j 8 --release`` (59 minutes)::

   PASS  slack        39 of 39 items passed, 282 s
   PASS  electrical   19 of 19 items passed, 271 s
   PASS  clocks       16 of 16 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 2595 s
   PASS  rtl          7 of 7 items passed, 2970 s
           note: not a full proof: 1 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_real[26])
   PASS  lvs          14 of 14 items passed, 3385 s
   PASS  drc          3 of 3 items passed, 3482 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  record       9 of 16 items passed, 0 s
           fail cell_area_um2: 1.3465e+06, recorded as 1.449e+06 (within 2.9e+04)
           fail excepted_endpoints: 1968, recorded as 1956 (within 0.02)
           fail power_mw: 41.916, recorded as 53.697 (within 1.07)
           fail setup_slack_ns: 0.48039, recorded as 0.12957 (within 0.235)
           fail synth_cells: 1.2538e+05, recorded as 1.4378e+05 (within 2.88e+03)
           fail timed_endpoints: 41585, recorded as 43415 (within 868)
           fail wire_length_um: 4.6215e+06, recorded as 5.1293e+06 (within 1.03e+05)
   SIGNOFF FAIL drayton_amdem: 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed, and ``record`` failed only because
``runs/signoff.csv`` still held release 1.0's figures, as the design review
expects (finding P1). The record was then renewed on this layout by a run of
its own, the command of ``make signoff-record-reva`` (``--record --only
lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``),
in a second checkout (commit 206d6ba) sharing the build folder, 12 minutes,
and the renewed ``runs/signoff.csv`` is committed with this record. The same
layout, rebuilt from a clean checkout of a387ec4 with equal content stamps,
then passed its release run against the renewed record (record "Release
1.1 release run").

Passed besides: lock, design, bench (15 items, 16,297 cycles), coverage,
mutants (28 of 30 and 20 of 20), gatesim (22 items), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (4.622 m of wire),
antenna, power, ir, corners, parasitics, sdc, constrained, exceptions and
goals.

The project's own checks on this layout (``make checks-correlation-reva
checks-own-reva checks-clock-reva checks-fourstate checks-scan-reva``) all
passed::

   hold buffers 948, 15480 um2 of 1346548 um2 in 86731 standard cells, 1.15% (limit 8%)
   utilization 51.7% (target 52%, band 46 to 58%)
   TopMetal2 shapes: 0
   clock pins over 0.720 ns: 0
   PASS tb_fourstate
   scan-shift: 8 passed, 0 failed

Release 1.0 against release 1.1
-------------------------------

Sign-off figures of revision A (release 1.0 from its release build, record
"Revision A release build"):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - logic cells (without buffers and ties)
     - 69,806
     - 61,665
   * - placed standard cells
     - 95,401
     - 86,731
   * - cell area
     - 1,448,982 um2
     - 1,346,548 um2
   * - utilization over the L (own check)
     - 53.1%
     - 51.7%
   * - utilization over the bounding box (sign-off)
     - 42.3%
     - 41.2%
   * - power, sign-off workload at typical
     - 53.7 mW (clock 20.7)
     - 41.9 mW (clock 15.4)
   * - setup WNS, slow
     - +0.130 ns
     - +0.480 ns
   * - hold WNS, fast
     - +0.015 ns
     - +0.017 ns
   * - register skew (sign-off ``clock_skew_ns``)
     - 0.833 ns
     - 0.766 ns
   * - clock latency (sign-off ``clock_latency_ns``, slow)
     - 2.903 ns
     - 3.304 ns
   * - hold buffers (own check)
     - 0.68%
     - 1.15% (948 delay cells)
   * - worst clock-net pin slew, slow
     - not measured
     - 0.206 ns
   * - wire length
     - 5.129 m
     - 4.622 m
   * - cycles per channel-symbol (bench)
     - 16,293
     - 16,297

Power falls by 22%, most of it in the clock and the flops that no longer
reload their own contents every cycle. Hold buffers grew from 466 to 625 at
the tree and to 948 on the final layout, still far under 8%; the gated
branches' registers arrive later than their enables' sources, which adds
short hold paths. Clock latency grows by 0.40 ns, which the chip sees
(Integration notes).

Not run or not met
------------------

* Revision A's views were built and read back on this layout (``make
  views-reva views-check-reva`` at commit c582041, 9 minutes,
  ``views_check: PASS``; model setup and hold in func slow +1.811 and
  +0.413 ns).
* Run after this record, in the record "Release 1.1 release run": the
  release run against the renewed record from the clean-checkout ``make
  signoff`` of commit a387ec4, the kit's extra DRC rules on this GDS (clean,
  862 rules), and revision B's views.
