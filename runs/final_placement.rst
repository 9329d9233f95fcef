Final placement of the trial netlist
====================================

Two changes followed the recomputed outline. The RTL took the multiplier's
operand select from its own register (commit a register set on the
transitions into the pass phase, proved equal to the old decode), and the
floorplan took two findings of the review of the re-planned outline: a
keep-out that would leave a strip of rows under 20 um against the core's
edge now runs on to the edge (eight of bank0's capture registers had been
placed in such a strip under bank0), and the spectrum store turned to N so
that its pins face the canceller. The run is ``make place`` and ``make
congestion`` with the stages of baba48e on the netlist synthesized at 23:42
from the RTL of that commit.

.. image:: final_placement/layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - recomputed outline
     - this run
   * - utilization over the L core
     - 51.6%
     - 51.7% (1.166 mm2 of cells)
   * - setup at placement, slow corner, ideal clocks
     - met, +0.515 ns
     - met
   * - setup on the global-route estimate
     - WNS -0.304, TNS -1.021 ns
     - met, worst +0.139 ns
   * - global-route estimate, 5 congestion iterations
     - 19 overflows
     - 119 overflows, 117 of them over bank1
   * - hold, fast corner, ideal clocks
     - -0.669 ns
     - -0.682 ns (estimate, threshold and bank1 macro inputs)
   * - floorplan check
     - pass
     - pass

The worst path on the route estimate now starts at the transform's direction
register and runs through the twiddle selection into the multiplier::

   Startpoint: u_engine.transform_inverse$_DFFE_PN0P_
   Endpoint: u_engine.u_cmul.im_im_high[23]$_DFF_P_
                                    10.939   data arrival time
                                    11.079   data required time
                                     0.139   slack (MET)

The overflow is all vertical, on nets that cross bank1 (capacity 0 over the
macro on Metal2 to Metal4)::

   Metal4          970502         68627            7.07%             0 /  2 / 118
   Total          3203496        516789           16.13%             1 /  2 / 119

These are demapper nets with cells both above bank1 and in the channel
between the banks (design review R20). The previous run had the same split
and cleared it with 50 congestion iterations. The fix is a placement region
that keeps the demapper and LLR FIFO on one side of bank1, and it is the
first item before the routing stage.

What failed or was not checked
------------------------------

* 119 global-route overflows over bank1 with 5 congestion iterations; the
  run with 50 iterations was not repeated.
* Macro-input hold of -0.682 ns at the fast corner with ideal clocks waits
  for the clock tree's early macro clock, which alone cannot cover the slow
  corner with the 5% derate (design review R21).
* Nothing past scan stitching was run on this placement.
