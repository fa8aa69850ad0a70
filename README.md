# Taree decoder

Taree is the entropy and move-to-front decoder of a bzip2 decompression
engine, one flat block (`taree`) on ASAP7 at 800 MHz. Compressed block
bodies arrive from the west on a 64-bit valid/ready port, four decode
lanes resolve the Huffman symbols of successive 50-symbol groups from
speculated start positions, a merge puts the symbols back in group
order, and the run counter, the move-to-front list and the packer turn
them into the bytes that leave east, two ranks a cycle
(`RANKS_PER_CYCLE` = 2) and up to eight bytes a cycle. The header
unit loads the code tables and streams the group selectors on a second
64-bit port, and a byte-wide register ring carries configuration and
status. Each lane owns a window buffer, a result buffer and two table
banks, 16 SRAM macros in all.

![Final layout of run r28, signal layers over the 16 macros](runs/img/final_r28.png)

The picture is the final database of run r28 (runs/r28_release.rst),
the release attempt of version 2.1 at two ranks a cycle, built in one
build folder from clean checkouts of commits db03dff (through
placement), f6493d4 (the clock tree) and b591de5 (from global routing
on), and routed clean after the timing ECO and the routed fix: the four
lanes stand along the north edge, lane 0 in the west, and the back end
lies under them.

**Status: version 2.1 (commit b591de5) is not released. Its release
run r28 ends SIGNOFF FAIL: 27 checks pass, clocks among them, and the
RTL comparison fails on 20 of 17,016 registers
(`u_mtf.ahead_count[0]` to `[19]`), all behind the RTL register
`u_runs.stage_total[0][0]`, which has no partner in the netlist. Every
project check passes. The block is therefore not signed off. Version
2.0 (commit 041db18, tag v2.0, run r26, SIGNOFF OPEN with only the RTL
comparison open) stays the released version, and version 1.1 (commit
9885bb2, tag v1.1, one rank a cycle) stays released as it was; neither
is signed off.**

## Targets and results

Bench figures come from the RTL of commit db03dff (R = 2), which is
unchanged since. The layout figures come from run r28: in an empty build
folder, `make place THREADS=8` on a clean clone of commit db03dff, `make
cts THREADS=8` on the same clone at f6493d4, and `make signoff THREADS=8
-j2 SIGNOFF_FLAGS=--record` at b591de5, which found every stage through
the clock tree unchanged and ran from global routing through the final
stage, the views, a full `signoff run` (signoff 1.6d) and the project
checks. Its figures are in runs/signoff.csv and runs/r28_release.rst.
Run r27's figures (version 2.1's synthesis on version 2.0's RTL, commit
0699960) are named where they compare. Where a cell below names r27, the
figure was not read again in r28.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | +11.4 ps in sign-off and in the final stage (setup_slack_ns 0.01142 in runs/signoff.csv), with no capture buffer from the routed fix; r27: +10.9 ps | r28 | b591de5 | met |
| hold, both corners | 0 ps | +8.9 ps at FF (hold_slack_ns 0.008937); r27: +7.2 ps | r28 | b591de5 | met |
| ring clock | 10 ns | no ring-domain setup or hold miss in sign-off's slack check, both modes | r28 | b591de5 | met |
| sustained throughput, workload | 0.9 R symbols a cycle, 1.8 at R = 2 | 1.8867 (1.51 G symbols/s at 800 MHz) in the bench; 0.9896 at R = 1; 1.8865 on version 2.0's RTL (r26, r27) | bench | db03dff | met |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | db03dff | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by the RTL assertion `loop_two_cycles`, which names each stall by its cause; tests/loop_fault.sh (in CI) shows it failing on two copies whose loop takes 3 cycles | bench | b591de5 | met |
| cells | about 50,000 (limit file: planned 100,000, synthesis at most 1.5 times that) | R = 2: 97,469 after synthesis (96,801 in r27), 111,681 standard cells in the final database; R = 1: 84,638 after synthesis (r16) | r28, r16 | b591de5, 9885bb2 | R = 2 as planned |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization of the frozen netlist | die 342.36 x 171.18 um (58,605.2 um2, goal at most 58,606 passes in sign-off), derived from the netlist's cell area (the same as 2.0's); cell area 15,494 um2 at the end | r28 | b591de5 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 2,118 flops (16,944 scan flops), each from and to `clk` flops, the `ring_clk` flops inside chain 3 between two lockup latches; the scan shift simulation passes on every chain, and the floorplan and scan check passes | r28 | b591de5 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (r10); 669 gates sized to ICGx5 and cloned with 946 more in r28 | r10, r28 | 428183d, b591de5 | met |
| clock tree | port skew 62.5 ps, clock slew 60 ps at TT | sign-off's clock check passes, 16 of 16 items; from the views, every `clk` port register within 24.0 ps of their mean (334.0 ps at SS), the worst clock slew at TT 54.9 ps at `u_packer.skid_count[1]_reg/CLK`; `clk` latency at SS 314.5 to 453.6 ps (spread 139.1, r27: 227.0); r27 failed at 73.3 ps at TT on `limit_write_reg/CLK` | r28 | b591de5 | met |
| SLVT share | at most 28% of cells | 10.3% of 111,681 standard cells in the final database (LVT 26.3%, RVT 63.4%) | r28 | b591de5 | met |
| protocol models | pass | messages: 3.26 M states in 183 s, lane pipeline: 606,058 states in 157 s, no error, both with the lanes' replay store, scaled down to 1 and 2 symbols (`make model`, 5 minutes 53 seconds at two threads, rumur 2025.02.02); each of eight faulted copies fails on the property that it names (`make -C protocol faults`) | make model | be7ebb3 | met, scaled down |
| mutants | 26 of 30, 14 of 20 | passes in sign-off with the same three survivors in each draw as r27 (27 of 30 and 17 of 20 there); the two survivors that only lower the rate (the scheduler's lane-table write and the packer's entry chain) are caught by the project's rate check | r28 | b591de5 | met |
| coverage | 90% of lines and branches | passes in sign-off (r28, figures not read); r27: 100% of 1,570 lines, 722 of 723 branches | r28, r27 | b591de5, 0699960 | met |
| routing | clean | 0 violations after detailed routing (72.5 min, 24.0 GB peak), the ECO's routing of every net (66.6 min, 25.0 GB) and the fix stage's routing of 2 nets (17.0 min, 23.7 GB); sign-off's routing check passes | r28 | b591de5 | met |
| static IR drop | 2% per rail | 1.20% on VDD and 1.41% on VSS in sign-off; hand-off reports 1.30% and 1.41% on the workload's activity, and 1.81% and **2.19%** at the default activity, over 2% on VSS (r27: 1.95%, untraced) | r28 | b591de5 | met in sign-off; default-activity VSS over |
| power | reported | 101.6 mW at 1.25 ns on the workload's activity (sign-off, TT); the macros' part is their Liberty figure, an estimate | r28 | b591de5 | reported |
| LVS | clean | passes in sign-off, 7 of 7 items; macros black boxes with their LEF pins | r28 | b591de5 | met |
| DRC | no class beyond a stock block's | passes: 44,857 markers in the 16 rules that stock blocks break, not judged (126 of 630 windows) | r28 | b591de5 | met |
| slew | 320 ps at SS | sign-off's electrical check passes, 13 of 13 items (the values were not read) | r28 | b591de5 | met |
| RTL against the final netlist | equal | **fails** in sign-off: 20 of 17,016 registers (`u_mtf.ahead_count[0]` to `[19]`) differ, all behind `u_runs.stage_total[0][0]`, which has no partner in the netlist (runs/r28_release.rst); equiv passes, and `make check-logic` passes | r28 | b591de5 | **missed** |
| gate-level simulation | every run passes | 24 of 24 on the synthesis and final netlists (12 runs, each from three random starts and all ones) | r28 | b591de5 | met |
| CI time | about 20 minutes | 26 minutes 18 seconds in a dry run of 5b06b22 (empty HOME) on an idle machine; 30 minutes 5 seconds in a dry run of b591de5, beside run r28's detailed routing on the same machine | CI, dry run | 5b06b22, b591de5 | over the aim |

Sign-off of run r28 passed lock, design, bench, size, structure, coverage, grid, equiv, LVS, crossings, placement, electrical, parasitics, slack, corners, power, DRC, macros, mutants, exceptions, clocks, constrained, sdc, routing, IR drop, gate-level simulation and goals (27 checks), and failed rtl: 20 of 17,016 registers' next states differ, all through `u_runs.stage_total[0][0]`, an RTL register without a partner. SIGNOFF FAIL. frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the record check N/A, since the run wrote runs/signoff.csv). Every project check of `make signoff` passed; it ended with exit status 2, from the verdict.

## Closed and open

Closed for version 2.1:

- The run counter's sum of a beat that holds a rank and then a run
  digit is tested: case `errors_pairs` in the errors run passes the
  level 1 limit by one byte in a block full of such beats, and
  tests/share_fault.sh (in CI) shows the errors run failing on a copy of
  the RTL whose sum takes the run digit's kind from the rank's symbol,
  which counts such a beat one byte short. Before the case, that copy
  passed every test. No RTL changed, so no layout figure changes.
- Four RTL faults found in simulation, mended at commit db03dff, each
  with a bench case that fails on the earlier RTL and passes now: a lane
  that stopped on the long-code path hung the merge (`long_end`,
  `long_unused` in the codes run), a lane holding its predecessor's end
  ahead of its pointer compared it only after every second entry and
  replayed (a fifth `aligned_codes` block at `MARGIN` 192), `STATUS`
  showed a front-end error after a run overflow (`errors_overflow`),
  and the loop assertion could not fail (tests/loop_fault.sh, in CI).
  doc/lanes.rst and doc/back_end.rst state the new behaviour.
- The documents: a core reset minimum of 40 ns (4 `ring_clk` periods),
  a ring node that holds two frames and the last byte of a third, the
  `result` crossing's reason, and the interface's gaps (when `STATUS`
  shows an error, forbidden selectors and table beats, sources around a
  core reset, the ring clock's range, left-out second symbols, and time
  bounds at the ports).
- Clock slew at TT: the clock tree and fix stages give a far register on
  a branch net a buffer of its own (flow/clock_sinks.tcl; none was found
  in r28), and sign-off's clock check passes in r28.
- Synthesis maps every register array word by word (runs/r27_release.rst),
  the clock tree stage skews the gates whose enables still miss, and the
  bench has the `replay_behind` case.

In run r28 setup (+11.4 ps at SS), hold (+8.9 ps at FF), clocks, slew,
routing, DRC, LVS, IR drop, power, gate-level simulation, mutants,
coverage and the goals pass in sign-off; the RTL comparison fails.

Closed for version 2.0 and unchanged since, unless listed below: the
move to two ranks a cycle, with its throughput measured by the probe
cause by cause and the cycle model's gap to the RTL traced
(doc/budgets.rst), the changed speculation and its design review with
its bench runs, the bench at R = 1 and the rate check in CI, and the
protocol models with the lanes' replay store. Closed at version 1.1 and
unchanged since: the reference model, the floorplan, the power grid,
eight scan chains with lockup latches and their shift simulation, port
buffers, and the hand-off scripts.

Open:

- The two throughput-only mutants (the scheduler's lane-table write and
  the packer's entry chain) still survive sign-off's mutant check, since
  the output stays exact. The project's rate check (`make rate-check`,
  in CI) fails on both, with the workload 1.20% and 2.76% slower
  (doc/front_end.rst, Verification).
- The cycle model predicts 1.888 symbols a cycle and the RTL of db03dff
  measures 1.8867 (0.06% lower, 371 cycles of the workload). A
  confirmation still falls a cycle apart in 42% of the confirmed groups,
  untraced.
- A lane's replay behind its own replayed group waits until the merge
  has left the older group, where the protocol needs it to wait only
  until the merge has read that group's stored symbols. In
  `replay_behind`, 22 of the 30 such misses wait with the store already
  read. This is safe and costs only rate; the cycle model never reaches
  the case in which the store is still unread, which the RTL reaches 8
  times in `replay_behind` and 3 times in the workload.
- The protocol models hold the replay store only scaled down (1 and 2
  symbols, 2 recorded ends in flops, 4 speculative symbols before
  confirmation), and leave out wrapped bit positions, a block stop in the
  pipeline model and three groups in flight (doc/protocol.rst).
- The timing ECO still puts its slew buffers beside the driver, and the
  routed fix stage then moves the load of the worst such nets to a
  buffer at their centre; doing that inside the ECO is not yet done.
- RTL comparison (fails sign-off in r28): 20 of 17,016 registers
  (`u_mtf.ahead_count[0]` to `[19]`) differ, all behind the RTL register
  `u_runs.stage_total[0][0]`, which has no partner in the netlist. In
  the RTL `stage_total[0][19:0]` always equals `stage_share[0]`, and the
  netlist keeps one register for both, named after the top's wire
  `runs_share` (`runs_share[0]_reg` to `[39]_reg`), so neither RTL name
  is kept (runs/r28_release.rst). The same equality held in r27, where the
  comparison passed. The cause was read from the synthesis log and
  netlist only. The comparison alone passes on r28's final database
  from a scratch copy of the configuration that lists
  `u_runs.stage_total[0][0]` under `[[retimed]]` (7 of 7 items, 95 of
  53,400 points on random cycles). That entry is not committed, since no
  full sign-off has run with it. A synthesis that keeps the registers'
  own names needs a new layout.
  The comparison also leaves 75 points undecided on random cycles (16 in
  r27), in `list_bytes`, `u_mtf.g_bank.entries`, the merge's `position`
  and the lanes' `pointer` besides r27's.
- Static IR drop at the default activity: the hand-off views of r28
  read 2.19% on VSS (13.79 mV at cell `_151183_`), over the 2% of the
  specification, against 1.95% in r27 and 1.48% in r26. Sign-off's IR
  check and the workload's figures (1.41%) pass. The rise is untraced.
- The far clock sink step found no pin in r28, where `limit_write_reg`
  placed on an ordinary leaf net; it has not yet acted on a layout. Sign-off's
  own per-item values of its clock and electrical checks in r28 were not
  read; the clock and IR figures above come from the hand-off views.
- Run r28 was built in one build folder from three commits: every stage
  ran once, and each later commit left the inputs of the earlier stages
  unchanged. No run of b591de5 from an empty build folder was made.
- CI time: a dry run of 5b06b22 on an idle machine passed in 26
  minutes 18 seconds, and one of b591de5 in 30 minutes 5 seconds beside
  run r28's detailed routing on the same machine. Both are over the aim
  of 20. Placement at R = 2 is most of it, and CI runs the release flow's
  own placement, so it was not shortened.
- Case `long_end` differs from the geometry first described for its
  fault: with a group holding only end-of-block followed by zero bits,
  the zeros decode as a 3-bit code and the lane ends in a short entry,
  so the case ends end-of-block one bit before the last word, and the
  lane stops on an escape whose 9-bit code runs past it
  (tests/cases/README.md).

## Hand-off

`make views` builds every view from a clean checkout into
`build/flow/views/` (doc/handoff.rst lists what each rests on and which
figures are estimates, doc/integration.rst is written for placing the
block in its tile):

| view | target | files |
|---|---|---|
| routed layout | `make gds` | `taree.gds`, the four SRAM macro cells empty (black boxes for the SRAMs' own layout) |
| netlist | `make netlist` | `taree.v` |
| parasitics | `make spef` | `taree_ss.spef`, `taree_ff.spef` |
| timing reports, both modes at SS and FF | `make timing` | `timing_MODE_CORNER_summary.rpt`, `timing_MODE_CORNER_paths.rpt` |
| static IR drop | `make ir` | `ir_VDD.rpt`, `ir_VSS.rpt` on the workload's switching activity (`make activity`, a simulation of the final netlist), and `ir_default_VDD.rpt`, `ir_default_VSS.rpt` at the default activity |
| abstract | `make lef` | `taree.lef` (data pins on the west and east edges, clocks, resets, ring and scan on the south edge, supply pins on M9, obstructions on M1 to M8) |
| timing models | `make lib` | `taree_ss.lib`, `taree_ff.lib` |
| constraints | `make sdc` | `taree_func.sdc`, `taree_shift.sdc` |

The memory map is doc/memory_map.rst, checked against the RTL by `make
memory-map-check`.

## Building and testing

You need the installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11, rumur for the protocol
models, the ASAP7 platform under `$FLOW_HOME`, xvfb for `make picture`, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, every bench run at `RANKS_PER_CYCLE` = 1, the rate check, tests/loop_fault.sh and tests/share_fault.sh, beside the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs; with `RANKS_PER_CYCLE=1` it builds a run-time copy of the top at one rank a cycle |
| `make rate-check` | holds the cycle in which each of six pacing bench runs ends at R = 2 to the frozen RTL's figure in tests/rate_floors.txt, within 0.3% (`make rate-floors` regenerates the file, `RATE_RTL=` checks a copy of rtl/); tests/rate_faults.sh plants the two throughput-only faults that it must catch |
| `tests/loop_fault.sh` | builds two copies of rtl/ whose lane loop takes 3 cycles after a decoded trip and passes only if the `loop_two_cycles` assertion stops the latency run on both, with rtl/ passing that run |
| `tests/share_fault.sh` | builds a copy of rtl/ whose run counter takes the run digit's kind from the rank's symbol when it adds up a beat of a rank and a run digit, and passes only if the errors run fails on a block of case `errors_pairs`, with rtl/ passing that run |
| `scripts/probe_bench.sh 2` | runs the workload with a probe bound into the design and splits the lost symbol slots by cause, as doc/budgets.rst reports them |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
| `make gds`, `make views` | the GDS, and the hand-off views of doc/handoff.rst: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports and IR reports, each timing view in a session of its own corner |
| `make timing`, `make ir` | the timing reports of both modes at SS and FF, and the static IR reports of both rails at SS on the workload's activity and at the default activity, on the final database |
| `make activity` | simulates the final netlist in the workload run and writes its switching activity (SAIF) for the IR reports |
| `make ir-estimate IR_DB=...` | the flow's own static drop estimate on a placed or clock tree database, failing above 2% |
| `make memory-map-check` | loads table entries through the table port and reads each back from the macro model at the word and field that doc/memory_map.rst names |
| `make eco` | the timing ECO on the routed database: extraction, sizing on failing paths and against a 295 ps slew bound, buffers on the nets still over that bound, buffers in front of the clock gates whose enables miss setup, late port registers onto clock buffers of their own two levels up the tree, placement estimates of the wires of every signal net whose pins the ECO changed, hold repair in rounds (14 ps, 20 ps from the inputs) with those estimates renewed after each, routing in a session of its own, then a repair of the routed, extracted result that swaps cells of paths under 10 ps of setup to a faster threshold voltage and cells of paths under 8 ps of hold to a slower one, which keeps every wire; sizing is followed by the same faster swaps before the routing |
| `make fix` | the routed fix of what the ECO leaves: extraction of the ECO's database, capture buffers on the leaf nets of registers that miss setup (hold repair after them), a buffer at the centre of the loads of each net over its slew limit, and routing of the changed nets; the final stage reads its database (`FINAL_SOURCE=eco` skips it) |
| `make signoff` | rebuilds the block from the checkout to its GDS, runs `signoff run signoff/taree.toml` (output in `build/flow/signoff.log`, shown at the end) and beside it the views, then the scan shift simulation, the four-state reset simulation, the SLVT share, the clock report, the floorplan check and the logic check; it fails if any of them fails |
| `make check-floorplan` | holds a database to the floorplan and scan targets |
| `make check-logic` | holds a later database (`LOGIC_DB`, the final one by default) to the placed database's logic: only scan inputs, clock nets, buffers, sizes, equivalent pin swaps and clones may differ (tests/logic_faults.tcl plants three faults that it must catch) |
| `make clock-report` | clock latency at both corners, macro clock pins and skew |
| `scripts/report_timing.tcl` | the worst paths of one mode at both corners, on global routes where a database has no wires (`TIMING_DB`, `TIMING_SDC`) |
| `make picture` | a layout picture with a heat map |
| `make model` | the Murphi models of the speculation protocol (about 6 minutes, outside CI) |
| `make -C protocol faults` | eight faulted copies of the protocol models, each of which must fail on the replay store property that it names (about a minute) |
| `make memory-map` | regenerates doc/memory_map.rst from the macro LEF outlines |
| `python3 tests/gen_cases.py` | regenerates the test cases |

Each stage reruns when the content of its inputs or settings changes.
Detailed routing runs on gcells twice the global router's and peaked
at 21.1 GB at eight threads on run r16's global routes (run r17; 38.1 GB
on the global router's gcells), so leave it that much memory. A clean
`make signoff` of version 2.0 takes 4 hours 38 minutes at eight threads (run
r26); run r28 took 28 minutes through placement, 13 minutes for the
clock tree and 4 hours 13 minutes from global routing to the verdict,
with its detailed routes at 72.5 and 66.6 minutes and a peak of 25.0 GB.
In run r28 the sign-off command, with the views and the project checks
beside it, takes 54 minutes. `RANKS_PER_CYCLE` is set in
`rtl/taree.sv` and `flow/config.mk`.

The block is one flat level, so flat timing is the sign-off command's
own timing check. The project's own checks cover what the command does
not measure: the scan shift simulation through every chain
(scripts/scan_shift.sh), the four-state reset simulation with Icarus
(scripts/xreset.sh), the SLVT share (scripts/vt_share.tcl), starting
utilization, outline, pin sides, macro orientation and chains
(scripts/check_floorplan.tcl), clock latency and skew
(scripts/report_clock.tcl), and the logic of the final database against
the placed one (scripts/check_stage_logic.py), which stood in for
sign-off's RTL comparison while that failed (versions 1.1 and 2.0).

## Documents

The specification is in doc/ (start at doc/index.rst): the interface,
the specification with its units and speculation rules, the front end,
lanes and back end, the protocol models, the floorplan and clocking, the
budgets, the memory map and the design review table. Run records are in
runs/.

## RTL freeze

The RTL of version 2.0 was frozen as of commit 3fff9ec. After it, an RTL
change needs a reason from a report, a review or a failing test. Version
2.1 changes it once, at commit db03dff, for four faults that failing
bench cases show (Closed and open, above). The
last changes before freeze were the reviewed speculation change, the
list, run counter and packer changes for placed timing (run r21), and
the lanes' constant result bit (run r20). The die outline that the
frozen netlist yields at 50% starting utilization is 342.36 x 171.18 um
in version 2.0 and with the RTL of db03dff (341.82 x 170.91 um with
version 2.1's synthesis of version 2.0's RTL),
derived in doc/floorplan.rst (Outline). Version 1.1's RTL was frozen at
commit 1b791a1, with an outline of 332.64 x 166.32 um.
