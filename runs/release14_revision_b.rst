Release 1.4 revision B
======================

Revision B ran by its stage (``make revb``, two repair rounds on revision
A's routed database for the 60 ps hold uncertainty and the 0.8 ns
transition limit) on release 1.4's revision A (record "Release 1.4
revision A"), in the main checkout. Its targets are unchanged. Its bound was
recomputed from revision A's standard cells without fill, taps, antenna
diodes and spares (88,559, so 3,542 for 4%, commit 8293783).

.. image:: release14_b/layout.png
   :width: 600

The picture is revision B's final layout (``make revb``), drawn as revision
A's.

First run of the stage
----------------------

The stage as in release 1.3 (commit 8293783) ran from 20:43 to 21:23 and
ended with setup missed by 0.042 ns at the slow corner, on one endpoint.
Its first round repaired transition and hold on revision A's extraction and
left +0.077 ns by the global-route estimate of the 494 nets that it routed
again. Once those nets were routed and extracted, the second round started
at -0.043 ns, and it repaired transition and hold only. The failing path
runs from the pass's ``acquiring`` flag through its buffers and the shared
multiplier's operand select into ``u_engine.u_cmul.re_re_low[22]``::

   Startpoint: u_engine.u_pass.acquiring$_DFFE_PN0P_
   Endpoint: u_engine.u_cmul.re_re_low[22]$_DFF_P_
     2.931   clock network delay (propagated), launch
     13.641  data arrival time
     2.427   clock network delay (propagated), capture
     -0.042  slack (VIOLATED)

Each round now repairs setup after the transition and long-wire repairs and
before hold (``repair_timing -setup`` in ``flow/scripts/revb_eco.tcl``,
commit 89442fa), and the stage ran again from 21:25 to 21:56 with the pool's
cap raised to 18 threads, beside revision A's release run and the extra-rule
DRC.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - pins over 0.8 ns
   * - start (revision A)
     - +0.078
     - +0.007
     - 130
   * - round 1, transition repair
     - +0.077
     - +0.007
     - 4
   * - round 1, 17 long-wire buffers, setup and hold repair (placement estimate)
     - +0.077
     - +0.017
     - 4
   * - round 2, start (round 1 extracted)
     - -0.043
     - +0.015
     - 0
   * - round 2, setup and hold repair
     - +0.154
     - +0.017
     - 0
   * - final
     - +0.113
     - +0.017
     - 0

Round 1 changed 192 cells and routed 494 nets again, as in the first run of
the stage (its setup repair found no violation on the estimate). Round 2
changed 6 cells and routed 12 nets again.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - cells changed against revision A (``make revb-compare``)
     - 203, 0.23%
     - 101 added and 97 resized, none moved or removed: 198, 0.22% of 88,559 (limit 4%); 72 ``buf_2``, 17 ``buf_4``, 7 ``buf_8``, 5 ``dlygate4sd3_1`` added
   * - macros, spares and supply grid against revision A
     - equal
     - 9 macros, 4,320 spares and 135,950 grid shapes equal
   * - hold buffers
     - 0.89%
     - 490, 0.57% of 1,398,576 um2 in 88,733 standard cells
   * - utilization over the L
     - 53.2%
     - 53.3%
   * - TopMetal2
     - no shape
     - no shape
   * - scan shift through the eight chains of the final netlist
     - passed
     - passed
   * - flow against sign-off (``make revb-correlation``)
     - within
     - within in every mode and corner (slack within 30 ps, slew within 2%)

Sign-off
--------

The record run (the recipe of ``make signoff-record-revb``, 21:57 to 22:04)
ran in a second work tree of the same commit on the main build folder, so
that it rewrote that tree's ``runs/signoff.csv`` while revision A's release
run read the main checkout's. It passed its 12 checks and wrote revision B's
figures (commit 39b3102, on main as well). The release run (``signoff run
signoff/drayton_amdem_revb.toml -j 6 --release``, 22:08 to 22:54) ran in the
same work tree on that commit and passed::

   PASS  frozen       5 of 5 items passed, 320 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change of logic, pins, pin order, outline or
clock tree, and the goals 230 changed cells against 3,542 (own count 198;
5 of the difference are antenna diodes added by the rounds' antenna repair,
the rest is not traced).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup WNS, slow
     - +0.213 ns
     - +0.113 ns
   * - hold WNS, fast (60 ps)
     - +0.016 ns
     - +0.017 ns
   * - worst transition, slow (0.8 ns)
     - 0.720 ns
     - 0.718 ns
   * - register skew
     - 0.60 ns
     - 0.59 ns
   * - power on the sign-off workload
     - 44.6 mW
     - 44.9 mW
   * - static drop, worst rail
     - 0.062%
     - 0.049% (0.58 mV)
   * - cell area
     - 1,456,820 um2
     - 1,462,849 um2
   * - placed cells
     -
     - 93,053

The extra-rule DRC of revision B's GDS (``signoff run
signoff/drayton_amdem_revb_extra_rules.toml --only drc -j 4``, 22:14 to
23:16) ran 862 rules and passed, with the kit's macros as black boxes and
density not checked.
