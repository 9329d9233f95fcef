Release 1.8 revision A
======================

Revision A of release 1.8: the RTL of commit a815ae8, which adds the
tertiary estimates' common turn from the +1 pilot and the lock test's
primary carrier test (design review, rows F28 and F29; Signal processing,
Estimate update), laid out by the same flow as release 1.7, with the SRAM
antenna diodes and the strict antenna check of that release. No flow,
constraint or floorplan setting changed.

.. image:: release18_a/layout.png
   :width: 600

The picture is the final layout (``flow/scripts/layout_png.py`` with
``routed=1`` on ``build/pnr/final.def``): Metal2 green, Metal3 red, Metal4
blue and Metal5 orange over pale cell outlines.

Run
---

One fresh clone of commit 4ba43b1 with the RTL of commit a815ae8 (the two
changed files copied in, identical to that commit's) and an empty build
folder ran one ``make gds`` from synthesis on, each stage at its fixed
thread count (02:09 to 03:27, 78 minutes, beside the studies, the unit
test's self-check and a CI run). Two earlier starts of this layout were
stopped in their first stages when the RTL changed under them: one for a
sign error of the common turn's negative estimates that the pass unit test
found, and one when synthesis counted 64,055 logic cells for a form of the
mend that let the common turn reach two steps (see below).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.7 (304d2a4, 263280a)
     - release 1.8
     - notes on release 1.8
   * - synthesis
     - 63,958 logic cells
     - 63,585 logic cells
     - without buffers and ties; 415 under 64,000
   * - clock tree, setup / hold WNS
     - +0.082 / +0.030 ns
     - +0.058 / +0.030 ns
     - 2,941 tree buffers, 480 hold buffers (0.53%); 356 s
   * - global route, setup / hold WNS
     - +0.047 / +0.024 ns
     - +0.046 / +0.030 ns
     - no overflow (20.4% of the routing resource); 2,356 SRAM input diodes and 447 cell diodes, farthest 64.2 um from its SRAM pin and 15.1 um from its cell; 168 diodes and 146 jumpers of the antenna repair; 257 s
   * - detailed route
     - 20 minutes
     - 23 minutes
     - 0 violations, 0 antenna violations
   * - routed-layout ECO, before
     - +0.244 / -0.026 ns
     - -0.164 / -0.017 ns
     - one setup path under 0 (the shared multiplier's ``im_re_l`` at -0.161 ns), repaired by 3 resized cells; 37 hold buffers; 40 nets of SRAM diodes with over 8 inputs held through ``repair_design``; 654 cells new, resized or moved, 1,246 nets routed again; 25 minutes
   * - macro input stage
     - 130 SRAM inputs on 23 nets buffered
     - 98 SRAM inputs on 15 nets buffered
     - 98 diodes moved with their pins, 29 added for pins whose net the ECO stage had split; 127 cells, 142 nets routed again; 9 minutes
   * - final, setup / hold WNS
     - +0.299 / +0.028 ns
     - +0.172 / +0.025 ns
     - slow hold +0.067 ns (flow, extracted, each corner in a session of its own)

Setup is 0.13 ns under release 1.7's. The routed database's worst path ran
into the shared complex multiplier's ``im_re_l``; the ECO stage's setup
repair took it to +0.119 ns, and the final worst path, after the macro
input stage, stands at +0.172 ns. Why the multiplier's path stood lower
than in release 1.7 was not traced.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.7
     - release 1.8
   * - strict antenna check of the GDS (``make antenna-strict``)
     - passed, 2 nets over 200 within 1.1 times it
     - passed: no net over 1.1 times the limit; 1 net over 200 within it (200.4, from Metal3); 25 minutes at four threads
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 629, 0.72%
     - 591, 0.68% of 1,433,122 um2 in 93,696 standard cells; spares apart
   * - utilization over the L (``scripts/check_utilization.py``)
     - 53.8%
     - 53.9%, spares counted, band 46 to 58%
   * - TopMetal2
     - no shape
     - no shape
   * - clock-net pin slew, slow (``make clock-nets``)
     - 0.257 ns
     - 0.260 ns worst of 17,607 pins; 90 gate enables met, least slack 1.072 ns
   * - four-state simulation (``make fourstate``)
     - passed
     - passed
   * - scan shift through the final netlist (``make scan-shift``)
     - 8 chains passed
     - 8 chains passed
   * - standard cells for revision B's bound
     - 89,041, so 3,561 for 4%
     - 90,789 without fill, taps, antenna diodes and spares, so 3,631 for 4% (commit a52ff93)

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``,
in the clone) passed its checks and wrote revision A's figures to
``runs/signoff.csv`` (commit a52ff93: setup +0.172 ns, hold +0.025 ns,
45.44 mW).

The release run (``signoff run -j 6 --release signoff/drayton_amdem.toml``
in the clone) ended ``SIGNOFF FAIL``. ``gatesim`` passed 22 of its 24 runs:
``test=recovery`` failed on both the synthesized and the final netlist with
the seed2, seed3 and ones initializations (case ``hold_24``, channel 0,
symbol 1, beat 0: the LLRs of a second acquisition where the model has
none). The 28 other checks that ran passed, among them ``mutants`` (28 of
30 and 19 of 20, the survivors of release 1.7) and ``coverage`` (99.72% and
99.36%). The cause is in the RTL: the carrier test's flag ``carrier_lost``
is a flop of the pass's gated clock without a reset, and the pass took it
in any cycle, so a power-up value of 1 failed the first update pass of a
channel whose only pass is its update pass. The bench of the sign-off
command starts such flops at 0 and does not see it. Release 1.9's RTL
mends it, and these layouts are set aside without a release sign-off.
