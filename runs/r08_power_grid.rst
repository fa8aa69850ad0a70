Run r08: power grid from the current, and detailed routing on it
================================================================

The frozen RTL of commit 1b791a1 with the flow of commit 1490bc8, less
the clock tree and scan changes of the next commits (run r08 kept the
clock tree stage and the chain order of run r07). The run went from the
floorplan of run r07 through a new power grid, placement, the clock tree
and global routing, and started detailed routing with no iteration
limit. Detailed routing was stopped in its second iteration, because the
pass would not end within the session, so this run has no routed
database and no sign-off run.

What changed against run r07
----------------------------

- The power grid (doc/floorplan.rst, Power grid). The row rails reach
  only M5 straps, 0.12 um pairs at a 10.8 um pitch. The M5 straps reach
  M8 straps (0.288 um, 2.7 um pitch) and the M8 straps reach the M9 pins
  (1.6 um, 5.4 um pitch). Over the macros, M5 straps of 0.216 um stand at
  a 1.08 um pitch across the M4 supply pins.
- AO221, AO32, OA22 and OA211 cells get one site of padding on each
  side, because run r07's M2 end-of-line keep-outs fell on them most
  often (1.25 markers for each AO221x1 against 0.02 for an INVx1).
- Every input and output port gets a buffer (153 inputs, 90 outputs).
- Detailed routing has no iteration limit (64, the router's default).

The cause
---------

Run r07 took every rail straight to the M9 straps, a 5.4 um pitch for
each net, so each of about 15,600 stacks a net crossed M3 to M8. The
first detailed-routing iteration of run r07 left 2,477 M6 spacing
markers and 592 M6 end-of-line keep-outs beside them. The drop was set
elsewhere: the macros draw 85.9 of the 101.2 mW (sign-off of run r07),
and a result buffer takes 9.2 mA through a single M9 strap pair and
M4-to-M9 stacks of a few cuts.

Grid counts (scripts/grid_count.tcl, VDD; VSS is within 3%)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - run r07
     - run r08
   * - M3 shapes
     - 0
     - 5,948
   * - M5 shapes
     - 15,556
     - 267
   * - M6 shapes
     - 15,611
     - 6,668
   * - M8 shapes
     - 15,664
     - 60
   * - M9 shapes
     - 61
     - 60
   * - V2 cuts
     - 23,704
     - 17,844
   * - V4 cuts
     - 60,395
     - 49,220
   * - V6 cuts
     - 60,395
     - 70,544
   * - V8 cuts
     - 64,490
     - 100,800

The M6 shapes are the pads of the M5-to-M8 stacks, 1,800 of them in the
core and the rest over the macros. In run r07 each M5, M6 and M8 shape
was a pad of one rail stack.

Static IR drop
--------------

Own estimate (make ir-estimate), typical corner, toggle rate 0.05, 2 mW
added to each macro's Liberty power, fed at the M9 pins:

.. list-table::
   :header-rows: 1

   * - database
     - grid
     - VDD
     - VSS
     - worst place
   * - run r07, placed
     - r07
     - 2.95%
     - 3.12%
     - lane 1 result buffer
   * - run r07, clock tree
     - r08
     - 1.31%
     - 1.32%
     - a cell at a row end beside the lane 3 result buffer
   * - run r08, clock tree
     - r08
     - 0.95%
     - 1.38%
     - lane 0 result buffer (VDD), a buffer by the lane 1 window buffer (VSS)

On run r07's placed database the new grid reads 4.30%, at a clock gate
that drives its whole gated net before the tree is built. The check
fails there, which is its failing input. Sign-off of run r07 read 2.94%
and 3.11% on the old grid, within 0.01 points of the own estimate.

From the logs
-------------

::

   [INFO RSZ-0027] Inserted 153 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 90 BUFx2_ASAP7_75t_L output buffers.
   place: worst setup slack at ss -2.1 ps, total -2.1 ps
   [INFO RSZ-0032] Inserted 7510 hold buffers.
   cts: worst setup slack at ss -119.3 ps, worst hold slack -2.6 ps
   M2              675906        344859           51.02%             0 /  0 /  0
   M6              975843        234651           24.05%             0 /  0 /  0
   Total          6182320       1774489           28.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1233599 um
   groute: worst setup slack on the global routes -326.6 ps, worst hold slack -76.6 ps
   groute: after repair, worst setup slack -184.9 ps, worst hold slack -76.6 ps
   [INFO DRT-0199]   Number of violations = 31611.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    442      0    353      0     94      0    115      0
   EOL                  0      0   1320      0    283      0    167      0     29      0     13      0      7
   Metal Spacing      146      0    775      0   2436      0    877      0    277      0    223      0     23
   Recheck             12      0   3872      0   2517      0    829      0    724      0    831      0    363
   Short                0      1   2089     69    635     22    646     34    275      8    177     28     37
   eolKeepOut           0      0   8817      0    988      0    806      0    144      0     73      0     34
   [INFO DRT-0267] cpu time = 06:09:00, elapsed time = 00:47:49, memory = 35457.60 (MB), peak = 37685.58 (MB)

First detailed-routing iteration
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r07
     - run r08
   * - violations
     - 33,369
     - 31,611
   * - M6 spacing
     - 2,477
     - 223
   * - M6 shorts
     - 337
     - 177
   * - M6 end-of-line keep-out
     - 592
     - 73
   * - M3 spacing
     - 1,420
     - 2,436
   * - M2 end-of-line keep-out
     - 9,087
     - 8,817
   * - time at 8 threads
     - 44 min
     - 48 min
   * - peak memory
     - 37.2 GB
     - 37.7 GB

The grid took the M6 markers away, but the total hardly moved. The M2
end-of-line keep-outs, which involve no supply net, stayed at 8,800
although the padded cells now stand one site or more from their
neighbours, so padding is not their cause. M3 spacing rose by 1,000,
next to the M3 pads of the rail stacks, which the new grid adds as
separate shapes. Neither the time nor the memory of the router fell.

The second iteration had reached 40% of its work units after 38
minutes, with 23,447 violations counted so far, which puts a whole
iteration at about 95 minutes. The run was stopped there, since a pass
that needs several such iterations cannot end within a session, and the
routing database was not written.

What was not run
----------------

The timing ECO, the final stage, the GDS and sign-off did not run, since
routing did not finish. The setup figure at global routing (-184.9 ps)
and the hold figure (-76.6 ps) come before the clock tree changes of
commit 180789c, which run r09 measures.
