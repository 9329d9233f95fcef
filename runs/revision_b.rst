Revision B
==========

Revision B is the automotive-grade variant: revision A with a hold
uncertainty of 60 ps in place of 40 and a transition limit of 0.8 ns in
place of 1.2, repaired by a scripted ECO on revision A's signed-off routed
database (record "Revision A release build"). RTL, synthesized netlist,
macros, pins, grid and clock tree are revision A's. ``make revb`` ran in the
release build's folder at commit f87a8b4 (the scripts of 8d92399).

.. image:: revision_b/layout.png
   :width: 600

The picture is revision B's final layout (``make build/revb/final.png``),
drawn as revision A's.

Repair plan
-----------

Before the repair, ``build/revb/plan`` times revision A's final layout on
revision B's constraints, one session per mode and corner on the corner's
scaled extraction (``scripts/corner_timing.sh``, ``scripts/revb_plan.py``):

.. list-table:: Revision A's final layout on revision B's constraints
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - endpoints under hold
     - pins over 0.8 ns
     - worst transition (ns)
   * - func, slow
     - +0.130
     - +0.057
     - 0
     - 181
     - 0.959
   * - func, typical
     - +2.928
     - +0.050
     - 0
     - 0
     -
   * - func, fast
     - +3.910
     - -0.005
     - 1
     - 0
     -
   * - shift, slow
     - +4.423
     - +0.057
     - 0
     - 181
     - 0.959
   * - shift, typical
     - +6.639
     - +0.050
     - 0
     - 0
     -
   * - shift, fast
     - +7.918
     - -0.005
     - 1
     - 0
     -

Transition binds only at the slow corner, and the same 181 pins in both
modes (median 0.818 ns, worst 0.959 ns). Of the named ones, 47 lie in the
pass (equalizer, demapper and acquisition arithmetic), and the densest
500 um tiles are the datapath's middle, around (2,000, 1,500) um, where
the widest arithmetic sits. Hold binds only at the fast corner, on one
endpoint, the scan data input of ``u_engine.u_loader.held_sample[0]``
(-5.0 ps at 1,010, 1,686 um). On the frozen pass's layout the same plan
had found 443 pins over 0.8 ns and three hold endpoints at SRAM inputs, and a rehearsal
of the whole ECO there changed 0.34% of the cells.

The plan was therefore: transition first and hold after, both on the
corner-scaled extraction, with the tree untouched.

* Transition: ``repair_design`` with 10% margins (0.72 ns at the slow
  corner), which covers the estimate of each net that is routed again.
  Single-strength buffers are not used, as in revision A's ECO.
* Hold: ``repair_timing -hold`` with 15 ps over the new uncertainty, which
  places delay cells and the smallest buffers.
* Clock tree: every clock net and its drivers ``dont_touch``.
* Placement: every cell that kept its master is locked while the new and
  resized ones are legalized, then gets its status back.
* Routing: only the nets of new, resized or moved cells lose their wires,
  then incremental global route, detailed route and antenna rounds.
* A round that changes more than 4% of the cells stops.

The repair reads the routed nets' own parasitics, but a net that it
buffers is an estimate until it is routed again, so a second round repeats
the repair on the first round's own extraction.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - before
     - repair
     - after routing
     - time
   * - 1, on revision A's extraction
     - 181 pins over 0.8 ns, 1 endpoint under hold (-5 ps)
     - 185 slew and 2 fanout misses: 79 buffers in 111 nets, 112 cells resized; 6 hold buffers; 197 cells changed, 590 nets routed again; detailed route from 1,875 to 0 violations, two antenna rounds
     - 15 pins over 0.8 ns, hold +0.014 ns
     - 43 min
   * - 2, on round 1's extraction
     - 15 pins over 0.8 ns
     - 16 slew and 2 fanout misses: 7 buffers in 11 nets, 8 resized; 2 hold buffers; 17 cells changed, 49 nets routed again; one antenna round
     - none over, hold +0.016 ns
     - 29 min

The final stage then reads ``revb_final: slow setup WNS 0.119``, ``fast
hold WNS 0.016`` and ``slow hold WNS 0.058`` on the flow's constraints.

Changed cells
-------------

``make revb-compare`` (``scripts/revb_compare.py``) counts against revision
A's final database, with fill, taps and antenna diodes left out on both
sides, and takes (added + resized + moved) / revision A's standard cells:

.. list-table:: Cells changed against revision A
   :header-rows: 1

   * - count
     - cells
   * - revision A's standard cells
     - 95,348
   * - added
     - 94 (77 sg13g2_buf_2, 8 sg13g2_buf_8, 1 sg13g2_buf_4, 8 sg13g2_dlygate4sd3_1)
   * - resized
     - 119
   * - moved
     - 0
   * - removed
     - 0
   * - (added + resized + moved) / revision A's
     - 213 / 95,348 = 0.22% (limit 4%)

No cell that kept its master moved, since they were locked while the new
ones were legalized. The same script found every macro's master, place and
orientation and all 135,950 shapes of the supply grid equal to revision A's::

   Macros compared: 9, differing: 0. Grid shapes compared: 135,950 in A, 135,950 in B, differing: 0.
   revb_compare: PASS

It failed, as it must, on a copy of the rehearsal's database with the threshold macro
moved by 0.48 um (``u_blanker.u_threshold.u_macro: (..., 1046000, 30000,
'MX') -> (..., 1046480, 30000, 'MX')``) and on one with a Metal5 ``VSS``
strap removed (``only in A: ('VSS', 'Metal5', ...)``), and stops with exit
code 2 on a database that is missing.

Sign-off's ``frozen`` check counts against the same start database and
found all five kept items unchanged (logic, pins, pin order, outline, clock
tree). Its figures differ from ours in the moved cells, which it counts
with the antenna diodes that the routing rounds placed again::

   PASS  frozen       5 of 5 items passed
   cells_added 94, cells_resized 119, cells_moved 36, cells_removed 0, nets_rerouted 691
   goal changed_cells = cells_added + cells_resized + cells_moved = 249 (at most 3,813)

Either way revision B changed about a quarter of a percent of revision A's
cells, well inside 4%.

Revision B against revision A
-----------------------------

Each revision on its own constraints, from its sign-off run, with the
flow's last figures beside them (``make correlation``, ``make
revb-correlation``). The worst transition is the pin with the least margin to
its limit: at the slow corner a core net, at typical and fast an SRAM input,
whose own limits are lower.

.. list-table:: Setup, hold and worst transition, sign-off (flow) in ns
   :header-rows: 1

   * - mode, corner
     - setup, A
     - setup, B
     - hold, A (40 ps)
     - hold, B (60 ps)
     - worst transition, A
     - worst transition, B
   * - func, slow
     - +0.130 (+0.130)
     - +0.119 (+0.119)
     - +0.077 (+0.077)
     - +0.058 (+0.059)
     - 0.443 of 0.595, ``u_ring0`` ``A_DIN[62]``
     - 0.769 of 0.8, ``place31409/A``
   * - func, typical
     - +2.928 (+2.928)
     - +2.890 (+2.890)
     - +0.070 (+0.070)
     - +0.053 (+0.052)
     - 0.273 of 0.476, ``u_estimate`` ``A_DIN[19]``
     - 0.294 of 0.476, ``u_ring0`` ``A_DIN[52]``
   * - func, fast
     - +3.910 (+3.910)
     - +3.890 (+3.890)
     - +0.015 (+0.015)
     - +0.016 (+0.016)
     - 0.181 of 0.38, ``u_estimate`` ``A_DIN[19]``
     - 0.181 of 0.38, ``u_estimate`` ``A_DIN[19]``
   * - shift, slow
     - +4.423 (+4.423)
     - +4.021 (+4.021)
     - +0.077 (+0.077)
     - +0.058 (+0.059)
     - as in func
     - as in func
   * - shift, typical
     - +6.639 (+6.639)
     - +6.465 (+6.465)
     - +0.070 (+0.070)
     - +0.052 (+0.052)
     - as in func
     - as in func
   * - shift, fast
     - +7.918 (+7.918)
     - +7.850 (+7.850)
     - +0.015 (+0.015)
     - +0.016 (+0.016)
     - as in func
     - as in func

Revision A's core nets reach 0.959 ns at the slow corner, inside its own
1.2 ns. The flow's figures lie within 1 ps of slack and 0.1% of slew of
sign-off's in every mode and corner::

   correlation: PASS (slack within 30 ps, slew within 2%)

Setup lost 11 ps at the slow corner (the same path, ``z_shift_job[3]`` to
``u_demapper.w[11]``), and the shift mode's reset bound 0.4 ns (``rst_n``
to ``u_bank1.write_q``), both far from failing. Power, static drop (0.041%)
and clock figures (slew 124.3 ps at typical, skew 0.83 ns) are revision A's
within 0.1%.

Sign-off
--------

Revision B's record was first written by ``make signoff-record-revb`` from
the checks that give the main figures (``--record --only lock,design,bench,
size,placement,routing,power,slack,constrained,exceptions``). The release run
``signoff run signoff/drayton_amdem_revb.toml -j 8 --release`` (63 minutes,
beside revision A's) then ended::

   PASS  frozen       5 of 5 items passed, 940 s
   PASS  slack        39 of 39 items passed, 467 s
   PASS  electrical   19 of 19 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  rtl          7 of 7 items passed, 3303 s
           note: not a full proof: 2 of 33757 compare points rest on 20000 random cycles (u_engine.u_pass.u_acquisition.predicted_imag[15], u_engine.u_pass.acquire_mul_b[28])
   PASS  lvs          14 of 14 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 3776 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): changed_cells
   SIGNOFF FAIL drayton_amdem_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check on the layout passed. The record failed because the goal's
figure ``changed_cells`` comes from the frozen check, which the record run
had left out. The record targets now include the frozen check and the goals
(``make signoff-record-revb``), and ``make signoff-revb`` runs the record and
then the release run again.

``make signoff-revb`` at commit bc3f9b2 renewed the record (15 figures,
``changed_cells`` among them) and ran the release run again (76 minutes)::

   PASS  frozen       5 of 5 items passed, 880 s
   PASS  lvs          14 of 14 items passed, 3499 s
   PASS  drc          3 of 3 items passed, 3597 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.11868 hold_slack_ns=0.016159 ... changed_cells=249
   SIGNOFF PASS drayton_amdem_revb: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` is empty. The correlation, the cell and grid
comparison, the own checks and the shift simulation that follow it in the
same target passed again.

``equiv`` proved revision B's netlist equal to the synthesized netlist
completely. ``rtl`` proved it equal to the RTL except two of 33,757 compare
points, which rest on 20,000 random cycles, as for revision A. Both compare
with ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, whose
chains the shift simulation checks.

Own checks
----------

On revision B's layout (``make signoff-revb``)::

   revb_compare: PASS
   hold buffers 609, 9945 um2 of 1450455 um2 in 95510 standard cells, 0.69% (limit 8%)
   utilization 53.2% (target 52%, band 46 to 58%)
   build/revb/final.gds: 475 cells, top drayton_amdem, TopMetal2 on GDS layer 134
   TopMetal2 shapes: 0
   scan-shift: 8 passed, 0 failed

All pass. The hand-off views of revision B read back in OpenSTA without a
warning or an error in both modes at the slow and fast corners, and the
netlist's figures equal the flow's (``make views-check``,
``views_check: PASS, build/views/revb/check/summary.rst``).

What failed or was not checked
------------------------------

* The first release run failed on the record only, as described above. The
  figures in this record come from it; the second run read the same layout
  and gave the same main figures.
* DRC ran without the kit's extra rules, as a release run does over 10,000
  cells. The extra rules passed on revision A's release layout and were not
  run on revision B's, whose changes are 94 cells and 691 rerouted nets.
* Density was not checked, and the SRAM macros are black boxes to DRC and
  LVS (the kit's own).
* The ECO holds the clock tree by ``dont_touch`` and locks unchanged cells.
  The router also moves neighbouring wires, so 691 nets were routed again
  for 213 changed cells.
* Revision B's figures are not locked; its hold uncertainty and transition
  limit are read from its own SDCs.
* The fail-once runs of ``scripts/revb_compare.py`` used copies of the
  rehearsal's first-round database on the frozen pass's layout, not this
  one.
