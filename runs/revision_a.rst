Revision A release build
========================

This is the release build of revision A: a clean checkout of commit
3a033be with an empty build folder, rebuilt by ``make`` from synthesis to a
filled GDS, then signed off with ``--release`` (``make signoff-reva``). It is the layout that ships
as revision A and the database that revision B starts from. The RTL is the
frozen RTL of commit feecb4e. The flow differs from the frozen RTL pass
(record "Frozen RTL pass") in two ways: the post-route stages time on
sign-off's corner parasitics, and the grid places every via.

.. image:: revision_a/layout.png
   :width: 600

The picture is the final layout (``make build/pnr/final.png``): Metal2
green, Metal3 red, Metal4 blue and Metal5 orange over pale cell outlines.

Changes to the flow
-------------------

Flow and sign-off disagreed. The flow's last setup slack on the frozen
pass's layout was +0.508 ns and sign-off's +0.149 ns, and the flow read
0.571 ns on the estimate macro's ``A_DIN[31]`` where sign-off read 0.636 ns.
Both extract with the same rules and the technology LEF's cut resistances,
and the flow's SPEF of that layout was byte for byte sign-off's typical one.
Sign-off then scales the capacitance of each corner's copy, 1.12 at the slow
corner and 0.88 at the fast one, and times one corner a session. The flow
read its one extraction unscaled at both corners.

The extraction stage now writes a copy of its SPEF for each corner with
sign-off's scaling (``write_corner_spefs`` in ``flow/scripts/setup.tcl``),
and the ECO, macro input and final stages read those copies. The SDC's 5%
derates were already read. A new target, ``make corner-timing``, times the
final layout in one session per mode and corner with the mode's own
constraints, and ``make correlation`` sets its figures beside sign-off's and
fails beyond 30 ps of slack or 2% of slew. On the frozen pass's layout all
six figures agreed to the picosecond. A copy of the flow's logs with one
hold figure raised by 40 ps failed the comparison.

The grid left out two Metal5 to TopMetal1 ``VSS`` vias at the south edge
(PDN-0110 at x 852 and 2,364 um). The first Metal5 pair, at an offset of
17.8 um, ran through the halos of the three macros on the south edge. The
grid generator moved its pieces below the macros, and two of them ended under
a TopMetal1 ``VSS`` strap with 0.8 um of overlap, too little for a via. At an
offset of 6.3 um the pair lies in the 18.7 um strip of rows below those
macros, and every via is placed. No macro moved, and the TopMetal1 straps
and the 570 and 512 feed points are unchanged. The grid stage now stops on
any via that it leaves out, which it did on the old offset.

Stages
------

``make build/pnr/final.gds build/pnr/final.v build/pnr/timing/summary.txt
build/pnr/final.png`` in the clean checkout took 130 minutes. OpenROAD runs
with four threads, and detailed routing and the ECO stages with eight, so a
rebuild repeats the run.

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
     - 69,806 logic cells without buffers and ties
     - 3 min
   * - placement
     - +0.123 (ideal clocks)
     -
     - 442 capture registers at their macro pins; scan stitching 3 min more
     - 7 min
   * - clock tree
     - +0.044
     - +0.030
     - 2,753 tree buffers, 466 hold buffers (0.53%), register skew 0.88 ns slow, macro lead 0.60 ns slow and 0.26 ns fast
     - 8 min
   * - global route, before and after repair
     - -0.419, +0.033
     - -0.063, -0.053
     - no overflow; 775 of 94,433 tiles over 90%, highest 97.1%
     - 5 min
   * - detailed route
     -
     -
     - 18,107, 2,542, 1,702, 27, 8, 8, 0 violations; one antenna round
     - 39 min
   * - ECO, on the corner-scaled extraction
     - +0.124 before (no setup repair)
     - -0.082 before, repaired at 30 ps
     - 116 port buffers, 248 slew misses (137 buffers, 114 resized), 53 hold buffers, 648 cells changed, 1,450 nets routed again, two antenna rounds
     - 38 min
   * - macro input stage
     -
     -
     - 17 SRAM inputs over 75% of 0.595 ns buffered (worst ``u_estimate`` ``A_DIN[31]`` 0.721 ns), 34 nets routed again
     - 24 min
   * - final database, corner timing
     - +0.130
     - +0.015
     - 95,401 standard cells, 5.129 m of wire
     - 3 min

The ECO stage read the routed layout at the slow corner as sign-off does,
so the estimate macro's input at 0.721 ns showed up there and not only at
sign-off. The ECO's own slew repair left it, since the nets that it changes
are estimates until they are routed, and the macro input stage buffered it
and 16 others on the extracted layout.

The global-route congestion map (white under 50% of the tracks, yellow 75%,
red 99%) peaks along the north row's pin edge in the central channel and at
the corner between the estimate macro and the banks, as in the frozen pass.

.. image:: revision_a/congestion.png
   :width: 500

Flow against sign-off
---------------------

``make correlation`` on the release layout (``build/pnr/timing`` against
the release run's ``build/signoff/drayton_amdem``)::

   correlation: PASS (slack within 30 ps, slew within 2%)

.. list-table:: Flow's last figures against sign-off's (ns)
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off
     - hold, flow / sign-off
     - worst slew, flow / sign-off
     - pin
   * - func, slow
     - +0.130 / +0.130
     - +0.077 / +0.077
     - 0.443 / 0.443
     - ``u_ring0`` ``A_DIN[62]``
   * - func, typical
     - +2.928 / +2.928
     - +0.070 / +0.070
     - 0.273 / 0.273
     - ``u_estimate`` ``A_DIN[19]``
   * - func, fast
     - +3.910 / +3.910
     - +0.015 / +0.015
     - 0.181 / 0.181
     - ``u_estimate`` ``A_DIN[19]``
   * - shift, slow
     - +4.423 / +4.423
     - +0.077 / +0.077
     - 0.443 / 0.443
     - ``u_ring0`` ``A_DIN[62]``
   * - shift, typical
     - +6.639 / +6.639
     - +0.070 / +0.070
     - 0.273 / 0.273
     - ``u_estimate`` ``A_DIN[19]``
   * - shift, fast
     - +7.918 / +7.918
     - +0.015 / +0.015
     - 0.181 / 0.181
     - ``u_estimate`` ``A_DIN[19]``

The final stage's own report, slow and fast loaded together on the flow's
constraints, reads ``final: slow setup WNS 0.130`` and ``final: fast hold
WNS 0.015``, the same figures.

Sign-off
--------

``make signoff-reva`` in the release build's checkout ran ``signoff run
signoff/drayton_amdem.toml -j 8 --release`` (66 minutes, beside revision
B's runs)::

   PASS  slack        39 of 39 items passed, 438 s
   PASS  electrical   19 of 19 items passed, 429 s
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed, 3766 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=53.697 period_ns=11.764 setup_slack_ns=0.12957 hold_slack_ns=0.014962 ...
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The first release run on this layout ended
``SIGNOFF FAIL`` on the record alone: the exceptions covered 1,956
endpoints where ``runs/signoff.csv`` held 1,954 from the frozen pass's
layout, and the record holds such counts exactly. A
release run compares with the record and can't write it, so ``make
signoff-record-reva`` renewed it from the checks that give the main figures
(``--record --only lock,design,bench,size,placement,routing,power,slack,
constrained,exceptions``, 14 minutes), and the release run above followed.

Passed besides: lock, design, bench (15 items, 16,293 cycles), coverage,
mutants (27 of 30 and 20 of 20), gatesim (22 items), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing (0 violations, 0
opens, 0 shorts, 5.129 m of wire), antenna, power (53.7 mW on the workload
at typical), ir (0.041%, 0.49 mV, fed at the 570 ``VDD`` and 512 ``VSS``
crossings of the chip's TopMetal2), corners, parasitics, clocks (slew
124.3 ps at typical, register skew 0.83 ns, port registers within 0.378 ns
of the mean), sdc, constrained, exceptions, goals (die area 9,077,400 um2
of 9,080,000; 16,293 cycles of 16,500). The ``rtl`` check proved every
compare point but two, which rest on 20,000 random cycles
(``u_acquisition.predicted_imag[15]``, ``acquire_mul_b[28]``), and
``equiv`` against the synthesized netlist was complete.

Worst paths of the release run (``build/signoff/drayton_amdem/timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.130, ``u_engine.z_shift_job[3]`` to ``u_demapper.w[11]``
     - +0.077, ``u_bank0.data_q[18]`` to the bank0 macro
   * - func, typical
     - +2.928, ``llr_ready`` to ``u_pass.reserved[2]``
     - +0.070, ``u_blanker.symbol_blanked[2]`` to the threshold macro
   * - func, fast
     - +3.910, same path
     - +0.015, ``u_demapper.q_weight_2[13][22]`` to the scan input of ``u_loader.held_sample[0]``
   * - shift, slow
     - +4.423, ``rst_n`` to ``u_regfile.u_request_sync.stage1``
     - +0.077, as in func
   * - shift, typical
     - +6.639, same path
     - +0.070, as in func
   * - shift, fast
     - +7.918, same path
     - +0.015, as in func

Own checks
----------

On the release layout (``make signoff-reva``)::

   hold buffers 601, 9814 um2 of 1448982 um2 in 95401 standard cells, 0.68% (limit 8%)
   utilization 53.1% (target 52%, band 46 to 58%)
   build/pnr/final.gds: 475 cells, top drayton_amdem, TopMetal2 on GDS layer 134
   TopMetal2 shapes: 0
   fourstate: 14333 clk and 8431 pclk edges checked, 300 beats
   scan-shift: 8 passed, 0 failed

All pass.

DRC with the kit's extra rules
------------------------------

``make drc-extra-rules`` ran the kit's main and extra rules on the same
GDS (``signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j 4``,
152 minutes, beside the release runs)::

   PASS  drc          3 of 3 items passed, 9090 s
   deck: ran 862 KLayout rules; markers in .../signoff/drc_extra_rules/drc
   drc_violations = 0

The 862 rules are the 590 of the main deck and the extra ones. Density was
not checked in either run.

Start of revision B
-------------------

Revision B starts from this run's final database. In the release build's
folder (``build/pnr`` of the clean checkout, a link to
``/var/cache/drayton-amdem/relA_build/pnr``) its content stamps were:

::

   7aae530015f7729845fde49837d858f104a5d2f58987acb56c161448ffe7de74  final.odb
   0af700b6f26d8c3c4e16f5e205524b37f67de4705f4d466989c3adb556ae7454  final.def
   e1ab7178670ff200348e6dc7e4ee1b05e01f9d2bf4fff21969ffed6d37f201fe  final.v

``make revb`` reads ``build/pnr/final.odb`` and its corner SPEFs. The
databases are not committed, and ``make`` rebuilds them with the same
thread counts.

What failed or was not checked
------------------------------

* The release build ran ``make`` at commit 3a033be in an empty build folder
  up to the GDS and the corner timing. The checkout then moved on to the
  commits that added revision B, the views and the record targets, and
  ``make signoff-reva`` ran at commit f87a8b4. No input of revision A's
  stages changed in between (their content stamps held), so nothing of
  revision A was rebuilt, and only the corner timing ran again, since its
  script had gained the miss lists.
* The first release run failed on the record, as described above.
* Density was not checked, and the SRAM macros are black boxes to DRC and
  LVS (the kit's own).
* The sign-off command computes utilization over the bounding box of the
  core (42.3%); the project's own figure over the L is 53.1%.
* The flow's rebuild was run once. That the same thread counts give the
  same layout again was not checked by a second build.
