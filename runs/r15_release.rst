Run r15: release run of commit d6aba6c
======================================

``make signoff THREADS=8 -j2`` on a clean clone of commit d6aba6c, in an
empty build folder, started at 22:41, with nothing else large beside
it. This is the release run of version 1.0. Its flow differs from run
r13's in:

- the clock tree stage, which takes the macros in name order when it
  moves their clock buffers (run r14 showed that the old order followed
  memory addresses), so that the stage repeats exactly;
- legalization after placement, which may move a cell up to 100 x 60 um
  (run r14 stopped at DPL-0036 on a long-wire buffer);
- the timing ECO: the late port registers of each leaf net move onto a
  ``BUFx12`` of their own beside the driver of the net above their
  leaf, fed two levels above the leaf (doc/floorplan.rst, Clock tree),
  in place of hanging on the net above; each net that sizing and the
  resizer leave over the 295 ps slew bound gets a ``BUFx6f`` beside its
  driving pin; the tap's setup guard compares in one unit (it compared
  picoseconds with seconds before and never held a register back).

Trials before the run
---------------------

The ECO session of commit d6aba6c on run r13's routed database (up to
the repaired database, no routing; the same session twice gave
byte-identical databases):

::

   eco: after sizing worst setup slack at ss -15.0 ps, total -26.6 ps, worst hold slack -62.7 ps
   eco: 19 pins over the slew bound before buffering, 8 after the resizer's, 4 after 3 buffers beside the drivers
   port_tap: bypass_valid_reg from clknet_leaf_47_clk_regs to port_tap_net_0, 374.5 ps to 322.3 ps against a mean of 331.6 ps, setup slack 412.9 ps before
   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to port_tap_net_1, 392.0 ps to 326.8 ps against a mean of 331.6 ps, setup slack 297.3 ps before
   port_tap: u_loader.port_valid_reg from clknet_leaf_175_clk_regs to port_tap_net_1, 392.0 ps to 326.8 ps against a mean of 331.6 ps, setup slack 332.8 ps before
   port_tap: port_tap_buf_1 (BUFx12_ASAP7_75t_L) beside clkbuf_4_4_0_clk_regs on clknet_3_2_0_clk_regs drives 2 registers over about 80.5 um
   port_tap: 336 port registers, 5 moved onto buffers of their own

The resizer's repair found only the nets whose pin loads alone break the
bound: with no wire estimate in the ECO session it did not see run r13's
70 um net (``_143273_/A1`` at 350.6 ps on the ECO's extraction), which
the buffer beside the driver then took off the list. The four pins left
over 295 ps (307.4 ps at most, under the 320 ps limit) are the drivers
of buffered nets, whose driver side still carries the old net's
extracted wire in that session.

Two other settings were tried in the same session and not kept: a
sizing margin of 25 ps in place of 10 resized 58 cells in place of 36
and left the worst setup slack after the gate skew at 13.6 ps in place
of 13.0; a hold margin of 16 ps in place of 12 took 4,825 hold buffers
in place of 1,140.

The run
-------

Started at 22:41 on a clean clone of commit d6aba6c, in a folder beside
the project's working folder, where sign-off's lock check finds the
specification's copy of the limits; eight threads a session, two make
jobs.

The first invocation, ``make signoff THREADS=8 -j2``, was stopped at
01:31, once the views were written and sign-off had begun: without
``SIGNOFF_FLAGS=--record`` sign-off compares its figures with
runs/signoff.csv, which held run r13's figures, so its record check
would have failed on a flow that changed on purpose. ``make signoff
THREADS=8 -j2 SIGNOFF_FLAGS=--record`` then ran in the same folder at
01:31; make rebuilt nothing (every stage's content key matched) and ran
sign-off and the project checks. No stage of the flow ran twice.

Stage checkpoints (end times):

::

   22:44   synthesis (84,638 cells)
   22:46   floorplan, power grid, scan
   23:01   placement: worst setup slack at ss -2.1 ps (global placement 14.7 of 15 minutes)
   23:12   clock tree: -61.7 ps setup, -3.6 ps hold (byte-identical to a second run of the stage in another process)
   23:21   global route: after repair -126.8 ps setup, -73.7 ps hold
   00:18   detailed route: 0 violations after 7 iterations, 53.6 minutes, peak 37.9 GB
   00:24   ECO repair
   01:21   ECO routing of every net: 0 violations, 52.5 minutes, peak 39.0 GB
   01:24   final database: worst setup slack at ss +2.5 ps, worst hold slack -3.0 ps
   01:31   views

The ECO session:

::

   eco: routed worst setup slack at ss -63.4 ps, total -253.6 ps, worst hold slack -50.2 ps
   eco: after sizing worst setup slack at ss -9.3 ps, total -11.4 ps, worst hold slack -50.2 ps
   eco: 42 pins over the slew bound before buffering, 41 after the resizer's, 8 after 6 buffers beside the drivers
   eco: after the gate skew worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack -50.2 ps
   port_tap: bypass_valid_reg from clknet_leaf_47_clk_regs to port_tap_net_0, 374.6 ps to 322.3 ps against a mean of 332.4 ps, setup slack 419.5 ps before
   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to port_tap_net_1, 400.6 ps to 335.8 ps against a mean of 332.4 ps, setup slack 259.4 ps before
   port_tap: u_loader.port_valid_reg from clknet_leaf_175_clk_regs to port_tap_net_1, 400.7 ps to 335.8 ps against a mean of 332.4 ps, setup slack 324.6 ps before
   port_tap: port_tap_buf_1 (BUFx12_ASAP7_75t_L) beside clkbuf_4_4_0_clk_regs on clknet_3_2_0_clk_regs drives 2 registers over about 80.5 um
   port_tap: u_input.drain_reg from clknet_leaf_123_clk_regs to port_tap_net_2, 372.9 ps to 323.0 ps against a mean of 332.4 ps, setup slack 416.5 ps before
   port_tap: 336 port registers, 5 moved onto buffers of their own
       final |       0 |    1139 |            0 |    +0.3% |  12.001 |   0.000 | u_scheduler.limit_store[1][64]_reg/SI
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss 2.5 ps, worst hold slack -3.0 ps

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 01:31 to
02:09:

::

   SIGNOFF OPEN taree (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1202 s
   PASS  electrical   13 of 13 items passed, 732 s
   OPEN  slack        34 of 36 items passed, 736 s
           fail hold/func/FF: -0.002981 ns (at least 0), bypass_data[14]_reg/QN to u_lane_0.u_window.u_macro/wdata_in[14]; 1 of 34629 endpoints miss, by 0.002981 ns in all
           fail hold/shift/FF: -0.002981 ns (at least 0), the same path
   OPEN  rtl          3 of 6 items passed, 2177 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  lvs          7 of 7 items passed, 396 s
   PASS  routing      6 of 6 items passed, 1662 s
   PASS  gatesim      20 of 20 items passed, 1567 s
   PASS  power        4 of 4 items passed, 1951 s
   PASS  ir           2 of 2 items passed, 2290 s

The verdict matches the commit's pending rows exactly: slack and rtl
fail under their rows, and every other check passes. Figures against
run r13:

.. list-table::
   :header-rows: 1

   * - item
     - run r15
     - run r13
   * - setup, SS
     - +2.5 ps (``u_lane_3.ahead_reg`` to ``u_lane_3.peek_window[6]_reg``); +265.1 at TT, +386.8 at FF
     - -2.1 ps
   * - hold, FF (both modes)
     - -3.0 ps, 1 endpoint (``bypass_data[14]_reg`` to ``u_lane_0.u_window.u_macro/wdata_in[14]``)
     - -4.4 ps
   * - hold, SS and TT
     - +14.1 ps and +13.3 ps
     - +9.4 ps at SS
   * - port skew of ``clk``, SS / TT / FF
     - 38.2 / 25.8 / 20.6 ps, 0 of 228 port registers over 62.5
     - 43.0 / 30.8 / 28.7 ps
   * - clock slew, TT
     - 57.2 ps at ``limit_write_reg/CLK``, 0 of 15,571 pins over 60
     - 102.5 ps at ``loader_ready_reg/CLK``
   * - slew, SS
     - 0 pins over 320 ps, worst 318.1 ps at ``_090522_/A``
     - 4 pins over, worst 376.3 ps
   * - drc
     - passes, 0 judged markers (44,753 in the stock rules)
     - passes (44,664)
   * - static IR drop
     - 1.60% VDD (at ``clkbuf_leaf_45_clk``, 151.9, 120.2 um), 1.19% VSS
     - 1.08%, 1.15%
   * - power, workload at TT
     - 97.52 mW, 100% of 338,618 pins annotated
     - 97.50 mW
   * - cell area
     - 13,601 um2 in 96,146 placed cells, 55.1% utilization with macros
     - 13,590 um2 in 95,872 cells
   * - wire length, vias
     - 986,340 um, 1,092,476
     - 983,045 um, 1,088,396

The rtl check fails as in runs r11 to r13 (its row is a 'tool:' row);
the comparison was tried again on this run with the same signoff
version.

Causes of the misses
~~~~~~~~~~~~~~~~~~~~

- Hold, -3.0 ps at FF: the path runs from ``bypass_data[14]_reg/QN``
  through ``eco_slew_buffer_323398`` (a ``BUFx6f`` that the ECO put beside
  the flop for slew) and eleven hold buffers to a window buffer's write
  data. After ``insert_buffer`` the flop's own net keeps its old
  extracted wire in the ECO session (its QN read 306.6 ps of slew there),
  so the hold repair timed the flop's stage as slow; routed, that net is
  a few microns long, and the path came 15 ps faster than the repair
  assumed. The buffer's driver net needs its parasitics dropped or
  estimated again before the hold repair.
- The rtl comparison, as before (see signoff/pending).

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran the project's checks after sign-off:

::

   SCAN SHIFT FAIL: export
     Error: export.tcl, 142 chain 4: after u_lane_1.content_first\[0\]_reg the chain reaches 0 scan inputs or ports, not one
   xreset: PASS
   vt_share: PASS SLVT is 10.7% of cells, at most 28%    (LVT 26.9%, RVT 62.4% of 96,146)
   clock: clk      ss  15470 sinks, latency min 303.0 mean 363.9 max 484.7 ps, spread 181.7 ps
   check: 0 failed                                        (floorplan and scan check of the final database)
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

The scan shift simulation failed in its export step, before simulating.
Its chain tracer (scripts/scan_shift/export.tcl) followed buffers and
inverters at most 12 levels deep from each flop to the next scan input,
and this run's hold repair put 12 levels (twelve hold buffers) between
``u_lane_1.content_first[0]_reg`` and the next scan input
(``u_lane_1.partial[8]_reg``), which a trace of the final database
found at level 12. The chain is whole (the floorplan and scan check
traces it, and ``check: pass  chains traced from scan_in to scan_out``);
the bound was the script's. The bound is now 40 levels (commit
a7356b8). ``scripts/scan_shift.sh`` of that commit on this run's final
database, after the run:

::

   scan_shift: 15569 of 15569 scan flops and 2 of 2 lockup latches on a chain
   scan_shift: chain 0  1947 flops  0 lockup latches  inverted  PASS
   scan_shift: chain 3  1946 flops  2 lockup latches  not inverted  PASS
   scan_shift: chain 4  1946 flops  0 lockup latches  not inverted  PASS
   (chains 1, 2, 5, 6 and 7 likewise PASS)
   SCAN SHIFT PASS

``make signoff`` exits with an error, since sign-off does not end
SIGNOFF PASS and the scan shift simulation failed.
