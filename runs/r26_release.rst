Run r26: release run of version 2.0, commit 041db18
===================================================

``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 041db18, in an empty build folder, started at 01:23. This is
the release run of version 2.0 at two ranks a cycle (RTL frozen at
3fff9ec), tagged v2.0. Its verdict is SIGNOFF OPEN: 27 checks pass, setup and slew among them, and only the RTL comparison stays open, under its 'tool:' row, the only row in signoff/pending. Every project check passes, and ``make signoff`` ended with exit status 0.

What changed since run r24
--------------------------

Run r24 (commit 12ef4be) missed setup by 18.1 ps on six endpoints and
slew on six pins. Commit 0be4336 added the routed fix stage (``make
fix``, ``flow/fix.tcl``, ``flow/fix_extract.tcl``,
``flow/slew_step.tcl``) between the ECO and the final stage: capture
buffers on the leaf nets of registers that miss setup, with hold repair
after them, and a buffer at the centre of the loads of each net over
its slew limit, then routing of the changed nets.

Before this run, a sign-off run of the fix stage's final database (made
by ``make final`` on copies of run r24's stage folders, commit 0be4336),
without the RTL-only checks, passed slack and electrical with +9.7 ps of
setup at SS, +8.1 ps of hold at FF and no pin over its slew limit, and
asked for both pending rows to be removed, since nothing failed under
them. Commit 041db18 removes them, and runs the sign-off command beside
the views and the project checks, since it reads none of the views.

Run r25, the same command on commit e66e63d, was stopped in global
routing, because that commit still listed the two rows, which would
have failed its verdict.

The run
-------

Stage checkpoints (end times). Synthesis, floorplan, power grid, scan
and placement are byte-identical to run r24's. The clock tree database
differs from run r24's in 33 bytes, with the same log and slack, and
every later stage prints the same figures as in run r24 and in the
trial on copies of its folders:

::

   01:26   synthesis, floorplan (die 342.36 x 171.18 um)
   01:28   power grid, scan (16,940 scan flops)
   01:45   placement: worst setup slack at ss -9.9 ps, total -58.9 ps (global placement 15.9 minutes)
   01:55   clock tree: -108.0 ps setup, -6.4 ps hold
   02:05   global route: after repair -143.0 ps setup, -66.3 ps hold
   03:13   detailed route: 0 violations, 64.3 minutes, peak 24.0 GB
   03:31   ECO repair: -102.7 ps routed, -54.7 ps after the swaps, -29.0 ps after the gate skew
   04:41   ECO routing of every net: 0 violations, 65.8 minutes, peak 24.9 GB
   04:48   routed hold repair and setup swaps: -18.1 ps setup, 9.2 ps hold, 6 pins over their slew limit
   05:12   fix stage: 4 capture buffers on 2 leaf nets, hold repair, 2 slew buffers, routing of 18 nets: 0 violations, 14.3 minutes of detailed routing, peak 23.9 GB
   05:15   final database: worst setup slack at ss 9.7 ps, worst hold slack 8.1 ps; GDS
   06:01   sign-off, 05:15 to 06:01, with the views (05:15 to 05:42) and the project checks (05:42 to 05:55) beside it

The fix stage:

::

   fix: routed worst setup slack at ss -18.1 ps, total -84.4 ps, worst hold slack 9.2 ps
   fix: clknet_leaf_173_clk_regs buffer 0: setup -18.1 to 3.0 ps, launched paths 132.5 to 107.5 ps, hold into them 12.5 ps
   fix: clknet_leaf_173_clk_regs buffer 1: setup 3.0 to 19.3 ps, launched paths 107.5 to 88.9 ps, hold into them 2.2 ps
   fix: clknet_leaf_176_clk_regs buffer 0: setup -14.7 to 3.2 ps, launched paths 150.0 to 129.2 ps, hold into them 14.4 ps
   fix: clknet_leaf_176_clk_regs buffer 1: setup 3.2 to 19.4 ps, launched paths 129.2 to 110.7 ps, hold into them 4.1 ps
   fix: after 8 nets changed, new nets estimated worst setup slack at ss 10.0 ps, total 0.0 ps, worst hold slack 2.2 ps
   fix: after hold repair worst setup slack at ss 10.0 ps, total 0.0 ps, worst hold slack 8.7 ps
   fix: net15281 buffered at (81.3, 75.3) um for 8 loads
   fix: net21887 buffered at (173.2, 71.6) um for 8 loads
   fix: after 2 slew buffers, new nets estimated worst setup slack at ss 10.0 ps, total 0.0 ps, worst hold slack 8.7 ps
   fix: 0 pins over their slew limit remain on the estimates
   fix: 18 nets to route again
   eco: 18 nets to route, 0 of them without guides
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss 9.7 ps, worst hold slack 8.1 ps

The final database's DEF and netlist are byte-identical to those of the
trial on copies of run r24's folders, whose sign-off (without the RTL-only
checks) passed slack and electrical.

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 05:15 to 06:01:

::

   SIGNOFF OPEN taree (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 1139 s
           pass slew/func/SS: 0 pins over; worst _150536_/A1 0.3119 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1150 s
           pass setup/func/SS: 0.009688 ns (at least 0), u_lane_0.u_result.u_macro/rdata_out[12] to u_lane_0.group_end[1]_reg/D
           pass hold/func/FF: 0.008091 ns (at least 0), u_lane_0.middle_valid_reg/QN to u_lane_0.group_error[0]_reg/SI
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  power        4 of 4 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  routing      6 of 6 items passed, 2056 s
   PASS  ir           2 of 2 items passed, 2077 s
   OPEN  rtl          5 of 6 items passed, 2681 s
           fail registers: 2949 of 16591 registers' next states differ from the RTL: u_packer.entry_byte[1][0], ... and 2944 more
           note: 374 registers of the RTL have no partner: u_packer.entry_count[7][39], ... and 369 more
           note: 370 registers of the final netlist have no partner: _170648_, _170770_, _170771_, _170772_, scan_lockup_3_to_core and 365 more
   PASS  gatesim      24 of 24 items passed, 2752 s
   PASS  goals        3 of 3 items passed, 0 s

Every other check passes: lock, design, bench, size, structure,
coverage, crossings, equiv, grid, LVS, placement, parasitics, corners,
exceptions, constrained, sdc and macros. The rtl row is the only row in
signoff/pending, so the verdict is OPEN. The record check read N/A,
since the run wrote runs/signoff.csv.

Figures:

.. list-table::
   :header-rows: 1

   * - item
     - run r26 (2.0, release)
     - run r24 (2.0)
     - run r16 (1.1)
   * - setup, SS
     - +9.7 ps (``u_lane_0.u_result.u_macro/rdata_out[12]`` to ``u_lane_0.group_end[1]_reg``), 0 endpoints miss; +250.3 at TT, +364.9 at FF
     - -18.1 ps, 6 endpoints
     - +6.4 ps
   * - hold, FF (both modes)
     - +8.1 ps (``u_lane_0.middle_valid_reg`` to ``u_lane_0.group_error[0]_reg`` SI), 0 endpoints miss; +18.0 at TT, +26.3 at SS
     - +9.2 ps
     - +3.2 ps
   * - port skew of ``clk``, SS / TT
     - 31.7 / 23.5 ps, 0 of 232 port registers over 62.5
     - 31.8 / 24.6 ps
     - 38.6 / 26.4 ps
   * - clock slew, TT
     - 46.1 ps at ``limit_write_reg/CLK``, 0 of 16,942 pins over 60
     - 46.1 ps
     - 55.4 ps
   * - slew, SS
     - 0 pins over 320 ps, worst 311.9 ps at ``_150536_/A1``
     - 6 pins over, worst 336.7 ps
     - 0 pins over, worst 314.2 ps
   * - drc
     - passes, 0 judged markers (48,980 in the rules that stock blocks break)
     - passes (48,979)
     - passes (44,762)
   * - static IR drop
     - 1.16% VDD (at ``macro_clock_buffer_621767``), 0.87% VSS
     - 1.16%, 0.87%
     - 1.59%, 1.18%
   * - power, workload at TT
     - 102.2 mW, 100% of 398,616 pins annotated
     - 102.2 mW
     - 97.52 mW
   * - cells, cell area, wire length
     - 111,758 cells, 15,527.1 um2, 1,176,872 um
     - 111,748, 15,526.1 um2, 1,176,860 um
     - 13,600.9 um2, 986,384 um
   * - mutants, coverage, gatesim
     - 27 of 30 and 17 of 20; 100% of lines, 722 of 723 branches; 24 of 24
     - the same
     - 
   * - throughput goal
     - 1.8865 symbols a cycle (at least 1.8)
     - 1.8865
     - 0.982 (at least 0.9)

The views of this run (``make views`` inside ``make signoff``, beside
the sign-off command) read +9.7 / +26.3 ps of setup and hold at SS and
+364.4 / +8.1 ps at FF in the functional mode, and +4,300.7 / +26.3 and
+4,464.6 / +8.1 ps in shift, with 0 failing endpoints in each. The hand-off IR reports read
1.30% on VDD and 0.86% on VSS on the workload's activity, and 1.42% and 1.48% at the default activity, the same as in run r24.

The RTL comparison fails as it did on run r24's final database, on
2,949 of 16,591 registers (first the packer's entry bytes), with 374 RTL
and 370 netlist registers without a partner. A second run of the
comparison on run r24's final database, made before this run, gave the
same figures. equiv proves the final netlist equal to the synthesis
netlist, and the project's logic check passes, so the row stays a
'tool:' row with this run's evidence.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran the project's checks beside sign-off, after the
views, from 05:41 to 05:55:

::

   scan_shift: 16940 of 16940 scan flops and 2 of 2 lockup latches on a chain
   scan_shift: chain 0  2118 flops  0 lockup latches  not inverted  PASS
   (chains 1 to 7 likewise PASS)
   SCAN SHIFT PASS
   xreset: PASS
   vt_share: 111758 standard cells counted, 189215 macros, tap, fill and decap cells left out
   vt_share: PASS SLVT is 8.3% of cells, at most 28%    (LVT 26.1%, RVT 65.6%)
   clock: clk      ss  16841 sinks, latency min 331.0 mean 376.9 max 492.4 ps, spread 161.3 ps
   clock: clk      ff  16841 sinks, latency min 206.3 mean 233.1 max 328.9 ps, spread 122.6 ps
   check: 0 failed                                        (floorplan and scan check of the final database)
   check_logic: 77905 reference and 78893 new logic instances, 988 clones, 12698 scan inputs rewired, 5 cells with swapped equivalent pins, 17637 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

Every project check passes. ``make signoff`` ended at 06:01 with exit status 0, from SIGNOFF OPEN. The whole run took 4 hours 38 minutes, with a check of the protocol models beside its ECO.

What was not run
----------------

``make signoff`` does not run the protocol models. ``make model`` and
``make -C protocol faults`` passed on commit be7ebb3, which changes only
the models and their document after this run's commit (5 minutes 53
seconds; each of eight faulted copies fails on its named property). A CI dry
run of commit e2dd951 (this record) passed in 22 minutes 2 seconds on an
otherwise idle machine; CI's own run of e66e63d passed in 24 minutes 54
seconds. The layout picture (runs/img/final_r26.png)
comes from ``make picture PICTURE_HEAT_MAP=none`` on this run's final
database. The RTL comparison stays open under its 'tool:' row, with
``make check-logic`` standing in.
