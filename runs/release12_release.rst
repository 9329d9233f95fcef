Release 1.2 release run
=======================

This is the release run of release 1.2: one ``make signoff`` in a clean
checkout of commit e5a1581, with an empty build folder under
``/var/cache``. It built all four layouts from the committed files
(revision A from synthesis to GDS, revision B by its stage on revision A,
and the counter fix on each) and signed each off under ``--release``
against the record as committed at e5a1581 (renewed by the record runs of
the run record "Release 1.2 record"), with the project's own checks.
``signoff/pending`` is empty at that commit.

STATUS_PARAGRAPH

.. image:: release12_a/layout.png
   :width: 600

The picture is revision A's final layout as committed with the run record
"Release 1.2 revision A". This run's revision A has the same content stamps
(section Repeat), so the picture is this run's too.

What was run
------------

``git clone`` of the repository at e5a1581 into a new folder, ``build``
linked to a new, empty folder, then ``make signoff`` from 16:46 UTC. The
Makefile runs up to three recipes at once (``make -j3`` for the goal
``signoff``), and every recipe that runs a tool on several threads first
takes them from the thread pool (cap 14, ``scripts/threads.sh``). The pool
was shared (``THREAD_POOL`` under ``/var/cache``) with the other work of
this session on the machine: the extra-rule DRC of revision A and B (three
threads each, to about 18:30), the views (two threads a session) and a CI run
(four threads), so the run waited for threads at times (``threads.sh:
waiting`` in its log). The extra-rule DRC runs of both fixes (two threads
each, from 19:02) ran outside the pool, so the machine carried up to 18
threads on its 15 cores while they ran. The thread count of every tool is
pinned by the Makefile, so none of this changed a result (section Repeat).

TIMELINE

Repeat
------

REPEAT

Revision A
----------

The release run (``make signoff-release-reva``: ``signoff run
signoff/drayton_amdem.toml -j 6 --release``, 19:45 to 20:52)::

   PASS  structure    7 of 7 items passed, 59 s
   PASS  crossings    9 of 9 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        39 of 39 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 793 s
   PASS  routing      6 of 6 items passed, 2434 s
   PASS  gatesim      22 of 22 items passed, 2634 s
   PASS  power        4 of 4 items passed, 2731 s
   PASS  macros       23 of 23 items passed, 3526 s
   PASS  drc          3 of 3 items passed, 3565 s
   PASS  lvs          14 of 14 items passed, 3613 s
   PASS  mutants      2 of 2 items passed, 3739 s
   PASS  ir           2 of 2 items passed, 3739 s
   PASS  rtl          7 of 7 items passed, 3925 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS drayton_amdem: 30 passed; not applicable: frozen, rebuilt, levels, faults

(lines of the other 13 passing checks left out). ``rtl`` notes that 1 of
32,515 compare points rests on 20,000 random cycles
(``u_engine.u_pass.u_equalizer.error_square_imag[26]``), and ``drc`` that
the kit's extra rules were not run in a release of over 10,000 cells (they
ran in runs of their own, record "Release 1.2 extra-rule DRC and views").
The record compared 14 figures, each equal to the recorded value: setup
+0.33506 ns, hold +0.028845 ns, 41.817 mW, 1,970 excepted and 41,586 timed
endpoints, 1,382,934 um2 of cell area in 88,560 placed cells. Register skew
0.650 ns and mean ``clk`` arrival 3.23 ns at the slow corner (release 1.1:
0.766 and 3.30).

Own checks of revision A, each a part of ``make signoff``::

   OWN_A
