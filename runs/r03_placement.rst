Run r03: placement at R = 1 with setup repair
=============================================

Commit 8687922, run by ``.ci/run`` on a clean checkout: synthesis at
``RANKS_PER_CYCLE`` = 1, the floorplan, power grid, scan flop
replacement, global placement, chain stitching, ``repair_design``,
``repair_timing`` on the worst 10% of the violating endpoints, and
detailed placement. Timing is read at the slow corner with ideal clocks,
scan flops, clock gates, 5% derates and 35 ps of uncertainty.

From the logs::

   105902 2.81E+04 cells
   die_um 343.980 171.990
   utilization_pct 49.93
   place: worst setup slack at ss -68.2 ps, total -920.1 ps

.. image:: img/placed_r03.png

The picture shows placement density with the 16 macros: four lanes along
the north edge, each with bank A (R0) and the column of bank B, window
buffer and result buffer (MY) facing a 15 um channel. The back end sits
at the east end, which is sparsely filled because the list and packer
are small against the lanes.

The worst path now starts at lane 0's result buffer read data and runs
through the scan of the recorded symbol ends into the group end register
(1252.9 ps of arrival against 1184.8 ps required). The bit pointer to
table address path of the lanes' peek stage, worst in an earlier
placement without setup repair (-338.9 ps, from a working tree that was
not committed), is no longer among the ten worst.

.. list-table::
   :header-rows: 1

   * - placement
     - R
     - setup repair
     - WNS (ps)
     - TNS (ps)
   * - r02, first placement
     - 2
     - none
     - -759.9
     - -994,425
   * - r03
     - 1
     - worst 10% of endpoints
     - -68.2
     - -920.1

The target is a worst slack no worse than -62 ps (5% of the period), so
this run misses it by 6.2 ps. The same run failed the floorplan check,
which compared each scan enable pin with the ``scan_en`` net itself,
although placement buffers that net (15,608 pins reported). The check
was corrected to follow buffers back to the port, and then passed on this
database.

Not run: the clock tree, routing and everything after. Hold was not
judged, because the clocks are ideal.
