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
as a command in the clone from 19:16) had not ended at this commit.
