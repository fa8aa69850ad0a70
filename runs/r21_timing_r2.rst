Run r21: placed timing at two ranks a cycle
============================================

``RANKS_PER_CYCLE`` is now 2, the planned setting. This run synthesizes
and places the block at R = 2 and reads its timing before the clock tree,
to find the long paths of the units that grow with R (run counter,
move-to-front list, packer and the merge's output) while they are cheap
to fix. Each stage ran with ``make synth THREADS=4`` and ``make place
THREADS=4`` (floorplan, power grid, scan and placement) in a build folder
of its own, first on commit b71bb8a and then after each of three RTL
changes. No clock tree, routing or sign-off was run. Run r16 (R = 1,
commit 9885bb2) is the reference.

Cells
-----

Synthesis counts come from the synthesis report less the 16 macros.
Placed counts are the standard cells of the placed database as
scripts/vt_share.tcl counts them (taps, fill and macros left out).

.. list-table::
   :header-rows: 1

   * - design
     - cells after synthesis
     - cell area (um2, macros included)
     - flops
     - placed cells
     - die (um)
   * - R = 1, run r16
     - 84,638
     - 26,264
     - 15,569
     - 85,357 (96,148 in the final database)
     - 332.64 x 166.32
   * - R = 2, b71bb8a
     - 92,294
     - 27,239
     - 16,243
     - 93,610
     - 338.58 x 169.29
   * - R = 2, list change (f50a477)
     - 91,077
     - 27,110
     - 16,243
     - 92,477
     - 337.50 x 168.75
   * - R = 2, packer change (c9bcc5b)
     - 91,728
     - 27,150
     - 16,243
     - 93,237
     - 338.04 x 169.02
   * - R = 2, registered rank comparison (4e9e493)
     - 92,645
     - 27,257
     - 16,244
     - 94,043
     - 338.58 x 169.29

R = 2 costs 7,700 to 8,000 cells (9%) after synthesis and 8,300 to 8,700
placed. Of the 674 added flops, 532 are in the list (the second one-hot
select and the shift-by-two selects), 56 in the packer, 23 in the run
counter and 67 in registers that synthesis names after the top's ports,
and the merge has 4 fewer.
The placement script sizes the core from the synthesized cell area, so
the die grows by about 6 x 3 um. Counts after synthesis of nearly equal
RTL move by about 1% from one run to the next (the list change removed
1,217 cells, the registered comparison, one flop more, added 917), so
the three changes are not judged by their cell counts.

Placed timing
-------------

Slack is read as the placement stage reports it: slow corner, scan
flops, clock gates, ideal clocks, 5% OCV and 35 ps of setup uncertainty,
parasitics estimated from placement, after the stage's setup repair and
legalization. Before repair is the resizer's first line.

.. list-table::
   :header-rows: 1

   * - design
     - WNS before repair (ps)
     - endpoints failing before repair
     - WNS (ps)
     - TNS (ps)
   * - R = 1, run r16
     - -195.9
     - 436
     - -2.1
     - -2.1
   * - R = 2, b71bb8a
     - -217.8
     - 697
     - -14.1
     - -79.4
   * - R = 2, f50a477
     - -134.6
     - 364
     - -2.8
     - -12.0
   * - R = 2, c9bcc5b
     - -247.7
     - 606
     - -22.4
     - -102.2
   * - R = 2, 4e9e493
     - -163.4
     - 565
     - -3.9
     - -18.3

At R = 2 placement already met the aim of -62 ps (5% of the period)
before any change. The worst paths of every placement are in the lanes.
The figures before repair move by up to 100 ps between placements of
RTL that differs only in the back end, because the placer moves the list
and the lanes' logic from run to run. The worst endpoint before repair
was in lane 3 (b71bb8a), the loader (f50a477), the list (c9bcc5b, from
``activate``) and lane 2 (4e9e493).

::

   place: worst setup slack at ss -14.1 ps, total -79.4 ps      (b71bb8a)
   place: worst setup slack at ss -3.9 ps, total -18.3 ps       (4e9e493)

Worst path of each unit
-----------------------

Each line is the worst path ending in the unit's flops, macro pins or
clock gates, read on the placed databases with the placement stage's
session (func.sdc, scan enable timed as an input, placement parasitics).
Unnamed flops keep the netlist's names.

.. list-table::
   :header-rows: 1

   * - unit
     - b71bb8a
     - slack (ps)
     - 4e9e493
     - slack (ps)
   * - lane 0
     - ``u_lane_0.ahead_reg`` to ``u_lane_0.buffer_word[130]_reg``
     - -14.1
     - ``u_lane_0.ahead_reg`` to ``u_lane_0.buffer_word[130]_reg``
     - -3.9
   * - lane 1
     - ``u_lane_1.ahead_reg`` to ``u_lane_1.buffer_word[65]_reg``
     - -1.0
     - ``u_lane_1.ahead_reg`` to bank B ``addr_in[3]``
     - -2.3
   * - lane 2
     - ``u_lane_2.ahead_reg`` to bank B ``addr_in[2]``
     - +2.5
     - ``u_lane_2.replaying_reg`` to ``u_lane_2.group_error[3]_reg``
     - -3.6
   * - lane 3
     - ``u_lane_3.buffer_base[1]_reg`` to ``u_lane_3.buffer_word[91]_reg``
     - +4.7
     - ``u_lane_0.group_done_reg`` to ``u_lane_3.write_b_valid_reg``
     - +0.1
   * - scheduler
     - ``u_lane_0.end_valid_reg`` to ``u_scheduler.history_sum[9]_reg``
     - +58.6
     - ``u_lane_1.end_valid_reg`` to ``u_scheduler.history_sum[14]_reg``
     - +80.6
   * - merge, queue
     - ``list_ready_reg`` (packer) to ``u_merge.queue_symbol[69]_reg``
     - +7.1
     - ``u_merge.lane[0]_reg`` to ``u_merge.queue_symbol[72]_reg``
     - -3.2
   * - merge, two reads
     - result buffer of lane 0 to ``u_merge.arrive_symbols[25]_reg``
     - +430.7
     - result buffer of lane 0 to ``u_merge.arrive_symbols[15]_reg``
     - +399.1
   * - run counter
     - ``_161057_`` (loader) to ``u_runs.level_limit[9]_reg``
     - +40.8
     - ``_161757_`` (loader) to ``u_runs.level_limit[10]_reg``
     - +75.3
   * - run counter, digits of the beat
     - ``u_merge.queue_count[1]_reg`` to ``u_runs.stage_total[0][29]_reg``
     - +391.6
     - ``u_merge.queue_count[3]_reg`` to ``u_runs.stage_total[0][38]_reg``
     - +389.3
   * - list, load
     - ``activate_reg`` to ``u_mtf.g_bank[11].entries[88]_reg``
     - +22.5
     - ``activate_reg`` to ``u_mtf.g_bank[9].entries[70]_reg``
     - +50.0
   * - list, two lookups
     - ``u_mtf.g_lookup[0].select[230]_reg`` to ``u_mtf.g_bank[0].entries[0]_reg``
     - +315.7
     - ``u_mtf.g_lookup[0].select[96]_reg`` to ``u_mtf.g_bank[0].entries[1]_reg``
     - +390.5
   * - list, rewrite
     - ``u_mtf.ahead_shift_2[226]_reg`` to ``u_mtf.g_bank[14].entries[16]_reg``
     - +884.9
     - ``u_mtf.ahead_shift_2[238]_reg`` to ``u_mtf.g_bank[14].entries[113]_reg``
     - +881.8
   * - list, lookahead
     - ``runs_rank[7]_reg`` to ``u_mtf.g_lookup[1].select[158]_reg``
     - +48.2
     - ``runs_rank_valid[1]_reg`` to ``u_mtf.g_lookup[1].select[59]_reg``
     - +239.8
   * - list, ready into the merge
     - ``u_mtf.ahead_valid_reg`` to ``u_merge.queue_symbol[69]_reg``
     - +31.6
     - ``u_mtf.ahead_valid_reg`` to ``u_merge.queue_symbol[72]_reg``
     - +56.6
   * - packer
     - ``_161055_`` to ``u_packer.slot_count[0][39]_reg``
     - +68.3
     - ``_161755_`` to ``u_packer.slot_count[0][31]_reg``
     - +157.4
   * - loader
     - ``_161057_`` to ``u_loader.row_page[3][34]_reg``
     - +5.3
     - ``_161757_`` to ``u_loader.row_page[4][20]_reg``
     - +0.8
   * - ring node
     - ``scan_en`` to ``u_ring.request_data[3]_reg/SE``
     - +602.4
     - ``scan_en`` to ``u_ring.slot_data[0][2]_reg/SE``
     - +646.8
   * - input stage
     - ``u_lane_3.end_target[9]_reg`` to ``u_input.oldest[3][3]_reg``
     - +44.6
     - ``u_lane_0.group_start[6]_reg`` to ``u_input.oldest[0][5]_reg``
     - +77.0

At R = 1 (run r16's placed database, same session) the run counter's
worst was +318.3 ps, the list's lookup and rewrite from its own flops
+365.1, the ready path into the merge +50.0, the merge's queue +12.2 and
the packer +138.2. The list's two lookups and its rewrite of 2,048 flops keep more
than 290 ps at R = 2 in every placement, so the one-cycle loop holds
without change.

Changes
-------

The second rank's lookup select (f50a477, 4e9e493). The lookahead formed
slot 1's select as ``1 << (r1 - 1)`` or ``1 << r1`` after comparing
``r1 <= r0``, so the comparison, 600 to 700 ps from the rank flops, came
before a fanout of 256 selects through three levels of fanout buffers.
The select is now the decoded ``r1`` rotated down by one place when the
comparison holds, and the run counter registers the comparison
(``runs_second_below``) as it takes the beat, where its inputs have more
than 350 ps to spare. The rotation alone gave +100.6 ps in one placement
and +4.9 in the next (the fanout tree of the comparison moved); with the
registered comparison the path starts at a flop:

::

   runs_rank[6]_reg -> ... 676.3 compare done -> fanout17445 ... fanout17437 1045.1 -> select[73]_reg D 1181.3   slack +4.9   (c9bcc5b)
   runs_rank_valid[1]_reg -> u_mtf.g_lookup[1].select[59]_reg                                            slack +239.8 (4e9e493)

The list's ready (f50a477). ``runs_ready`` was formed from the lookup
enable, a net that drives the lookup register and the 16 bank gates, and
reaches the merge's queue through ``merge_ready``. It is now the OR of
the three valid flops (``~ahead_valid | ~lookup_valid | list_ready``),
the same function. The path from ``u_mtf.ahead_valid_reg`` into the
merge went from +31.6 to +50.4 and +56.6 ps. The path from
``list_ready_reg`` in the packer still ends in the merge's queue
(+28.5 ps at 4e9e493), where most of its 1.16 ns is the merge's own
shift logic after ``merge_ready``.

The packer's count (c9bcc5b). The head slot's count that does not fit
was decremented with a 20-bit subtraction after the chain that finds
which slots fit. It is now the count less 8 plus the lanes filled, the
count less 8 and its upper part plus one are taken from the slot alone,
and only a 4-bit sum and a carry select wait for the lanes. The packer's
worst went from +58.4 (f50a477) to +165.3 and +157.4 ps.

.. list-table::
   :header-rows: 1

   * - path
     - b71bb8a
     - f50a477
     - c9bcc5b
     - 4e9e493
   * - list lookahead, slot 1 select
     - +48.2
     - +100.6
     - +4.9
     - +239.8
   * - list ready into the merge
     - +31.6
     - +50.4
     - +97.3
     - +56.6
   * - packer
     - +68.3
     - +58.4
     - +165.3
     - +157.4

Checks
------

After each change the bench passed all 10 runs at R = 2 and at R = 1
(``THREADS=4 scripts/run_bench.sh`` and ``RANKS_PER_CYCLE=1 THREADS=4
scripts/run_bench.sh``), with the same figures as before: 1.7055 symbols
a cycle at R = 2 and 0.9820 at R = 1 on the workload, and
``first_byte_cycles`` 12 on the latency runs (10 and 12 on the others).
No stage was added, so the first-byte table in the budgets is unchanged
and keeps its 4 cycles of margin.

Each change was also proven with Yosys on the changed modules alone. The
new list against the old one with ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` at R = 1 and 2 (13,162 equivalence cells at R = 2),
with ``runs_second_below`` formed from the ranks beside it. The run
counter's new flop against the ranks it describes, by 1-induction. The
packer's new count against the old subtraction as a SAT proof for at most
8 lanes filled, and that bound (the skid register never holds more than
8 bytes) by 1-induction. Each proof failed as expected when its bound or
comparison was made wrong (``<`` for ``<=``, 7 bytes for 8, 9 lanes for
8).

Not checked
-----------

- The clock tree, routing, the ECO and sign-off were not run, nor hold,
  the fast corner or the shift mode. At R = 1 the clock tree took about
  60 ps from the placed slack (run r16: -2.1 placed, -61.7 after the clock
  tree).
- Synthesis at R = 1 of commit 4e9e493 gives 84,949 cells (84,638 in
  run r16) and the same 15,569 flops, since ``runs_second_below`` is a
  constant 0 there. It was not placed.
- One placement was made of each change, so slack differences of a few
  tens of ps between them are within the spread of placement.
- The four-state reset simulation (``scripts/xreset.sh``) passes on
  commit 4e9e493, and the floorplan and scan check (``make
  check-floorplan``) passes on its placed database (8 chains of 2,030 to
  2,031 flops, 16,244 scan flops). The scan shift simulation was not run.

Open paths
----------

These were left for their owners or for later work:

- The lanes hold the worst paths of every placement (down to -3.9 ps at
  4e9e493), among them ``u_lane_*.ahead_reg`` to the window and bank B
  addresses and ``u_lane_2.replaying_reg`` to ``group_error``.
- The merge's queue shift, from ``u_merge.lane[0]_reg`` and from
  ``merge_ready``, is at -3.2 to +28.5 ps. If the merge's logic after
  ``merge_ready`` grows, the run counter can take a second stage register
  and drive ``merge_ready`` from a flop, which adds area and no cycle.
- The list's load from ``activate`` fans out to 2,048 flops through a
  chain of fanout buffers (+22.5 to +50.0 ps after repair, -247.7 before
  repair at c9bcc5b). It is the same at R = 1. Per-bank copies of
  ``activate`` in the loader would shorten it.
- The loader's ``row_page`` registers (+0.8 ps) and the block size limit
  into the run counter (+75.3 ps) start at one unnamed loader flop.
