Recomputed outline
==================

The first placement read 61.5% utilization and 318 global-route overflows,
all at the estimate macro and the banks. The outline was recomputed for 52%
from that run's 1.162 mm2 of cells: an L of 3,600 x 2,400 um with a
1,200 x 1,440 um notch (6.783 mm2 of core on the site and row grids). The
banks moved 205 um east of the estimate macro (from 45 um), since 113 of the
overflows sat in that gap and 175 more on the vertical layers over bank1,
where nets that the gap could not hold went round. The multiplier was
rebalanced in the same step (commit 92d341e). The run is the stages of
6a48457 on the netlist synthesized from 92d341e.

.. image:: recomputed_outline/layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - cell area
     - 1.162 mm2
     - 1.163 mm2
   * - utilization over the L core
     - 61.5%
     - 51.6%
   * - global placement overflow
     - 0.099
     - 0.099
   * - global-route estimate, 5 congestion iterations
     - 318
     - 19 (one net over bank1, Metal2), 0 with 50 iterations
   * - setup at placement, slow corner, ideal clocks
     - WNS -0.417, TNS -1.208 ns
     - met, worst +0.515 ns
   * - setup on the global-route estimate
     - WNS -1.248, TNS -20.1 ns
     - WNS -0.304, TNS -1.021 ns
   * - hold, fast corner, ideal clocks
     - -0.665 ns
     - -0.669 ns (macro inputs)
   * - floorplan check
     - fail (utilization)
     - pass

The global-route estimate uses layer adjustments of 0.65, 0.5, 0.15 and 0.15
on Metal2 to Metal5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          402693        134334           33.36%             0 /  1 / 19
   Metal3          705567        219688           31.14%             0 /  0 /  0
   Total          3203501        495776           15.48%             0 /  1 / 19
   wns max -0.304

The worst paths now run from the engine's phase register, through the
decode that chooses between the transform and the pass as the multiplier's
user, into the first multiplier stage::

   Startpoint: u_engine.phase[0]$_DFFE_PN0P_
   Endpoint: u_engine.u_cmul.re_re_high[23]$_DFF_P_
   u_engine.u_cmul.re_re_high[23]$_DFF_P_/D   11.08   11.38   -0.30 (VIOLATED)

Registering that operand choice one cycle ahead is the next RTL fix.

What failed or was not checked
------------------------------

* The scan enable of the clock gates has 4.2 to 5.3 ns of slew against
  1.2 ns, since ``scan_en`` is constant in the functional SDC. Scan chains
  are not stitched.
* Three ``A_BM`` pins of ring1 see 0.45 ns of slew against the macro's
  0.38 ns.
* The 2048x64 capture registers sit 72 to 255 um from their macro pins, not
  within the 100 um of the read budget. Placed timing meets, but no step of
  the flow holds them there yet.
* One via of the grid is dropped at (852, 17) on VSS.
* Nothing was run past global placement.
