Release 1.7 revision A
======================

Revision A of release 1.7: release 1.6's RTL laid out again with an antenna
diode for every SRAM input and every cell input that an SRAM output drives
(Floorplan, section Antenna diodes). Release 1.6's GDS broke the kit's
cumulative antenna limit on three SRAM address nets while sign-off passed,
since ``check_antennas`` sees an SRAM pin only through its LEF.

.. image:: release17_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Run
---

Two fresh clones with empty build folders, each stage at its fixed thread
count. The first, of commit 8550d55 (release 1.6), ran one ``make gds``
(14:29 to 15:51) to give release 1.6's GDS for the strict antenna check
below. Its stages up to the clock tree have the same inputs as release
1.7's, so their databases and content stamps were copied into the second
clone, of commit 304d2a4, whose ``make gds`` then ran from the global-route
stage on (14:43 to 15:56); the stamps of every earlier input compared equal,
so make started no earlier stage. The clock tree stage's figures are
therefore release 1.6's.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.6 (0ca3087)
     - release 1.7 (304d2a4)
     - notes on release 1.7
   * - synthesis
     - 63,958 logic cells
     - 63,958 logic cells
     - same RTL
   * - clock tree, setup / hold WNS
     - +0.082 / +0.030 ns
     - same database
     -
   * - global route, setup / hold WNS
     - +0.047 / +0.024 ns
     - +0.047 / +0.024 ns
     - no overflow (20.5% of the routing resource); 2,356 SRAM input diodes and 447 cell diodes added after the stage's repair, farthest 68.0 um from its SRAM pin and 15.1 um from its cell after legalization; 124 diodes and 130 jumpers of the antenna repair; 189 s
   * - detailed route
     - 23 minutes
     - 20 minutes
     - 0 violations, 0 antenna violations
   * - routed-layout ECO, before
     - +0.260 / -0.040 ns
     - +0.244 / -0.026 ns
     - setup met its margin, hold repaired; 39 nets of SRAM diodes with over 8 inputs held through ``repair_design``; 714 cells new, resized or moved, 1,432 nets routed again; 38 minutes
   * - macro input stage
     - 4 macro inputs buffered
     - 84 macro inputs buffered
     - see below; 113 diodes added for the buffered pins and for pins whose net the ECO stage had split; 9 minutes
   * - final, setup / hold WNS
     - +0.298 / +0.030 ns
     - +0.297 / +0.028 ns
     - slow hold +0.078 ns (flow, extracted, each corner in a session of its own)

The macro input stage buffered 84 SRAM inputs against release 1.6's 4, at
0.447 to 0.618 ns of slew on the ECO stage's extraction (limit 0.595 ns,
threshold 75%). Of the 84, 78 lie on the 39 nets that the ECO stage held
through ``repair_design``: nets into five, seven or eight SRAM mask or data
pins whose diodes double their loads, so that ``repair_design`` would have
split them for the diodes' fanout, and holding them also kept their slew
from being repaired there. The macro input stage then gave each such pin a
buffer of its own. The layout carries 2,916 SRAM diodes and 52 of the
antenna repair (release 1.6: 69).

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6
     - release 1.7
   * - strict antenna check of the GDS (``make antenna-strict``)
     - not run
     - passed: no net over 1.1 times the limit; 2 nets over 200 within it (200.9 on a scan flop's input, 200.2 on an ``o21ai`` input, both cell-to-cell nets); 27 minutes at four threads
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 637, 0.74%
     - 629, 0.72% of 1,429,972 um2 in 91,963 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.6%
     - 53.8%, spares counted, band 46 to 58%
   * - TopMetal2
     - no shape
     - no shape
   * - standard cells for revision B's bound
     - 88,903, so 3,556 for 4%
     - 88,995 without fill, taps, antenna diodes and spares, so 3,559 for 4% (commit 8168430)

Strict antenna check of release 1.6's GDS
-----------------------------------------

The same check (``scripts/antenna_strict.sh`` and
``scripts/antenna_report.py``, run as commands from commit 304d2a4) on the
GDS that the first clone built from release 1.6's commit failed, as it
should, on the three nets reported against release 1.6::

   FAIL ratio 244.3 against 200 from Metal3, 2 gate shapes, first at (1890.47, 1449.17) um
   FAIL ratio 223.2 against 200 from Metal3, 2 gate shapes, first at (2120.47, 175.91) um
   FAIL ratio 221.3 against 200 from Metal3, 2 gate shapes, first at (3292.91, 1593.59) um
   antenna_report: 18 gate shapes over a cumulative metal limit in 9 nets, 3 over 1.1 times the limit, 6 within it; 0 items of other rules
   antenna_report: FAIL 3 antenna faults

The three lie inside the spectrum, mask and bank 0 macros, at the gates
behind their address pins. The deck ran 27 minutes at four threads. On
release 1.7's routed layout before its ECO stages (``8_route.def``
streamed to a GDS of its own) the check passed with one net at 200.2 (37
minutes at two threads).

Fault run of the diode placement check
--------------------------------------

``macro_diodes::report`` fails its stage when a pin has no diode of its own
within its limit. ``make macro-diodes-fault`` inserts and legalizes the
diodes on the clock tree stage's database, where the report passes, then
removes one diode and moves another 200 um; the report then failed on both
pins (run in the second clone at commit 304d2a4 with the target's two files
added)::

   macro_diodes: farthest diode 207.8 um from its macro input (limit 80), 15.1 um from its cell on a macro output (limit 20), 2 pins without one within the limit
   fault found: macro_diodes: 2 pins without a diode: {u_blanker.u_threshold.u_macro/A_BIST_BM[33] (none)} {u_engine.u_bank0.u_macro/A_BM[19] (207.8 um)}
