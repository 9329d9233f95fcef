Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - utilization
   * - first placement
     - 125abc7
     - global placement
     - -0.417
     - -1.208
     - -0.665 (fast, ideal clocks)
     - 318 (global-route estimate)
     - not run
     - 1.162
     - 61.5%
