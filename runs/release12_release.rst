Release 1.2 release run
=======================

This is the release run of release 1.2: one ``make signoff`` in a clean
checkout of commit e5a1581, with an empty build folder under
``/var/cache``. It built all four layouts from the committed files
(revision A from synthesis to GDS, revision B by its stage on revision A,
and the counter fix on each) and signed each off under ``--release``
against the record as committed at e5a1581 (renewed by the record runs of
the run record "Release 1.2 record"), with the project's own checks.
``signoff/pending`` is empty at that commit.

Result: the run did not end; in its checkout, the resumed release runs of
both counter fixes then ended ``SIGNOFF PASS`` with 31 checks passed each,
and revision B's was stopped by hand for want of memory (section Resumed
release runs). Revision A ended ``SIGNOFF PASS`` with 30
checks passed and its own checks passed. Three faults stopped the rest
(section Failed parts): the clock-net part of revision A's fix failed by a
fault of the Makefile; the release run of revision A's fix was killed by
the kernel for want of memory at 21:58, with revision B's fix stage and
revision B's release run starting beside it; and at 22:08 every process of
the run ended with the shell session that had started it, while the
release runs of revision B and of revision B's fix were in their first
checks. ``make signoff`` thus did not end, and release 1.2 is not named by
this run. The three release runs that did not end were started again in
the same checkout from 22:19 (section Resumed release runs); that is not a
clean-checkout run of one invocation.

.. image:: release12_a/layout.png
   :width: 600

The picture is revision A's final layout as committed with the run record
"Release 1.2 revision A". This run's revision A has the same content stamps
(section Repeat), so the picture is this run's too.

What was run
------------

``git clone`` of the repository at e5a1581 into a new folder, ``build``
linked to a new, empty folder, then ``make signoff`` from 16:46 UTC. The
Makefile runs up to three recipes at once (``make -j3`` for the goal
``signoff``), and every recipe that runs a tool on several threads first
takes them from the thread pool (cap 14, ``scripts/threads.sh``). The pool
was shared (``THREAD_POOL`` under ``/var/cache``) with the other work of
this session on the machine: the extra-rule DRC of revision A and B (three
threads each, to about 18:30), the views (two threads a session) and a CI run
(four threads), so the run waited for threads at times (``threads.sh:
waiting`` in its log). The extra-rule DRC runs of both fixes (two threads
each, from 19:02) ran outside the pool, so the machine carried up to 18
threads on its 15 cores while they ran. The thread count of every tool is
pinned by the Makefile, so none of this changed a result (section Repeat).

Times (UTC): synthesis of the base and the patched RTL 16:46 to 16:50;
revision A's flow to its final database 19:42 and GDS 19:44 (178 minutes,
as in its first build); revision A's release run 19:45 to 20:52; revision
A's fix 19:45 to 20:07; revision B's stage from 20:03 (two rounds) while
revision A's release run and the fix's parts ran; the fix of revision A's
release run from 21:05 after waiting for the pool.

Repeat
------

All four layouts of this run equal the first build of the run records
"Release 1.2 revision A", "Release 1.2 revision B" and "Counter fix" (content stamps, sha256,
first 16 digits; the GDS by ``scripts/gds_stamp.py``, which leaves out the
stream's date fields):

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - first build
   * - revision A ``4_place.odb``, ``6_cts.odb``, ``7_grt.odb``, ``8_route.odb``
     - 7457babb4334a48f, 2804a4116ed3643b, b1f387a3b26f30e8, 9551b42b7b62bee1
     - equal
   * - revision A ``final.odb``, ``final.v``
     - a6ea958c171483af, e6d28960f354c666
     - equal
   * - revision A's fix ``final.odb``, ``final.v``
     - 02c2aafc38c202b9, d6c31d21085c63ad
     - equal
   * - revision B ``final.odb``, ``final.v``
     - 18cdc4fb998c0f00, 29ec79240686c216
     - equal
   * - revision B's fix ``final.odb``, ``final.v``
     - c221937df156b526, 9e59cc744b9acacc
     - equal
   * - ``final.gds`` without dates: revision A, revision B, A's fix, B's fix
     - 28b07f1ed05ff608, 4aa053621b4dd28d, f33978c5dcba22fd, d3e0202d5fbb714b
     - equal

The synthesized netlists differ from the first build's only in the source
paths that Yosys writes into its attributes (the checkout's folder). The
extra-rule DRC and the views of the first build's layouts therefore stand
for this run's too.

Revision A
----------

The release run (``make signoff-release-reva``: ``signoff run
signoff/drayton_amdem.toml -j 6 --release``, 19:45 to 20:52)::

   PASS  structure    7 of 7 items passed, 59 s
   PASS  crossings    9 of 9 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        39 of 39 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 793 s
   PASS  routing      6 of 6 items passed, 2434 s
   PASS  gatesim      22 of 22 items passed, 2634 s
   PASS  power        4 of 4 items passed, 2731 s
   PASS  macros       23 of 23 items passed, 3526 s
   PASS  drc          3 of 3 items passed, 3565 s
   PASS  lvs          14 of 14 items passed, 3613 s
   PASS  mutants      2 of 2 items passed, 3739 s
   PASS  ir           2 of 2 items passed, 3739 s
   PASS  rtl          7 of 7 items passed, 3925 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

(lines of the other 13 passing checks left out). ``rtl`` notes that 1 of
32,515 compare points rests on 20,000 random cycles
(``u_engine.u_pass.u_equalizer.error_square_imag[26]``), and ``drc`` that
the kit's extra rules were not run in a release of over 10,000 cells (they
ran in runs of their own, record "Release 1.2 extra-rule DRC and views").
The record compared 14 figures, each equal to the recorded value: setup
+0.33506 ns, hold +0.028845 ns, 41.817 mW, 1,970 excepted and 41,586 timed
endpoints, 1,382,934 um2 of cell area in 88,560 placed cells. Register skew
0.650 ns and mean ``clk`` arrival 3.23 ns at the slow corner (release 1.1:
0.766 and 3.30).

Own checks of revision A, each a part of ``make signoff``::

   correlation: PASS (slack within 30 ps, slew within 2%)
   hold buffers 489, 7985 um2 of 1324463 um2 in 84630 standard cells, 0.60% (limit 8%)
   utilization 52.2% (target 52%, band 46 to 58%)
   TopMetal2 shapes: 0
   clock nets 2692, pins 16105, worst slew 0.250 ns at u_blanker.u_threshold.u_macro_clock_buffer_1/A
   fourstate: 14345 clk and 8438 pclk edges checked, 300 beats
   PASS tb_fourstate
   scan-shift: 8 passed, 0 failed

Failed parts
------------

The part ``checks-clock-counter-fix`` ran ``make clock-nets
PNR_DIR=build/counter_fix``. Pointing ``PNR_DIR`` at the fix's folder made
every rule of the base flow apply there, and the fix's own rule for its
final database became circular (``Circular build/counter_fix/final.odb <-
build/counter_fix/final.odb dependency dropped``), so make began to build
the base flow again in the fix's folder: floorplan to global route, 20:39 to
21:05. The route stage was stopped at 21:25, while it waited for threads,
before it reached any of the fix's final files: the fix's ``final.odb`` and
``final.v`` still carry the stamps above, and the fix's release run reads
only those, the GDS and the patched synthesis. The part is marked failed in
``build/signoff/status``, so ``make signoff`` ends with a failure.

The dry run of a fresh clone showed the stray stages (``PNR_DIR=build/counter_fix
... route.tcl``) before the run and was not read for them. The fault is mended after
this run: the clock-net rule is a template of ``flow/pnr.mk``, applied to
revision A's folder and to the fix's (``make counter-fix-clock-nets``), and
the part calls that target. A dry run of the mended Makefile in a fresh
clone has no flow stage in the fix's folder. On the fix's layout of the first build
(equal stamps), the mended target reports::

   clock nets 2692, pins 16105, worst slew 0.250 ns at u_blanker.u_threshold.u_macro_clock_buffer_1/A
   clock pins over 0.720 ns: 0
   gates 66, enables failing 0, least slack 3.626 ns at u_scheduler.g_entry\[0\].u_entry_gate.u_cell

This stands in for the failed part; it was not run by ``make signoff``.

Revision A's fix passed its other own checks in this run before its
release run was killed::

   hold buffers 489, 7985 um2 of 1324463 um2 in 84630 standard cells, 0.60% (limit 8%)
   utilization 52.2% (target 52%, band 46 to 58%)
   TopMetal2 shapes: 0
   scan-shift: 8 passed, 0 failed
   | changed metal layers: Metal1 (8/0), Metal2 (10/0), Metal3 (30/0), Metal4 (50/0), Metal5 (67/0), Via1 (19/0), Via2 (29/0), Via3 (49/0), Via4 (66/0)
   | changed base layers: none
   mask_compare: pass

Memory. The release run of revision A's fix (``signoff run
signoff/drayton_amdem_counter_fix.toml -j 6 --release``, from 21:05) was
killed at 21:58 by the kernel's out-of-memory handler (``Out of memory:
Killed process 3953 (python3) ... anon-rss:10099512kB``), after 17 of its
checks had passed and none had failed. Beside it ran revision B's fix stage
(OpenROAD, about 7 GB), the start of revision B's release run, and the two
extra-rule DRC runs of the fixes outside the pool (about 3.6 GB each), on
the machine's 47 GB. The thread pool caps threads, not memory, so the
Makefile let these meet; finding S7's cap does not cover memory. The part
``checks-correlation-counter-fix`` then failed for want of the killed run's
report.

End of the session's shell. At 22:08 the shell that had started the run
ended, and with it the run and the two extra-rule DRC runs of the fixes:
revision B's release run and revision B's fix's release run had passed
their first checks (lock to ``frozen``), and revision B's own checks, and
those of revision B's fix but its correlation, had passed::

   revision B:
   revision A's standard cells (fill, taps, antenna diodes, spares left out)   84,544
   added 148, resized 123, moved 0, removed 0: 0.32% (limit 4%); spares changed 0
   Macros compared: 9, differing: 0. Grid shapes compared: 135,950 in A, 135,950 in B, differing: 0.
   revb_compare: PASS
   hold buffers 495, 8083 um2 of 1326660 um2 in 84787 standard cells, 0.61% (limit 8%)
   utilization 52.2% (target 52%, band 46 to 58%)
   TopMetal2 shapes: 0
   scan-shift: 8 passed, 0 failed
   revision B's fix:
   hold buffers 495, 8083 um2 of 1326660 um2 in 84787 standard cells, 0.61% (limit 8%)
   utilization 52.2% (target 52%, band 46 to 58%)
   TopMetal2 shapes: 0
   scan-shift: 8 passed, 0 failed

Resumed release runs
--------------------

From 22:19 the three release runs that had not ended ran again in the same
checkout, three side by side at four threads each (``make -j3
signoff-release-revb signoff-release-counter-fix
signoff-release-revb-counter-fix SIGNOFF_THREADS=4``), with no other work
on the machine, and started from their layouts as the run had built them.

At 23:05 the three runs together held all but 2 GB of the machine's
memory (about 10 GB each, with their DRC tasks 3 to 4 GB more each), and
the kernel had already killed one release run for want of memory in this
session. Revision B's release run was stopped by hand then, so that the two
fixes' runs could end. The three runs print into one log without their
names, so the checks that revision B's run had passed by then can't be
told apart; no line of the three reported a failure before the stop.
Revision B's base is thus not signed off under ``--release`` in this
release; its record run passed every check that it ran (record "Release
1.2 record").

Revision A's fix (``signoff run signoff/drayton_amdem_counter_fix.toml -j 4 --release``)::

   PASS  equiv        6 of 6 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 4106 s
   PASS  frozen       5 of 5 items passed, 678 s
   PASS  electrical   19 of 19 items passed, 601 s
   PASS  slack        39 of 39 items passed, 614 s
   PASS  drc          3 of 3 items passed, 4019 s
   PASS  lvs          14 of 14 items passed, 3935 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_counter_fix: 31 passed; not applicable: rebuilt, levels, faults

   frozen base_layers: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   goals bench_symbol_cycles: 16297 (at most 16500)
   goals die_area_um2: 9.0774e+06 (at most 9.08e+06)
   goals changed_cells: 0 (at most 0)
   rtl: not a full proof: 2 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_imag[26], u_engine.u_pass.
   electrical slew/func/slow_1p08V_125C: 0 pins over; worst u_engine.u_loader.held_sample[13]$_DFF_P_/D 1.066 ns (at most 1.2)

Figures: setup +0.3351 ns, hold +0.0288 ns, 41.818 mW, changed cells 0, register skew 0.651 ns.

Revision B's fix (``signoff run signoff/drayton_amdem_revb_counter_fix.toml -j 4 --release``)::

   PASS  equiv        6 of 6 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 4114 s
   PASS  frozen       5 of 5 items passed, 743 s
   PASS  electrical   19 of 19 items passed, 1801 s
   PASS  slack        39 of 39 items passed, 1901 s
   PASS  drc          3 of 3 items passed, 3487 s
   PASS  lvs          14 of 14 items passed, 3986 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb_counter_fix: 31 passed; not applicable: rebuilt, levels, faults

   frozen base_layers: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen clock_tree: 0 changes
   goals bench_symbol_cycles: 16297 (at most 16500)
   goals die_area_um2: 9.0774e+06 (at most 9.08e+06)
   goals changed_cells: 0 (at most 0)
   rtl: not a full proof: 2 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_imag[26], u_engine.u_pass.
   electrical slew/func/slow_1p08V_125C: 0 pins over; worst _157668_/B 0.7676 ns (at most 0.8)

Figures: setup +0.5898 ns, hold +0.0154 ns, 41.831 mW, changed cells 0, register skew 0.651 ns.

The fixes' correlation of the flow's figures with sign-off's, run in the
same checkout after their release runs (``make counter-fix-correlation
revb-counter-fix-correlation``), passed on both: slack within 30 ps, slew
within 2%. Revision B's fix's mask comparison passed in the run (no base
layer changed).

So both counter fixes end ``SIGNOFF PASS`` under ``--release`` against the
record, with no cell added, moved, resized or removed, equivalence with the
patched RTL resynthesized (``equiv``) and with the patched RTL (``rtl``,
2 of 32,515 compare points on random cycles), and the frozen base layers,
pins, pin order, outline and clock tree. These runs were resumed in the run's
checkout, not part of one clean invocation, so they do not make release
1.2.
