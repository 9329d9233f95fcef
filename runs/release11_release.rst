Release 1.1 release run
=======================

This is the release run of release 1.1: ``make signoff`` in a clean
checkout of commit a387ec4, with an empty build folder under
``/var/cache``, built both revisions from the committed files and signed
them off under ``--release`` against the record as committed at a387ec4
(renewed on release 1.1's first build, runs "Release 1.1 revision A" and
"Release 1.1 revision B"). ``signoff/pending`` is empty at that commit.
Commit a387ec4 is release 1.1.

.. image:: release11_a/layout.png
   :width: 600

The picture is revision A's final layout as committed with the run record
"Release 1.1 revision A". This run's layout has the same content stamps
(section Repeat below), so the picture, the congestion map
(``release11_a/congestion.png``) and revision B's picture
(``release11_b/layout.png``) are those of this run too.

What was run
------------

``git clone`` of the repository at a387ec4 into a new folder, ``build``
linked to a new, empty folder, then ``make signoff`` from 03:01 UTC. The
parts ran in the Makefile's order: revision A built from synthesis to GDS
(synthesis 03:03, final database 05:25, corner timing 05:28), its release
run (05:29 to 06:20) and own checks (to 06:30), then revision B's release
run and own checks.

Revision B's stage ran as a second make invocation in the same checkout,
beside revision A's release run, once revision A's final layout and corner
timing existed (``make revb build/revb/timing/summary.txt``, 05:29 to
06:19), to overlap the hour. It ran the same rules that ``make signoff`` runs for it.
``make signoff`` found revision B's layout and timing up to date when it
reached revision B's parts, and went from revision A's scan shift straight
to revision B's release run. The threads were pinned as in every build:
OpenROAD at four, detailed routing and the ECO stages at eight, each
release run at eight. While the two overlapped, and the extra-rule DRC of
revision B (three threads) ran on, the machine carried up to 19 threads on
its 15 cores for about half an hour; the counts, and so the results, were
not changed by that, as the content stamps below show.

The checkout's tracked files were unchanged after the run (``git status``
empty): the power sources file that the flow writes came out equal to the
committed one.

Repeat
------

Every layout of this run equals release 1.1's first build, built from
commits whose layout inputs are the same. Content stamps (sha256, first 16
digits; GDS by ``scripts/gds_stamp.py``, which leaves out the stream's
date fields, so the whole file differs only in those):

.. list-table::
   :header-rows: 1

   * - file
     - this run
     - first build
   * - revision A ``4_place.odb``, ``6_cts.odb``, ``7_grt.odb``, ``8_route.odb``
     - 6c5862a3f85aa6af, 38765e5e64f9ba5f, 77c1442ccf39ba76, ad9e31a6649c59b8
     - equal
   * - revision A ``final.odb``, ``final.v``
     - fccc1abe88b386f8, 0273afeb54601370
     - equal
   * - revision A ``final.gds`` without dates
     - 3ca2979bb688419e (10,375,735 records)
     - equal
   * - revision B ``final.odb``, ``final.v``
     - 1144d34657ff71ed, 9dfd11bc369e3d88
     - equal
   * - revision B ``final.gds`` without dates
     - 2ec8406613683266 (10,387,686 records)
     - equal

The extra-rule DRC below ran on the first build's GDS, which these stamps
show to be this run's; the views ran on this run's layouts.

Revision A
----------

The release run (``make signoff-release-reva``: ``signoff run
signoff/drayton_amdem.toml -j 8 --release``, 51 minutes)::

   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        15 of 15 items passed, 103 s
   PASS  electrical   19 of 19 items passed, 411 s
   PASS  slack        39 of 39 items passed, 424 s
   PASS  clocks       16 of 16 items passed, 667 s
   PASS  gatesim      22 of 22 items passed, 2063 s
   PASS  power        4 of 4 items passed, 2270 s
   PASS  mutants      2 of 2 items passed, 2544 s
   PASS  ir           2 of 2 items passed, 2845 s
   PASS  rtl          7 of 7 items passed, 2894 s
           note: not a full proof: 1 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_real[26])
   PASS  lvs          14 of 14 items passed, 3309 s
   PASS  drc          3 of 3 items passed, 3389 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

(lines of the other 16 passing checks left out). The record compared 14
figures with the committed ones, each equal to the record's rounding:
setup +0.48039 ns, hold +0.017385 ns, 41.916 mW, 1,968 excepted and 41,585
timed endpoints, 16 exceptions, 1,346,548 um2 of cell area in 86,731
placed cells.

The project's own checks, each a part of ``make signoff``::

   correlation: PASS (slack within 30 ps, slew within 2%)
   hold buffers 948, 15480 um2 of 1346548 um2 in 86731 standard cells, 1.15% (limit 8%)
   utilization 51.7% (target 52%, band 46 to 58%)
   check_gds_layers: pass
   clock nets 2689, pins 16080, worst slew 0.206 ns at clkbuf_leaf_10_u_engine.u_loader.pair_clk/A
   fourstate: 14345 clk and 8438 pclk edges checked, 300 beats
   PASS tb_fourstate
   scan-shift: 8 passed, 0 failed

Revision B
----------

The release run (``make signoff-release-revb``: ``signoff run
signoff/drayton_amdem_revb.toml -j 8 --release``, 52 minutes, 06:30 to
07:22)::

   PASS  size         2 of 2 items passed, 42 s
   PASS  bench        15 of 15 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        39 of 39 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  frozen       5 of 5 items passed, 643 s
   PASS  gatesim      22 of 22 items passed, 1908 s
   PASS  power        4 of 4 items passed, 2201 s
   PASS  ir           2 of 2 items passed, 2520 s
   PASS  rtl          7 of 7 items passed, 2590 s
           note: not a full proof: 1 of 32515 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_real[26])
   PASS  lvs          14 of 14 items passed, 2998 s
   PASS  drc          3 of 3 items passed, 3106 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb: 31 passed; not applicable: rebuilt, levels, faults

(lines of the other 17 passing checks left out). Frozen: 0 changes in
logic, pins, pin order, outline and clock tree. Goals: 16,297 cycles of
16,500, die area 9,077,400 um2 of 9,080,000, 214 changed cells of 3,466.
The record compared 15 figures with the committed ones, each equal to the
record's rounding: setup +0.48338 ns, hold +0.01462 ns, 41.922 mW, 214
changed cells, 1,968 excepted and 41,585 timed endpoints.

The project's own checks, each a part of ``make signoff``::

   correlation: PASS (slack within 30 ps, slew within 2%)
   Macros compared: 9, differing: 0. Grid shapes compared: 135,950 in A, 135,950 in B, differing: 0.
   revb_compare: PASS
   hold buffers 964, 15742 um2 of 1347989 um2 in 86821 standard cells, 1.17% (limit 8%)
   utilization 51.7% (target 52%, band 46 to 58%)
   check_gds_layers: pass
   scan-shift: 8 passed, 0 failed

Our own count of changed cells is 181 of revision A's 86,668 standard cells
(80 added, 101 resized, none moved or removed; 0.21% against 4%), leaving
out fill, taps and antenna diodes. ``make signoff`` then ended with exit
status 0 after 264 minutes (03:01 to
07:26), with no part marked failed in ``build/signoff/status``.

Extra-rule DRC
--------------

The kit's extra DRC rules ran on both GDS of release 1.1's first build
(same content as this run's, section Repeat), in a checkout of a387ec4, with
the commands of ``make drc-extra-rules-reva`` and ``make
drc-extra-rules-revb``, side by side with this run's revision A build.
Revision A ran at four threads as the Makefile gives it; revision B at
three, so that the machine's 15 cores were not oversubscribed while the
build routed at eight::

   signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules
   PASS  drc          3 of 3 items passed, 8733 s
   SIGNOFF PARTIAL drayton_amdem_extra_rules (not signed off): 1 passed; not run: lock, design, ...

   signoff run signoff/drayton_amdem_revb_extra_rules.toml --only drc -j 3 --out build/signoff/drc_extra_rules_revb
   PASS  drc          3 of 3 items passed, 9528 s
   SIGNOFF PARTIAL drayton_amdem_revb_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Each ran 862 KLayout rules with no marker, found every shape of the
database in the GDS and no cell that differs between the GDS and the
database. The SRAM macros are the kit's black boxes, and density was not
checked, as in release 1.0's runs. ``PARTIAL`` is the command's verdict for
a run of one check; these runs add the extra rules to the release runs'
DRC and do not stand for a sign-off.

Views
-----

``make views views-check`` ran in this run's checkout on its layouts once
``make signoff`` had passed revision A, beside revision B's release run (15
minutes at two threads). Both revisions' views were built and read back:
each mode and corner in a fresh OpenSTA session on the views alone, each
timing model written in a session with one corner loaded::

   revision A
   mode  corner setup  flow setup difference hold   flow hold difference model setup model hold
   func  slow   0.4804 0.4804     +0.0000    0.0508 0.0508    +0.0000    1.8111      0.4133
   func  fast   3.9913 3.9918     -0.0005    0.0174 0.0174    +0.0000    4.1183      0.1283
   shift slow   3.8329 3.8329     +0.0000    0.0507 0.0507    +0.0000    9.9419      0.4133
   shift fast   7.6790 7.6790     +0.0000    0.0174 0.0174    +0.0000    9.9883      0.1283
   views_check: PASS, build/views/reva/check/summary.rst

   revision B
   func  slow   0.4834 0.4834     +0.0000    0.0651 0.0651    +0.0000    1.8123      0.3934
   func  fast   3.9921 3.9918     +0.0003    0.0146 0.0146    +0.0000    4.1190      0.1083
   shift slow   4.0032 4.0032     +0.0000    0.0653 0.0653    +0.0000    9.9418      0.3934
   shift fast   7.7139 7.7139     +0.0000    0.0146 0.0146    +0.0000    9.9883      0.1083
   views_check: PASS, build/views/revb/check/summary.rst

   pin_order: PASS, 193 signal pins and 2 supply pins (each revision)

The abstracts, timing models and standalone constraints of both revisions
have the same sha256 as those built on the first build's layouts (record
"Release 1.1 revision B", section Views). The netlist read alone gives the
flow's setup within 0.5 ps and its hold exactly.

Not run, and open
-----------------

* Revision B's stage ran beside revision A's release run in the same
  checkout, as a second make invocation (section What was run), not by
  ``make signoff`` itself. A ``make signoff`` that builds every stage in
  turn would take about 50 minutes longer by these stage times; it was not
  timed.
* The extra-rule DRC ran on the first build's GDS, equal to this run's by
  content stamp; it was not run again on this run's files.
* The sign-off command's ``rtl`` check leaves one compare point of each
  revision (``u_equalizer.error_square_real[26]``) to 20,000 random cycles.
* The placement model of a clock gate's enable is not a bound (README,
  section What is closed and what is open).
