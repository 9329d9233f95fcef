Release 1.1 revision B
======================

Revision B of release 1.1 is the ECO stage (``make revb``) on release 1.1's
revision A (record "Release 1.1 revision A"), with revision B's targets
unchanged: 60 ps hold uncertainty, 0.8 ns transition on every net, setup at
85 MHz, and at most 4% of revision A's standard cells changed. Before it ran,
the changed-cell goal was recomputed from the new revision A: 4% of its
86,668 standard cells (fill, taps and antenna diodes left out, counted by
``scripts/revb_compare.py``) is 3,466, committed at f2a4e5a.

.. image:: release11_b/layout.png
   :width: 600

The picture is revision B's final layout (``build/revb/final.png``).

Repair plan
-----------

Revision A's final layout timed on revision B's constraints, per mode and
corner (``build/revb/plan/plan.rst``), beside release 1.0's plan:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - pins over 0.8 ns, slow corner (both modes)
     - 181
     - 155
   * - worst transition, slow corner
     - 0.959 ns
     - 0.863 ns
   * - endpoints under hold, fast corner
     - 1 (-5.0 ps)
     - 2 (-2.6 ps)
   * - setup WNS, slow corner
     - +0.130 ns
     - +0.480 ns

Three attempts
--------------

The first run stopped at once in its transition repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_scheduler.g_entry\[14\].u_entry_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _109926_

The stage makes every cell that drives a clock net untouchable, so that the
tree stays as built. In release 1.0 that covered five clock gates whose
enables never needed repair. The new storage gates sit on enable nets that
do, and the repair could not buffer in front of an untouchable gate. The
gates are now left out of the untouchable cells. A gate has one size, is not
in the resizer's list, and drives only untouchable clock nets, so it cannot
change, and the sign-off command's frozen check holds the tree (commit
15c4eb3).

The second run finished both rounds with 164 cells changed, but the final
corner timing left four pins over 0.8 ns at the slow corner::

   corner_timing: over_slew _132628_/A 0.8500 1908 1614
   corner_timing: over_slew _132626_/Y 0.8451 1910 1221
   corner_timing: over_slew _195520_/B1 0.8063 1860 1588
   corner_timing: over_slew _195519_/Y 0.8030 1858 1225

Both are two-pin nets of about 390 um from an ``sg13g2_nand2_2`` in the
acquisition, whose driver has no larger size. ``repair_design`` reported them
still over the limit and left them. Release 1.0's revision B had no such net,
and its worst transition was 0.769 ns. Each round now gives every input pin
still over 90% of 0.8 ns after ``repair_design`` a ``sg13g2_buf_4`` of its
own, halfway between the net's driver and the pin (commit d9c2fcd). The
second run's release run was stopped, since its electrical check could only
fail.

The third run, the one recorded here, put 19 such buffers in the first round
and none in the second, where the extracted layout had no pin over the limit.

.. list-table::
   :header-rows: 1

   * - stage
     - changes
     - time
   * - repair plan
     - 155 pins over 0.8 ns, 2 hold endpoints
     - 3 min
   * - first round
     - transition repair, 19 long-wire buffers, hold repair at 15 ps over the new uncertainty; 177 cells, 455 nets routed again
     - 29 min
   * - second round, on the first round's extraction
     - 0 pins over the limit at the start; 4 cells resized by the 10% margin, 10 nets routed again
     - 15 min
   * - final database, extraction, GDS, corner timing
     -
     - 5 min

Results
-------

Flow's last figures (``build/revb/timing``), each mode and corner in a
session of its own::

   corner_timing: mode func corner slow_1p08V_125C setup 0.4834 hold 0.0651
   corner_timing: mode func corner fast_1p32V_m40C setup 3.9918 hold 0.0146
   corner_timing: mode shift corner slow_1p08V_125C setup 4.0032 hold 0.0653
   corner_timing: mode shift corner fast_1p32V_m40C setup 7.7139 hold 0.0146
   corner_timing: endpoints failing setup 0 hold 0, pins over their slew limit 0

The worst transition is 0.720 ns at the slow corner
(``u_acquisition.minus_imag[13]`` scan input). On every clock-net pin
(``flow/scripts/clock_report.tcl`` on the final layout, slow corner)::

   clock nets 2689, pins 16080, worst slew 0.209 ns at clkbuf_leaf_10_u_engine.u_loader.pair_clk/A
   clock pins over 0.720 ns: 0

``make revb-compare`` (``scripts/revb_compare.py``) against revision A:

.. list-table::
   :header-rows: 1

   * - count
     - release 1.0
     - release 1.1
   * - revision A's standard cells
     - 95,348
     - 86,668
   * - added
     - 94
     - 80
   * - resized
     - 119
     - 101
   * - moved
     - 0
     - 0
   * - changed, share of revision A's
     - 213, 0.22%
     - 181, 0.21%

Added cells by master: sg13g2_buf_2 36, sg13g2_buf_4 19, sg13g2_buf_8 9,
sg13g2_dlygate4sd3_1 16. Macros compared: 9, differing: 0. Grid shapes
compared: 135,950, differing: 0.

Content stamps (sha256, first 16 digits): ``final.odb`` 1144d34657ff71ed,
``final.v`` 9dfd11bc369e3d88, ``final.gds`` 656ce1022f14c3f2.

Sign-off
--------

The release run (``make signoff-release-revb``, at commit 3fb5e1e) and the
record run (the command of ``make signoff-record-revb``, with its frozen and
goals checks) started on this layout side by side.

The release run (``signoff run signoff/drayton_amdem_revb.toml -j 8
--release``, 62 minutes) compared with the record as committed at 3fb5e1e,
which still held release 1.0's figures::

   PASS  electrical   19 of 19 items passed, 405 s
   PASS  slack        39 of 39 items passed, 419 s
   PASS  frozen       5 of 5 items passed, 728 s
   PASS  rtl          7 of 7 items passed, 3200 s
           note: not a full proof: 1 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_real[26])
   PASS  lvs          14 of 14 items passed, 3617 s
   PASS  drc          3 of 3 items passed, 3680 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       9 of 17 items passed, 0 s
           fail changed_cells: 214, recorded as 249 (within 4.98)
           fail power_mw: 41.922, recorded as 53.708 (within 1.07)
           fail setup_slack_ns: 0.48338, recorded as 0.11868 (within 0.235)
           ... (cell area, excepted and timed endpoints, synthesized cells, wire length)
   SIGNOFF FAIL drayton_amdem_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed, the electrical check among them (0.8 ns on
every net), and ``record`` failed only on release 1.0's figures (design
review, finding P1). The kit's extra DRC rules were left out, as in every
release run over 10,000 cells.

The record run (12 minutes, commit 3fb5e1e, second checkout sharing the
build folder) passed every check it holds, and wrote revision B's figures
to ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 335 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The frozen check found 0 changes in logic, pins, pin order, outline and
clock tree, so the gates left open to the repair did not change. Sign-off
counts 214 changed cells (80 added, 101 resized, 33 moved) against the goal
of 3,466; our own count of 181 leaves out fill, taps and antenna diodes,
where the moved cells are. Revision B has 86,821 placed cells, 1,347,989 um2
of cell area and 41.9 mW on the workload.

The project's own checks on this layout (``make checks-own-revb
checks-scan-revb``; ``make revb-compare`` ran in the stage) passed::

   hold buffers 964, 15742 um2 of 1347989 um2 in 86821 standard cells, 1.17% (limit 8%)
   utilization 51.7% (target 52%, band 46 to 58%)
   check_gds_layers: pass
   scan-shift: 8 passed, 0 failed
   revb_compare: PASS

Flow against sign-off
---------------------

``make revb-correlation`` (at commit a387ec4, on this layout and the
release run above) compares the flow's last figures with sign-off's in
every mode and corner. Every figure is equal to the picosecond::

   mode   corner            setup flow / sign-off   hold flow / sign-off   worst slew flow / sign-off
   func   slow_1p08V_125C   +0.483 / +0.483         +0.065 / +0.065        0.720 / 0.720
   func   typ_1p20V_25C     +3.102 / +3.102         +0.046 / +0.046        0.285 / 0.285
   func   fast_1p32V_m40C   +3.992 / +3.992         +0.015 / +0.015        0.168 / 0.168
   shift  slow_1p08V_125C   +4.003 / +4.003         +0.065 / +0.065        0.720 / 0.720
   shift  typ_1p20V_25C     +6.362 / +6.362         +0.046 / +0.046        0.285 / 0.285
   shift  fast_1p32V_m40C   +7.714 / +7.714         +0.015 / +0.015        0.168 / 0.168
   correlation: PASS (slack within 30 ps, slew within 2%)

Views
-----

Revision B's views were built on this layout and read back (``make
views-revb views-check-revb`` at commit a387ec4, 10 minutes at two
threads). Each mode and corner ran in a fresh OpenSTA session on the views
alone, and each timing model was written in a session with one corner
loaded::

   mode  corner setup  flow setup difference hold   flow hold difference model setup model hold
   func  slow   0.4834 0.4834     +0.0000    0.0651 0.0651    +0.0000    1.8123      0.3934
   func  fast   3.9921 3.9918     +0.0003    0.0146 0.0146    +0.0000    4.1190      0.1083
   shift slow   4.0032 4.0032     +0.0000    0.0653 0.0653    +0.0000    9.9418      0.3934
   shift fast   7.7139 7.7139     +0.0000    0.0146 0.0146    +0.0000    9.9883      0.1083
   views_check: PASS

The netlist read alone gives the flow's figures, except setup in the
functional mode at the fast corner, 0.3 ps more than the flow's. The fast
model's hold figure (0.108 ns) differs from the slow one's (0.393 ns), so
the fast view carries the fast corner's delays.

Not run
-------

* Run after this record, in the record "Release 1.1 release run": the
  release run against the renewed record from the clean-checkout ``make
  signoff`` of commit a387ec4, and the kit's extra DRC rules on this GDS
  (clean, 862 rules).
