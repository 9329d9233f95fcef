Release 1.8 revision B
======================

Revision B of release 1.8: the timing ECO for the automotive-grade variant
(hold uncertainty 60 ps, transition limit 0.8 ns) on release 1.8's revision
A routed database, by ``make revb`` in the same clone as revision A (03:27
to 04:03, beside revision A's corner timing, record run and strict antenna
check). The stage is release 1.7's.

.. image:: release18_b/layout.png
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
     - +0.172 / +0.005 ns
     - 152
     - +0.172 / +0.015 ns, 6 pins over; 35 long-wire buffers; 1 SRAM diode added; 27 nets of SRAM diodes held through ``repair_design``
     - 214, 510 nets routed again, 17 minutes
   * - 2
     - +0.165 / +0.015 ns
     - 10
     - +0.165 / +0.015 ns, none over
     - 7, 23 nets routed again, 15 minutes
   * - final
     - +0.165 / +0.015 ns
     -
     -
     -

``make revb-compare`` (``scripts/revb_compare.py``) counts 110 cells added
and 110 resized, 220 in all or 0.24% of revision A's 90,789, against 4%,
with the 9 macros, the 4,605 spares and all 135,950 grid shapes unchanged.
The sign-off command counts 264 changed cells against the bound of 3,631
(record run). The difference was not traced, as in releases 1.5 to 1.7.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.8 revision B
   * - strict antenna check of the GDS (``make antenna-strict``)
     - not run: it was queued behind revision A's, and the runs stopped first
   * - cells, macros and grid against revision A (``make revb-compare``)
     - passed
   * - hold buffers (``scripts/check_hold_buffers.py``)
     - 606, 0.69% of 1,434,811 um2 in 93,815 standard cells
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
the recipe of ``make signoff-record-revb`` in the clone, 04:13 to 04:25)
passed its 11 checks, ``frozen`` and ``goals`` among them (264 changed cells
against 3,631), and wrote revision B's figures to ``runs/signoff.csv``.

The release run of revision B was started beside revision A's and had not
finished when the runs stopped; its result is not known. It judges the
same RTL, so its ``gatesim`` would meet the fault that failed revision A's
(record "Release 1.8 revision A"). These layouts are set aside without a
release sign-off.
