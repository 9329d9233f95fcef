Release 1.5 revision B
======================

Revision B ran by its stage (``make revb``, two repair rounds on revision
A's routed database for the 60 ps hold uncertainty and the 0.8 ns
transition limit) on release 1.5's revision A (record "Release 1.5
revision A"), in the main checkout from 03:30 to 04:09, beside revision A's
record and release runs. The stage and its targets are unchanged. Its bound
was recomputed from revision A's standard cells without fill, taps, antenna
diodes and spares (88,169, so 3,526 for 4%, commit 0c4ca1c).

.. image:: release15_b/layout.png
   :width: 600

The picture is revision B's final layout (``make revb``), drawn as revision
A's.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - pins over 0.8 ns
   * - start (revision A)
     - +0.130
     - +0.013
     - 122
   * - round 1, transition repair
     - +0.130
     - +0.013
     - 0
   * - round 1, 19 long-wire buffers, setup and hold repair (placement estimate)
     - +0.130
     - +0.016
     - 0
   * - round 2, start (round 1 extracted)
     - +0.130
     - +0.016
     - 18
   * - round 2, transition, setup and hold repair
     - +0.130
     - +0.016
     - 0
   * - final
     - +0.130
     - +0.016
     - 0

Round 1 changed 182 cells and routed 487 nets again. Round 2 changed 11
cells and routed 20 nets again. Setup repair found nothing to do in either
round.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5
   * - cells changed against revision A (``make revb-compare``)
     - 198, 0.22%
     - 88 added and 103 resized, none moved or removed: 191, 0.22% of 88,169 (limit 4%); 58 ``buf_2``, 21 ``buf_4``, 8 ``buf_8``, 1 ``dlygate4sd3_1`` added
   * - macros, spares and supply grid against revision A
     - equal
     - 9 macros, 4,605 spares and 135,950 grid shapes equal
   * - hold buffers
     - 0.57%
     - 525, 0.61% of 1,405,220 um2 in 88,319 standard cells
   * - utilization over the L
     - 53.3%
     - 53.5%
   * - TopMetal2
     - no shape
     - no shape
   * - scan shift through the eight chains of the final netlist
     - passed
     - 8 chains passed

The own checks ran as their own ``make`` targets (04:14 to 04:22), beside
the release runs.

Sign-off
--------

The record run (the recipe of ``make signoff-record-revb``, 04:10 to
04:20) ran in the main checkout while revision A's release run was in its
layout checks, which read the record only at the end. It passed its 12
checks and wrote revision B's figures (commit f6998a0): 226 changed cells by
sign-off's count, setup +0.130 ns, hold +0.016 ns at 60 ps, power 44.6 mW.

The release run (``signoff run signoff/drayton_amdem_revb.toml -j 6
--release``, 04:21 to 05:24) failed on its ``rtl`` check alone::

   PASS  frozen       5 of 5 items passed, 419 s
   PASS  gatesim      24 of 24 items passed, 3353 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   FAIL  rtl          3 of 6 items passed, 3261 s
           fail outputs: 5 of 84 outputs differ from the RTL: apb_prdata[16], ...
           note: 1384 registers of the RTL have no partner: u_scheduler.read_pointer[0], ...
   SIGNOFF FAIL drayton_amdem_revb (not signed off): 30 passed; failed: rtl

Revision B is therefore not signed off at this commit. The frozen check
holds its logic equal to revision A's, whose own ``rtl`` check passed with
every register paired, and its gate-level simulation passed. The registers
that the check found without a partner are in the netlist under the same
names as in revision A's (``u_scheduler.read_pointer[0]$_DFFE_PN0P_`` in
both), and the check's folder of the optimised RTL read holds only two of
the six files that revision A's holds, so the read looks cut short rather
than the netlist changed. The check run again alone (``signoff run
signoff/drayton_amdem_revb.toml --only rtl -j 6 --out
build/signoff/revb_rtl15``, 05:25 to 05:33) read the RTL in full and
passed::

   PASS  rtl          7 of 7 items passed, 464 s
           note: not a full proof: 2 of 34254 compare points rest on 20000 random cycles (u_engine.u_pass.u_equalizer.error_square_imag[26], u_engine.u_pass.u_equalizer.error_square_real[26])
   SIGNOFF PARTIAL drayton_amdem_revb (not signed off): 1 passed

A check run alone signs nothing off, so the whole release run ran again on
the same commit and layout (05:27 to 06:21) and passed::

   PASS  gatesim      24 of 24 items passed, 3223 s
   PASS  rtl          7 of 7 items passed, 3285 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Sign-off figures of the failed run
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup WNS, slow
     - +0.113 ns
     - +0.130 ns
   * - hold WNS, fast (60 ps)
     - +0.017 ns
     - +0.016 ns
   * - worst transition, slow (0.8 ns)
     - 0.718 ns
     - 0.719 ns
   * - register skew
     - 0.59 ns
     - 0.57 ns
   * - power on the sign-off workload
     - 44.9 mW
     - 44.6 mW
   * - static drop, worst rail
     - 0.049% (0.58 mV)
     - 0.059% (0.71 mV)
   * - cell area
     - 1,462,849 um2
     - 1,473,734 um2
   * - placed cells
     - 93,053
     - 92,924

The goals check counted 226 changed cells against 3,526 (own count 191).
The extra-rule DRC of revision B's GDS was not run before this record.
