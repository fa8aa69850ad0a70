# Taree decoder

Taree is the entropy and move-to-front decoder of a bzip2 decompression
engine, one flat block (`taree`) on ASAP7 at 800 MHz. Compressed block
bodies arrive from the west on a 64-bit valid/ready port, four decode
lanes resolve the Huffman symbols of successive 50-symbol groups from
speculated start positions, a merge puts the symbols back in group
order, and the run counter, the move-to-front list and the packer turn
them into the bytes that leave east, up to eight a cycle. The header
unit loads the code tables and streams the group selectors on a second
64-bit port, and a byte-wide register ring carries configuration and
status. Each lane owns a window buffer, a result buffer and two table
banks, 16 SRAM macros in all.

![Final layout of run r16, signal layers over the 16 macros](runs/img/final_r16.png)

The picture is the final database of run r16 (runs/r16_release.rst),
the release run of version 1.1, built by `make signoff` from a clean
checkout and routed clean after the timing ECO: the four lanes stand
along the north edge, lane 0 in the west, and the back end lies under
them.

**Status: version 1.1 is commit 9885bb2, and it is not signed off.**
Its release run r16 (one `make signoff` from a clean checkout, in an
empty build folder) ends SIGNOFF OPEN: 27 checks pass, among them
slack, clocks, electrical, DRC, LVS, routing, IR drop and power, and
only the RTL comparison fails, under its 'tool:' row in signoff/pending,
with an own check standing in. Every project check of `make signoff`
passes (scan shift, four-state reset, SLVT share, clock report,
floorplan and scan check, logic check). Version 1.1 carries the tag
v1.1; version 1.0 (commit d6aba6c, tag v1.0, run r15) missed hold by
3.0 ps. Commits after 9885bb2 change documents, run records and the shift
reports of the views (flow/views.tcl), not the layout.

## Targets and results

The RTL is frozen at commit 1b791a1. Bench figures come from the frozen
RTL. The layout figures come from run r16: `make signoff THREADS=8 -j2
SIGNOFF_FLAGS=--record` on a clean clone of commit 9885bb2, in an empty
build folder, through synthesis, placement, clock tree, routing, the
timing ECO, the final stage and the views, a full `signoff run`
(signoff 1.6d) and the project checks. Its figures are in
runs/signoff.csv and runs/r16_release.rst.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | +6.4 ps in sign-off (`u_lane_3.ahead_reg` to `u_lane_3.peek_window[7]_reg`), +264.8 at TT and +386.9 at FF | r16 | 9885bb2 | met |
| hold, both corners | 0 ps | +3.2 ps at FF in both modes (`u_lane_2.trip_long_reg` to `u_lane_2.content_first[8]_reg`), 0 endpoints miss; +15.0 at SS, +14.2 at TT | r16 | 9885bb2 | met |
| ring clock | 10 ns | no ring-domain setup or hold miss in sign-off, both modes | r16 | 9885bb2 | met |
| sustained throughput, workload | 0.9 symbols a cycle at R = 1 | 0.982 | bench, workload run | 1b791a1 | met, the goal passes in sign-off |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | 1b791a1 | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | 1b791a1 | met |
| cells | about 50,000 (limit file: planned 100,000) | 84,638 after synthesis, 96,148 placed cells in the final database | r16 | 9885bb2 | R = 1, set by the trial counts of r01 |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization, at most 55,326 um2 | die 332.64 x 166.32 um (55,325 um2 in sign-off), 50.0% at the start, 55.1% with macros at the end | r16 | 9885bb2 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, each from and to `clk` flops, the 100 `ring_clk` flops inside chain 3 between two lockup latches (floorplan and scan check of the final database); the scan shift simulation passes on every chain | r16 | 9885bb2 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (r10), sized to ICGx5 and cloned to 1,638 (634 and 1,004 clones again in r16) | r10, r16 | 428183d, 9885bb2 | met |
| clock tree | port skew 62.5 ps, clock slew 60 ps at TT | port skew 38.6 ps at SS, 26.4 at TT, 20.4 at FF (0 of 228 port registers over); clock slew 55.4 ps at TT at most (`limit_write_reg/CLK`, 0 of 15,571 pins over) | r16 | 9885bb2 | met |
| SLVT share | at most 28% of cells | 10.7% of 96,148 standard cells in the final database (LVT 26.9%, RVT 62.4%) | r16 | 9885bb2 | met |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | 1b791a1 | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | r16 sign-off | 9885bb2 | met |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches, no exclusion | r16 sign-off | 9885bb2 | met |
| routing | clean | 0 violations after the ECO's routing (51.2 min at 8 threads, 38.7 GB); 0 opens, 0 shorts in sign-off | r16 | 9885bb2 | met |
| static IR drop | 2% per rail | 1.59% on VDD and 1.18% on VSS in sign-off; the views' own analysis reads 2.05% on VDD at the default activity at SS | r16 | 9885bb2 | met in sign-off |
| power | reported | 97.52 mW at 1.25 ns on the workload's activity (sign-off, TT), 100% of 338,622 pins annotated from the simulation; 85.85 mW of it is the macros' Liberty figure, an estimate | r16 | 9885bb2 | reported |
| LVS | clean | 0 opens, 0 shorts, GDS and database agree; macros black boxes with their LEF pins (sign-off) | r16 | 9885bb2 | met |
| DRC | no class beyond a stock block's | passes: 0 judged markers, 44,762 in the rules that stock blocks break | r16 | 9885bb2 | met |
| slew | 320 ps at SS | 0 pins over, worst 314.2 ps at `_090522_/A`; every port meets a buffer | r16 | 9885bb2 | met |
| RTL against the final netlist | equal | sign-off's comparison fails (as in runs r11 to r15); it flips on the scan chain order alone (trials of run r13), so its row is a 'tool:' row; equiv (final against synthesis netlist) passes, and the own check `make check-logic` passes | r16 | 9885bb2 | open (tool) |
| gate-level simulation | every run passes | 20 of 20 on the synthesis and final netlists, with the sign-off time-outs doubled (`patience = 2`) | r16 | 9885bb2 | met |
| CI time | about 20 minutes | 18 minutes 52 seconds from a clean checkout of commit e579e11 with nothing beside it; 21 minutes 54 seconds for commit 9885bb2 with run r16's sign-off running beside it; the flow through placement is most of it, and global placement (timing- and routability-driven, with three global routings) 13.4 of its 14.8 minutes in run r16 | CI dry runs | e579e11, 9885bb2 | met |

Sign-off of run r16 passed lock, design, bench, coverage, mutants, size,
placement, structure, grid, equiv, crossings, parasitics, corners,
slack, constrained, exceptions, sdc, macros, clocks, electrical,
routing, DRC, LVS, gate-level simulation, power, IR drop and goals (27
checks); rtl is open under its 'tool:' row. The record check read N/A,
since the run wrote runs/signoff.csv.

## Closed and open

Closed: the specification and interface, the reference model and the
generated cases, the protocol models, the RTL of every unit at full size
with all 16 macros, the testbench, mutants and coverage at their bars in
CI (18 minutes 52 seconds), the cell counts and the choice of R, the floorplan, the power grid
(sign-off drop 1.59% and 1.18%), eight scan chains from and to `clk`
flops with lockup latches and their shift simulation, port buffers on
every port, port skew and clock slew, slew, setup and hold at every
corner in both modes, DRC (the SRAM macro cells are left empty in the
GDS, as black boxes), LVS, RTL freeze, the hand-off scripts and
documents, detailed routing to zero violations, gate-level simulation,
static IR drop, power, and the timing ECO from extraction to a routed
database (sizing, slew buffers, gate skew, port taps on clock buffers of
their own, hold repair on estimated wires for the nets that the ECO
made).

Open, each with its figure in signoff/pending where sign-off judges it:

- The RTL comparison (tool): sign-off's comparison of the final netlist
  with the RTL fails, and its verdict flips when only the order of the
  scan chains changes (which net feeds each SI pin, read by no register
  while `scan_en` is 0): restoring the placement's order on chains 0 to
  3 alone, or 4 to 7 alone, makes it pass. It failed again on run r15's
  database and in run r16 with the same signoff version (1.6d). The own
  check `make check-logic` (scripts/check_stage_logic.py) stands in:
  every stage after placement keeps the placed database's logic but scan
  inputs, clock nets, buffers, sizes and clones, and the placed database
  passes the comparison (trial r12). It passes on run r16 and fails on
  three planted faults (runs/r13_closure.rst). So the block is not
  signed off: sign-off ends SIGNOFF OPEN, not SIGNOFF PASS.
- Hold margin at FF is thin: +3.2 ps in run r16 on one path, which left
  the ECO's repair at +12.0 ps or more and lost about 9 ps in the ECO's
  routing of every net. A top that reads the block's views should allow
  for it (doc/integration.rst).
- The views' own static IR analysis (flow/ir.tcl, default activity at
  SS, about 56 mW in the standard cells) reads 2.05% on VDD in run r16
  (2.06% in run r15), over the 2% that sign-off judges at 1.59% on the
  workload's activity (about 12 mW in the standard cells); both are
  worst at the same spot by the clock leaf buffer `clkbuf_leaf_45_clk`
  (runs/r16_release.rst).
- The views' shift session of run r16 left the registers behind the
  clock gates untimed (scan_en held at 1 at the port holds each gate's SE
  at 1, and OpenSTA then passes no clock edge) and read 10.3 ps of hold
  at FF where sign-off reads 3.2 ps. flow/views.tcl now holds scan_en on
  the scan flops' SE pins in that session and reads 3.2 ps on run r16's
  final database; a full `make views` of that commit has not been run,
  only its two shift sessions (runs/r16_release.rst).
- The ECO's routing of only the changed nets around the old wires does
  not converge (1.6 million markers in its first iteration, in runs r09
  and r10), so the ECO routes every net again from its guides (51.2
  minutes at 8 threads in run r16).
- Detailed routing peaks at 38 to 39 GB at eight threads, so nothing
  large can run beside it; the memory grows through the first iteration
  (3 GB after pin access, 34 GB at its end in run r15); the cause was
  not traced.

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
| static IR drop | `make ir` | `ir_VDD.rpt`, `ir_VSS.rpt` |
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
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff` beside the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check (about 19 minutes alone on this machine) |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
| `make gds`, `make views` | the GDS, and the hand-off views of doc/handoff.rst: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports and IR reports, each timing view in a session of its own corner |
| `make timing`, `make ir` | the timing reports of both modes at SS and FF, and the static IR reports of both rails at SS, on the final database |
| `make ir-estimate IR_DB=...` | the flow's own static drop estimate on a placed or clock tree database, failing above 2% |
| `make memory-map-check` | loads table entries through the table port and reads each back from the macro model at the word and field that doc/memory_map.rst names |
| `make eco` | the timing ECO on the routed database: extraction, sizing on failing paths and against a 295 ps slew bound, buffers on the nets still over that bound, buffers in front of the clock gates whose enables miss setup, late port registers onto clock buffers of their own two levels up the tree, placement estimates of the wires of the nets that the ECO made (and of old nets whose loads all went to new cells), hold repair in rounds (12 ps, 20 ps from the inputs) with those estimates renewed after each, and routing in a session of its own |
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
Detailed routing peaks at about 38 GB at eight threads, so run nothing
else large beside it (a second large session beside it ran the machine
out of memory in run r09). `make signoff` on a routed database takes
about 45 minutes (sign-off 33 at 12 jobs). `RANKS_PER_CYCLE` is set in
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

The RTL is frozen at commit 1b791a1. After it, an RTL change needs a
reason from a report, a review or a failing test. The last changes
before freeze were the lane's result buffer write enable, taken from the
retire stage for timing, and the tests for the mutant survivors. The die
outline that the frozen netlist yields at 50% starting utilization is
332.64 x 166.32 um, derived in doc/floorplan.rst (Outline).
