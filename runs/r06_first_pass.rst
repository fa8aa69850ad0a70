Run r06: first full pass to GDS and sign-off
============================================

The frozen RTL of commit 1b791a1, with the flow of commit d42c3ac
through global routing and the routing settings of commit ad626a7 for
the last detailed routing. The flow ran from synthesis through the clock
tree and global routing, and detailed routing ran its first iteration
twice. Neither routing finished, so the final stage, GDS, the hand-off
views and the full sign-off did not run. The ECO stage was not in this
pass.

Synthesis, placement and the clock tree
---------------------------------------

From the logs::

   84654 2.63E+04 cells
   floorplan: cells 11074.2 um2, macros 15513.1 um2, core 328.32 x 162.00 um, die 332.64 x 166.32 um
   scan: 15569 flops swapped for scan flops
   scan: 100 ring clock flops at the tail of chain 4
   place: worst setup slack at ss -5.9 ps, total -18.5 ps
   cts: 579 clock gate clones added, each gate drives at most 16 sinks
   cts: free registers at 487.4 ps, gated registers at 460.3 ps
   cts: 1 delay buffers removed, free registers at 465.5 ps, gated registers at 460.3 ps
   [INFO RSZ-0046] Found 2892 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6426 hold buffers.
   cts: worst setup slack at ss -55.5 ps, worst hold slack -44.8 ps

The clock tree against run r05, from ``make clock-report`` and a grouping
of the flops by the number of clock gates on their path (SS, ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - r05 mean
     - r05 range
     - r06 mean
     - r06 range
   * - free flops (1,313)
     - 443.2
     - 428.0 to 487.8
     - 465.9
     - 449.8 to 500.0
   * - behind one gate (12,116)
     - 413.8
     - 354.6 to 486.0
     - 439.0
     - 397.7 to 511.8
   * - behind two gates (2,040)
     - 395.7
     - 374.3 to 421.6
     - 414.7
     - 383.9 to 438.0
   * - macro clock pins (24)
     - 516.6
     - 458.7 to 540.5
     - 502.7
     - 470.2 to 531.5

.. list-table::
   :header-rows: 1

   * - after the clock tree
     - r05
     - r06
   * - endpoints failing hold, before repair
     - 23,770
     - 2,892
   * - hold buffers
     - 12,872
     - 6,426
   * - cells, taps and macros aside
     - 104,426
     - 99,712
   * - worst setup slack at SS
     - -97.4 ps
     - -55.5 ps
   * - worst hold slack at FF
     - -95.6 ps
     - -44.8 ps

The ten worst setup paths after the tree all end on clock gate enables,
and most start at a result buffer read: a gate's enable must arrive
before the gate's own clock pin, which leads its flops by the gate's
delay. The remaining hold misses are scan steps between flops of the
scheduler's limit store on different leaf nets. The macros are still
clocked 65 ps after the flop mean, so feeding them from two buffers up
was not enough.

Routing
-------

Global routing with an adjustment of 0.25 on every layer found no
overflow::

   Total          6517575       1612815           24.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1112186 um
   worst slack max -154.5
   worst slack min -88.8

The first detailed routing of this run was stopped by the kernel for
memory at 80% of its first iteration (37.7 GB resident), because a
second copy of the flow had been started beside it by mistake. That
copy had rebuilt the same databases bit for bit (the placed and clock
tree databases have equal checksums), and its detailed routing finished
the first iteration in 61 minutes with 46,370 violations::

   [INFO DRT-0199]   Number of violations = 46370.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    555      0    360      0     58      0    203      0
   EOL                  0   2174      0    673      0    383      0    100      0     20      0     27
   Metal Spacing      127   1276      0   2353      0   1069      0    550      0   2390      0     84
   Recheck             10   4330      0   2958      0   1072      0    299      0     78      0      9
   Short                0   3804    156   2897     27    829     47    324      3    283     81    155
   eolKeepOut           0  11781      0   2197      0   1760      0    285      0    481      0    102
   [INFO DRT-0267] cpu time = 07:59:12, elapsed time = 01:01:36, memory = 37053.35 (MB), peak = 38672.97 (MB)

Its second iteration reached 10% in 12 minutes, so it was stopped: at
that rate the routing would not have ended in this session. M2, where
the cells' pins are reached, held 21,000 of the violations. The density
picture shows why: at a target density of 0.62 the placer packs the
logic into the western four fifths of the core and leaves the east
empty, so the rows under the lanes are crowded.

.. image:: img/cts_r06_rudy.png

The routing was run again from the same clock tree database with M2's
global-routing adjustment raised to 0.5 and detailed routing stopped
after its first iteration, so that the final stage, GDS and the whole
sign-off could run on a dirty layout. Global routing::

   M2              675241        267360           39.59%             0 /  0 /  0
   Total          6174741       1637624           26.52%             0 /  0 /  0
   worst slack max -234.6
   worst slack min -85.9

M2's demand fell by a quarter (from 359,870), and the estimate of setup
worsened by 80 ps, because more nets take longer detours.

This second detailed routing finished its first iteration in 59 minutes
with 40,856 violations, 12% fewer than at 0.25 on M2::

   [INFO DRT-0199]   Number of violations = 40856.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    542      0    379      0     78      0    268      0
   EOL                  0   1442      0    533      0    376      0    108      0     18      0     26
   Metal Spacing      144    844      0   2201      0   1161      0    575      0   2664      0     83
   Recheck             11   4170      0   2938      0   1207      0    428      0    105      0     16
   Short                0   2025     91   2496     35    914     35    390      2    344     91    196
   eolKeepOut           0   9411      0   1614      0   1832      0    355      0    577      0    129
   [INFO DRT-0267] cpu time = 07:32:55, elapsed time = 00:59:13, memory = 37042.07 (MB), peak = 38357.27 (MB)

The router's ``-droute_end_iter 1`` runs iterations 0 and 1, not 0
alone, so it went on into the second iteration, and was stopped there
to land this record. No routed database was written.

.. list-table::
   :header-rows: 1

   * - detailed routing, first iteration
     - M2 adjustment 0.25
     - M2 adjustment 0.5
   * - global-routing demand on M2
     - 359,870
     - 267,360
   * - violations
     - 46,370
     - 40,856
   * - of them on M2
     - 21,000
     - 17,900
   * - time
     - 61 min
     - 59 min
   * - setup on global routes
     - -154.5 ps
     - -234.6 ps

Timing on the global routes
---------------------------

``scripts/report_timing.tcl`` routed the clock tree database globally
with the routing stage's settings and timed each mode with both corners
loaded::

   timing: func, worst over both corners
   worst slack max -258.3
   tns max -7489.0
   worst slack min -64.7
   tns min -2594.9
   timing: shift, worst over both corners
   worst slack max 5221.9
   tns max 0.0
   worst slack min -310.0
   tns min -398.4

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - worst path
     - slack (ps)
   * - func, SS, setup
     - ``u_lane_0.table_select[1]_reg`` to a clock gate enable
     - -258.3
   * - func, SS, setup
     - ``u_lane_1.peek_window[18]_reg`` to ``u_lane_1.retire_long_room_reg``
     - -170.3
   * - func, SS, setup
     - ``u_lane_0.pointer[5]_reg`` to the lane's bank B macro
     - -170.2
   * - func, FF, hold
     - ``u_loader.row_pages[1]_reg`` to ``u_loader.row_page[1][13]_reg``
     - -64.7
   * - shift, SS, setup
     - ``ring_in_data[1]`` to ``u_ring.slot_header[1][6]_reg``
     - 5,221.9
   * - shift, FF, hold
     - ``rst_n`` to the core reset synchronizer, and ``u_ring.request_reg`` to
       its synchronizer (-193.2)
     - -310.0

The shift mode times the crossings into the synchronizers for hold,
which the functional mode releases, and in the shift mode the ring clock
arrives 225 ps before the core clock. Those paths carry nothing while
scan_en is 1, so the shift constraints need the same hold release as
the functional ones, with its reason.

Sign-off and the project's checks
---------------------------------

``signoff run --early`` on the clock tree database passed lock,
placement (taps, for all 99,712 cells), constrained (19 items), sdc (21)
and exceptions (3). The source checks pass in CI: bench, mutants (26 of
30, 19 of 20) and coverage (98.6% of lines, 99.7% of branches).

``scripts/vt_share.tcl`` on the clock tree database: 13.3% SLVT, 25.4%
LVT and 61.4% RVT of 99,712 cells. ``scripts/xreset.sh`` passed.
``scripts/scan_shift.sh`` on the clock tree database found a flow fault:
each clock gate clone and its output net had the same name, so the
written netlist declares the name twice and Icarus refused it. The
clock tree stage now names the nets apart. With the clones' instances
renamed in a copy of the written netlist, the same check passed on all
eight chains::

   scan_shift: chain 0  1947 flops  inverted  PASS
   scan_shift: chain 7  1946 flops  not inverted  PASS
   SCAN SHIFT PASS

Next
----

The routing needs its time cut before the pass can reach GDS. The
placement packs the logic into the western four fifths of the core at a
target density of 0.62, so a lower target should spread the rows under
the lanes and relieve M2. The clock gate enables fed from result buffer
reads need either more time (the macros clocked earlier, from higher in
the tree or with a stronger buffer) or an RTL change with the report as
its reason. The shift constraints need the hold release on the
crossings.

Not run in this pass: detailed routing to the end, the ECO stage on a
routed database, the final stage, GDS, the hand-off views, extraction,
``signoff run`` in full (gatesim, equiv, rtl, structure, crossings on
the final netlist, every layout, timing and decks check, power and IR),
``make signoff`` end to end, and ``runs/signoff.csv``.
