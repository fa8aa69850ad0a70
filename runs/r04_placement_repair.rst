Run r04: setup repair over every violating endpoint
===================================================

Commit 2c9aaab, run by ``.ci/run`` on a clean checkout. The RTL and the
floorplan are those of run r03. The only flow change is that
``repair_timing`` at placement covers every violating endpoint
(``-repair_tns 100 -max_passes 40``) where r03 covered the worst 10%,
because r03 missed the 5% margin by 6.2 ps with 785 endpoints failing.

From the logs::

   105902 2.81E+04 cells
   die_um 343.980 171.990
   utilization_pct 49.93
   place: worst setup slack at ss -8.7 ps, total -329.1 ps
   check: info  109294 cells, utilization now 53.4%
   check: 0 failed

.. image:: img/placed_r04.png

.. list-table::
   :header-rows: 1

   * - run
     - setup repair
     - WNS (ps)
     - TNS (ps)
   * - r03
     - worst 10% of endpoints
     - -68.2
     - -920.1
   * - r04
     - every violating endpoint
     - -8.7
     - -329.1

The placed design at SS is now within 5% of the period (the bound is
-62 ps). The three worst paths are all in the lanes: the result buffer's
read data into the lane's tail index (-8.7 ps), the group limit into a
lane's bit pointer (-8.3 ps) and the bit buffer base into the bit buffer
(-7.4 ps). The whole CI run, with 30 plus 20 mutants, the flow through
placement, the early sign-off and the floorplan check, took 15 minutes
24 seconds; the early sign-off found nothing open in lock, sdc,
constrained, exceptions and the tap rule, and the floorplan and scan
check passed.

Not run: the clock tree and everything after it, and hold.
