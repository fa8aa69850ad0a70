Runs
====

Each row is a run that decided something. WNS and TNS are setup slack at
the slow corner; hold, overflow and DRC are blank where the run did not
reach the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - a6bc065
     - synthesis at R = 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 106,130 and 111,864 cells
     - r01_trial_synthesis.rst
   * - r02
     - before a6bc065
     - detailed placement, R = 2
     - -759.9
     - -994,425
     - 
     - 
     - 
     - 
     - r02_first_placement.rst
   * - r03
     - 8687922
     - detailed placement, R = 1
     - -68.2
     - -920.1
     - 
     - 
     - 
     - 105,902 cells, die 343.98 x 171.99 um, 49.93%
     - r03_placement.rst
   * - r04
     - 2c9aaab
     - detailed placement, R = 1
     - -8.7
     - -329.1
     - 
     - 
     - 
     - 105,902 cells, die 343.98 x 171.99 um, 49.93%
     - r04_placement_repair.rst
