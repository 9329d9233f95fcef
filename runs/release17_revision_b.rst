Release 1.7 revision B
======================

Revision B of release 1.7: the timing ECO for the automotive-grade variant
(hold uncertainty 60 ps, transition limit 0.8 ns) on release 1.7's revision
A routed database, by ``make revb`` in the same clone as revision A (commit
263280a, 18:31 to 19:05, beside revision A's record and release runs). A
first revision B, built on revision A's first layout, was set aside with
it. Its stage holds the nets of SRAM diodes with over
8 inputs through ``repair_design`` and gives a diode to any SRAM pin or cell
on an SRAM output that a round leaves without one (Floorplan, section
Antenna diodes).

.. image:: release17_b/layout.png
   :width: 600

The picture is the final layout of revision B, drawn as revision A's.

Stage
-----

.. list-table::
   :header-rows: 1

   * - round
     - start, setup / hold (60 ps)
     - pins over 0.8 ns at its start (flow)
     - after its repairs
     - cells new, resized or moved
   * - 1
     - +0.299 / +0.008 ns
     - 241
     - +0.203 / +0.016 ns, 14 pins over; 39 long-wire buffers; 1 SRAM diode added
     - 246, 649 nets routed again, 19 minutes
   * - 2
     - +0.261 / +0.015 ns
     - 6
     - +0.261 / +0.015 ns, none over
     - 8, 25 nets routed again, 8 minutes
   * - final
     - +0.260 / +0.015 ns
     -
     -
     -

``make revb-compare`` (``scripts/revb_compare.py``) counts 122 cells added
and 130 resized, 252 in all or 0.28% of revision A's 89,041, against 4%,
with the 9 macros, the 4,605 spares and all 135,950 grid shapes unchanged.
The sign-off command counts 297 changed cells against the bound
of 3,561 (record run). The difference was not traced, as in releases 1.5
and 1.6.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.7 revision B
   * - strict antenna check of the GDS (``make antenna-strict``)
     - passed: no net over 1.1 times the limit; the same 2 cell-to-cell nets as revision A over 200 within it (200.9 and 200.2), as on the first revision B; 27 minutes at four threads
   * - cells, macros and grid against revision A (``make revb-compare``)
     - passed
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 635, 0.72% of 1,432,130 um2 in 92,061 standard cells
   * - utilization over the L
     - 53.9% of the band 46 to 58%
   * - TopMetal2
     - no shape
   * - scan shift through the final netlist
     - 8 chains passed

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem_revb.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals``,
the recipe of ``make signoff-record-revb`` in the clone, 19:06 to 19:16)
passed its 11 checks, ``frozen`` and ``goals`` among them (297 changed cells
against 3,561), and wrote revision B's figures to ``runs/signoff.csv``.

The release run (``signoff run signoff/drayton_amdem_revb.toml -j 6
--release`` after the corner timing of ``make signoff-release-revb``, run
as a command in the clone, 19:16 to 21:02, beside revision A's release run,
the strict antenna checks and the views) passed::

   PASS  antenna      1 of 1 items passed, 253 s
   PASS  frozen       5 of 5 items passed, 420 s
   PASS  electrical   19 of 19 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 4625 s
   PASS  gatesim      24 of 24 items passed, 6170 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``lock`` check passed in the main checkout. The flow against sign-off
(``make revb-correlation``) passed (slack within 30 ps, slew within 2%).
The worst transition is 0.72 ns at the slow corner (``_229463_/A``) against
0.8 ns, the worst SRAM output load 20.4 fF, and the static drop 0.053%
(0.64 mV) at 45.0 mW. Setup stands at +0.260 ns and hold at +0.015 ns with
the 60 ps uncertainty.

Not run or not checked: the kit's extra DRC rules on this GDS, density, and
the insides of the kit's macros beyond the strict antenna check.
