Release 1.6 revision A
======================

Revision A of release 1.6: the RTL with the mended tertiary update (design
review, row F28), laid out from synthesis to a filled GDS by one ``make gds``
in a fresh clone of commit 0ca3087 with an empty build folder. The outline,
pins, macro places, grid, feed points, spare lattice and tree stage are
release 1.5's, and no flow file changed.

.. image:: release16_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Run
---

One run, 18:43 to 20:00, with every stage at four threads. The floorplan
check on its placement passes (307 clusters, 4,605 cells, farthest control
cell 98 um from a cluster centre, in the LLR output). The changed logic is
the equalizer's pair turn: two 19-bit sums of the minus carrier's product,
a lane bit, a compare of the error power with ``P1 >> 7`` and the shift
select, so the stages behaved as in release 1.5 and nothing was tuned.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.5 (be667f7)
     - release 1.6 (0ca3087)
     - notes on release 1.6
   * - synthesis
     - 63,638 logic cells
     - 63,958 logic cells
     - without buffers and ties, 42 under 64,000
   * - clock tree, setup / hold WNS
     - +0.013 / +0.030 ns
     - +0.082 / +0.030 ns
     - 538 hold buffers (0.60%), 2,852 tree buffers; 340 s
   * - global route, setup / hold WNS
     - -0.100 / +0.030 ns
     - +0.047 / +0.024 ns
     - no overflow (20.5% of the routing resource); 221 s
   * - detailed route
     - 17 minutes
     - 23 minutes
     - 0 violations, 0 antenna violations
   * - routed-layout ECO, before
     - +0.241 / -0.031 ns
     - +0.260 / -0.040 ns
     - setup met its margin, hold repaired; 575 cells new, resized or moved, 1,322 nets routed again; 26 minutes
   * - macro input stage
     - 3 macro inputs buffered
     - 4 macro inputs buffered
     - ring macro data inputs of 0.45 to 0.50 ns slew given a buffer each; 7 minutes
   * - final, setup / hold WNS
     - +0.130 / +0.033 ns
     - +0.298 / +0.030 ns
     - slow hold +0.085 ns (flow, extracted, each corner in a session of its own)

Own checks on the final layout
------------------------------

The own checks ran as their ``make`` targets in the clone (20:57 to 21:00),
beside the release runs.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5
     - release 1.6
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 524, 0.61%
     - 637, 0.74% of 1,412,962 um2 in 88,972 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.5%
     - 53.6%, spares counted (68,514 um2), band 46 to 58%
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.200 ns
     - 0.220 ns worst of 17,431 pins; 90 gate enables met, least slack 0.955 ns
   * - TopMetal2
     - no shape
     - no shape
   * - four-state simulation (``make fourstate``)
     - passed
     - passed
   * - scan shift through the final netlist (``make scan-shift``)
     - 8 chains passed
     - 8 chains passed
   * - floorplan check on the placement (``scripts/check_floorplan.py``)
     - passed, farthest control cell 96 um
     - passed, farthest control cell 98 um
   * - standard cells for revision B's bound
     - 88,169, so 3,526 for 4%
     - 88,903 without fill, taps, antenna diodes and spares, so 3,556 for 4% (commit 35cdcf5)

The gate enables' least slack fell from 2.277 to 0.955 ns, on a queue entry
gate of the scheduler. It is met, and it was not traced.

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``,
the recipe of ``make signoff-record-reva`` run as a command in the clone,
20:01 to 20:10, beside revision B's stage) passed its 9 checks and wrote
revision A's figures to ``runs/signoff.csv`` (commit of this record). Its
``lock`` check was not applicable in the clone's folder; run in the main
checkout on the same commit it passed (3 of 3).

The release run (``signoff run signoff/drayton_amdem.toml -j 6 --release``,
the recipe of ``make signoff-release-reva`` run as a command in the clone,
20:10 to 21:54, beside revision B's stage, record run and release run and
CI) passed::

   PASS  rtl          6 of 6 items passed, 3467 s
   PASS  mutants      2 of 2 items passed, 3848 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The flow against sign-off (``scripts/correlation.py``, the recipe of ``make
correlation``, on the corner timing of ``make build/pnr/timing/summary.txt``)
then passed (slack within 30 ps, slew within 2% in every mode and corner).
The bench's runs took 135 s in all under the machine's load. Its mutants
check caught 28 of 30 general mutants (93%) and 19 of 20 control mutants
(95%). Survivor 0 (the pass's ``lane_valid`` never reset) is the one proved
equal at the ports before; survivors 2 (a bit of the acquisition's level
saturation compare) and control survivor 92 (the secondary sum's ``P1``
compare never latched) stand as in release 1.5, not argued, proved or given
a better test. Mutants 6 and 10 were set aside by the check's own rule and
drawn again. Coverage stands at 99.71% of lines and 99.35% of branches.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup WNS, slow
     - +0.130 ns
     - +0.298 ns
   * - hold WNS, fast
     - +0.033 ns
     - +0.030 ns
   * - register skew (``clock_skew_ns``)
     - 0.567 ns
     - 0.456 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.66 / 1.66 / 1.10 ns
     - 2.68 / 1.67 / 1.11 ns
   * - mean ``pclk`` arrival, slow
     - 0.52 ns
     - 0.49 ns
   * - power on the sign-off workload
     - 44.6 mW (clock network 17.2 mW)
     - 44.9 mW (clock network 17.4 mW)
   * - static drop, worst rail
     - 0.059% (0.71 mV)
     - 0.054% (0.64 mV)
   * - cell area (spares included)
     - 1,472,255 um2
     - 1,481,480 um2
   * - wire length
     - 4.938 m
     - 5.106 m

Not run or not checked: the kit's extra DRC rules (a release run leaves
them out over 10,000 cells, and ``make drc-extra-rules-reva`` was not run
for this layout), density, and the insides of the kit's macros. The release
run ran as a command rather than through ``make signoff``.
