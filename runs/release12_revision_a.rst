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

The sign-off figures follow in the section Sign-off once the release run
has ended.
