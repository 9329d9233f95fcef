Runs
====

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - utilization
   * - first placement
     - 125abc7
     - global placement
     - -0.417
     - -1.208
     - -0.665 (fast, ideal clocks)
     - 318 (global-route estimate)
     - not run
     - 1.162
     - 61.5%
   * - recomputed outline
     - 6a48457
     - global placement
     - +0.515 (-0.304 on the global-route estimate)
     - 0 (-1.021 on the estimate)
     - -0.669 (fast, ideal clocks)
     - 19 (global-route estimate)
     - not run
     - 1.163
     - 51.6%

   * - final placement
     - baba48e
     - global placement
     - met (+0.139 on the global-route estimate)
     - 0
     - -0.682 (fast, ideal clocks)
     - 119 (global-route estimate, over bank1)
     - not run
     - 1.166
     - 51.7%

   * - clock tree
     - 9673014
     - clock tree
     - +0.150
     - 0
     - +0.030 (fast), +0.031 (slow)
     - not run
     - not run
     - 1.257
     - 53.0%

   * - routed pass, full sign-off
     - 2137027
     - GDS, before the ECO
     - +0.424 (sign-off, slow)
     - 0
     - -0.051 (func, slow), -1.260 (shift, ``scan_out[7]``)
     - 0 (global route)
     - 0
     - 1.254
     - 53.0% (42.2% over the core's bounding box)
   * - routed pass, ECO
     - 2137027
     - GDS after the routed-layout ECO, partial sign-off
     - +0.462 (sign-off, all modes and corners)
     - 0
     - +0.013 (sign-off, all modes and corners)
     - 0 (global route)
     - not run (0 router violations)
     - 1.256
     - 53.0%

   * - frozen RTL pass (RTL freeze, recomputed outline), first full sign-off
     - c4aa699 (RTL of feecb4e)
     - GDS after the ECO, full sign-off: electrical failed on one SRAM input
     - +0.148 (sign-off, slow)
     - 0
     - +0.014 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.447
     - 53.1% (42.3% over the core's bounding box)
   * - frozen RTL pass, second full sign-off (``SIGNOFF PASS``)
     - 6712a70 (RTL of feecb4e)
     - GDS after the macro input stage, full sign-off
     - +0.149 (sign-off, slow)
     - 0
     - +0.014 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.447
     - 53.1% (42.3% over the core's bounding box)

   * - revision A release build (``SIGNOFF PASS`` under ``--release``; release 1.0)
     - 3a033be to f87a8b4 (RTL of feecb4e)
     - GDS from a clean checkout, release run, DRC with the extra rules
     - +0.130 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, 40 ps uncertainty)
     - 0 (global route)
     - 0 (862 rules with the extra rules)
     - 1.449
     - 53.1% (42.3% over the core's bounding box)
   * - revision B, timing ECO on revision A (``SIGNOFF PASS`` under ``--release``; release 1.0)
     - f87a8b4, signed off at bc3f9b2 (RTL of feecb4e)
     - GDS after two ECO rounds, release run
     - +0.119 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast, 60 ps uncertainty)
     - not run (ECO of a routed layout)
     - 0
     - 1.450
     - 53.2% (42.4% over the core's bounding box)
   * - release 1.1 revision A, first build (record "Release 1.1 revision A"; release run failed on ``record`` alone, record renewed)
     - 33a690b, release run at f2a4e5a, record renewed at 206d6ba (RTL of 33a690b)
     - GDS from a clean checkout, release run
     - +0.480 (sign-off, slow)
     - 0
     - +0.017 (sign-off, fast, 40 ps uncertainty)
     - 0 (global route)
     - 0
     - 1.347
     - 51.7% (41.2% over the core's bounding box)
   * - release 1.1 revision B, ECO on release 1.1's revision A (record "Release 1.1 revision B"; release run failed on ``record`` alone, record renewed)
     - d9c2fcd, release run and record at 3fb5e1e (RTL of 33a690b)
     - GDS after two ECO rounds, release run
     - +0.483 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, 60 ps uncertainty)
     - not run (ECO of a routed layout)
     - 0
     - 1.348
     - 51.7% (41.2% over the core's bounding box)
   * - extra-rule DRC of release 1.0's revision B (record "Extra-rule DRC of release 1.0's revision B")
     - 55082bd (layout of release 1.0)
     - DRC only, with the kit's extra rules
     -
     -
     -
     -
     - 0 (862 rules)
     -
     -
   * - release 1.1 revision A, release run (record "Release 1.1 release run"; ``SIGNOFF PASS`` under ``--release``; release 1.1)
     - a387ec4 (RTL of 33a690b)
     - GDS from a clean checkout by ``make signoff``, release run, own checks, DRC with the extra rules
     - +0.480 (sign-off, slow)
     - 0
     - +0.017 (sign-off, fast, 40 ps uncertainty)
     - 0 (global route)
     - 0 (862 rules with the extra rules)
     - 1.347
     - 51.7% (41.2% over the core's bounding box)
   * - release 1.1 revision B, release run (record "Release 1.1 release run"; ``SIGNOFF PASS`` under ``--release``; release 1.1)
     - a387ec4 (RTL of 33a690b)
     - GDS after two ECO rounds, release run, own checks, DRC with the extra rules
     - +0.483 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, 60 ps uncertainty)
     - not run (ECO of a routed layout)
     - 0 (862 rules with the extra rules)
     - 1.348
     - 51.7% (41.2% over the core's bounding box)
   * - release 1.2 trial of the spare cells (record "Release 1.2 trial of the spare cells"): spares, the builder's tree, then gates re-hung and root trimmed on the same placement
     - 23644ca, then ef38305 (tree stage)
     - clock tree
     - +0.034, then +0.142 (slow, after repair)
     - 0
     - +0.030 (fast, after repair)
     - not run
     - not run
     - 1.282 (placed, with 0.058 of spares)
     - 50.8% (placed)
   * - release 1.2 trial layout, builder's tree, development base of the counter fix (records "Release 1.2 trial of the spare cells", "Release 1.2 counter fix on the trial layout")
     - 23644ca
     - final database and GDS; partial sign-off
     - +0.300 (flow, slow)
     - 0
     - +0.017 (flow, fast)
     - 0 (global route)
     - not run (0 router violations)
     - 1.391 with spares
     - 52.3% (own check, spares counted)
   * - release 1.2 revision A, first build (record "Release 1.2 revision A"; release run failed on ``record`` alone, record not yet renewed)
     - ef38305
     - GDS from a clean checkout, release run, own checks
     - +0.335 (sign-off, slow)
     - 0
     - +0.029 (sign-off, fast, 40 ps uncertainty)
     - 0 (global route)
     - 0
     - 1.383 with spares
     - 52.2% (41.6% over the core's bounding box)
   * - release 1.2 revision B, ECO on release 1.2's revision A (record "Release 1.2 revision B"); not yet signed off
     - b680220
     - GDS after two ECO rounds, own compare
     - +0.590 (flow, slow)
     - 0
     - +0.015 (flow, fast, 60 ps uncertainty)
     - not run (ECO of a routed layout)
     - not run
     - 1.383 with spares
     - not run
   * - counter fix of release 1.2's revision A (record "Counter fix"); not yet signed off
     - b680220
     - GDS after the metal-only fix, 69 nets routed again
     - +0.335 (flow, slow)
     - 0
     - +0.029 (flow, fast)
     - not run (metal-only ECO)
     - not run (0 router violations)
     - 1.383, no cell changed
     - as revision A
   * - counter fix of release 1.2's revision B (record "Counter fix"); not yet signed off
     - b680220
     - GDS after the metal-only fix, 69 nets routed again, touched nets at most 0.631 ns
     - +0.590 (flow, slow)
     - 0
     - +0.015 (flow, fast, 60 ps uncertainty)
     - not run (metal-only ECO)
     - not run (0 router violations)
     - 1.383, no cell changed
     - as revision B
   * - release 1.2 record of all four layouts (record "Release 1.2 record"), read from the layouts above
     - 2010fc9
     - record runs (``make signoff-record``), every check passed
     - +0.335 (A, A's fix), +0.590 (B, B's fix), sign-off, slow
     - 0
     - +0.029 (A, A's fix), +0.015 (B, B's fix), sign-off, fast
     - not run
     - not run
     - 1.383 (A), 1.385 (B)
     - not run
   * - release 1.2 extra-rule DRC of the four GDS and views of the four layouts (record "Release 1.2 extra-rule DRC and views")
     - e5a1581
     - 862 KLayout rules on each GDS; views written and read back
     - as the layouts
     -
     - as the layouts
     - not run
     - 0 on A and B; the fixes' runs were still running at the record's first commit
     - as the layouts
     - not run
   * - release 1.2 release run, one ``make signoff`` from a clean checkout (record "Release 1.2 release run"); all four layouts equal their first build, revision A ``SIGNOFF PASS``; did not end (a Makefile fault in the fix's clock-net part, the fix's release run killed for want of memory, the run ended with its shell session); B's and both fixes' release runs resumed in the same checkout: both fixes ``SIGNOFF PASS`` (31 passed each), B's stopped by hand for want of memory
     - e5a1581
     - all four layouts built and signed off in one invocation
     - +0.335 (A, sign-off, slow)
     - 0
     - +0.029 (A, sign-off, fast)
     - 0 (global route)
     - 0 (A)
     - 1.383 (A)
     - 52.2% (A, own check)
   * - trial layout of the repaired RTL (record "Trial layout of the repaired RTL"); an early state of the repairs, not the layout to sign off; sign-off 25 passed, failed on the checkout's stale cases and on ``record``
     - a559c42 with bcf4c78 and 5189d0e merged
     - final database and GDS; full sign-off run; own checks
     - +0.590 (sign-off, slow)
     - 0
     - +0.030 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.460
     - 53.3% (own check)
   * - release 1.3 revision A (record "Release 1.3 revision A"); first release run failed on ``record`` alone, record renewed, second release run ``SIGNOFF PASS`` (30 passed); rebuilt by a clean clone of dd56f21 to the same GDS stamp
     - dd56f21 (layout), 8eb8afa (sign-off)
     - final database and GDS; release runs; own checks; views
     - +0.086 (sign-off, slow)
     - 0
     - +0.030 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.455
     - 53.2% (own check)
   * - release 1.3 revision B, ECO on release 1.3's revision A (record "Release 1.3 revision B"); first release run passed but read the record while it was being written, so it does not count; record renewed, release run started again: ``SIGNOFF PASS`` (31 passed); rebuilt with revision A by the clean clone to the same GDS stamp
     - b93ac76 (layout), eead2a3 (sign-off)
     - final database and GDS; release runs; own checks; views
     - +0.213 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.457
     - 53.2% (own check)
   * - release 1.4 trial, margins of 7 and 8 (record "Release 1.4 revision A", section Trial layout); dropped for margins of 10, not signed off
     - 8f5d7ab
     - final database and GDS
     - +0.169 (flow, slow)
     - 0
     - +0.020 (flow, fast)
     - 0 (global route)
     - not run
     - 1.455 (after the tree)
     - not measured
   * - release 1.4 revision A (record "Release 1.4 revision A"); record renewed by its own run, then the release run ``SIGNOFF PASS`` (30 passed); extra-rule DRC clean
     - d0f03d6 (layout), 404205e (record)
     - final database and GDS; release run; own checks; views
     - +0.078 (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.461
     - 53.3% (own check)
   * - release 1.4 revision B, ECO on release 1.4's revision A (record "Release 1.4 revision B"); the stage's first run missed setup by 0.042 ns, setup repair added to each round and the stage run again; record renewed by its own run, then the release run ``SIGNOFF PASS`` (31 passed)
     - 89442fa (layout), 39b3102 (record)
     - final database and GDS; release run; own checks; views
     - +0.113 (sign-off, slow)
     - 0
     - +0.017 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.463
     - 53.3% (own check)
   * - release 1.5 revision A, first two runs (record "Release 1.5 revision A", section Runs): stopped for the floorplan check, then 0.033 ns short of setup after the ECO stage
     - d228687, 9d98e59
     - final database and GDS of the second run
     - -0.033 (flow, slow)
     - -0.042
     - +0.026 (flow, fast)
     - 0 (global route)
     - not run
     - 1.472
     - 53.5% (own check)
   * - release 1.5 revision A (record "Release 1.5 revision A"); macro input stage repairs setup; record renewed by its own run, then the release run ``SIGNOFF PASS`` (30 passed)
     - be667f7 (layout), fd921cb (record)
     - final database and GDS; release run; own checks; views
     - +0.130 (sign-off, slow)
     - 0
     - +0.033 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.472
     - 53.5% (own check)
   * - release 1.5 revision B, ECO on release 1.5's revision A (record "Release 1.5 revision B"); record renewed by its own run, the first release run failed on its ``rtl`` check alone (30 passed), the second ``SIGNOFF PASS`` (31 passed)
     - be667f7 (layout), f6998a0 (record)
     - final database and GDS; release run; own checks; views
     - +0.130 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.474
     - 53.5% (own check)
   * - release 1.6 revision A (record "Release 1.6 revision A"); one ``make gds`` in a fresh clone; record renewed by its own run, then the release run ``SIGNOFF PASS`` (29 passed)
     - 0ca3087 (layout), cfd8230 (record)
     - final database and GDS; release run; own checks; views
     - +0.298 (sign-off, slow)
     - 0
     - +0.030 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.481
     - 53.6% (own check)
   * - release 1.6 revision B, ECO on release 1.6's revision A (record "Release 1.6 revision B"); record renewed by its own run, then the release run ``SIGNOFF PASS`` (30 passed)
     - 0ca3087 (layout), cfd8230 (record)
     - final database and GDS; release run; own checks; views
     - +0.292 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.484
     - 53.6% (own check)
   * - release 1.7 revision A, first layout (record "Release 1.7 revision A"); the macro input stage left 9 SRAM inputs on nets that it had loaded with buffers; its release run failed the transition check (0.649 ns against 0.595 ns) and was stopped; set aside with its revision B
     - 304d2a4
     - final database and GDS; record run; strict antenna check passed
     - +0.297 (sign-off, slow)
     - 0
     - +0.028 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.499
     - 53.8% (own check)
   * - release 1.7 revision A (record "Release 1.7 revision A"); SRAM antenna diodes; the macro input stage buffers every SRAM input of a net with one near its limit; record renewed by its own run, then the release run ``SIGNOFF PASS`` (29 passed)
     - 263280a (layout), 773830c (record)
     - final database and GDS; release run; own checks; strict antenna check; views
     - +0.299 (sign-off, slow)
     - 0
     - +0.028 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.499
     - 53.8% (own check)
   * - release 1.7 revision B, ECO on release 1.7's revision A (record "Release 1.7 revision B"); record renewed by its own run, then the release run ``SIGNOFF PASS`` (30 passed)
     - 263280a (layout), a2a88d9 (record)
     - final database and GDS; release run; own checks; strict antenna check; views
     - +0.260 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.501
     - 53.9% (own check)
   * - release 1.8 revision A (record "Release 1.8 revision A"); the tertiary common turn and the first form of the primary carrier test; record renewed by its own run; the release run ``SIGNOFF FAIL`` (gatesim: the carrier test's unreset flag failed the recovery run from a start at 1 or at random); set aside
     - a815ae8 (layout), a52ff93 (record)
     - final database and GDS; record run; release run; own checks; strict antenna check; views
     - +0.172 (sign-off, slow)
     - 0
     - +0.025 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.502
     - 53.9% (own check)
   * - release 1.8 revision B, ECO on release 1.8's revision A (record "Release 1.8 revision B"); record renewed by its own run; its release run did not finish; set aside
     - a815ae8 (layout), 0cb0fda (record)
     - final database and GDS; record run; own checks but the strict antenna check; views
     - +0.165 (sign-off, slow)
     - 0
     - +0.015 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.503
     - 53.9% (own check)
   * - release 1.9 revision A (record "Release 1.9 revision A"); the carrier test judged from an acquisition age of 15; record renewed by its own run; its release run stopped unfinished; no revision B finished; set aside
     - c2f78b6 (layout), 0467916 (record)
     - final database and GDS; record run; part of the release run
     - +0.317 (sign-off, slow)
     - 0
     - +0.031 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.501
     - not run
   * - release 1.10 revision A (record "Release 1.10 revision A"); the carrier test judged early where far above the pilots' noise; record renewed by its own run; the first release run failed ``rtl``, which failed again alone, and was stopped; the second had not ended
     - c93e938 (layout), 1f15e9f (record)
     - final database and GDS; record run; own checks; strict antenna check; views
     - +0.250 (sign-off, slow)
     - 0
     - +0.026 (sign-off, fast)
     - 0 (global route)
     - 0
     - 1.499
     - 53.8% (own check)
   * - release 1.10 revision B, ECO on release 1.10's revision A in three rounds (record "Release 1.10 revision B"); record renewed by its own run; its release run failed ``rtl`` as revision A's did
     - 815ba84 (stage), 9a9ec9f (record)
     - final database and GDS; record run; own checks; strict antenna check; views
     - +0.055 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast, 60 ps)
     - 0 (global route of A)
     - 0
     - 1.501
     - 53.9% (own check)

Release 1.1 is commit a387ec4, with both revisions built and signed off
by one clean-checkout ``make signoff`` (record "Release 1.1 release run").
Release 1.0 is commit e5c8413, with both revisions signed off from one
release build (README, section Release 1.0).

The RTL freeze of release 1.1 is declared on the RTL of commit 33a690b
(clock-gated storage arrays, estimate writes through the bit mask, one-axis
demapper; record "Release 1.1 trial to global route"). Release 1.0's RTL
freeze was declared on the RTL of commit feecb4e. The outline of the
frozen RTL pass was recomputed from its placement (Floorplan, section
Outline). Later RTL changes need a reason from a report, a review or a
failing test.

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - bench runs
     - mutants (general, control)
     - lines, branches
     - cycles per channel-symbol
   * - first mutant run
     - aedfe14
     - 9 pass
     - 20 of 30, 16 of 20
     - not run
     - 16,007
   * - bench and mutants
     - e47e814
     - 11 pass
     - 28 of 30, 20 of 20
     - 100%, 99.1%
     - 16,007
   * - acquisition and data-carrier exponent (CI run)
     - feecb4e
     - 15 pass
     - 26 of 30, 20 of 20
     - 99.5%, 98.5%
     - 16,293
   * - directed cases ``fade`` and ``saturation``
     - feecb4e (RTL), bench of this commit
     - 15 pass
     - 27 of 30, 20 of 20 (the three survivors cannot be seen at the pins)
     - 99.7%, 99.1%
     - 16,293
   * - mutant equivalence proofs (``make equivalence``)
     - feecb4e (RTL), proofs of 72c6065
     - 15 pass
     - 27 of 30, 20 of 20; the three survivors proved equal at the ports
     - 99.7%, 99.1%
     - 16,293
   * - release 1.1 RTL, bench, coverage and mutants (Verification, section Mutants of the release 1.1 RTL)
     - 33a690b
     - 15 pass
     - 28 of 30, 20 of 20; the two survivors proved equal at the ports
     - 99.7%, 99.2%
     - 16,297
   * - repaired RTL, bench, coverage and mutants (CI on a fresh clone)
     - fc5bef4
     - 16 pass
     - 27 of 30, 20 of 20; survivors 0 and 26 proved equal at the ports, survivor 2 argued unobservable without a proof
     - 99.70%, 99.29%
     - 16,301

Studies
-------

.. list-table::
   :header-rows: 1

   * - record
     - commit of the RTL
     - result
   * - Acquisition: a lone carrier turned by a quarter turn
     - feecb4e
     - the case lies outside the channel bounds; the bounds study passes over 100 symbols, the acquisition study keeps its listed miss
   * - Cell count study
     - feecb4e
     - 69,806 cells flat; five units hold 66%; clock gates for four storage arrays, the estimate macro's bit mask and a one-axis demapper would give about 61,900 at 14 more cycles (not built)
   * - Release 1.1 trial to global route
     - 33a690b (uncommitted in a worktree of 55082bd)
     - 61,665 logic cells; every new gate's enable met with 1.932 ns of lead (least 4.304 ns at placement, 3.994 ns after the tree); register skew 0.777 ns against 1.0's 0.879; no overflow at global route
   * - Clock tree of the repaired RTL
     - 3bb3981 (tree stage runs also on the trial's placement of a559c42 with bcf4c78 and 5189d0e)
     - the builder's latency balancing padded the root for a gate tree that the stage prunes; built without it and with each chain's first buffer at its tap, the registers' mean slow arrival after the stage fell from 3.379 to 3.040 ns at a skew of 0.829 against 0.820 ns, for 650 hold buffers against 583
