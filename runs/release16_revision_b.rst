Release 1.6 revision B
======================

Revision B of release 1.6: the timing ECO for the automotive-grade variant
(hold uncertainty 60 ps, transition limit 0.8 ns) on release 1.6's revision
A routed database, by ``make revb`` in the same clone as revision A (commit
0ca3087 for the layout, 20:10 to 20:54), with no change to its scripts.

.. image:: release16_b/layout.png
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
     - +0.298 / +0.010 ns
     - 231
     - +0.298 / +0.015 ns, 10 pins over
     - 271, 693 nets routed again, 25 minutes
   * - 2
     - +0.311 / +0.015 ns
     - 19
     - +0.311 / +0.015 ns, 2 pins over
     - 16, 35 nets routed again, 16 minutes
   * - final
     - +0.292 / +0.016 ns
     -
     -
     -

The flow's own slew count after round 2 still names two pins over 0.8 ns,
each on the estimate the stage makes before its routing; the sign-off
command's transition check on the routed layout decides (below).

``make revb-compare`` (``scripts/revb_compare.py``) counts 149 cells added
and 136 resized, 285 in all or 0.32% of revision A's 88,903, against 4%,
with the 9 macros, the 4,605 spares and all 135,950 grid shapes unchanged.
The sign-off command counts 329 changed cells against the bound of 3,556
(record run). The difference was not traced, as in release 1.5 (226 against
191).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6 revision B
   * - hold buffers
     - 647, 0.75% of 1,415,377 um2 in 89,141 standard cells (``scripts/check_hold_buffers.py``)
   * - utilization over the L
     - 53.6% of the band 46 to 58%
   * - TopMetal2
     - no shape
   * - scan shift through the final netlist
     - 8 chains passed
   * - cells, macros and grid against revision A (``make revb-compare``)
     - passed

Sign-off
--------

The record run (``signoff run -j 8 --record signoff/drayton_amdem_revb.toml
--only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals``,
the recipe of ``make signoff-record-revb`` run as a command in the clone,
20:55 to 21:04, beside revision A's release run) passed its 11 checks,
``frozen`` and ``goals`` among them (329 changed cells against 3,556), and
wrote revision B's figures to ``runs/signoff.csv`` (commit cfd8230).

The release run (``signoff run signoff/drayton_amdem_revb.toml -j 6
--release``, the recipe of ``make signoff-release-revb`` run as a command in
the clone, 21:04 to 22:34, beside revision A's release run, the views and
CI) passed::

   PASS  mutants      2 of 2 items passed, 3157 s
   PASS  gatesim      24 of 24 items passed, 5159 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS drayton_amdem_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``lock`` check passed in the main checkout (2 of 2). The flow against
sign-off (``scripts/correlation.py``, the recipe of ``make
revb-correlation``) passed (slack within 30 ps, slew within 2%). The worst
transition is 0.734 ns at the slow corner (``_211288_/A``) against 0.8 ns,
the worst macro output load 16.5 fF, and the static drop 0.054% (0.64 mV)
at 44.9 mW. Setup stands at +0.292 ns and hold at +0.016 ns with the 60 ps
uncertainty. The gate-level runs took most of the time, since the
``recovery`` run now holds ``lock_rotation``.

Not run or not checked: the kit's extra DRC rules on this GDS, density, and
the insides of the kit's macros.
