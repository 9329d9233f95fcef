First placement
===============

The first full RTL was synthesized (netlist of 21:44, RTL as committed in
543ccbc) and taken through the stages of 125abc7 to global placement: L die
as a polygon, macros at the planned places, scan flops swapped in, grid, and
timing-driven global placement with both corners loaded.

.. image:: first_placement/layout.png
   :width: 600

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - standard cells
     - without ABC buffers and ties
     - flops
     - macros
   * - 24
     - 121,038
     - 58,840
     - 9,504
     - 9
   * - 16
     - 120,428
     - 58,542
     - 9,041
     - 8

The logic is almost twice the 32,000-cell estimate. Channel count moves it by
300 cells, because the size sits in the per-carrier datapath (the multiplier,
the pass's lanes, the LLR stage), not in per-channel state. Sixteen channels
would come 300 cells nearer the estimate at the cost of a third of the
channels and the ring2 macro, so ``CHANNELS`` stays 24. The count is under
the specification's ceiling of 64,000 cells.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cell area after repair
     - 1.162 mm2 (scan flops, ties and repair buffers)
   * - utilization over the L core
     - 61.5% (1.162 + 2.339 mm2 over 5.690 mm2) against 52%
   * - global placement overflow
     - 0.099
   * - global-route estimate
     - 318 overflow (Metal2 40, Metal3 44, Metal4 191, Metal5 43)
   * - setup, slow corner, ideal clocks
     - WNS -0.417 ns, TNS -1.208 ns
   * - hold, fast corner, ideal clocks
     - -0.665 ns at the threshold and estimate macro inputs
   * - ``signoff run --early``
     - SIGNOFF PARTIAL, lock, sdc, constrained and exceptions pass

The worst setup paths all run from the transform's operand select into the
multiplier's first stage::

   Startpoint: u_engine.u_transform.swap_pipe[2]$_DFF_P_
   Endpoint: u_engine.u_cmul.re_im[28]$_DFF_P_
   ...
     7    0.092    0.089    0.171    0.492 ^ place29750/X (sg13g2_buf_8)
     8    0.051    0.327    0.420    2.335 ^ place29744/X (sg13g2_buf_1)
   ...
                   0.032    0.000   11.506 ^ u_engine.u_cmul.re_im[28]$_DFF_P_/D
                                    -0.417   slack (VIOLATED)

The select fans out through six buffers (2.3 ns) before the 16 by 17
multiply, which takes the rest of the stage. The WNS is within the 5% of
the period (0.59 ns) that the trial netlist must reach, but it leaves no
room for the clock tree. The fix is in the RTL: the multiplier's work is
rebalanced between its two stages and the select is replicated, with no
change of latency.

The congestion is all at the estimate macro and the banks, worst in the
45 um gap between them, through which the traffic from the north edge
passes. The hold misses at the macro inputs are the ones that the early
macro clock of the clock tree is to pay.

What failed or was not checked
------------------------------

* The floorplan check fails on utilization (61.5% against the band of 46 to
  58%). The outline is recomputed for 52% from this run's cell area.
* The scan enable of the five clock gates has 4.0 to 4.2 ns of slew against
  1.2 ns, since ``scan_en`` is constant in the functional SDC and repair
  leaves it. Chains are not stitched yet.
* Static IR drop (1.96% on VDD, 1.95% on VSS) was read on the placement of
  an earlier netlist with default activity, fed along every TopMetal1 strap,
  and is an estimate only.
