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

![Final layout of run r27, signal layers over the 16 macros](runs/img/final_r27.png)

The picture is the final database of run r27 (runs/r27_release.rst),
the release attempt of version 2.1 at two ranks a cycle, built by `make
signoff` from clean checkouts of commits f3da818 and 0699960 and routed
clean after the timing ECO and the routed fix: the four lanes stand
along the north edge, lane 0 in the west, and the back end lies under
them.

**Status: version 2.1 (commit 0699960) is not released. Its release
run r27 ends SIGNOFF FAIL: 27 checks pass, the RTL comparison among
them for the first time, with signoff/pending empty, and one check
fails: clocks, on one clock pin's slew at TT (`limit_write_reg/CLK`,
73.3 ps against 60). Every project check passes. The block is therefore
not signed off. Version 2.0 (commit 041db18, tag v2.0, run r26, SIGNOFF
OPEN with only the RTL comparison open) stays the released version, and
version 1.1 (commit 9885bb2, tag v1.1, one rank a cycle) stays released
as it was; neither is signed off.**

Version 2.0 sets `RANKS_PER_CYCLE` to 2, the planned setting, and
changes the speculation after a design review of the change
(doc/design_review.rst): the scheduler guesses a group's start from a
running mean group length per code table, each lane's replay store holds
16 symbols, and the packer keeps a queue of 8 entries and spends up to
two a cycle (doc/budgets.rst). Version 2.1 mends four faults of the
lanes and the back end found in simulation (commit db03dff, each with a
bench case that fails on the earlier RTL), and changes the synthesis
script, the clock tree and fix stages and the bench. On the RTL of
db03dff the locked workload run measures 1.8867 symbols a cycle, 1.51 G
symbols/s at 800 MHz, against the target of 1.8, and every bench run
passes at R = 2 and at R = 1.

## Targets and results

Bench figures come from version 2.0's frozen RTL (commit 3fff9ec and
later, R = 2). The layout figures come from run r27: `make signoff
THREADS=8 -j2 SIGNOFF_FLAGS=--record` on a clean clone of commit
f3da818, in an empty build folder, through synthesis, placement, clock
tree, routing and the timing ECO; it stopped in the fix stage's routing,
and the same command on a clean clone of commit 0699960, in the same
build folder, resumed from the fix stage through the final stage, the
views, a full `signoff run` (signoff 1.6d) and the project checks. Its
figures are in runs/signoff.csv and runs/r27_release.rst. Version 2.0's
figures (run r26, commit 041db18) are named where they compare.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | +10.9 ps in sign-off (`u_lane_0.u_result.u_macro/rdata_out[32]` to `u_lane_0.end_position[15]_reg`); +228.7 at TT and +320.7 at FF, after the routed fix's 9 capture buffers; version 2.0: +9.7 ps (r26) | r27 | 0699960 | met |
| hold, both corners | 0 ps | +7.2 ps at FF in both modes (`u_lane_0.resume_error[2]_reg` to `u_lane_0.group_error[2]_reg`), +9.3 at TT, +13.5 at SS; version 2.0 kept 8.1 (r26) | r27 | 0699960 | met |
| ring clock | 10 ns | no ring-domain setup or hold miss in sign-off, both modes | r27 | 0699960 | met |
| sustained throughput, workload | 0.9 R symbols a cycle, 1.8 at R = 2 | 1.8867 (1.51 G symbols/s at 800 MHz) in the bench; 0.9896 at R = 1; 1.8865 on version 2.0's RTL (r26, r27) | bench | db03dff | met |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | db03dff | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by the RTL assertion `loop_two_cycles`, which names each stall by its cause; tests/loop_fault.sh (in CI) shows it failing on two copies whose loop takes 3 cycles | bench | b591de5 | met |
| cells | about 50,000 (limit file: planned 100,000, synthesis at most 1.5 times that) | R = 2: 96,801 after synthesis (97,547 in 2.0), 112,700 standard cells in the final database; R = 1: 84,638 after synthesis (r16) | r27, r16 | 0699960, 9885bb2 | R = 2 as planned |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization of the frozen netlist | die 341.82 x 170.91 um (58,420 um2, goal at most 58,606 passes in sign-off), derived from 2.1's cell area; 2.0's was 342.36 x 171.18 um; cell area 15,557 um2 at the end | r27 | 0699960 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 2,115 to 2,116 flops (16,924 scan flops), each from and to `clk` flops, the `ring_clk` flops inside chain 3 between two lockup latches; the scan shift simulation passes on every chain, and the floorplan and scan check passes | r27 | 0699960 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (r10); 668 gates sized to ICGx5 and cloned with 887 more in r27 | r10, r27 | 428183d, 0699960 | met |
| clock tree | port skew 62.5 ps, clock slew 60 ps at TT | port skew 54.4 ps at SS and 41.4 at TT (0 of 232 port registers over); clock slew 73.3 ps at TT at `limit_write_reg/CLK`, 1 of 16,926 pins over 60 (46.1 ps there in r26) | r27 | 0699960 | **missed: clock slew** |
| SLVT share | at most 28% of cells | 8.7% of 112,700 standard cells in the final database (LVT 25.9%, RVT 65.5%) | r27 | 0699960 | met |
| protocol models | pass | messages: 3.26 M states in 183 s, lane pipeline: 606,058 states in 157 s, no error, both with the lanes' replay store, scaled down to 1 and 2 symbols (`make model`, 5 minutes 53 seconds at two threads, rumur 2025.02.02); each of eight faulted copies fails on the property that it names (`make -C protocol faults`) | make model | be7ebb3 | met, scaled down |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 in sign-off; the two survivors that only lower the rate (the scheduler's lane-table write and the packer's entry chain) are caught by the project's rate check | r27 | 0699960 | met |
| coverage | 90% of lines and branches | 100% of 1,570 lines, 722 of 723 branches (99.9%), no exclusion | r27 | 0699960 | met |
| routing | clean | 0 violations after detailed routing (64.0 min, 24.1 GB peak), the ECO's routing of every net (68.6 min, 24.8 GB) and the fix stage's routing of 34 nets (16.9 min, 24.9 GB, second attempt); 0 opens, 0 shorts in sign-off | r27 | 0699960 | met |
| static IR drop | 2% per rail | 1.16% on VDD and 1.33% on VSS in sign-off; hand-off reports 1.31% and 1.33% on the workload's activity, 1.83% and 1.95% at the default activity (views of r27; 2.0 read 1.42% and 1.48% there) | r27 | 0699960 | met, narrower |
| power | reported | 102.2 mW at 1.25 ns on the workload's activity (sign-off, TT), 100% of 398,396 pins annotated; leakage 2.2 mW; the macros' part is their Liberty figure, an estimate | r27 | 0699960 | reported |
| LVS | clean | 0 opens of 114,395 nets, 0 shorts, GDS and database agree; macros black boxes with their LEF pins (sign-off) | r27 | 0699960 | met |
| DRC | no class beyond a stock block's | passes: 0 judged markers, 47,095 in the rules that stock blocks break (126 of 630 windows) | r27 | 0699960 | met |
| slew | 320 ps at SS | 0 pins over at any corner, worst 308.9 ps at SS (`_143674_/B`) | r27 | 0699960 | met |
| RTL against the final netlist | equal | sign-off's comparison passes (7 of 7 items; 16 of 53,343 compare points rest on 20,000 random cycles), also alone on the placed and clock tree databases; equiv passes, and `make check-logic` passes (77,559 logic instances of the placed database, 887 clock gate clones) | r27 | 0699960 | met |
| gate-level simulation | every run passes | 24 of 24 on the synthesis and final netlists (12 runs, each from three random starts and all ones), with the sign-off time-outs doubled (`patience = 2`) | r27 | 0699960 | met |
| CI time | about 20 minutes | 23 minutes 45 seconds in a dry run of 686b390 (version 2.1, empty HOME, on a machine otherwise idle); 22 minutes 2 seconds in a dry run of e2dd951 and 24 minutes 54 seconds in CI's own run of e66e63d (version 2.0); placement at R = 2 (global placement alone 14 to 16 minutes) is most of it | CI, dry run | 686b390, e66e63d | 2 to 5 minutes over the aim |

Sign-off of run r27 passed lock, design, bench, size, structure, coverage, crossings, equiv, rtl, grid, LVS, placement, electrical, parasitics, slack, corners, exceptions, constrained, sdc, power, DRC, macros, mutants, routing, IR drop, gate-level simulation and goals (27 checks), and failed clocks: `slew/func/TT` and `slew/shift/TT` read 73.3 ps at `limit_write_reg/CLK` against 60, 1 of 16,926 clock pins over. SIGNOFF FAIL. frozen, antenna, rebuilt, levels, faults and record had nothing to judge (the record check N/A, since the run wrote runs/signoff.csv). Every project check of `make signoff` passed; it ended with exit status 2, from the verdict.

## Closed and open

Closed for version 2.1: sign-off's RTL comparison, at its cause in
synthesis. Yosys's memory passes had widened the packer's queue and the
run counter's stage registers into words of four and two entries, so
the netlist's registers carried other names and bits than the RTL's;
synthesis now maps every register array word by word before those
passes (runs/r27_release.rst), and the comparison passes on the placed,
clock tree and final databases with signoff/pending empty. The clock
tree stage skews the gates whose enables still miss, as the timing ECO
does (doc/floorplan.rst, Clock tree). The bench has a case for a replay
behind a replayed group (`replay_behind`, in the `late_guess` run), and
the merge probe counts the sequence in every run (doc/protocol.rst).
In run r27 setup (+10.9 ps at SS), hold (+7.2 ps at FF), slew, port
skew, routing, DRC, LVS, IR drop, power, gate-level simulation, mutants,
coverage and the throughput goal pass in sign-off.

Closed for version 2.0 and unchanged since, unless listed below: the
move to two ranks a cycle, with its throughput measured by the probe
cause by cause and the cycle model's gap to the RTL traced
(doc/budgets.rst), the changed speculation and its design review with
its bench runs, the RTL freeze (3fff9ec) and the outline derived from
it, the bench at R = 1 and the rate check in CI, and the protocol models
with the lanes' replay store. Closed at version 1.1 and unchanged since:
the specification and interface, the reference model and the generated
cases, the testbench, the floorplan, the power grid, eight scan chains
with lockup latches and their shift simulation, port buffers, and the
hand-off scripts and documents.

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
- Clock slew (fails sign-off): in run r27 `limit_write_reg` hangs on
  the level-4 clock net `clknet_4_15__leaf_clk_regs` with ten leaf
  buffers and an inverter load, while it sits about 86 um from the net's
  `BUFx12` driver (at 232.3, 139.9 um against 248.6, 70.2 um); its clock
  pin reads 73.3 ps of slew at TT against 60. It was the worst clock pin
  in run r26 too, at 46.1 ps. It stays where the tree builder put it,
  and no later stage of the flow checks clock slew. A fix needs the register on a leaf
  buffer near it, or a buffer of its own, before the ECO, and a new run.
- Margins narrowed in run r27 against r26: port skew at SS 54.4 ps
  (31.7), the default-activity IR drop on VSS 1.95% (1.48%), hold at FF
  7.2 ps (8.1). All pass.
- The fix stage's routing stopped once on a pin without an access
  point; it now routes in attempts, and the second attempt of run r27
  routed clean. Run r27 therefore resumed from the fix stage in the
  build folder of its first part, and no run of 0699960 from an empty
  build folder was made.
- The die is derived from the netlist's cell area, so version 2.1's
  outline (341.82 x 170.91 um) is 0.32% smaller than 2.0's, not kept
  as it was.
- CI time: a dry run of 686b390 passed in 23 minutes 45 seconds, and
  CI's own run of e66e63d took 24 minutes 54 seconds, 2 to 5 minutes over
  the aim of 20. Placement at R = 2 is most of it, and CI
  runs the release flow's own placement, so it was not shortened.
- The RTL comparison leaves 16 of 53,343 compare points undecided (each
  lane's `resume_error[2]`, `resume_error[4]`, `scan_base[0]` and
  `scan_next[0]`); they rest on its 20,000 random cycles, as sign-off's
  note says.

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
| `tests/loop_fault.sh` | builds two copies of rtl/ whose lane loop takes 3 cycles after a decoded trip and passes only if the `loop_two_cycles` assertion stops the latency run on both, with rtl/ passing that run |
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
r26); run r27 took 3 hours 47 minutes to the fix stage's routing and
1 hour 24 minutes from the fix stage to its end. In run r26 the sign-off command, with the views and the project
checks beside it, takes 46 minutes. `RANKS_PER_CYCLE` is set in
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

The RTL of version 2.0 is frozen as of commit 3fff9ec. After it, an RTL
change needs a reason from a report, a review or a failing test. The
last changes before freeze were the reviewed speculation change, the
list, run counter and packer changes for placed timing (run r21), and
the lanes' constant result bit (run r20). The die outline that the
frozen netlist yields at 50% starting utilization is 342.36 x 171.18 um
in version 2.0 and 341.82 x 170.91 um with version 2.1's synthesis,
derived in doc/floorplan.rst (Outline). Version 1.1's RTL was frozen at
commit 1b791a1, with an outline of 332.64 x 166.32 um.
