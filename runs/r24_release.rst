Run r24: release run of version 2.0, commit 12ef4be
===================================================

``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 12ef4be, in an empty build folder, started at 19:23. This is
the release run of version 2.0 at two ranks a cycle (RTL frozen at
3fff9ec). Its verdict is SIGNOFF FAIL: 25 checks pass, setup misses by 18.1 ps
at SS and slew by 16.7 ps on six pins, and the RTL comparison stays open
under its 'tool:' row.

Run r23 and the ECO's threshold voltage swaps
---------------------------------------------

Run r23 was the same command on commit fbeeac0. It was stopped after
its clock tree stage (byte-identical to run r22's), because a trial of
that commit's ECO on run r22's routed database, which the clean run
reproduces byte for byte, left setup far from closure:

::

   eco: routed worst setup slack at ss -102.7 ps, total -7340.7 ps, worst hold slack -61.6 ps
   eco: after sizing worst setup slack at ss -98.0 ps, total -2636.2 ps, worst hold slack -61.6 ps
   eco: after the gate skew worst setup slack at ss -979.2 ps, total -3130.8 ps, worst hold slack -61.6 ps
   eco: on the estimated nets worst setup slack at ss -80.2 ps, total -2151.1 ps, worst hold slack -61.6 ps

(The -979.2 ps is the gate skew's new nets before their estimate.) The
103 failing endpoints lay in the scheduler's table means, the lanes'
retire and group registers and the merge's queue, on paths of 20 to 30
cells. 65% of the cells of version 2.0 are RVT (LVT 26.5%, SLVT 8.4%),
and so were most cells on those paths: the worst path ran through an
``INVx1_ASAP7_75t_R`` at 375.8 ps of slew. Sizing only tries stronger
cells of the same threshold voltage.

Commit 12ef4be adds threshold voltage swaps to the ECO
(``flow/vt_swap.tcl``): each cell of a path under the sizing margin
moves to the next faster threshold voltage (RVT to LVT, LVT to SLVT,
SLVT a point under its 28% share), where the path's endpoint gains,
the total negative slack does not fall, hold through the cell keeps its
margin and no pin goes over its slew limit. The kit's threshold voltage
variants share their outline and pins, so a swap keeps placement and
wires. The swaps run after sizing, on the extracted wires, and again on
the routed and extracted result of the ECO's routing, ahead of the
routed hold repair, and are applied to the routed database with the
hold repair's swaps.

The run
-------

Stage checkpoints (end times). Synthesis, floorplan, power grid, scan,
placement, clock tree, global route and detailed route are
byte-identical to run r22's (same inputs; the routed database compares
equal):

::

   19:25   synthesis
   19:27   floorplan (die 342.36 x 171.18 um), power grid, scan (16,940 scan flops)
   19:43   placement: worst setup slack at ss -9.9 ps, total -58.9 ps (global placement 14.4 minutes)
   19:53   clock tree: -108.0 ps setup, -6.4 ps hold
   20:02   global route: after repair -143.0 ps setup, -66.3 ps hold
   21:07   detailed route: 0 violations, 61.2 minutes, peak 24.2 GB
   21:23   ECO repair
   22:24   ECO routing of every net: 0 violations, 57.3 minutes, peak 24.7 GB
   22:30   routed hold repair and setup swaps
   22:31   final database: worst setup slack at ss -18.1 ps, worst hold slack 9.2 ps
   22:52   views, workload activity (build 5.0 minutes, run 7.4 minutes), IR reports

The ECO session and the routed repair:

::

   eco: routed worst setup slack at ss -102.7 ps, total -7340.7 ps, worst hold slack -61.6 ps
   eco: after sizing worst setup slack at ss -98.0 ps, total -2636.2 ps, worst hold slack -61.6 ps
   vt_swap: setup pass 1 swapped 115 cells, worst setup slack at ss -70.6 ps, total -377.2 ps, SLVT 8.4%
   vt_swap: setup pass 2 swapped 13 cells, worst setup slack at ss -62.9 ps, total -316.3 ps, SLVT 8.4%
   vt_swap: setup pass 3 swapped 8 cells, worst setup slack at ss -54.7 ps, total -271.9 ps, SLVT 8.4%
   eco: 62 pins over the slew bound before buffering, 20 after the resizer's, 6 after 7 buffers beside the drivers
   eco: after the gate skew worst setup slack at ss -29.0 ps, total -147.7 ps, worst hold slack -61.6 ps
   eco: after hold round 2 worst setup slack at ss -29.0 ps, total -147.7 ps, worst hold slack 14.0 ps
   eco: detailed routing done with 0 violations
   eco: routed worst setup slack at ss -28.1 ps, total -144.6 ps, worst hold slack 9.2 ps, 0 endpoints under 8 ps
   vt_swap: setup pass 3 swapped 4 cells, worst setup slack at ss -18.1 ps, total -84.4 ps, SLVT 8.3%
   eco: 0 cells swapped to a slower threshold voltage, 0 such swaps undone, 6 pins over their slew limit
   final: worst setup slack at ss -18.1 ps, worst hold slack 9.2 ps

The swaps took setup from -98.0 to -54.7 ps before the routing and
from -28.1 to -18.1 ps after it. Hold at FF kept 9.2 ps after the ECO's
routing of every net, where run r16 kept 3.2 ps: the repair's margin of
14 ps and its estimates of every changed net (run r19) held.

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 22:51 to
23:41:

::

   SIGNOFF FAIL taree (not signed off): 25 passed; failed: slack, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   9 of 13 items passed, 1354 s
           fail slew/func/SS: 6 pins over; worst place15280/A 0.3367 ns (at most 0.32), _170724_/SE 0.3323 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place15280/A 0.323 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1368 s
           fail setup/func/SS: -0.018062 ns (at least 0), u_lane_0.u_result.u_macro/rdata_out[12] to u_lane_0.group_error[1]_reg/D; 6 of 37417 endpoints miss, by 0.08436 ns in all
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  clocks       16 of 16 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 1887 s
   PASS  power        4 of 4 items passed, 1941 s
   PASS  routing      6 of 6 items passed, 2185 s
   PASS  ir           2 of 2 items passed, 2318 s
   OPEN  rtl          5 of 6 items passed, 2758 s
   PASS  gatesim      24 of 24 items passed, 2981 s
   PASS  goals        3 of 3 items passed, 0 s

The slack and electrical items had no row in the commit's pending list,
so the verdict is FAIL. Figures:

.. list-table::
   :header-rows: 1

   * - item
     - run r24 (2.0, R = 2)
     - run r16 (1.1, R = 1)
   * - setup, SS
     - -18.1 ps, 6 endpoints (lane 0's result buffer read to ``group_error``, ``group_eob``, ``group_end``); +229.5 at TT, +357.4 at FF
     - +6.4 ps
   * - hold, FF (both modes)
     - +9.2 ps (``table_index[7]_reg`` to ``u_lane_0.u_bank_b.u_macro/addr_in[7]``), 0 endpoints miss; +18.1 at TT, +26.3 at SS
     - +3.2 ps
   * - port skew of ``clk``, SS / TT
     - 31.8 / 24.6 ps, 0 of 232 port registers over 62.5
     - 38.6 / 26.4 ps
   * - clock slew, TT
     - 46.1 ps at ``limit_write_reg/CLK``, 0 of 16,942 pins over 60
     - 55.4 ps
   * - slew, SS
     - 6 pins over 320 ps, worst 336.7 ps at ``place15280/A``
     - 0 pins over, worst 314.2 ps
   * - drc
     - passes, 0 judged markers (48,979 in the rules that stock blocks break)
     - passes (44,762)
   * - static IR drop
     - 1.16% VDD (at ``macro_clock_buffer_621767``), 0.87% VSS
     - 1.59%, 1.18%
   * - power, workload at TT
     - 102.2 mW, 100% of 398,596 pins annotated
     - 97.52 mW
   * - cell area, wire length
     - 15,526.1 um2, 1,176,860 um
     - 13,600.9 um2, 986,384 um
   * - throughput goal
     - 1.8865 symbols a cycle (at least 1.8)
     - 0.982 (at least 0.9)

The views of this run (``make views`` inside ``make signoff``) read
-18.1 / +26.3 ps at SS and +357.4 / +9.2 ps at FF in the functional
mode, and +4,300.8 / +26.3 and +4,464.7 / +9.2 ps in shift: the shift
session's hold now equals sign-off's (commit c4e1301). The hand-off IR
reports read 1.30% on VDD and 0.86% on VSS on the workload's activity,
and 1.42% and 1.48% at the default activity, under 2% with the grid of
run r18.

The RTL comparison fails again, on 2,949 of 16,591 registers (first the
packer's entry bytes), with 374 RTL and 370 netlist registers without a
partner, though the lanes' result bit 44 is now written as a constant,
which made it pass on run r16's database in run r20. equiv proves the
final netlist equal to the synthesis netlist.

The misses and three attempts
-----------------------------

**Setup.** The six failing endpoints take lane 0's result buffer read
(``rdata_out[12]``, 240 ps from the macro clock, driving a 35.6 fF
wire) through 25 cells. The macro's read clock arrives at 384 ps, the
registers' at 300 ps.

1. Threshold voltage swaps before and after the ECO's routing (in the
   run): -102.7 to -18.1 ps. The cells left on the path are SLVT or
   have no faster twin.
2. The macro's read clock one buffer up the tree
   (``scripts/macro_read_clock.tcl`` on the routed database of run
   r22, which run r24's compares equal to, both nets estimated before
   and after the move): the reads went from -79.3 to -88.1 ps, because
   the macro's clock reaches it through a long-wire repeater
   (``wire21785``), and hanging it above the repeater gives it the long
   wire. Undone.
3. Capture skew (the trial script that became ``flow/fix.tcl``, on a
   copy of run r24's final database with the views' parasitics): the failing registers'
   two leaf nets each take two ``BUFx2`` in front of those registers,
   while the paths that they launch keep 88.9 ps or more, and hold
   repair follows (2.2 to 8.7 ps on the estimates). Routed again in
   detail in 20 minutes to 0 violations, and timed on the project's own
   extraction (``scripts/attempt_timing.tcl``): setup +9.7 ps at SS
   (``u_lane_0.group_end[1]_reg``), 0 failing endpoints, hold +8.1 ps
   at FF.

**Slew.** Both nets over the limit are driven by ECO slew buffers
(``BUFx6f``) that stand beside the old driver, 60 to 120 um from the
loads, with 37 fF of wire: 75 ps at the buffer, 330 to 337 ps at the far
pins.

1. The ECO's buffers beside the drivers and the resizer's repair (in the
   run): 62 pins over the 295 ps bound before, 6 after, on the ECO's
   estimates; 6 over 320 ps after routing.
2. The routed hold repair's swaps keep slew (in the run): no swap added
   a pin over the limit, and none removed one.
3. A buffer at the centre of each such net's loads (``flow/slew_step.tcl``
   in the same trial as setup attempt 3): 0 pins over on the project's
   own extraction.

Attempt 3 of each passes on the copy, so neither row is a miss that
three attempts left. Both are a flow stage since this record (``make
fix``, between the ECO and the final stage). ``make final
BUILD=...`` on copies of this run's stage folders up to the ECO, at
commit 0be4336, ran only the new stage and the final stage (23:36 to
00:02; routing of the 18 changed nets 14.1 minutes, 23.8 GB peak), and
gave the same edits as the trial:

::

   fix: routed worst setup slack at ss -18.1 ps, total -84.4 ps, worst hold slack 9.2 ps
   fix: after hold repair worst setup slack at ss 10.0 ps, total 0.0 ps, worst hold slack 8.7 ps
   fix: net15281 buffered at (81.3, 75.3) um for 8 loads
   fix: net21887 buffered at (173.2, 71.6) um for 8 loads
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss 9.7 ps, worst hold slack 8.1 ps

and 0 pins over their slew limit on the final stage's extraction. This is
the project's own timing, not sign-off's. The next clean
``make signoff`` decides both rows; version 2.0 is not tagged before it.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran the project's checks after sign-off, from 23:42 to
23:54:

::

   scan_shift: 16940 of 16940 scan flops and 2 of 2 lockup latches on a chain
   scan_shift: chain 0  2118 flops  0 lockup latches  not inverted  PASS
   (chains 1 to 7 likewise PASS)
   SCAN SHIFT PASS
   xreset: PASS
   vt_share: 111748 standard cells counted, 189218 macros, tap, fill and decap cells left out
   vt_share: PASS SLVT is 8.3% of cells, at most 28%    (LVT 26.1%, RVT 65.6%)
   clock: clk      ss  16841 sinks, latency min 331.0 mean 376.9 max 492.4 ps, spread 161.3 ps
   clock: clk      ff  16841 sinks, latency min 206.3 mean 233.1 max 328.9 ps, spread 122.6 ps
   check: 0 failed                                        (floorplan and scan check of the final database)
   check_logic: 77905 reference and 78893 new logic instances, 988 clones, 12698 scan inputs rewired, 5 cells with swapped equivalent pins, 17637 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

Every project check passes. ``make signoff`` ended at 23:54 with exit
status 1, from SIGNOFF FAIL. The whole run took 4 hours 31 minutes,
with a CI dry run, trials and other work beside it.

What was not run
----------------

The fix stage has not been through sign-off: its figures are the
project's own extraction and timing, on copies of this run's databases. A CI dry run of commit 12ef4be passed in 23 minutes
33 seconds beside this run's routing, and one of f21ec94 (this record)
in 23 minutes 4 seconds with no other large job.
