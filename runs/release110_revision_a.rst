Release 1.10 revision A
=======================

Revision A of release 1.10: the RTL of commit c93e938, whose primary
carrier test judges a channel from the symbol after the acquiring one where
the data carriers' errors stand far above the pilots' noise (design review,
row F29; Signal processing, Estimate update), laid out by the same flow as
releases 1.7 to 1.9, with the SRAM antenna diodes and the strict antenna
check. No flow, constraint or floorplan setting changed.

.. image:: release110_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Run
---

One fresh clone of commit c93e938 with an empty build folder ran one ``make
gds`` from synthesis on, each stage at its fixed thread count (07:31 to
10:06, 155 minutes, beside the model's studies, the bench, the pass unit
test and its self-check, two Verilator builds of the bench and a CI run).
A first start of the same flow on release 1.9's RTL was stopped at global
route when the RTL changed. The clone was brought to commit 396b48f before
the record runs: the commits between change no RTL, constraint or flow
file, only the cases, tests, documents and revision B's bound.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.9 (c2f78b6)
     - release 1.10
     - notes on release 1.10
   * - synthesis
     - 63,994 logic cells
     - 63,963 logic cells
     - without buffers and ties; 37 under 64,000
   * - clock tree, setup / hold WNS
     - -0.599 / +0.030 ns
     - -0.000 / +0.030 ns
     - 2,841 tree buffers, 406 hold buffers (0.45%); 557 s
   * - global route, setup / hold WNS
     - -0.036 / +0.030 ns
     - -0.381 / +0.030 ns
     - -1.030 ns before its repair; no overflow (20.6% of the routing resource); 2,356 SRAM input diodes and 447 cell diodes, farthest 68.0 um from its SRAM pin and 11.4 um from its cell; 205 diodes and 4 jumpers of the antenna repair; 480 s
   * - detailed route
     - 47 minutes
     - 58 minutes
     - 0 violations; 23 diodes in two rounds of its antenna repair
   * - routed-layout ECO, before
     - +0.288 / -0.026 ns
     - +0.211 / -0.093 ns
     - no setup repair needed; 129 hold buffers; 124 buffers of the design repair in 130 nets, with 40 nets of SRAM diodes with over 8 inputs held through ``repair_design``; 64 diodes; 877 cells new, resized or moved, 1,618 nets routed again; 47 minutes
   * - macro input stage
     - 113 SRAM inputs on 18 nets buffered
     - 109 SRAM inputs on 19 nets buffered
     - 109 diodes moved with their pins, 34 added for pins whose net the ECO stage had split; 143 cells, 159 nets routed again; 16 minutes
   * - final, setup / hold WNS
     - +0.317 / +0.031 ns
     - +0.250 / +0.026 ns
     - the flow's final stage, slow and fast

Global route stood at -0.381 ns after its repair, against -0.036 ns in
release 1.9. Setup reads about 0.3 to 0.6 ns worse there than on the
extracted layout on this block, the route had no overflow, and detailed
routing went ahead; the routed database stood at +0.211 ns, so the ECO stage
needed no setup repair. The paths behind the global route's figure were not
traced.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.10 revision A
   * - strict antenna check of the GDS (``make antenna-strict``)
     - passed: one net over 200 (200.7 from Metal2, 2 gate shapes), none over 1.1 times the limit, no item of the other rules
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 584, 0.67% of 1,430,304 um2 in 93,314 standard cells (limit 8%)
   * - utilization over the L
     - 53.8% of the band 46 to 58%
   * - TopMetal2
     - no shape
   * - clock-net slew at the slow corner (``make clock-nets``)
     - 0.285 ns worst of 2,935 clock nets (limit 0.72 ns); 90 gate enables, least slack 1.757 ns
   * - four-state simulation (``make fourstate``)
     - passed
   * - scan shift through the final netlist
     - 8 chains passed
   * - views (``make views-reva views-check-reva``)
     - written and read back at each mode and corner; mean ``clk`` arrival 2.686 ns slow and 1.111 ns fast, ``pclk`` 0.433 and 0.171 ns

Sign-off
--------

The record run (``make signoff-record-reva`` in the clone, 10:06 to 10:19)
passed its 9 checks and wrote revision A's figures to ``runs/signoff.csv``
(setup +0.250 ns, hold +0.026 ns, 44.78 mW).

The first release run (``make signoff-release-reva``, 10:22 to 12:31)
passed every check that ended but one::

   PASS  electrical   19 of 19 items passed, 854 s
   PASS  slack        39 of 39 items passed, 860 s
   PASS  bench        16 of 16 items passed, 1353 s
   PASS  lvs          14 of 14 items passed, 3727 s
   PASS  drc          3 of 3 items passed, 3886 s
   PASS  macros       23 of 23 items passed, 6195 s
   PASS  ir           2 of 2 items passed, 6301 s
   FAIL  rtl          3 of 6 items passed, 7122 s
           fail outputs: 15 of 84 outputs differ from the RTL: apb_prdata[16], apb_prdata[17], ...
           fail registers: 3395 of 8503 registers' next states differ from the RTL: u_engine.cycle_count[0], ...
           fail macros: 470 of 2356 macro inputs differ from the RTL: u_ring_store.u_ring1.u_macro/A_BM[0], ...
           note: 2539 registers of the RTL have no partner: u_engine.pass_bank_exponent[7], ...

The RTL in the clone is commit c93e938's, from which the layout was
synthesized, and the ``equiv`` check against that synthesis passed. The
check run again alone on the same layout (``signoff run
signoff/drayton_amdem.toml --only rtl -j 4 --out
build/signoff/rtl_a_again``, 12:26 to 12:35) failed as well, with other
counts::

   FAIL  rtl          5 of 6 items passed, 516 s
           fail registers: 491 of 10848 registers' next states differ from the RTL: u_engine.u_pass.edge_octants[0][0], ...
           note: 200 registers of the RTL have no partner: u_engine.u_pass.u_demapper.magnitude_v[0], u_engine.u_pass.decision_real[0], ...
           note: 186 registers of the final netlist have no partner: _239256_, _239257_, ...
           note: every difference comes through those registers

Of the 200 RTL registers without a partner, 112 are bits of
``u_engine.u_pass.lane_bin``, the pass's array of eight-bit bins by stage,
and 64 of ``u_demapper.weight``. Synthesis names the flops of
``lane_bin`` with the bit index first (``lane_bin[0][10]`` for bit 0 of
stage 10), where the check's read of the RTL puts the stage first
(``lane_bin[10][0]``), so names that exist on both sides pair the wrong
flops and the rest pair with nothing; eight flops come out of synthesis
with no name at all (``_239256_`` to ``_239263_``). Every unproved
register lies behind them (the carrier test's peak, the lock test's sums,
the LLR entries). Release 1.8's RTL (commit 0cb0fda), synthesized again
here, gives the same 192 ``lane_bin`` names and the same eight nameless
flops, and release 1.8's release run passed its ``rtl`` check, so the
check pairs these registers on some layouts and not on others; the two
runs on this layout also differ from each other. This was not traced
further. Keeping the flops' names through synthesis (the sign-off
command's guidance: ``splitnets`` and ``rename -wire`` before
``dfflibmap``) changes the netlist and needs a new layout, which this
session did not start.

The first release run was stopped before its mutants and gate-level
simulation ended; its worst IR drop was 0.60 mV (0.050%). The whole
release run was started again at 12:31, and its result is below.
