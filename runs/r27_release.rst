Run r27: release run of version 2.1, commit f3da818
===================================================

``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean clone
of commit f3da818, in an empty build folder, started at 08:19. It built
every stage through the timing ECO and stopped at 12:06 in the fix
stage's routing:

::

   [ERROR DRT-1231] Pin u_mtf.g_lookup\[0\].select\[210\]_reg/SE does not have access point
   Error: eco_route.tcl, 24 DRT-1231

Commit 0699960 routes the fix stage in attempts (flow/fix_route.tcl): an
attempt that stops so takes up the signal nets of the named cell in the
next, at most four. It changes only the fix stage's inputs, so the same
command on a clean clone of 0699960, in the same build folder, found
every earlier stage's inputs unchanged and resumed at 12:18 from the fix
stage. The run did not start from an empty build folder for its last stages,
and no run of 0699960 from an empty folder was made. Its verdict is
SIGNOFF FAIL: 27 checks pass, the RTL comparison among them, with
signoff/pending empty, and clocks fails on one clock pin's slew at TT.
Every project check passes; ``make signoff`` ended with exit status 2
from the verdict. Version 2.1 is therefore not released, and no v2.1
tag is set.

What changed since run r26
--------------------------

Version 2.0 ended SIGNOFF OPEN because sign-off's RTL comparison failed
on 2,949 of 16,591 registers, with 374 RTL and 370 netlist registers
without a partner. The cause lay in synthesis. Yosys takes an unpacked
register array for a memory, and its memory passes widened five of them
before mapping them to flip-flops. Run r26's synthesis log reads:

::

   Widening base width of memory u_packer.entry_count in module taree by factor 4.
   Widening base width of memory u_packer.entry_byte in module taree by factor 4.
   Widening base width of memory u_runs.stage_total in module taree by factor 2.
   Widening base width of memory u_runs.stage_share in module taree by factor 2.
   Widening base width of memory u_runs.stage_rank in module taree by factor 2.

The netlist therefore named the packer queue ``entry_byte[0][63:0]`` and
``entry_byte[1][63:0]``, four entries to a word, where the RTL has eight
entries of 16 bits. Netlist register ``entry_byte[1][5]`` held another
entry's bit than RTL register ``entry_byte[1][5]``, and entries 2 to 7
found no register of their name. The comparison reads the RTL with
``memory_collect`` and ``memory_map`` and no memory sharing, so its
words stay one entry each.

Commit 1748612 maps every register array to flops in flow/synth.tcl
right after elaboration, with ``memory_collect`` and ``memory_map``,
before the coarse stage and its memory passes, so word k of array a
becomes the register ``a[k]``, as in the comparison's reading of the
RTL. The synthesis log now maps 15 arrays and the block size table there
and widens nothing. Registers that are not in the netlist under their
own names were merged or found constant by synthesis, which the
comparison handles; it finds only the three registers named below
without a partner. The RTL is unchanged.

.. list-table:: Register arrays in the netlist of version 2.1
   :header-rows: 1

   * - array
     - RTL words x bits
     - netlist registers
     - note
   * - ``u_input.oldest``
     - 4 x 16
     - 64, ``oldest[k][b]``
     -
   * - ``u_loader.queue_data``, ``queue_kind``, ``queue_same_row``
     - 4 x 64, 4 x 6, 4 x 1
     - 256, 24, 4
     -
   * - ``u_loader.row_page``
     - 8 x 39
     - 312
     -
   * - ``u_scheduler.limit_store``
     - 6 x 12 x 32
     - 2,304, six words of 384 bits
     - the comparison's reading maps the same six words
   * - ``u_packer.entry_byte``
     - 8 x 2 x 8
     - 128
     - 64 per netlist word in run r26
   * - ``u_packer.entry_count``
     - 8 x 2 x 20
     - 317
     - ``entry_count[1][20]`` to ``[22]`` are not in the netlist under their names; 157 and 160 bits per netlist word in run r26
   * - ``u_runs.stage_total``
     - 2 x 23
     - 25
     - bit 22 of the first rank's total is constant, and its bits 0 to 19 are not in the netlist under their names
   * - ``u_runs.stage_share``, ``stage_rank``
     - 2 x 20, 2 x 8
     - none under their names
     - the move-to-front list reads them, so synthesis has merged them with registers of equal next state
   * - ``u_ring.slot_data``, ``slot_address``, ``slot_header``, ``slot_age``
     - 2 x 8, 2 x 8, 2 x 8, 2 x 2
     - 16, 16, 16, 4
     -

Synthesis counts 96,801 cells (sign-off's count) against 97,547 in version 2.0
(-0.75%), with 16,924 flip-flops against 16,940 and 669 clock gates
against 672. Every one of the 16,924 carries its register's name (run
r26's synthesis left three ``ring_clk`` flops unnamed, ``_170770_`` to
``_170772_``). The outline of version 2.0 stays, since the count is within
1% of 2.0's.

The clock tree stage now also skews the clock gates whose enables miss
setup after its own repair (commit f3da818), with the timing ECO's step
(flow/skew.tcl, doc/floorplan.rst, Clock tree). On the new netlist the
stage had ended at -113.4 ps and -19,125 ps in total at SS (a trial on
the same placed database, without the step), all ten worst paths at gate
enables: each gate clone clocks about 180 ps ahead of the lane flops
that launch its enable. With the step it puts 279 buffers in front of
114 gates and ends at -78.6 ps and -13,184 ps, and global routing's
repair ends at -86.5 ps against -175.8 ps in the trial without it (run
r26: -143.0 ps). The trial's first attempt stopped in the step: a name
lookup of the gate ``u_mtf.g_bank[0].u_gate.u_cell`` returned no
instance, so the step now takes each gate's instance from the timer.

The bench gains the case ``replay_behind`` in the ``late_guess`` run
(doc/design_review.rst, doc/protocol.rst). It passes.

RTL comparison by stage
-----------------------

``signoff run signoff/taree.toml --only rtl`` (signoff 1.6d), each run
with its own ``--out``, on flow folders that hold the stage's database
as the final one and this synthesis netlist:

.. list-table::
   :header-rows: 1

   * - database
     - result
     - time
   * - floorplan (trial build of commit 1748612, no scan)
     - PASS, 7 of 7 items
     - 686 s
   * - placed, run r27 (byte-identical to the trial's)
     - PASS, 7 of 7 items
     - 663 s
   * - clock tree, run r27
     - PASS, 7 of 7 items
     - 658 s
   * - final, run r27 (inside the sign-off run)
     - PASS, 7 of 7 items, the same notes
     - 2,050 s, beside the other checks

Each pass notes that 16 of 53,343 compare points rest on 20,000 random
cycles. points.txt of the placed and clock tree runs holds 23 lines, and
none of the registers that run r26 listed (``out_count``,
``u_loader.list_count``, ``queue_count``, ``read_pointer``,
``u_packer.skid_count``, ``u_ring.send_byte``, ``table_read``,
``table_write``, the lanes' ``pointer[4]``) is among them:

.. list-table::
   :header-rows: 1

   * - points.txt
     - registers
     - kind
   * - undecided, rest on random cycles
     - ``resume_error[2]``, ``resume_error[4]``, ``scan_base[0]`` and ``scan_next[0]`` of each lane (16)
     - undecided points: the proof engine decided neither way within its limit, and the random runs found no difference
   * - only in the final netlist
     - ``scan_lockup_3_to_core``, ``scan_lockup_3_to_ring``
     - the lockup latches of chain 3, inserted with scan after synthesis ([[inserted]] in signoff/taree.toml)
   * - only in the final netlist
     - ``_168646_`` (on ``ring_clk``, gating ``u_ring.slot_address[0]``, 8 flops) and ``_168749_`` (on ``clk``, gating ``u_ring.held_address``, 17 flops)
     - clock gates that synthesis inserts, which have no RTL partner; run r26's ``_170648_`` was one too. The gated registers' next states are proved
   * - only in the RTL
     - ``forward_word[45]`` of lanes 0 to 2
     - a register that synthesis removes; the comparison proves every output and every partnered register without it

In run r26 the counters and pointers above were listed as unpartnered on
both sides under the same names, beside the packer's and run counter's
widened arrays. With the arrays mapped word by word and nothing else
changed, the same check pairs and proves them, so their listing followed
the widened arrays and was no fault of their own. The 'tool:' row of
signoff/pending rested on version 1.1's trials (run r20); no trial of
version 2.1 shows the check to be wrong, so commit 5f343ad removes it and
signoff/pending is empty.

The run
-------

Stage checkpoints (end times). Synthesis, floorplan, power grid, scan
and placement are byte-identical to those of the trial build of commit
1748612; the clock tree stage prints the same figures as the trial of
its skew step:

::

   08:22   synthesis, floorplan (cells 12,596.8 um2, die 341.82 x 170.91 um)
   08:24   power grid, scan (16,924 scan flops)
   08:42   placement: worst setup slack at ss -3.9 ps, total -20.8 ps (global placement 16.1 minutes)
   08:54   clock tree: 668 gates sized, 887 clones; gate skew 279 buffers on 114 gates; -78.6 ps setup, -1.6 ps hold
   09:05   global route: -240.5 ps on the global routes, after repair -86.5 ps setup, -75.0 ps hold
   10:13   detailed route: 0 violations, 64.0 minutes, peak 24.1 GB
   10:30   ECO repair: -104.0 ps routed, -79.0 ps after sizing, -33.4 ps after the swaps, -13.9 ps after the gate skew (16 buffers on 8 gates); hold 14.0 ps after two rounds
   11:43   ECO routing of every net: 0 violations, 68.6 minutes, peak 24.8 GB
   11:50   routed hold repair and setup swaps: -12.2 ps setup, 8.2 ps hold, 7 pins over their slew limit
   12:06   fix stage: 9 capture buffers on 7 leaf nets, 5 hold buffers, 2 slew buffers, 30 nets to route; routing stopped with DRT-1231
   12:54   fix stage again from commit 0699960: the same repairs, the first routing attempt stopped on the same pin, the second took up that cell's 4 signal nets and routed 34 nets to 0 violations in 16.9 minutes, peak 24.9 GB
   12:57   final database: worst setup slack at ss 10.9 ps, worst hold slack 7.2 ps; GDS

The same fix stage figures in both runs of it:

::

   fix: routed worst setup slack at ss -12.2 ps, total -66.8 ps, worst hold slack 8.2 ps
   fix: clknet_leaf_176_clk_regs buffer 0: setup -12.2 to 5.7 ps, launched paths 116.0 to 95.3 ps, hold into them 5.2 ps
   fix: clknet_leaf_176_clk_regs buffer 1: setup 5.7 to 21.9 ps, launched paths 95.3 to 76.8 ps, hold into them -6.8 ps
   fix: clknet_leaf_181_clk_regs buffer 0: setup -10.6 to 5.7 ps, launched paths 826.8 to 808.7 ps, hold into them 11.9 ps
   fix: clknet_leaf_181_clk_regs buffer 1: setup 5.7 to 21.9 ps, launched paths 808.7 to 790.2 ps, hold into them 1.6 ps
   (five more leaf nets with one buffer each, from -5.5 ps to -0.4 ps)
   fix: after 18 nets changed, new nets estimated worst setup slack at ss 11.3 ps, total 0.0 ps, worst hold slack -6.8 ps
   fix: after hold repair worst setup slack at ss 11.3 ps, total 0.0 ps, worst hold slack 8.1 ps
   fix: after 2 slew buffers, new nets estimated worst setup slack at ss 11.3 ps, total 0.0 ps, worst hold slack 8.1 ps
   fix_route: 4 nets taken up for pins without access
   eco: 34 nets to route, 0 of them without guides
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss 10.9 ps, worst hold slack 7.2 ps

Against run r26, the skew step in the clock tree stage left global
routing's repair 56.5 ps better (-86.5 against -143.0 ps), the ECO's
routed database 1.3 ps worse and its total 3,681 ps better (-104.0 /
-3,659.6 against -102.7 / -7,340.7 ps), and the ECO's routed result 5.9 ps
better (-12.2 against -18.1 ps). The fix stage still carries the last
12.2 ps, with more capture buffers than in run r26 (9 against 4).

The die came out 341.82 x 170.91 um (58,420 um2) against 342.36 x
171.18 um in version 2.0, because the floorplan stage derives it from the
netlist's cell area at 50% starting utilization (doc/floorplan.rst,
Outline), and that area fell 0.54%. The outline of 2.0 was therefore not
kept as such, although its area limit (58,606 um2) still holds.

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 12:57 to 13:42:

::

   SIGNOFF FAIL taree (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 1824 s
           fail slew/func/TT: 73.3 ps (at most 60), limit_write_reg/CLK; 1 of 16926 pins over
           fail slew/shift/TT: 73.3 ps (at most 60), limit_write_reg/CLK; 1 of 16926 pins over
   PASS  rtl          7 of 7 items passed, 2050 s
           note: not a full proof: 16 of 53343 compare points rest on 20000 random cycles (u_lane_0.resume_error[2], ...)
   PASS  slack        36 of 36 items passed, 1357 s
           pass setup/func/SS: 0.010915 ns (at least 0), u_lane_0.u_result.u_macro/rdata_out[32] to u_lane_0.end_position[15]_reg/D
           pass hold/func/FF: 0.007247 ns (at least 0), u_lane_0.resume_error[2]_reg/QN to u_lane_0.group_error[2]_reg/D
   PASS  electrical   13 of 13 items passed, 1353 s
           pass slew/func/SS: 0 pins over; worst _143674_/B 0.3089 ns (at most 0.32)
   PASS  gatesim      24 of 24 items passed, 2652 s

Every other check passes: lock, design, bench, size, structure,
coverage, crossings, equiv, grid, LVS, placement, parasitics, corners,
exceptions, constrained, sdc, power, DRC, macros, mutants, routing, IR
drop and goals.

``limit_write_reg`` is a port register on ``clknet_4_15__leaf_clk_regs``,
a level-4 net of the tree whose ``BUFx12`` driver
(``clkbuf_4_15__f_clk_regs``) stands at (248.6, 70.2) um and drives ten
leaf buffers near it and an inverter load. The register stands at
(232.3, 139.9) um, about 86 um of wire away, so its clock pin reads
73.3 ps of slew at TT against 60. It was the worst clock pin in run r26
too, at 46.1 ps. The tree builder put it on that net (the clock tree
stage's port tap moved no register, and the ECO's tap moved three
others), and no later stage checks clock slew. The fix is to hang it on
a leaf buffer near it, or on a buffer of its own, before the ECO, with a
check of clock slew in the ECO and the fix stage; that needs a new run
and is not done.

Figures:

.. list-table::
   :header-rows: 1

   * - item
     - run r27 (2.1)
     - run r26 (2.0, release)
   * - setup, SS
     - +10.9 ps (``u_lane_0.u_result.u_macro/rdata_out[32]`` to ``u_lane_0.end_position[15]_reg``); +228.7 at TT, +320.7 at FF
     - +9.7 ps; +250.3 at TT, +364.9 at FF
   * - hold, FF (both modes)
     - +7.2 ps (``u_lane_0.resume_error[2]_reg`` to ``u_lane_0.group_error[2]_reg``); +9.3 at TT, +13.5 at SS
     - +8.1 ps; +18.0 at TT, +26.3 at SS
   * - port skew of ``clk``, SS / TT
     - 54.4 / 41.4 ps, 0 of 232 port registers over 62.5
     - 31.7 / 23.5 ps
   * - clock slew, TT
     - 73.3 ps at ``limit_write_reg/CLK``, 1 of 16,926 pins over 60
     - 46.1 ps at the same pin
   * - slew, SS
     - 0 pins over 320 ps, worst 308.9 ps at ``_143674_/B``
     - 0 pins over, worst 311.9 ps
   * - drc
     - passes, 0 judged markers (47,095 in the rules that stock blocks break)
     - passes (48,980)
   * - static IR drop, sign-off
     - 1.16% VDD, 1.33% VSS (at ``macro_clock_buffer_1119828``)
     - 1.16%, 0.87%
   * - static IR drop, hand-off views, workload / default
     - VDD 1.31% / 1.83%, VSS 1.33% / 1.95%
     - VDD 1.30% / 1.42%, VSS 0.86% / 1.48%
   * - power, workload at TT
     - 102.2 mW, 100% of 398,396 pins annotated
     - 102.2 mW
   * - cells after synthesis, flops, clock gates
     - 96,801, 16,924, 669
     - 97,547, 16,940, 672
   * - final cells, cell area, wire length
     - 112,700 cells, 15,556.7 um2, 1,167,046 um
     - 111,758, 15,527.1 um2, 1,176,872 um
   * - die
     - 341.82 x 170.91 um
     - 342.36 x 171.18 um
   * - LVS
     - 0 opens of 114,395 nets
     - 0 opens of 113,453
   * - mutants, coverage, gatesim
     - 27 of 30 and 17 of 20; 100% of lines, 722 of 723 branches; 24 of 24
     - the same
   * - throughput goal
     - 1.8865 symbols a cycle (at least 1.8)
     - 1.8865

The views (``make views`` inside ``make signoff``) read +10.9 / +13.5 ps
of setup and hold at SS and +321.8 / +7.2 ps at FF in the functional
mode, and +4,340.2 / +13.5 and +4,481.7 / +7.2 ps in shift, with 0
failing endpoints in each.

Project checks
~~~~~~~~~~~~~~

::

   scan_shift: 16924 of 16924 scan flops and 2 of 2 lockup latches on a chain
   SCAN SHIFT PASS
   xreset: PASS
   vt_share: PASS SLVT is 8.7% of cells, at most 28%    (LVT 25.9%, RVT 65.5%)
   clock: clk      ss  16826 sinks, latency min 305.1 mean 377.2 max 532.0 ps, spread 227.0 ps
   clock: clk      ff  16826 sinks, latency min 186.9 mean 238.1 max 355.7 ps, spread 168.8 ps
   check_logic: 77559 reference and 78446 new logic instances, 887 clones, 12677 scan inputs rewired, 7 cells with swapped equivalent pins, 17618 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

The floorplan and scan check of the final database passes. Every project
check passes.

What was not run
----------------

No run of commit 0699960 from an empty build folder was made. A CI dry
run of commit 686b390 (this record) passed in 23 minutes 45 seconds with
an empty HOME. ``make signoff`` does not run the protocol
models; they are unchanged since commit be7ebb3. The bench case
``replay_behind`` passes at R = 2 in the bench and in sign-off's bench
and gate-level checks, and at R = 1 in ``scripts/run_bench.sh``. The
layout picture (runs/img/final_r27.png) comes from ``make picture
PICTURE_HEAT_MAP=none`` on this run's final database.
