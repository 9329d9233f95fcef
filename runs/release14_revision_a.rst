Release 1.4 revision A
======================

Revision A of release 1.4: the RTL with the mended acquisition and lock
test (design review, rows F22 to F24) laid out from synthesis to a filled
GDS by ``make gds`` in the main checkout at commit d0f03d6. The outline,
pins, macro places, grid, feed points, spare clusters and the tree stage are
release 1.3's (record "Release 1.3 revision A"). No flow script changed.

.. image:: release14_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` on
``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4 blue and Metal5
orange over pale cell outlines.

Trial layout
------------

The first layout of the mended RTL (commit 8f5d7ab, lock-test margins of 7
and 8 bit lengths) ran from 18:15 to 19:21. The acquisition studies then
showed that those margins sent stations limited by white noise back to
acquisition on up to 37% of their reads at the retry limit, so the margins
became 10 (commit d0f03d6) and the block was laid out again. Four codings of
the new margins synthesized to 64,134 to 64,624 logic cells, over the
64,000 limit, and one, with the margin added after the pilots' length, to
63,955, which is the one laid out. The trial's figures are in the table below for comparison. It was not
signed off.

Stages
------

Synthesis to GDS ran from 19:22 to 20:36 (``make gds``, pool of 14
threads).

.. list-table::
   :header-rows: 1

   * - stage
     - trial (8f5d7ab)
     - release 1.4 (d0f03d6)
     - notes on release 1.4
   * - synthesis
     - 63,934 logic cells
     - 63,955 logic cells
     - without buffers and ties (release 1.3: 63,822)
   * - spares, placement
     - 0.000 (ideal clocks)
     - 0.000 (ideal clocks)
     - 288 clusters, 4,320 cells, 64,273 um2
   * - clock tree, setup / hold WNS
     - +0.122 / +0.030 ns
     - +0.014 / +0.030 ns
     - registers' mean arrival 3.033 ns, skew 0.771 ns (slow, placement parasitics); 419 hold buffers (0.47%)
   * - global route, setup / hold WNS
     - +0.057 / +0.030 ns
     - +0.034 / +0.026 ns
     - no overflow (20.3% of the routing resource)
   * - detailed route
     - 20 minutes
     - 25 minutes
     - two antenna rounds, 0 violations
   * - routed-layout ECO, before
     - -0.216 / -0.019 ns
     - -0.007 / -0.033 ns
     - 6 registers given a clock buffer of their own, 458 cells new, resized or moved, 1,027 nets routed again; 23 minutes
   * - macro input stage
     -
     -
     - 4 macro inputs given a buffer of their own
   * - final, setup / hold WNS
     - +0.169 / +0.020 ns
     - +0.078 / +0.027 ns
     - slow hold +0.057 ns (flow, extracted, each corner in a session of its own)

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 749, 0.88%
     - 485, 0.57% of 1,397,121 um2 in 88,627 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.2%
     - 53.3%, spares counted (64,273 um2), band 46 to 58%
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.393 ns
     - 0.289 ns worst of 17,230 pins
   * - TopMetal2
     - no shape
     - no shape
   * - flow against sign-off (``make correlation``)
     - within
     - within in every mode and corner (slack within 30 ps, slew within 2%)
   * - four-state simulation (``make fourstate``)
     - passed
     - passed
   * - standard cells for revision B's bound
     - 88,218
     - 88,559 without fill, taps, antenna diodes and spares, so 3,542 for 4%

Sign-off
--------

``make signoff-record-reva`` ran beside revision B's first stage run
(20:43 to 20:50) and passed its 10 checks, writing revision A's figures to
``runs/signoff.csv`` (commit 404205e): cell area, endpoints, hold and setup
slack, power, synthesized cells and wire length moved with the mended RTL.

The release run (``signoff run signoff/drayton_amdem.toml -j 6 --release``,
the recipe of ``make signoff-release-reva`` run as a command of its own
beside revision B's second stage run, 21:25 to 22:11) passed::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutants check caught 27 of 30 general mutants and 20 of 20 control
mutants, with the same three survivors as release 1.3 (0 and 26 proved
equal at the ports, 2 argued), and coverage stands at 99.70% of lines and
99.30% of branches. The extra-rule DRC (``signoff run
signoff/drayton_amdem_extra_rules.toml --only drc -j 4``, 20:56 to 22:14)
ran 862 rules and passed, with the kit's macros as black boxes and density
not checked, as in earlier releases.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup WNS, slow
     - +0.086 ns
     - +0.078 ns
   * - hold WNS, fast
     - +0.030 ns
     - +0.027 ns
   * - register skew (``clock_skew_ns``)
     - 0.599 ns
     - 0.590 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.66 / 1.66 / 1.10 ns
     - 2.66 / 1.65 / 1.09 ns
   * - mean ``pclk`` arrival, slow
     - 0.43 ns
     - 0.40 ns
   * - power on the sign-off workload
     - 44.6 mW
     - 44.9 mW (clock network 17.6 mW)
   * - static drop, worst rail
     - 0.062% (0.75 mV)
     - 0.049% (0.59 mV)
   * - cell area (spares included)
     - 1,455,319 um2
     - 1,461,390 um2
   * - placed cells
     - 92,602
     - 92,947
   * - worst SRAM input slew, slow
     - 0.495 ns
     - 0.454 ns
   * - wire length
     - 5.006 m
     - 5.050 m

The floorplan check (``make check``, in CI and not part of ``make
signoff``) fails on this placement: seven of the scheduler's retry-count
registers stand 101 to 116 um from the nearest spare cluster's centre, over
its 100 um (Floorplan, Spare cells). It was first seen in CI after the
sign-off, so the layout was not changed for it, and it is a listed miss.

The release run ran as a command rather than through ``make signoff``.

Reproduction
------------

A clone of commit 72096a6 with an empty build folder (``make gds
THREAD_CAP=8``, 22:16 to 23:29, beside the sign-off runs) rebuilt revision A
from synthesis. Its final DEF and final netlist equal this build's byte for
byte, and its GDS has the same stamp without the stream's date fields
(``scripts/gds_stamp.py``: b3dfe27d...947fcf, 10,944,389 records). The
synthesized netlists differ only in the checkout path of their source attributes. Revision B was not
rebuilt in the clone.
