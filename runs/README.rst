Runs
====

Each row is one run that decided something. Slack is at the slow corner in ``func`` with ideal clocks unless a column says otherwise. Hold, overflow and DRC are counted once the clock tree, global routing and detailed routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, four and two lanes
     - working tree before 28b6a93
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.97 mm2 of logic at two lanes
     - `trial_synthesis.rst`
   * - First placement
     - 28b6a93
     - detailed placement
     - -8.253
     - -1445.5
     - not run
     - not run
     - not run
     - die 3.294 mm square, 54.2% of the core
     - `place1.rst`
   * - Second placement
     - 963c567
     - detailed placement
     - +0.279
     - 0
     - not run
     - not run
     - not run
     - die 3.306 mm square, 54.2% of the core
     - `place2.rst`
