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

That first layout of release 1.7 failed its release run's transition check
on 9 SRAM mask inputs of ring 0 (0.649 ns against 0.595 ns at the slow
corner; the run was stopped there). The macro input stage had buffered the
other pins of their nets, so that the 9 stayed on nets that now drove up to
ten new buffers and the buffered pins' old diodes besides. The stage now
buffers every SRAM input of a net that has one over 75% of the limit, and
moves each buffered pin's diode to the pin's new net (commit 263280a).
``make gds`` ran again in the same clone from that stage on (18:04 to
18:31). The figures below are of that second layout, with the first one's
macro input stage beside them.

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
     - 130 SRAM inputs on 23 nets buffered (first layout: 84 pins over the threshold)
     - see below; 130 diodes moved with their pins, 29 added for pins whose net the ECO stage had split; 9 minutes
   * - final, setup / hold WNS
     - +0.298 / +0.030 ns
     - +0.299 / +0.028 ns
     - slow hold +0.078 ns; worst SRAM input slew 0.443 ns at the slow corner (flow, extracted, each corner in a session of its own)

On the ECO stage's extraction, 84 SRAM inputs stood over 75% of their slew
limit (0.447 to 0.618 ns against 0.595 ns), against 4 in release 1.6. Of
the 84, 78 lie on the 39 nets that the ECO stage held through
``repair_design``: nets into five, seven or eight SRAM mask or data pins
whose diodes double their loads, so that ``repair_design`` would have split
them for the diodes' fanout, and holding them also kept their slew from
being repaired there. The macro input stage gave every SRAM input on the 23
nets with such a pin a buffer of its own, 130 in all. The layout carries
2,832 SRAM diodes and 52 of the antenna repair (release 1.6: 69).

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6
     - release 1.7
   * - strict antenna check of the GDS (``make antenna-strict``)
     - not run
     - passed: no net over 1.1 times the limit; 2 nets over 200 within it (200.9 on a scan flop's input, 200.2 on an ``o21ai`` input, both cell-to-cell nets), as on the first layout; 26 minutes at four threads
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 637, 0.74%
     - 629, 0.72% of 1,430,183 um2 in 91,925 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.6%
     - 53.8%, spares counted, band 46 to 58%
   * - TopMetal2
     - no shape
     - no shape
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.220 ns
     - 0.257 ns worst of 17,442 pins; 90 gate enables met, least slack 1.073 ns
   * - four-state simulation (``make fourstate``)
     - passed
     - passed
   * - scan shift through the final netlist (``make scan-shift``)
     - 8 chains passed
     - 8 chains passed
   * - standard cells for revision B's bound
     - 88,903, so 3,556 for 4%
     - 89,041 without fill, taps, antenna diodes and spares, so 3,561 for 4% (commit 773830c)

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

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``,
the recipe of ``make signoff-record-reva`` in the clone, 18:39 to 18:49)
passed its 9 checks and wrote revision A's figures to ``runs/signoff.csv``.
Its first start, at 18:31, stopped at once when it and two other ``make``
runs in the same build folder wrote the same content stamp's temporary
file. Its ``lock`` check was not applicable in the clone's folder; run in
the main checkout it passed (3 of 3).

The release run (``signoff run signoff/drayton_amdem.toml -j 6
--release``, run as a command in the clone, 18:50 to 20:29, after ``make
build/pnr/timing/summary.txt``, beside revision B's stage, record run and
release run and the views) passed::

   PASS  electrical   19 of 19 items passed, 852 s
   PASS  antenna      1 of 1 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 4005 s
   PASS  gatesim      24 of 24 items passed, 5926 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its transition check's worst pin against its limit is an SRAM input at
0.443 ns of 0.595 ns (slow corner), and the worst SRAM output load 20.4 fF
of 64 fF. The bench's runs took 101 s in all under the machine's load. Its
mutants check caught 28 of 30 general mutants (93%) and 19 of 20 control
mutants (95%), with the same survivors as release 1.6 (0 proved equal at the
ports; 2 and 92 not argued, proved or given a better test); mutants 6 and
10 were set aside by the check's own rule and drawn again. Coverage stands
at 99.71% of lines and 99.35% of branches. The flow's corner timing of this
layout gives setup +0.2986 and hold +0.0283 ns against sign-off's +0.299
and +0.028 ns, and the flow against sign-off (``make correlation``, after
the release run) passed (slack within 30 ps, slew within 2% in every mode
and corner).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup WNS, slow
     - +0.298 ns
     - +0.299 ns
   * - hold WNS, fast
     - +0.030 ns
     - +0.028 ns
   * - register skew (``clock_skew_ns``)
     - 0.456 ns
     - 0.514 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.68 / 1.67 / 1.11 ns
     - 2.68 / 1.67 / 1.11 ns
   * - mean ``pclk`` arrival, slow
     - 0.49 ns
     - 0.49 ns
   * - power on the sign-off workload
     - 44.9 mW (clock network 17.4 mW)
     - 45.0 mW (clock network 17.4 mW)
   * - static drop, worst rail
     - 0.054% (0.64 mV)
     - 0.053% (0.64 mV)
   * - cell area (spares included)
     - 1,481,480 um2
     - 1,498,700 um2
   * - wire length
     - 5.106 m
     - 5.132 m

Not run or not checked: the kit's extra DRC rules (a release run leaves
them out over 10,000 cells, and ``make drc-extra-rules-reva`` was not run
for this layout), density, and the insides of the kit's macros beyond the
strict antenna check. The release run ran as a command rather than through
``make signoff``.
