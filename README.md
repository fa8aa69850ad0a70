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

![Final layout of run r16, signal layers over the 16 macros](runs/img/final_r16.png)

The picture is the final database of run r16 (runs/r16_release.rst),
the release run of version 1.1 at one rank a cycle, built by `make
signoff` from a clean checkout and routed clean after the timing ECO:
the four lanes stand along the north edge, lane 0 in the west, and the
back end lies under them. Version 2.0 has no released layout yet.

**Status: version 2.0 is in work. Its RTL is frozen and its layout is
routed in a trial, without its ECO or sign-off. The last released layout
is version 1.1 (commit 9885bb2, tag v1.1), at one rank a cycle. Neither
is signed off.**

Version 2.0 sets `RANKS_PER_CYCLE` to 2, the planned setting, and
changes the speculation after a design review of the change
(doc/design_review.rst): the scheduler guesses a group's start from a
running mean group length per code table, each lane's replay store holds
16 symbols, and the packer keeps a queue of 8 entries and spends up to
two a cycle (doc/budgets.rst). The locked workload run of the testbench
measures 1.8865 symbols a cycle, 1.51 G symbols/s at 800 MHz, against
the target of 1.8, and every bench run passes at R = 2 and at R = 1. The
RTL is frozen as of commit 3fff9ec, and run r22 places it at -9.9 ps at
SS and routes it in detail to 0 violations (24.3 GB, 60 minutes), with
-143.0 ps at SS on the global routes after repair (run r16: -126.8). No
ECO, final stage, views or sign-off of version 2.0 has been run.
Its release run, one `make signoff` from a clean checkout, is the next
step, so the layout rows of the table below still come from version
1.1's run r16, which ends SIGNOFF OPEN: 27 checks pass, and only the RTL
comparison fails, under its 'tool:' row in signoff/pending, with an own
check standing in.

## Targets and results

Bench figures come from version 2.0's frozen RTL (commit 3fff9ec and
later, R = 2), and the placement figures of 2.0 from run r22. The
layout figures come from version 1.1's run r16 at R = 1: `make signoff
THREADS=8 -j2 SIGNOFF_FLAGS=--record` on a clean clone of commit
9885bb2, in an empty build folder, through synthesis, placement, clock
tree, routing, the timing ECO, the final stage and the views, a full
`signoff run` (signoff 1.6d) and the project checks. Its figures are in
runs/signoff.csv and runs/r16_release.rst.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | +6.4 ps in sign-off (`u_lane_3.ahead_reg` to `u_lane_3.peek_window[7]_reg`), +264.8 at TT and +386.9 at FF | r16 | 9885bb2 | met |
| hold, both corners | 0 ps | +3.2 ps at FF in both modes (`u_lane_2.trip_long_reg` to `u_lane_2.content_first[8]_reg`), 0 endpoints miss; +15.0 at SS, +14.2 at TT. The ECO now repairs to 14 ps on placement estimates of every net it changes and repairs the routed result to 8 ps by threshold-voltage swaps: on r16's routed ECO database +8.1 ps at FF (run r19, not routed again) | r16, r19 | 9885bb2, ebe1e32 | met at 1.1 |
| ring clock | 10 ns | no ring-domain setup or hold miss in sign-off, both modes | r16 | 9885bb2 | met |
| sustained throughput, workload | 0.9 R symbols a cycle, 1.8 at R = 2 | 1.8865 (1.51 G symbols/s at 800 MHz); 0.9896 at R = 1 | bench, workload run | 3fff9ec | met on the bench; sign-off's goal check of 2.0 not yet run |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | 3fff9ec | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | 3fff9ec | met |
| cells | about 50,000 (limit file: planned 100,000, synthesis at most 1.5 times that) | R = 2: 97,547 after synthesis, 99,596 placed (r22); R = 1: 84,638 after synthesis, 96,148 in the final database (r16) | r22, r16 | 534576c, 9885bb2 | R = 2 as planned |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization of the frozen netlist | 2.0: die 342.36 x 171.18 um (58,605 um2, held to at most 58,606 as a goal in signoff/taree.toml), 49.96% at the start (r22); 1.1: die 332.64 x 166.32 um, 55.1% with macros at the end (r16) | r22, r16 | 534576c, 9885bb2 | 2.0 derived, not yet built |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, each from and to `clk` flops, the 100 `ring_clk` flops inside chain 3 between two lockup latches (floorplan and scan check of the final database); the scan shift simulation passes on every chain | r16 | 9885bb2 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (r10), sized to ICGx5 and cloned to 1,638 (634 and 1,004 clones again in r16) | r10, r16 | 428183d, 9885bb2 | met |
| clock tree | port skew 62.5 ps, clock slew 60 ps at TT | port skew 38.6 ps at SS, 26.4 at TT, 20.4 at FF (0 of 228 port registers over); clock slew 55.4 ps at TT at most (`limit_write_reg/CLK`, 0 of 15,571 pins over) | r16 | 9885bb2 | met |
| SLVT share | at most 28% of cells | 10.7% of 96,148 standard cells in the final database (LVT 26.9%, RVT 62.4%) | r16 | 9885bb2 | met |
| protocol models | pass | messages: 2.86 M states in 160 s, lane pipeline: 1.44 M states in 145 s, no error (`make model` at 2.0, rumur 2025.02.02 from the distribution's packages); the models hold no replay store | make model | fbeeac0 | met, without the replay store |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 at 2.0 (survivors: the four of version 1.1 that only add macro reads, stalls, lost cycles or a reset cycle, and two that only lower the rate, the scheduler's lane-table write and the packer's entry chain); 26 of 30, 19 of 20 at 1.1 | CI dry run, r16 sign-off | 7381799, 9885bb2 | met |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches at 2.0, no exclusion (99.7% at 1.1) | CI dry run, r16 sign-off | 7381799, 9885bb2 | met |
| routing | clean | 0 violations after the ECO's routing (51.2 min at 8 threads, 38.7 GB); 0 opens, 0 shorts in sign-off | r16 | 9885bb2 | met |
| static IR drop | 2% per rail | 1.59% on VDD and 1.18% on VSS in sign-off (r16). The hand-off report now reads the workload's activity as sign-off does: 1.57% and 1.26% on r16's final database, and 2.05% and 1.93% at the default activity, its second report; with the core straps brought up to the rows beside the macros, 1.17% and 1.26% on the workload and 1.82% and 1.73% at the default activity on a redrawn copy (run r18) | r16, r18 | 9885bb2, b101d31 | met in sign-off at 1.1; the grid change is not yet in a routed layout |
| power | reported | 97.52 mW at 1.25 ns on the workload's activity (sign-off, TT), 100% of 338,622 pins annotated from the simulation; 85.85 mW of it is the macros' Liberty figure, an estimate | r16 | 9885bb2 | reported |
| LVS | clean | 0 opens, 0 shorts, GDS and database agree; macros black boxes with their LEF pins (sign-off) | r16 | 9885bb2 | met |
| DRC | no class beyond a stock block's | passes: 0 judged markers, 44,762 in the rules that stock blocks break | r16 | 9885bb2 | met |
| slew | 320 ps at SS | 0 pins over, worst 314.2 ps at `_090522_/A`; every port meets a buffer | r16 | 9885bb2 | met |
| RTL against the final netlist | equal | sign-off's comparison fails (as in runs r11 to r15); it flips on the scan chain order alone (trials of run r13), so its row is a 'tool:' row; equiv (final against synthesis netlist) passes, and the own check `make check-logic` passes | r16 | 9885bb2 | open (tool) |
| gate-level simulation | every run passes | 20 of 20 on the synthesis and final netlists, with the sign-off time-outs doubled (`patience = 2`) | r16 | 9885bb2 | met |
| CI time | about 20 minutes | 23 minutes 38 seconds from a clean checkout of commit 7381799 with nothing beside it: synthesis 2.7 minutes, placement 17.1 (99,596 cells at R = 2, against 14.8 for 85,357 at R = 1 in run r16), then the early sign-off and the floorplan check one after the other, 3.4 minutes; side by side, as .ci/run now runs them, those two took 84 seconds on the same placed database, so about 21.5 minutes are expected | CI dry runs | 7381799 | over the aim by about 1.5 minutes |

Sign-off of run r16 passed lock, design, bench, coverage, mutants, size,
placement, structure, grid, equiv, crossings, parasitics, corners,
slack, constrained, exceptions, sdc, macros, clocks, electrical,
routing, DRC, LVS, gate-level simulation, power, IR drop and goals (27
checks); rtl is open under its 'tool:' row. The record check read N/A,
since the run wrote runs/signoff.csv.

## Closed and open

Closed for version 2.0: the move to two ranks a cycle, with its
throughput measured by the probe cause by cause (doc/budgets.rst), the
changed speculation and its design review with two new bench runs
(`replay_store`, `long_body`), the RTL freeze (3fff9ec) with placement
within 1% of the period (r22) and the outline derived from it, the
bench at R = 1 in CI, the hand-off IR report on the workload's activity
(r18), the cause of the routing's memory and its fix in the routing
stage (r17: 21.1 GB where run r16 took 38.1; 24.3 GB for 2.0 in r22), the hold margin of the ECO
with a repair of the routed result (r19), and a fix of the design's side
of the RTL comparison (r20).

Closed at version 1.1 and unchanged since, unless listed below: the
specification and interface, the reference model and the generated
cases, the protocol models, the testbench, mutants and coverage at their
bars, the floorplan, the power grid, eight scan chains with lockup
latches and their shift simulation, port buffers, port skew and clock
slew, slew, setup and hold at every corner in both modes, DRC, LVS,
detailed routing to zero violations, gate-level simulation, static IR
drop, power, the timing ECO, and the hand-off scripts and documents.

Open, each with its figure in signoff/pending where sign-off judges it:

- Version 2.0's layout. Run r22 built it to detailed routes with 0
  violations, but no ECO, views or sign-off of 2.0 has been run, so its
  timing, hold, DRC, LVS, IR drop, power and the throughput goal in
  sign-off are not measured. The changes made
  since version 1.1 to the power grid (r18), the detailed routing (r17),
  the ECO (r19) and the scan stage (r22) have been tried on copies of
  run r16's databases or up to placement only.
- The RTL comparison (tool): sign-off's comparison fails on run r16's
  final database, and run r20 found that its verdict turns on a full
  change of scan chain order together with the lanes' constant result
  bit. With that bit written as a constant (commit 3fff9ec) it passes on
  run r16's final database, 7 of 7 items. The next full run decides the
  row. Until then `make check-logic` stands in, and the block is not
  signed off.
- Hold margin at FF was +3.2 ps in run r16. Run r19 found that the
  ECO's estimate missed 43.6 ps on one net and set the repair's margin
  and a repair of the routed result, which read +8.1 ps on run r16's
  routed ECO database; the routed result of 2.0 will tell.
- The hand-off IR report at the default activity read 2.05% on VDD for
  version 1.1 (1.82% with the new grid, on a copy). The workload's
  figure, which sign-off judges, is 1.57%.
- The two throughput-only mutants (the scheduler's lane-table write and
  the packer's entry chain) still survive sign-off's mutant check, since
  the output stays exact. The project's rate check (`make rate-check`,
  in CI) fails on both, with the workload 1.21% and 2.76% slower
  (doc/front_end.rst, Verification).
- The cycle model predicts 1.888 symbols a cycle for 2.0 and the RTL
  measures 1.8865 (0.07% lower). The earlier 0.9% gap came from four
  points where the model departed from the RTL (budgets, Gap to the
  RTL). A confirmation still falls a cycle apart in about 40% of the
  groups, untraced.
- The views' shift session change (commit c4e1301) has not yet been run
  in a full `make views`.
- CI took 23 minutes 38 seconds at R = 2 (commit 7381799), 17.1 of them
  in placement; with its last two checks side by side about 21.5 minutes
  are expected, still over the 20-minute aim. The dry run of the landing
  commit has not been timed.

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
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, every bench run at `RANKS_PER_CYCLE` = 1 and the rate check, beside the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs; with `RANKS_PER_CYCLE=1` it builds a run-time copy of the top at one rank a cycle |
| `make rate-check` | holds the cycle in which each of six pacing bench runs ends at R = 2 to the frozen RTL's figure in tests/rate_floors.txt, within 0.3% (`make rate-floors` regenerates the file, `RATE_RTL=` checks a copy of rtl/); tests/rate_faults.sh plants the two throughput-only faults that it must catch |
| `scripts/probe_bench.sh 2` | runs the workload with a probe bound into the design and splits the lost symbol slots by cause, as doc/budgets.rst reports them |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
| `make gds`, `make views` | the GDS, and the hand-off views of doc/handoff.rst: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports and IR reports, each timing view in a session of its own corner |
| `make timing`, `make ir` | the timing reports of both modes at SS and FF, and the static IR reports of both rails at SS on the workload's activity and at the default activity, on the final database |
| `make activity` | simulates the final netlist in the workload run and writes its switching activity (SAIF) for the IR reports |
| `make ir-estimate IR_DB=...` | the flow's own static drop estimate on a placed or clock tree database, failing above 2% |
| `make memory-map-check` | loads table entries through the table port and reads each back from the macro model at the word and field that doc/memory_map.rst names |
| `make eco` | the timing ECO on the routed database: extraction, sizing on failing paths and against a 295 ps slew bound, buffers on the nets still over that bound, buffers in front of the clock gates whose enables miss setup, late port registers onto clock buffers of their own two levels up the tree, placement estimates of the wires of every signal net whose pins the ECO changed, hold repair in rounds (14 ps, 20 ps from the inputs) with those estimates renewed after each, routing in a session of its own, then a repair of the routed, extracted result that swaps cells of paths under 8 ps of hold to a slower threshold voltage, which keeps every wire |
| `make signoff` | rebuilds the block from the checkout to GDS and views, runs `signoff run signoff/taree.toml`, then the scan shift simulation, the four-state reset simulation, the SLVT share, the clock report, the floorplan check and the logic check |
| `make check-floorplan` | holds a database to the floorplan and scan targets |
| `make check-logic` | holds a later database (`LOGIC_DB`, the final one by default) to the placed database's logic: only scan inputs, clock nets, buffers, sizes, equivalent pin swaps and clones may differ; it stands in for sign-off's RTL comparison (tests/logic_faults.tcl plants three faults that it must catch) |
| `make clock-report` | clock latency at both corners, macro clock pins and skew |
| `scripts/report_timing.tcl` | the worst paths of one mode at both corners, on global routes where a database has no wires (`TIMING_DB`, `TIMING_SDC`) |
| `make picture` | a layout picture with a heat map |
| `make model` | the Murphi models of the speculation protocol (about 6 minutes, outside CI) |
| `make memory-map` | regenerates doc/memory_map.rst from the macro LEF outlines |
| `python3 tests/gen_cases.py` | regenerates the test cases |

Each stage reruns when the content of its inputs or settings changes.
Detailed routing runs on gcells twice the global router's and peaked
at 21.1 GB at eight threads on run r16's global routes (run r17; 38.1 GB
on the global router's gcells), so leave it that much memory. `make signoff` on a routed database took
about 45 minutes for version 1.1 (sign-off 33 at 12 jobs); the activity
simulation of the hand-off IR reports adds about 17 (run r18). `RANKS_PER_CYCLE` is set in
`rtl/taree.sv` and `flow/config.mk`.

The block is one flat level, so flat timing is the sign-off command's
own timing check. The project's own checks cover what the command does
not measure: the scan shift simulation through every chain
(scripts/scan_shift.sh), the four-state reset simulation with Icarus
(scripts/xreset.sh), the SLVT share (scripts/vt_share.tcl), starting
utilization, outline, pin sides, macro orientation and chains
(scripts/check_floorplan.tcl), clock latency and skew
(scripts/report_clock.tcl), and, in place of sign-off's RTL comparison
while its row is a 'tool:' row, the logic of the final database against
the placed one (scripts/check_stage_logic.py).

## Documents

The specification is in doc/ (start at doc/index.rst): the interface,
the specification with its units and speculation rules, the front end,
lanes and back end, the protocol models, the floorplan and clocking, the
budgets, the memory map and the design review table. Run records are in
runs/.

## RTL freeze

The RTL of version 2.0 is frozen as of commit 3fff9ec. After it, an RTL
change needs a reason from a report, a review or a failing test. The
last changes before freeze were the reviewed speculation change, the
list, run counter and packer changes for placed timing (run r21), and
the lanes' constant result bit (run r20). The die outline that the
frozen netlist yields at 50% starting utilization is 342.36 x 171.18 um,
derived in doc/floorplan.rst (Outline). Version 1.1's RTL was frozen at
commit 1b791a1, with an outline of 332.64 x 166.32 um.
