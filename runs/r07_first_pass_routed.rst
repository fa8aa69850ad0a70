Run r07: first full pass through detailed routing, GDS and sign-off
===================================================================

The frozen RTL of commit 1b791a1 with the flow of commit dc14a5a. The flow ran from synthesis to the
final database, GDS and hand-off views, and ``make signoff BUILD=build/r07``
ran the whole ``signoff run`` in both modes and every corner, then the
project's own checks. Detailed routing stops after its first iteration,
so the layout is not clean; this run shows every class of violation.
The timing ECO on the routed database did not run.

What changed against run r06
----------------------------

- Placement target density 0.62 to 0.45, with timing- and
  routability-driven global placement. The movable cells fill 39% of the
  free area; at 0.62 they covered three fifths of it.
- Each macro clock pin hangs on a ``BUFx12`` (a ``BUFx4`` took 80 ps), and
  each macro's buffers move along the tree to the feed that balances its
  setup slack into and out of it (doc/floorplan.rst, Clock tree).
- Setup and design repair on the global routes, with incremental routing.
- Fillers go in after detailed routing; global and detailed routing are
  stages of their own; ``global_connect`` in the final stage.
- The shift constraints release hold on the functional crossings, which
  end on D pins that no flop loads while scan_en is 1, and bound the
  reset inputs with ``set_max_delay``.

From the logs
-------------

::

   place: worst setup slack at ss -1.9 ps, total -8.6 ps
   cts: 579 clock gate clones added, each gate drives at most 16 sinks
   cts: 1 delay buffers removed, free registers at 486.9 ps, gated registers at 483.4 ps
   cts: u_lane_0.u_result.u_macro into 109.6 ps, out of -92.2 ps, macro_clock_buffer_215129 from level 2 to 3
   cts: u_lane_3.u_window.u_macro into 24.7 ps, out of 785.5 ps, macro_clock_buffer_2215149 from level 2 to 0
   cts: 18 macro clock buffers moved
   [INFO RSZ-0046] Found 2909 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8323 hold buffers.
   cts: worst setup slack at ss -84.9 ps, worst hold slack -4.1 ps
   M2              675751        336768           49.84%             0 /  0 /  0
   Total          6175251       1677180           27.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1147018 um
   route: worst setup slack on the global routes -139.6 ps, worst hold slack -30.3 ps
   route: after repair, worst setup slack -132.0 ps, worst hold slack -30.2 ps
   [INFO DRT-0199]   Number of violations = 33369.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    358      0    278      0     64      0    215      0
   EOL                  0   1383      0    324      0    163      0    126      0     40      0     19
   Metal Spacing      169    831      0   1420      0    806      0    552      0   2477      0     69
   Recheck             15   3777      0   2367      0    845      0    154      0     65      0      5
   Short                0   1975     40   1383      3    619     34    292      1    337    114    204
   eolKeepOut           0   9087      0    982      0    811      0    229      0    592      0    144
   [INFO DRT-0267] cpu time = 05:41:14, elapsed time = 00:44:21, memory = 35450.04 (MB), peak = 37171.86 (MB)
   [INFO DPL-0001] Placed 159724 filler instances.
   final: worst setup slack at ss -79.0 ps, worst hold slack -27.0 ps

The global-routing lines come from the first start of this routing,
which ran the same global routing (same slacks) and was stopped in its
second detailed iteration; the global database was kept and its stage
key written for the stage that the split made.

The placement density now covers the whole core, the east included:

.. image:: img/placed_r07_density.png

The routed layout (final database, signal layers):

.. image:: img/final_r07.png

Detailed-routing violations
---------------------------

A count over the router's report (``build/r07/route/drc.rpt``, 31,524
entries): 7,577 M2 end-of-line keep-outs, none of them with a supply net,
spread over the whole core; 6,767 entries name VDD or VSS, most of them
M6 spacing (2,450) and M3 shorts (929) beside the via stacks from the M2
rails to the M9 straps. Each M2 keep-out is reported about three times
(the same pair of nets, with the box's edges). The second iteration of
run r06 reached 10% in 12 minutes, so the later iterations, which the
router needs to repair these, take hours each at 8 threads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - placed setup at SS
     - -5.9 ps (TNS -18.5)
     - -1.9 ps (TNS -8.6)
   * - setup at SS after the tree
     - -55.5 ps
     - -84.9 ps
   * - hold after the tree
     - -44.8 ps
     - -4.1 ps
   * - hold buffers
     - 6,426
     - 8,323
   * - clk latency at SS
     - 383.9 to 511.8 ps
     - 404.5 to 607.3 ps (final database)
   * - setup on global routes
     - -234.6 ps (M2 at 0.5)
     - -132.0 ps after repair
   * - M2 global-routing demand
     - 267,360
     - 336,768
   * - first detailed iteration
     - 40,856 violations, 59 min
     - 33,369 violations, 44 min
   * - routed database, GDS, views, sign-off
     - not reached
     - built; full run made

Sign-off
--------

``signoff run`` (signoff 1.6d) in full, 33 minutes at 12 jobs::

   SIGNOFF FAIL taree (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions; open: routing, ir, drc, lvs, slack, clocks, electrical, goals, record

Every check in the "failed" list failed on one item only: its pending
row from run r06 no longer matched a miss ("nothing fails under the
pending row ... remove the row"). Those checks pass on this layout, and
their rows are gone from signoff/pending. The open checks and their
figures:

.. list-table::
   :header-rows: 1

   * - check
     - miss in run r07
   * - routing
     - 33,369 router violations after the first iteration; 8,994 M2 end-of-line keep-outs in sign-off's count
   * - lvs
     - 1,824 shorts traced in the GDS
   * - drc
     - M2 to M7 spacing, width and bend rules in the 116 sampled windows (M4.S.2 314, M6.S.1 170, M4.AUX.3 122, M4.S.1 116)
   * - slack, func, SS, setup
     - -79.0 ps, ``u_lane_1.forward_valid_reg`` to a clock gate enable; 24 endpoints
   * - slack, func, SS, hold
     - -30.3 ps, ``scan_in[6]`` to ``u_lane_3.recorded_end[73]_reg/SI``
   * - slack, func, FF, hold
     - -25.7 ps, ``u_lane_0.buffer_base[0]_reg`` to the window buffer read address; 39 endpoints
   * - slack, shift, SS, output hold
     - -161.4 ps, ``ring_out_data[5]_reg`` (end of chain 3) to ``scan_out[3]``
   * - clocks
     - port skew 96.4 ps against 62.5 at SS (``loader_ready_reg``); clock slew 164.7 ps against 60 at TT on 59 flop clock pins
   * - electrical
     - 4 pins over the 320 ps slew limit at SS; 19 ports meet logic with no buffer
   * - ir
     - 2.94% on VDD, 3.11% on VSS, against 2%, at the result buffer macros of lanes 0 and 1
   * - goals
     - throughput 0.982 against the locked 1.8 (the figure for R = 2)
   * - record
     - runs/signoff.csv not written

Figures of the run::

   bench_symbols_per_cycle=0.982 bench_first_byte_cycles=12 synth_cells=84638 die_area_um2=55325
   core_area_um2=53188 cell_area_um2=14312 wire_length_um=9.6796e+05 power_mw=101.17 period_ns=1.25
   setup_slack_ns=-0.079003 hold_slack_ns=-0.16141 timed_endpoints=68636

The project's checks on the final database, from the same make run::

   SCAN SHIFT PASS                     (8 chains, 1,946 and 1,947 flops, all 15,569 scan flops)
   xreset: PASS
   vt_share: PASS SLVT is 10.3% of cells, at most 28%   (99,652 standard cells)
   clock: clk      ss  15469 sinks, latency min 404.5 mean 474.8 max 607.3 ps, spread 202.8 ps
   check: 0 failed                     (floorplan and scan check)

Next
----

Detailed routing needs its later iterations, which means hours at 8
threads and 37 GB, or fewer violations from the first: the M6 and M3
misses beside the supply via stacks point at the stacks' width on M3 to
M7. The clock spread grew from 128 to 203 ps with the wider placement,
and the hold buffers with it; the tree needs balancing again. The
timing ECO on the routed database (``make eco``) has not run. Make deleted
the view keys as intermediates after this run; the Makefile now keeps
them.
