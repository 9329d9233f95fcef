Release 1.2 record
==================

The committed record (``runs/signoff.csv``), which a release run compares
its figures with (within 2%), was renewed for all four layouts of release
1.2 by ``make signoff-record`` (four record runs of 8 threads in turn, each
with lock, design, bench, size, placement, routing, power, slack,
constrained and exceptions, and frozen and goals for the three ECO levels).
The runs read the layouts built in the checkout of the run records "Release
1.2 revision A", "Release 1.2 revision B" and "Counter fix", at commit
2010fc9, whose flow inputs equal commit b680220's. The patched RTL was
synthesized again for the fixes' record runs (``make counter-fix-synth``,
2 minutes). Every record run passed all its checks; the record check itself
is not applicable in a record run. Wall time: 20 minutes for revision A's
and B's runs in turn; the fixes' two runs, started at the same time and
held by the thread pool until the first two ended, ended 36 minutes after
the start. Two extra-rule DRC runs of 3 threads each ran beside them.

Why the figures move
--------------------

Against release 1.1's record (revision A and B only; the fixes had none):

.. list-table:: Record of revision A (revision B in brackets)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - cause
   * - ``cell_area_um2``
     - 1,346,550 (1,347,990)
     - 1,382,930 (1,385,130)
     - 3,930 spare cells (58,471 um2); logic and buffers less
   * - ``synth_cells``
     - 125,380
     - 124,772
     - the base RTL's revision field; synthesis of the same settings
   * - ``setup_slack_ns``
     - 0.480 (0.483)
     - 0.335 (0.590)
     - a new placement and tree
   * - ``hold_slack_ns``
     - 0.0174 (0.0146)
     - 0.0288 (0.0154)
     - a new placement and tree
   * - ``power_mw``
     - 41.92 (41.92)
     - 41.82 (41.83)
     -
   * - ``wire_length_um``
     - 4.622e6 (4.623e6)
     - 4.700e6 (4.703e6)
     - spare clusters spread the logic; their tie nets
   * - ``timed_endpoints``
     - 41,585
     - 41,586
     - the new netlist; the endpoint was not traced
   * - ``excepted_endpoints``
     - 1,968
     - 1,970
     - the new netlist; the two endpoints were not traced
   * - ``changed_cells`` (revision B)
     - 214
     - 304
     - sign-off's count of revision B's stage (the own count is 271 without spares, record "Release 1.2 revision B"); bound 3,381

The two fixes' records equal their bases' within the record's 2%, with
``changed_cells`` 0, hold slack 0.0288 ns on A's fix (base 0.0288) and
0.0154 ns on B's fix (base 0.0154), setup slack equal to the base's, and
``synth_cells`` 125,082 from the patched RTL. Their wire length is 0.06%
over the base's on both.

Excerpt of the record runs' last lines::

   drayton_amdem: SIGNOFF PARTIAL (not signed off): 10 passed; not applicable: record
   figures: ... cell_area_um2=1.3829e+06 wire_length_um=4.6996e+06 power_mw=41.817
     setup_slack_ns=0.33506 hold_slack_ns=0.028845 timed_endpoints=41586 excepted_endpoints=1970
   drayton_amdem_revb: 12 passed; not applicable: record
   figures: ... cell_area_um2=1.3851e+06 setup_slack_ns=0.58976 hold_slack_ns=0.015443 changed_cells=304
   drayton_amdem_counter_fix: 12 passed; not applicable: record
   figures: ... setup_slack_ns=0.33506 hold_slack_ns=0.028801 changed_cells=0
   drayton_amdem_revb_counter_fix: 12 passed; not applicable: record
   figures: ... setup_slack_ns=0.58976 hold_slack_ns=0.015373 changed_cells=0

The release run that compares with this record is the clean-checkout
``make signoff`` of release 1.2 (record "Release 1.2 release run").
