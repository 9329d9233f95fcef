Routed pass
===========

This is the first pass of the trial netlist (CHANNELS = 24, the RTL of
commit eef8630) through every stage to a filled GDS, with the full sign-off
run on it and an ECO stage on the routed layout after that run. Every stage
ran with the scripts of the commit that adds this record. The full run read
the layout before the ECO stage existed, when ``final.tcl`` read
``8_route.odb``. The ECO result was judged again by a partial run.

.. image:: routed_pass/layout.png
   :width: 600

The picture is the final layout after the ECO (``make build/pnr/final.png``):
Metal2 green, Metal3 red, Metal4 blue and Metal5 orange over pale cell
outlines.

Floorplan change
----------------

The global-route estimate of the previous placement kept 118 overflows on
the upright layers over bank1, which stood in the middle of the east wing
and split the demapper (design review R20). Both banks now stand against the
east edge, bank1 30 um below the north edge, and the LLR pins moved into
the gap between the estimate macro and bank1. The estimate of the new
placement::

   Total          3203772        513650           16.03%             0 /  0 /  0
   u_engine.u_cmul.im_im_high[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.05   10.70    0.35 (MET)

No overflow, and the worst setup slack on the estimate rose from +0.139 to
+0.35 ns.

Stages
------

From the clock tree on, the flow reads ``constraints/flow.sdc``: the
functional constraints with ``scan_en`` and ``test_mode`` free, so that hold
repair sees the paths from one scan flop to the next.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - notes
     - time
   * - clock tree
     - +0.152
     - +0.030
     - 409 hold buffers (0.53%), 2,250 tree buffers, register skew 0.80 ns slow, macro lead 0.72 ns slow and 0.33 ns fast
     - 8 min
   * - global route, before repair
     - -0.030
     - -0.201
     - no overflow
     - 
   * - global route, after repair
     - +0.147
     - +0.027
     - 59 slew buffers, 57 hold buffers, 150 jumpers and 125 diodes for 229 antenna violations, no overflow
     - 6 min
   * - detailed route
     - 
     - 
     - 15,565, 2,123, 1,275, 2, 0 violations; one antenna round for 14 nets; 8 threads
     - 40 min
   * - final, extracted (flow's own timing)
     - +0.907
     - -0.042
     - hold misses up to 0.042 ns, a few slew and fanout misses in its report
     - 3 min

The global-route congestion map of the tiles' track use (white under 50%,
yellow 75%, red 99%, grey no capacity) is ``routed_pass/congestion.png``.
The highest use is 97.2% at the mouth of the central channel into the east
wing, where the equalizer's and the demapper's traffic meets the transform
engine's, and 350 of 87,926 tiles are over 90%.

.. image:: routed_pass/congestion.png
   :width: 500

Full sign-off run
-----------------

``signoff run signoff/drayton_amdem.toml -j 8 --record`` on the layout
before the ECO took 144 minutes, most of it in DRC with the kit's extra
rules (8,650 s). It ended ``SIGNOFF FAIL``: 24 checks passed, 5 failed (slack, clocks,
electrical, sdc, constrained), and frozen, rebuilt, levels, faults and
record had nothing to judge (no frozen database, no listed view, no
hardened block, no project fault, no earlier record). The figures are in
``runs/signoff.csv``.

Passed: lock, design, bench (15 items, ``symbol_cycles`` 16,007), coverage
(100% lines, 99.1% branches), mutants (90% general, 100% control), gatesim
(22 items, synthesized and final netlists), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing (no router marker, no open or
short), antenna, power (45.9 mW), ir (0.046%, 0.56 mV, fed at the 556 VDD
and 500 VSS crossings of the chip's TopMetal2), drc (0 markers, extra rules
included), lvs, corners, parasitics, exceptions, goals.

.. list-table:: Failing checks of the full run
   :header-rows: 1

   * - check
     - item
     - figure
     - cause
     - after the ECO
   * - slack
     - hold, func and shift, all corners
     - -0.051 ns slow, 11 endpoints at fast
     - the extracted hold is up to 0.08 ns worse than the route estimate (+0.027 ns) on which hold was last repaired
     - met
   * - slack
     - output hold, shift
     - -1.26 ns slow, ``scan_out[7]``
     - the pclk chain's output was timed against clk's mean arrival, 2.3 ns later than pclk's
     - met (shift SDC counts chain 7 from pclk)
   * - clocks
     - clock-pin slew at typical
     - 201.8 ps against 150, one pin (``twiddle_im[15]``)
     - the tree builder hung one register on a 1.3 mm trunk net
     - met (a buffer of its own)
   * - electrical
     - slew, slow
     - 19 pins over 1.2 ns, worst 1.325 ns
     - nets that the route estimate read under the limit (worst ``place26436/A``, ``_161956_/Y``)
     - one SRAM input over its 0.595 ns (pending)
   * - electrical
     - capacitance
     - two SRAM outputs over 64 fF, worst 70.3 fF
     - SRAM outputs driving long nets
     - three over (pending)
   * - electrical
     - port buffers
     - 96 ports meet logic directly
     - no port buffers were inserted
     - met (``buffer_ports`` in the ECO)
   * - sdc
     - driver and load, func
     - scan ports without a driver or load in the configuration
     - the functional mode had no entry for them
     - met
   * - constrained
     - input and output delay, func
     - 8 scan inputs and 8 outputs without a budget
     - the functional SDC left them unconstrained
     - met (``constraints/scan_ports.sdc``)

Worst paths of the full run (``build/signoff/drayton_amdem/timing``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.424, ``u_cmul.sum_re[13]`` to ``u_transform.bank1_write_data[2]``
     - -0.051, ``u_scheduler.entry_blanked[7][1]`` to ``u_cmul.re_im_low[0]/SCD``
   * - func, typical
     - +3.009, ``llr_ready`` to ``u_llr_out.llr_data[30]``
     - -0.039, same path
   * - func, fast
     - +3.919, same path
     - -0.038, same path
   * - shift, slow
     - +4.084, ``rst_n`` to ``u_bank1.write_q``
     - -1.260, ``u_apb_slave.apb_prdata[7]`` to ``scan_out[7]``

ECO on the routed layout
------------------------

``flow/scripts/eco.tcl`` reads ``8_route.odb`` with the SPEF that
``extract.tcl`` writes in a session of its own (extraction in the same
session rewrote wires that the router then refused, DRT-1010). It takes out
the 125 antenna diodes, whose pins the resizer counts against the fanout
limit of 8 (a first ECO buffered five such nets to 1.57 ns of slew), gives
the one long-slew register a clock buffer, buffers every port (28 inputs
and 82 outputs), repairs slew and capacitance (6 buffers, 3 resized), and
repairs hold with a 0.03 ns margin (49 buffers). The 532 nets on changed or
moved cells and on the removed diodes are routed again, two antenna rounds
put 53 diodes back (37 nets, then 2), and the fillers are placed again. It
took 35 minutes.

The partial run ``--only placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,
structure,crossings`` on the ECO layout passed every check but electrical,
whose two items are in ``signoff/pending`` (verdict ``SIGNOFF FAIL``, 15
passed, the pending list being written after the run started):

::

   PASS  slack        39 of 39 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 483 s
   FAIL  electrical   13 of 19 items passed, 297 s
     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ring_store.g_ring2.u_ring2.u_macro/A_DIN[57] 0.8294 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_engine.u_pass.u_estimate.u_macro/A_DOUT[23] 70.28 fF (at most 64)

The flow's own timing of the ECO layout: setup +0.940 ns slow, hold +0.031
ns fast and +0.053 ns slow. The sign-off command's, over both modes and
three corners: setup +0.462 ns, hold +0.013 ns. The project's own checks on it: 515 hold
buffers, 0.67% of cell area (limit 8%); utilization over the L-shaped core
53.0%; no TopMetal2 shape in the GDS.

What failed or was not checked
------------------------------

* The ECO layout has not had a full run. DRC and LVS were started on it
  without the extra rules and stopped before the deck ran, so both stand
  checked only on the layout before the ECO, as do bench, gatesim, power,
  ir, mutants and rtl. The ECO changed 230 cells and routed 532 nets again,
  and the router reported no violation on them.
* ``runs/signoff.csv`` was first written by the full run and then renewed
  by ``--only placement,routing,slack,exceptions --record`` on the ECO
  layout: setup +0.462 ns, hold +0.013 ns (from -1.260), cell area
  1.2555 mm2, wire length 4.405 m. Its power (45.9 mW) and bench figures
  are still those of the full run.
* The sign-off command computes utilization over the bounding box of the
  core (42.2%); the project's own figure over the L is 53.0%.
* One SRAM input's slew and three SRAM outputs' load remain over their
  limits (pending).
* The SRAM timing comes from the kit's Liberty at each corner, so no figure
  rests on a typical-only model. The extraction rules are nominal, and the
  sign-off corners scale their capacitance by 1.12 and 0.88.
