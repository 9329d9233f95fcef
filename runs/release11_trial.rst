Release 1.1 trial to global route
=================================

Before the release build, the release 1.1 RTL (the RTL of commit 33a690b,
then uncommitted in a worktree of commit 55082bd) ran through the unchanged
flow scripts of release 1.0 from synthesis to global route, into a build
folder of its own. It answered three questions before the build that counts:
whether any new clock gate's enable needs a register, how the 62 new gated
branches sit in the tree, and whether the smaller netlist routes on release
1.0's outline, pins, macros and grid.

Gate enables
------------

The clock report (``flow/scripts/clock_report.tcl``) timed every clock
gate's enable on the placed database at the slow corner with ideal clocks,
less 1.932 ns. That lead is the largest of release 1.0's five gates on its
final layout (the pass datapath gate, 3,530 registers). The others there led
their registers by 0.845 to 1.226 ns::

   gates 66, enables failing 0, least slack 4.304 ns at u_scheduler.g_entry\[1\].u_entry_gate.u_cell

No enable needed a register. After the tree, with propagated clocks and the
lead measured for each gate, the least slack was 3.994 ns::

   gate u_ingest.g_entry\[5\].u_entry_gate.u_cell: 39 registers, lead 0.669 ns, enable slack 3.994 ns

The new gates lead their registers by 0.483 to 0.669 ns, against the
modelled 1.932. The placement figure of that gate was 4.564 ns, so the tree
took 0.57 ns more from it than the model did. The enable starts at the pin
registers and the blanker, on branches that arrive later than the mean, and
the model subtracts only the gate's lead on its own registers. The margin is
large enough that this does not change the outcome, but the model is not a
bound on the post-tree slack, and the post-tree report is the one that
counts.

Clock tree
----------

The tree builder makes one tree for the free registers and one below each
gate, and a gate is a sink of the register tree. Each new gate drives 23 to
49 registers (328 for the loader's pair gate) and is placed beside them, so
its own tree has two or three levels and its registers come out within the
spread of the free ones. The plan was therefore to keep release 1.0's tree
settings and to judge the result by register skew, insertion delay and
macro lead against release 1.0 at the same stage. Had skew grown, the next
step would have been to hang late gates on earlier taps of the register tree,
as the macro clock pins already are.

.. list-table:: After the tree, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - release 1.0 (release build)
     - release 1.1 trial
   * - register skew
     - 0.879 ns
     - 0.777 ns
   * - mean register insertion delay
     - 3.237 ns
     - 3.632 ns
   * - macro lead
     - 0.600 ns
     - 0.622 ns
   * - register clock-pin slew
     - 0.249 ns
     - 0.210 ns
   * - worst slew on any clock-net pin
     - not measured at this stage
     - 0.377 ns (of 0.72)
   * - tree buffers
     - 2,753
     - 2,619
   * - hold buffers (share of cell area)
     - 466 (0.53%)
     - 625 (0.76%)
   * - setup WNS after repair
     - +0.044 ns
     - +0.115 ns

Skew fell and insertion delay grew by 0.40 ns, which moves the chip's clock
latency (Integration notes). The tree was kept as it is.

Global route
------------

Global route had no overflow (18.6% of the routing resource used, Metal2
38.3% and Metal3 36.4%, against 20.5%, 40.8% and 39.6% in release 1.0). Before repair the slow setup WNS was -0.886 ns
(release 1.0: -0.419); after repair it was +0.055 ns, with hold at -0.094 ns
(slow) and -0.055 ns (fast), which the ECO on the routed layout repairs as in
release 1.0 (-0.015 and -0.053 there). Antenna repair ended with 0
violations. Placement gave 40% utilization of the die area (release 1.0: 41%).

Not done
--------

The trial stopped at global route. Detailed routing, the ECO stages and
sign-off ran only in the release build.
