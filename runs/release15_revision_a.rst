Release 1.5 revision A
======================

Revision A of release 1.5: the RTL with the mended acquisition, tertiary
update and lock test (design review, rows F25 to F27), synthesized without
the Kogge-Stone carry map, laid out from synthesis to a filled GDS by ``make
gds`` in the main checkout. The outline, pins, macro places, grid, feed
points and the tree stage are release 1.4's. The spare lattice covers wider
control areas (commits 3debc63 and 9d98e59), and the macro input stage now
repairs setup once more (commit be667f7).

.. image:: release15_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Runs
----

Three runs of ``make gds`` made this layout, each restarting from the stage
whose inputs changed:

* 02:10, commit d228687: synthesis (63,638 logic cells), floorplan and
  placement. The floorplan check on the placement (``make check``'s script,
  run on ``4_place.odb``) failed: ten of the sample FIFO's entry registers
  stood at y 537 to 563 um, over the ingest's control area (y 540), 100 to
  111 um from the nearest cluster, and the scheduler's ages reached west to
  x 328 um. The run was stopped in the tree stage.
* 02:22, commit 9d98e59: the ingest's area up to y 640 um and the
  scheduler's from x 260 um, from the spare stage on. The floorplan check
  passes on this placement (307 clusters, 4,605 cells, farthest control cell
  96 um). The run ended at 03:15 with the final layout 0.033 ns short of
  setup on two endpoints (below).
* 03:17, commit be667f7: the macro input stage with its new setup repair,
  then the final stage, to 03:27.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 (d0f03d6)
     - release 1.5
     - notes on release 1.5
   * - synthesis
     - 63,955 logic cells
     - 63,638 logic cells
     - without buffers and ties, Brent-Kung carry map
   * - spares, placement
     - 0.000 (ideal clocks)
     - -0.285 ns (ideal clocks)
     - 307 clusters, 4,605 cells, 68,514 um2, utilization 51.9% over the L
   * - clock tree, setup / hold WNS
     - +0.014 / +0.030 ns
     - +0.013 / +0.030 ns
     - registers' mean arrival 3.019 ns, skew 0.629 ns (slow, placement parasitics); 434 hold buffers (0.48%)
   * - global route, setup / hold WNS
     - +0.034 / +0.026 ns
     - -0.100 / +0.030 ns
     - one endpoint (``u_demapper.v[4]``) left by repair; no overflow (19.8% of the routing resource)
   * - detailed route
     - 25 minutes
     - 17 minutes
     - one antenna round, 0 violations
   * - routed-layout ECO, before
     - -0.007 / -0.033 ns
     - +0.241 / -0.031 ns
     - setup met its 50 ps margin, so only hold was repaired; 443 cells new, resized or moved, 1,029 nets routed again; 12 minutes
   * - macro input stage
     - 4 macro inputs buffered
     - -0.033 ns before, +0.130 ns after
     - 3 macro inputs given a buffer of their own, one cell resized for setup, one hold buffer
   * - final, setup / hold WNS
     - +0.078 / +0.027 ns
     - +0.130 / +0.033 ns
     - slow hold +0.076 ns (flow, extracted, each corner in a session of its own)

The setup miss after the ECO stage
----------------------------------

The routed layout met setup by 0.241 ns, so the ECO stage repaired only
slew and hold. After its cells were placed and its 1,029 nets routed again,
the final stage found two endpoints short::

   final: slow setup WNS -0.033 TNS -0.042 ns
   Startpoint: u_engine.u_pass.u_acquisition.seed_real[4]$_DFFE_PP_
   Endpoint: u_engine.u_cmul.re_re_low[22]$_DFF_P_
        2    0.136    0.850    0.744    4.201 ^ _124335_/Y (sg13g2_inv_1)
                                     -0.033   slack (VIOLATED)

The path runs from the acquisition's seed register through an ``inv_1``
that drives 0.136 pF over about 290 um into the shared multiplier's first
stage, launched 0.59 ns after the capture register's clock. The ECO stage
checks setup only before its own changes, so nothing saw the loss. The
macro input stage, which times the ECO stage's extraction anyway, now
repairs setup with a 50 ps margin and hold with the ECO stage's 30 ps
before it routes its changed nets::

   pin_eco: setup repair
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   final: slow setup WNS 0.130 TNS 0.000 ns
   final: fast hold WNS 0.033 TNS 0.000 ns

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 485, 0.57%
     - 524, 0.61% of 1,403,741 um2 in 88,212 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.3%
     - 53.5%, spares counted (68,514 um2), band 46 to 58%
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.289 ns
     - 0.200 ns worst of 17,282 pins; 90 gate enables met, least slack 2.277 ns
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
     - failed (7 scheduler cells 101 to 116 um from a cluster)
     - passed, farthest control cell 96 um
   * - standard cells for revision B's bound
     - 88,559
     - 88,169 without fill, taps, antenna diodes and spares, so 3,526 for 4% (commit 0c4ca1c)

The own checks ran as their own ``make`` targets one after another
(04:10 to 04:14), beside the release run.

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``,
the recipe of ``make signoff-record-reva``, 03:30 to 03:38, beside revision
B's stage) passed its 10 checks and wrote revision A's figures to
``runs/signoff.csv`` (commit fd921cb): cell area, excepted and timed
endpoints, hold and setup slack, power, synthesized cells and wire length
moved with the mended RTL and its new layout.

The release run (``signoff run signoff/drayton_amdem.toml -j 6 --release``,
the recipe of ``make signoff-release-reva`` run as a command of its own,
03:39 to 04:41, beside revision B's stage, record run and release run and
the extra-rule DRC) passed::

   PASS  mutants      2 of 2 items passed, 2815 s
   PASS  rtl          7 of 7 items passed, 2900 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make correlation`` then passed (slack within 30 ps, slew within 2% in
every mode and corner). The bench's runs took 63 s in all. Its mutants
check caught 27 of 30 general mutants (90%) and 19 of 20 control mutants
(95%), over the check's bars. The draw is new, since the RTL changed.
Survivor 0 (the pass's ``lane_valid`` never reset) is the one proved equal
at the ports before. Survivors 2 (a bit of the acquisition's level
saturation compare), 10 (the engine's ``pass_index_zero`` held at a job's
start) and control survivor 92 (the secondary sum's ``P1`` compare never
latched) are new and were not argued, proved or given a better test in this
release. Survivor 92 matters only where the secondary test alone fails a
symbol, and in every bench case that turns a side the continuity test fails
it as well. Coverage stands at 99.71% of lines and 99.34% of branches.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup WNS, slow
     - +0.078 ns
     - +0.130 ns
   * - hold WNS, fast
     - +0.027 ns
     - +0.033 ns
   * - register skew (``clock_skew_ns``)
     - 0.590 ns
     - 0.567 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.66 / 1.65 / 1.09 ns
     - 2.66 / 1.66 / 1.10 ns
   * - mean ``pclk`` arrival, slow
     - 0.40 ns
     - 0.52 ns
   * - power on the sign-off workload
     - 44.9 mW
     - 44.6 mW (clock network 17.2 mW)
   * - static drop, worst rail
     - 0.049% (0.59 mV)
     - 0.059% (0.71 mV)
   * - cell area (spares included)
     - 1,461,390 um2
     - 1,472,255 um2
   * - placed cells
     - 92,947
     - 92,817
   * - wire length
     - 5.050 m
     - 4.938 m

The extra-rule DRC (``signoff run signoff/drayton_amdem_extra_rules.toml
--only drc -j 4``, 04:21 to 05:26) ran 862 rules and passed, with the kit's
macros as black boxes and density not checked, as in earlier releases.

The release run ran as a command rather than through ``make signoff``, and
no clean clone rebuilt this layout.
