Run r28: release run of version 2.1, commit db03dff and b591de5
===============================================================

``make place THREADS=8`` on a clean clone of commit db03dff (the lane,
merge and run counter mends), in an empty build folder, started at 23:47
and ended at 00:15. The clone was then brought to commit f6493d4 (the
clock tree stage's far sink step and the document changes), and ``make
cts THREADS=8`` found synthesis, floorplan, power grid, scan and
placement unchanged and built the clock tree (00:16 to 00:29). It was
brought to commit b591de5 (the new bench cases, the loop fault script in
CI, nothing that a layout stage reads), and ``make signoff THREADS=8 -j2
SIGNOFF_FLAGS=--record`` found every stage through the clock tree
unchanged and ran from global routing to the end (00:34 to 04:47). No
stage ran twice. A CI dry run of b591de5 ran beside the first detailed
route.

The verdict is SIGNOFF FAIL: 27 checks pass, clocks among them, and the
RTL comparison fails. Every project check passes. Version 2.1 is
therefore not released, and no v2.1 tag is set.

What changed since run r27
--------------------------

The RTL changed at commit db03dff for four faults found in simulation,
each with a bench case that fails on the earlier RTL:

* A lane that stopped on the long-code path kept ``long_next`` set and
  never compared its predecessor's end, so the merge waited for good
  (cases ``long_end`` and ``long_unused`` in the codes run). Every event
  that cancels the trip in flight now drops the announced long-code trip.
* A lane holding its predecessor's end ahead of its pointer compared it
  only after every second entry and replayed where it should have been
  confirmed (a fifth ``aligned_codes`` block, at ``MARGIN`` 192 in the
  speculation run). A retire now owes a compare.
* ``STATUS`` showed a front-end error that lay after a run overflow
  (case ``errors_overflow``). The run counter, not the merge, now reports
  the front end's error as the block's end beat leaves it, unless the
  block overflowed.
* The loop assertion ``loop_two_cycles`` could not fail. It now names
  each stall by its cause, and tests/loop_fault.sh shows it failing on
  two copies whose loop takes 3 cycles.

The clock tree stage gained a step (flow/clock_sinks.tcl) for run r27's
clock slew miss: a register clock pin on a branch net more than 40 um
from the branch's buffer driver gets a buffer of its own. In this run
the step found no such pin, in the clock tree stage or in the fix
stage. ``limit_write_reg`` now sits on an ordinary leaf net
(``clknet_leaf_7_clk_regs``, a ``BUFx8`` about 9 um away), because the
new netlist placed differently. The fix stage reported the worst
register clock slew at SS on the extracted wires as 60.7 ps
(``u_scheduler.limit_store[1][290]_reg/CLK``), and sign-off's clock
check passes.

The run
-------

Stage checkpoints (end times):

::

   23:51   synthesis, floorplan (cells 12,662.2 um2, die 342.36 x 171.18 um)
   23:54   power grid, scan (16,944 scan flops)
   00:15   placement: worst setup slack at ss -3.1 ps, total -14.1 ps
   00:29   clock tree: 669 gates sized, 946 clones; gate skew 89 buffers on 50 gates; 0 far sinks; -25.8 ps setup, -4.1 ps hold
   00:43   global route: -75.0 ps on the global routes, after repair -18.5 ps setup, -70.4 ps hold
   02:00   detailed route: 0 violations, 72.5 minutes, peak 24.0 GB
   02:08   ECO repair: -26.5 ps routed, +23.4 ps after sizing; hold 14.0 ps and setup -31.8 ps after two rounds of hold repair
   03:18   ECO routing of every net: 0 violations, 66.6 minutes, peak 25.0 GB
   03:23   routed hold repair and setup swaps: -40.1 ps routed, +11.4 ps after the swaps, hold 8.9 ps
   03:49   fix stage: no capture buffer, no far clock sink, 1 slew buffer, 2 nets routed in 17.0 minutes, peak 23.7 GB
   03:52   final database: worst setup slack at ss 11.4 ps, worst hold slack 8.9 ps; GDS

Against run r27, each stage up to the ECO's routed database is better
(clock tree -25.8 against -78.6 ps, global route repair -18.5 against
-86.5 ps, routed -26.5 against -104.0 ps), and the fix stage had no
setup to mend. Both detailed routes ran longer than r27's, the first
beside a CI dry run.

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 03:53 to 04:47:

::

   SIGNOFF FAIL taree (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 2607 s
           fail registers: 20 of 17016 registers' next states differ from the RTL: u_mtf.ahead_count[0], u_mtf.ahead_count[10], u_mtf.ahead_count[11], u_mtf.ahead_count[12], u_mtf.ahead_count[13] and 15 more
           note: 4 registers of the RTL have no partner: u_lane_2.forward_word[45], u_lane_1.forward_word[45], u_lane_0.forward_word[45], u_runs.stage_total[0][0]
           note: 2 registers of the final netlist have no partner: scan_lockup_3_to_core, scan_lockup_3_to_ring
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
   PASS  clocks       16 of 16 items passed, 2315 s
   PASS  slack        36 of 36 items passed, 1330 s
   PASS  gatesim      24 of 24 items passed, 3231 s
   PASS  mutants      2 of 2 items passed, 2051 s

Every other check passes: lock, design, bench, size, structure,
coverage, grid, equiv, LVS, crossings, placement, electrical,
parasitics, corners, power, DRC, macros, exceptions, constrained, sdc,
routing, IR drop and goals. The record check had nothing to compare,
since the run wrote runs/signoff.csv.

The comparison's point list names as unmatched the 20 registers
``u_mtf.ahead_count[0]`` to ``[19]``, which the move-to-front list loads
from the run counter's ``stage_share[0]``. The netlist of this synthesis
has no register named ``u_runs.stage_share``: its 40 bits are named after
the top's wire ``runs_share`` (``runs_share[0]_reg`` to
``runs_share[39]_reg``), which the run counter's output drives. Of
``stage_total[0]`` it keeps only bits 20 and 21. In the RTL ``stage_total[0][19:0]`` always equals
``stage_share[0]``, since the first rank's total is its own share, so
synthesis keeps one register for both. The comparison then finds no
partner for ``stage_total[0][0]``. In run r27 the same equality held
and the comparison passed, so the pairing depends on which name the
merged register keeps, and that changed with the new netlist. The
cause was read from the synthesis log and netlist only, and no fix was
made. As a probe, the comparison alone (``signoff run --only rtl``, with
its own output folder) ran on this run's final database from a scratch
copy of the configuration with one more entry, ``[[retimed]]`` for
``u_runs.stage_total[0][0]``. It passed, 7 of 7 items in 1,385 s, with
95 of 53,400 compare points on 20,000 random cycles. The entry is not in
the committed configuration, since no full sign-off has run with it. A
synthesis that keeps the registers' own names would keep the proof
whole. The list also holds 75 undecided points on
random cycles (r27: 16), in ``list_bytes``, ``u_mtf.g_bank.entries``,
the merge's ``position`` and the lanes' ``pointer``, besides the 16 of
r27.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r27
   * - setup, SS
     - +11.4 ps
     - +10.9 ps
   * - hold, FF
     - +8.9 ps
     - +7.2 ps
   * - clocks (clock slew, port skew)
     - pass
     - fail, 73.3 ps at ``limit_write_reg/CLK``
   * - cells after synthesis
     - 97,469
     - 96,801
   * - cell area, final
     - 15,494.4 um2
     - 15,556.7 um2
   * - die
     - 342.36 x 171.18 um (58,605.2 um2, limit 58,606)
     - 341.82 x 170.91 um
   * - wire length
     - 1,123,450 um
     - 1,167,046 um
   * - power, TT, workload
     - 101.6 mW
     - 102.2 mW
   * - SLVT share
     - 10.3% of 111,681 cells
     - 8.7%
   * - clock latency, clk, SS
     - 314.5 to 453.6 ps (spread 139.1)
     - 305.1 to 532.0 ps (spread 227.0)
   * - workload in the bench
     - 1.8867 symbols a cycle
     - 1.8865

Project checks of ``make signoff``: the scan shift simulation passes on
all 8 chains (2,118 flops each), the four-state reset simulation
passes, the SLVT share is 10.3% (at most 28%), the floorplan and scan
check passes, and ``make check-logic`` passes. The clock report reads:

::

   clock: clk      ss  16846 sinks, latency min 314.5 mean 366.2 max 453.6 ps, spread 139.1 ps
   clock: clk      ff  16846 sinks, latency min 193.1 mean 224.3 max 304.4 ps, spread 111.3 ps

From the hand-off views of this run: every ``clk`` port register lies
within 24.0 ps of their mean (334.0 ps at SS), the worst clock slew at
TT is 54.9 ps (``u_packer.skid_count[1]_reg/CLK``), and the static drop
is 1.30% on VDD and 1.41% on VSS on the workload's activity, 1.81% and
2.19% at the default activity. The VSS figure at the default activity is
over the 2% of the specification (r27: 1.95%, r26: 1.48%), untraced.
Sign-off's own IR check reads 1.20% and 1.41% and passes. Not read:
sign-off's own per-item values of its clock and electrical checks. The layout picture
(runs/img/final_r28.png) comes from ``make picture
PICTURE_HEAT_MAP=none`` on this run's final database. A CI dry run of
commit b591de5 passed in 30 minutes 5 seconds with an empty HOME,
beside this run's detailed routing.
