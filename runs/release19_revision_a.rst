Release 1.9 revision A
======================

Revision A of release 1.9: the RTL of commit c2f78b6, which mends the
lock test's primary carrier test (design review, row F29; Signal
processing, Estimate update) and keeps release 1.8's common turn of the
tertiary estimates (row F28), laid out by the same flow as releases 1.7 and
1.8, with the SRAM antenna diodes and the strict antenna check. No flow,
constraint or floorplan setting changed.

.. image:: release19_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Run
---

One fresh clone of commit c2f78b6 with an empty build folder ran one ``make
gds`` from synthesis on, each stage at its fixed thread count (04:04 to
06:30, 146 minutes, beside the model's studies, the bench, the pass unit
test's self-check, two Verilator builds of the bench and a CI run, which
slowed the detailed route and the ECO stage). An earlier start of this
layout, of commit 790234b, whose carrier test judged a channel from an age
of 8, was stopped during placement when the age limit changed to 15. The
clone was brought to commit 1e8b9ba before the record run: the commits
between change no RTL, constraint or flow file, only the cases (the first
record run, on the clone's older ``lock_own_power`` case, failed its bench
there and was run again).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.8 (a815ae8)
     - release 1.9
     - notes on release 1.9
   * - synthesis
     - 63,585 logic cells
     - 63,994 logic cells
     - without buffers and ties; 6 under 64,000
   * - clock tree, setup / hold WNS
     - +0.058 / +0.030 ns
     - -0.599 / +0.030 ns
     - after its own repair +0.005 ns, and -0.599 ns in its last report; 2,872 tree buffers, 495 hold buffers (0.55%); 871 s
   * - global route, setup / hold WNS
     - +0.046 / +0.030 ns
     - -0.036 / +0.030 ns
     - no overflow (20.4% of the routing resource); 2,356 SRAM input diodes and 447 cell diodes, farthest 63.5 um from its SRAM pin and 15.1 um from its cell; 199 diodes and 150 jumpers of the antenna repair; 584 s
   * - detailed route
     - 23 minutes
     - 47 minutes
     - 0 violations; 17 diodes of its antenna repair
   * - routed-layout ECO, before
     - -0.164 / -0.017 ns
     - +0.288 / -0.026 ns
     - no setup repair needed; 31 hold buffers; 115 buffers of the design repair in 114 nets, with 40 nets of SRAM diodes with over 8 inputs held through ``repair_design``; 57 diodes; 634 cells new, resized or moved, 1,254 nets routed again; 35 minutes
   * - macro input stage
     - 98 SRAM inputs on 15 nets buffered
     - 113 SRAM inputs on 18 nets buffered
     - 113 diodes moved with their pins, 26 added for pins whose net the ECO stage had split; 139 cells, 157 nets routed again; 19 minutes
   * - final, setup / hold WNS
     - +0.172 / +0.025 ns
     - +0.317 / +0.031 ns
     - sign-off's record run, slow and fast; 44.64 mW, cell area 1.501 mm2

The clock tree stage's last report stands at -0.599 ns of setup, after its
own repair had reached +0.005 ns; global routing's repair took the layout to
-0.036 ns, and the routed database stood at +0.288 ns, so the ECO stage
needed no setup repair. The tree stage's last figure was not traced.

Own checks on the final layout
------------------------------

The project's own checks were started only inside the release run below
(four-state simulation passed, scan shift passed through its eight chains)
and were not completed: the strict antenna check was running when the run
stopped. Revision B's stage ran one of its two rounds (182 cells) and was
stopped with it.

Sign-off
--------

The record run (``make signoff-record-reva``) passed, and its figures are
the final row above. The release run (``make signoff-reva``) had passed
design, size, structure, placement, antenna, crossings, grid, electrical,
slack and corners when the session that ran it ended, which stopped it; it
did not finish, and no revision B of this layout was finished. The layout
was set aside: release 1.10 mends the carrier test again (it judged a
channel only once its acquisition was 15 symbols old) and lays both
revisions out anew (records "Release 1.10 revision A" and "Release 1.10
revision B").

