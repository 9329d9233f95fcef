Release 1.2 revision B
======================

Revision B ran by its existing stage (``make revb``, two repair rounds on
revision A's routed database for the 60 ps hold uncertainty and the 0.8 ns
transition limit) on release 1.2's revision A (record "Release 1.2 revision
A"), in the same clean checkout, at commit b680220. Its targets are
unchanged. Its bound was recomputed from revision A's standard cells without
fill, taps, antenna diodes and spares (84,544, so 3,381 for 4%) and committed
before it ran. The stage took 64 minutes beside revision A's release run,
both under the thread pool.

Changed cells
-------------

``make revb-compare``::

   revision A's standard cells (fill, taps, antenna diodes, spares left out)   84,544
   added 148, resized 123, moved 0, removed 0: 0.32% (limit 4%)
   spares in revision A, in revision B                                        3,930, 3,930
   spares changed (cell, place or connections)                                0
   Macros compared: 9, differing: 0. Grid shapes compared: 135,950, differing: 0.

The stage's own stop counted the same way and found no spare moved, resized
or used in either round (``revb: 84692 standard cells, 3930 spares (start
3930), 0 spares changed`` after the second round). Release 1.1's revision B
changed 181 cells (0.21%).

Flow's figures
--------------

.. list-table:: Extracted, each mode and corner in a session of its own (ns)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, slow
     - +0.590
     - +0.086
   * - func, fast
     - +4.002
     - +0.015
   * - shift, slow
     - +3.836
     - +0.086
   * - shift, fast
     - +7.649
     - +0.016

The second round left no endpoint under hold and no pin over its slew limit
by the flow's own timing.

Not done
--------

* Revision B's release run and its record have not been run on this layout.
* The extra-rule DRC and the views were not run.
