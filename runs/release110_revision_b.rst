Release 1.10 revision B
=======================

Revision B of release 1.10: the timing ECO for the automotive-grade variant
(hold uncertainty 60 ps, transition limit 0.8 ns) on release 1.10's
revision A routed database, by ``make revb`` in the same clone as revision
A. Its stage now has three rounds, where releases 1.7 to 1.9 had two.

.. image:: release110_b/layout.png
   :width: 600

The picture is the final layout of revision B, drawn as revision A's.

Stage
-----

The first ``make revb`` ran two rounds (10:06 to 11:23, beside revision A's
record run, views, own checks and release run). Its final extraction stood
at -0.100 ns of setup at the slow corner where the second round had ended
at +0.307 ns on its estimate, and two SRAM diode inputs stood at 0.83 ns
against 0.8. The worst path, from ``u_engine.u_pass.acquiring`` to
``u_engine.u_cmul.re_re_high[23]``, runs through two buffers that the second
round's transition repair had put on the select net (``fanout41500``,
``fanout41440``), whose routed nets lost what the estimate gave them. A
third round on the second round's own extraction was added to the stage
(commit 815ba84) and run from the second round's database (11:42 to
12:03): its transition and setup repairs changed three cells, after
which no pin stood over 0.8 ns and the slow corner's setup stood at +0.060
ns.

.. list-table::
   :header-rows: 1

   * - round
     - start, setup / hold (60 ps)
     - pins over 0.8 ns at its start (flow)
     - after its repairs
     - cells new, resized or moved
   * - 1
     - +0.250 / +0.006 ns
     - 143
     - +0.267 / +0.036 ns, 6 pins over; 62 buffers of the design repair in 81 nets, 22 long-wire buffers, 8 hold buffers; 5 SRAM diodes added; 26 nets of SRAM diodes held through ``repair_design``
     - 206, 512 nets routed again, 22 diodes of the antenna repair; 36 minutes
   * - 2
     - +0.335 / +0.014 ns
     - 7
     - +0.307 / +0.014 ns, none over; 8 buffers in 7 nets, 2 long-wire buffers, 1 hold buffer
     - 14, 28 nets routed again, 3 diodes; 36 minutes
   * - 3
     - -0.100 / +0.016 ns
     - 2
     - +0.060 / +0.016 ns, none over
     - 3, 6 nets routed again; 18 minutes
   * - final
     - +0.055 / +0.016 ns
     -
     -
     -

``make revb-compare`` (``scripts/revb_compare.py``) counts 103 cells added
and 113 resized, 216 in all or 0.24% of revision A's 90,413, against 4%,
with the 9 macros, the 4,605 spares and all 135,950 grid shapes unchanged.
The sign-off command counts 259 changed cells against the bound of 3,616
(record run). The difference was not traced, as in releases 1.5 to 1.9.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.10 revision B
   * - strict antenna check of the GDS (``make antenna-strict``)
     - passed: one net over 200 (200.7 from Metal2, 2 gate shapes), none over 1.1 times the limit, no item of the other rules
   * - cells, macros and grid against revision A (``make revb-compare``)
     - passed
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 593, 0.68% of 1,432,012 um2 in 93,447 standard cells
   * - utilization over the L
     - 53.9% of the band 46 to 58%
   * - TopMetal2
     - no shape
   * - scan shift through the final netlist
     - 8 chains passed
   * - views (``make views-revb views-check-revb``)
     - written and read back at each mode and corner; pin table as revision A's

Sign-off
--------

The record run (``make signoff-record-revb`` in the clone, 12:03 to 12:16)
passed its 11 checks, ``frozen`` and ``goals`` among them (259 changed cells
against 3,616), and wrote revision B's figures to ``runs/signoff.csv``
(setup +0.055 ns, hold +0.016 ns, 44.80 mW). The release run (``make
signoff-release-revb``, from 12:16) failed its ``rtl`` check; its other
checks passed as far as they had ended at this commit (14:04), with its
gate-level simulation still running::

   PASS  bench        16 of 16 items passed, 772 s
   PASS  coverage     3 of 3 items passed, 2520 s
   PASS  lvs          14 of 14 items passed, 3386 s
   PASS  drc          3 of 3 items passed, 3704 s
   PASS  ir           2 of 2 items passed, 3967 s
   PASS  macros       23 of 23 items passed, 4410 s
   FAIL  rtl          5 of 6 items passed, 6092 s
   PASS  mutants      2 of 2 items passed, 6200 s

Revision B is not signed off.
The ``rtl`` check run alone on this layout (``signoff run
signoff/drayton_amdem_revb.toml --only rtl -j 4 --out
build/signoff/rtl_b_alone``, 12:49 to 12:59) failed as revision A's did,
with the same counts (5 of 6 items; 491 registers unproved behind 200 RTL
registers and 186 netlist registers without a partner), so revision B's
release run cannot pass either (record "Release 1.10 revision A").

