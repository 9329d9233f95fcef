Release 1.2 extra-rule DRC and views
====================================

A release run of over 10,000 cells leaves the kit's extra DRC rules out, so
they ran on each of release 1.2's four GDS in runs of their own, and the
hand-off views of all four were written and read back. The layouts are
those of the run records "Release 1.2 revision A", "Release 1.2 revision B"
and "Counter fix", in their checkout at commit e5a1581 (flow inputs equal
to commit b680220's). Whether the release run's layouts equal these is
shown in the record "Release 1.2 release run", section Repeat.

Extra-rule DRC
--------------

Each run is the Makefile's target with the thread count given on the
command line (``DRC_EXTRA_THREADS``): three threads for the two bases,
which ran beside the record runs and the release run's revision A build,
and two for the two fixes, which ran from 19:02 beside the release run's
heavier part, outside the thread pool. The fixes' runs did not end: at 22:08
the shell session that had started them ended, and with it both runs and
the release run (record "Release 1.2 release run"). The extra-rule DRC of
both fixes' GDS is therefore not done; it needs about 2.5 hours each and
was not started again in this session.

.. list-table::
   :header-rows: 1

   * - layout
     - command
     - threads
     - result
     - time
   * - revision A
     - ``make drc-extra-rules-reva``
     - 3
     - PASS, 862 rules, no marker
     - 143 min
   * - revision B
     - ``make drc-extra-rules-revb``
     - 3
     - PASS, 862 rules, no marker
     - 143 min
   * - counter fix of A
     - ``make drc-extra-rules-counter-fix``
     - 2
     - not finished: stopped at 22:08 with the shell session that started it, after 3 of its deck parts (wells, front, back); no verdict
     - (3 h 6 min)
   * - counter fix of B
     - ``make drc-extra-rules-revb-counter-fix``
     - 2
     - not finished: stopped at 22:08 with the shell session that started it, after 3 of its deck parts (wells, front, back); no verdict
     - (3 h 6 min)

Excerpt of revision A's run (revision B's reads the same but for its
name and 8,598 s)::

   signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j 3 --out build/signoff/drc_extra_rules
   PASS  drc          3 of 3 items passed, 8605 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, ... (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL drayton_amdem_extra_rules (not signed off): 1 passed; not run: lock, design, ...

Each run's three items: no shape of the database missing from the GDS, no
cell that differs between the GDS and the database, and 862 KLayout rules
(the kit's main and extra rules) with no marker. The SRAM macros are the
kit's black boxes and density was not checked, as in releases 1.0 and 1.1.
``PARTIAL`` is the command's verdict for a run of one check: these runs
add the extra rules to the release runs' DRC and do not stand for a
sign-off. The deck runs as nine parts, one thread each; the longest part
took 100 minutes, so more threads than three shorten a run little.

Views
-----

``make -j2 views views-check`` wrote and read back the views of all four
layouts (LEF abstract, Liberty per corner, each written in a session of its
own with one corner loaded, netlist, SPEF, GDS, standalone SDCs per mode and
corner, pin order), 121 minutes of wall time, most of it waiting for the
thread pool. Every OpenSTA session on the views alone ran without a warning
or an error, and the netlist's figures equal the flow's corner timing of
the layout within 0.5 ps:

.. list-table:: Views read back (ns; netlist on the views against the flow's corner timing)
   :header-rows: 1

   * - layout
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
     - largest difference
   * - revision A
     - 0.3351
     - 0.0288
     - 4.1007
     - 0.0289
     - 0.0004
   * - revision B
     - 0.5898
     - 0.0154
     - 3.8357
     - 0.0155
     - 0.0003
   * - counter fix of A
     - 0.3351
     - 0.0288
     - 1.3077
     - 0.0288
     - 0.0005
   * - counter fix of B
     - 0.5898
     - 0.0154
     - 1.2899
     - 0.0154
     - 0.0002

The pin order of all four abstracts is the same (``pin_order.rst`` equal
but for its header). Each fix's LEF differs from its base's only in
obstruction rectangles of the changed metal.

The fixes' shift-mode setup slack at the slow corner falls from 4.10 to
1.31 ns (A) and from 3.84 to 1.29 ns (B). The path is new with the fix: the
held APB address (``u_apb_slave.hold_address[7]``, ``pclk``) through the
read decode and a spare ``a21o_2`` into a counter's clear
(``u_regfile.counter[125]``, ``clk``), timed by the crossing's 10 ns
``set_max_delay`` in both modes. In function mode at the slow corner the
same group's worst path on revision A goes from 4.36 ns (base, from the
same register) to 1.31 ns (fix), read from the flow's corner timing of
both layouts. Function-mode setup stays limited by other paths (0.335 ns on
A, 0.590 ns on B), so the fixes leave the block's worst slack unchanged.
