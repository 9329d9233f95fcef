Release 1.2 revision A
======================

This is the first release 1.2 build of revision A: a clean checkout of
commit ef38305 with an empty build folder, rebuilt by ``make`` from synthesis
to a filled GDS. The RTL is the base RTL of release 1.2 (the revision field
in ``ID[15:8]``, reading 1). The outline, pins, macro places, grid, feed
points and the tree builder's settings are release 1.1's. New are the spare
stage before global placement and the tree stage's gate re-hang and root
trim (record "Release 1.2 trial of the spare cells"). Its placement equals
the trial's byte for byte, and its clock tree equals the trial's third
version.

.. image:: release12_a/layout.png
   :width: 600

The picture is the final layout (``make build/pnr/final.png``): Metal2
green, Metal3 red, Metal4 blue and Metal5 orange over pale cell outlines.

Stages
------

``make build/pnr/final.gds build/pnr/final.v build/pnr/final.png
build/pnr/timing/summary.txt`` took 175 minutes (11:13 to 14:08), with the
trial's development runs and the counter fix's development beside it on the
same machine.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - notes
   * - synthesis, floorplan, macros, scan, pins, grid
     -
     -
     - 61,349 logic cells without buffers and ties (release 1.1: 61,665)
   * - spares, placement
     - 0.000 (ideal clocks)
     -
     - 262 clusters, 3,930 cells, 58,471 um2; utilization 50.8%; ``make check`` passes (control-unit cells at most 95 um from a cluster); gate enables: 66 gates, least slack 2.321 ns with 1.932 ns of lead
   * - clock tree
     - +0.142
     - +0.030
     - 66 gates on the register tree, 5 root delay buffers removed; register skew 0.726 ns and mean insertion delay 3.501 ns slow (release 1.1: 0.777 and 3.632); 381 hold buffers (0.45%); gate enables with propagated clocks, least slack 3.160 ns
   * - global route, after repair
     - +0.095
     - +0.031
     - no overflow (18.9% of the routing resource)
   * - detailed route
     -
     -
     - three antenna rounds, 0 net violations; 66 minutes
   * - routed-layout ECO
     - +0.316 before
     - -0.024 before
     - 547 cells new, resized or moved, 1,184 nets routed again; 49 minutes
   * - macro input stage, final
     - +0.335
     - +0.029
     - slow hold +0.084 ns (flow, extracted, each corner in a session of its own)

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 1.15%
     - 489, 0.60% of 1,324,463 um2 in 84,630 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 51.7%
     - 52.2%, spares counted (58,471 um2)
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.206 ns
     - 0.250 ns worst of 16,105 pins, under 0.72 ns
   * - gate enables on the final layout
     - least 3.889 ns
     - least 3.626 ns
   * - TopMetal2
     - no shape
     - no shape
   * - standard cells for revision B's bound (``scripts/revb_compare.py``)
     - 86,668
     - 84,544 without fill, taps, antenna diodes and spares, so 3,381 for 4%

Sign-off
--------

``make -j2 signoff-reva`` ran the release run under ``--release`` and the
own checks (the thread pool held it beside revision B's stage). The release
run passed 29 checks and failed on ``record`` alone, as planned for the first
release run of a changed layout::

   fail cell_area_um2: 1.3829e+06, recorded as 1.3466e+06 (within 2.69e+04)
   fail excepted_endpoints: 1970, recorded as 1968 (within 0.02)
   SIGNOFF FAIL drayton_amdem (not signed off): 29 passed; failed: record

The record has not been renewed yet (``make signoff-record-reva``). The
correlation of the flow's figures with sign-off's passed (slack within
30 ps, slew within 2%), and so did the own checks above, the four-state
simulation and the scan shift through all eight chains.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS, slow
     - +0.480 ns
     - +0.335 ns
   * - hold WNS, fast
     - +0.017 ns
     - +0.029 ns
   * - register skew (``clock_skew_ns``)
     - 0.766 ns
     - 0.650 ns
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 3.30 / 2.07 / 1.38 ns
     - 3.23 / 2.00 / 1.32 ns
   * - power on the sign-off workload
     - 41.9 mW
     - 41.8 mW
   * - static drop, worst rail
     - 0.042%
     - 0.039% (0.46 mV)
   * - cell area (spares included)
     - 1,346,548 um2
     - 1,382,934 um2
   * - placed cells
     -
     - 88,560
   * - utilization over the core's bounding box
     - 41.2%
     - 41.6%

Register skew and mean insertion delay are both under release 1.1's, as the
release asks, measured by the same check.
