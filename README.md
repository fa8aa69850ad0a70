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

![Final layout of run r11, signal layers over the 16 macros](runs/img/final_r11.png)

The picture is the final database of run r11 (runs/r11_eco_sizing.rst),
routed clean, after the timing ECO: the four lanes stand along the north
edge, lane 0 in the west, and the back end lies under them.

## Targets and results

The RTL is frozen at commit 1b791a1. Bench figures come from the frozen
RTL. The layout figures come from run r11: the routed database of run
r10 (flow of commit 428183d, built on an empty build folder), taken
through the timing ECO, the final stage, the views and a full `signoff
run` (signoff 1.6d) with the flow and configuration of commit bdf6e6f.
Its figures are in runs/signoff.csv. The block is not signed off:
sign-off of run r11 ends SIGNOFF OPEN, with every miss under a row of
signoff/pending.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | +9.4 ps in sign-off, every mode and corner met (`u_lane_3.ahead_reg` to `u_lane_3.peek_window[8]_reg`) | r11 | bdf6e6f | met |
| hold, both corners | 0 ps | -1.7 ps at SS and -2.5 ps at FF in sign-off, 1 endpoint (`scan_in[1]` to `active_list[1249]_reg/SI`) | r11 | bdf6e6f | open |
| ring clock | 10 ns | no ring-domain setup or hold miss in sign-off, both modes | r11 | bdf6e6f | met |
| sustained throughput, workload | 0.9 symbols a cycle at R = 1 | 0.982 | bench, workload run | 1b791a1 | met, the goal passes in sign-off |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | 1b791a1 | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | 1b791a1 | met |
| cells | about 50,000 (limit file: planned 100,000) | 84,638 after synthesis, 95,876 standard cells in the final database | r11 | bdf6e6f | R = 1, set by the trial counts of r01 |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization, at most 55,326 um2 | die 332.64 x 166.32 um (55,325 um2 in sign-off), 50.0% | r11 | bdf6e6f | met |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, each from and to `clk` flops, the 100 `ring_clk` flops inside chain 3 between two lockup latches; the shift simulation passes on the final database | r11 | bdf6e6f | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates, sized to ICGx5 and cloned to 1,638 | r10 | 428183d | met |
| clock tree | port skew 62.5 ps, clock slew 60 ps at TT | port skew 72.8 ps at SS (`u_loader.port_valid_reg`, 2 of 228 port registers), passing at TT and FF; clock slew passes at TT | r11 | bdf6e6f | open |
| SLVT share | at most 28% of cells | 10.7% of 95,876 standard cells in the final database | r11 | bdf6e6f | met |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | 1b791a1 | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | CI | ed6de39 | met |
| coverage | 90% of lines and branches | 98.6% of lines, 99.7% of branches, no exclusion | CI | ed6de39 | met |
| routing | clean | 0 violations after the ECO's routing (five iterations, 50 min at 8 threads, 38.7 GB); 0 opens, 0 shorts in sign-off | r11 | bdf6e6f | met |
| static IR drop | 2% per rail | 1.24% on VDD and 1.19% on VSS in sign-off | r11 | bdf6e6f | met |
| power | reported | 97.47 mW at 1.25 ns on the workload's activity (sign-off, TT) | r11 | bdf6e6f | reported |
| LVS | clean | 0 opens, 0 shorts, GDS and database agree (sign-off) | r11 | bdf6e6f | met |
| DRC | no class beyond a stock block's | M4.S.2 (192) and M4.W.5 (26) in 116 sampled windows, at the macros' M4 pin edges | r11 | bdf6e6f | open |
| slew | 320 ps at SS | 15 pins over, worst 332.4 ps; `scan_in[7]` meets logic with no buffer | r11 | bdf6e6f | open |
| RTL against the final netlist | equal | 53 RTL registers without a partner and 2,886 not shown equal (out_count with a counterexample); the synthesis netlist against the final netlist passes; the synthesis, scan and placed databases pass against the RTL, the clock tree database fails, and passes without the stage's chain order by leaf clock net (trial r12) | r11, r12 | bdf6e6f, 8e4d14e | open: the chain order trips it, why is not known |
| gate-level simulation | every run passes | 20 of 20 on the synthesis and final netlists, with the sign-off time-outs doubled (`patience = 2`), since the workload run needs about 21 minutes | r11 | bdf6e6f | met |
| CI time | about 20 minutes | 18 minutes 11 seconds from a clean checkout | CI dry run | ed6de39 | met |

The flow at the head of the repository (commit 8e4d14e and later) has
changes that no routed run has been through yet, so none of the figures
above comes from it: the clock tree stage keeps the scan_in port
buffers, and the timing ECO moves late port registers up the tree,
keeps 8 ps more hold margin on paths from the inputs and sizes against a
295 ps slew bound. Trial r12 (runs/r12_trials.rst) ran them on run r10's
placement and run r11's routed database, and traced the failing RTL
comparison to the clock tree stage: the synthesis netlist and the scan
and placed databases pass it, the clock tree database fails it with run
r11's figures, and a clock tree stage without its chain order by leaf
clock net passes it (at the cost of 6,530 more hold buffers). Version 1.0 has not been released: its `make signoff`
from a clean checkout (about four hours) has not been run.

Sign-off of run r11 passed lock, design, bench, coverage, mutants, size,
placement, structure, grid, equiv, crossings, parasitics, corners,
constrained, exceptions, sdc, macros, routing, LVS, gate-level
simulation, power, IR drop and goals. It leaves hold (one scan input),
port skew, slew, DRC and the RTL comparison open, each under its row in
signoff/pending. Run r10 (runs/r10_eco_signoff.rst) gave the first
full sign-off of this flow.

## Closed and open

Closed: the specification and interface, the reference model and the
generated cases, the protocol models, the RTL of every unit at full size
with all 16 macros, the testbench, mutants and coverage at their bars in
CI, the cell counts and the choice of R, the floorplan, the power grid
(sign-off drop 1.25% and 1.17%), the clock tree without trees below the
gates (clock slew met), eight scan chains from and to `clk` flops with
lockup latches, port buffers, RTL freeze, CI within its time aim, the
hand-off scripts and documents, detailed routing to zero violations,
LVS, gate-level simulation, setup at every corner, static IR drop, and
the timing ECO from extraction to a routed database (sizing, gate skew,
hold repair).

Open, each with its figure in signoff/pending:

- Hold misses by 1.7 ps at SS and 2.5 ps at FF on one scan input
  (`scan_in[1]` to `active_list[1249]_reg/SI`). The ECO repairs hold
  with 12 ps of margin on the old wires, and routing every net again
  took this path below zero.
- Port skew at SS: 72.8 ps against 62.5 at `u_loader.port_valid_reg`.
- 15 pins over the slew limit at SS, and `scan_in[7]` without a port
  buffer in the final netlist.
- DRC: M4 spacing and width markers where routed M4 meets the macros'
  M4 pins.
- The sign-off comparison of the final netlist with the RTL leaves 53
  registers without a partner; the cause is not established.
- The ECO's routing of only the changed nets around the old wires does
  not converge (1.6 million markers in its first iteration, in runs r09
  and r10), so the ECO routes every net again from its guides (50 to 57
  minutes at 8 threads).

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
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff` beside the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check (about 18 minutes) |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
| `make gds`, `make views` | the GDS, and the hand-off views of doc/handoff.rst: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, timing reports and IR reports, each timing view in a session of its own corner |
| `make timing`, `make ir` | the timing reports of both modes at SS and FF, and the static IR reports of both rails at SS, on the final database |
| `make ir-estimate IR_DB=...` | the flow's own static drop estimate on a placed or clock tree database, failing above 2% |
| `make memory-map-check` | loads table entries through the table port and reads each back from the macro model at the word and field that doc/memory_map.rst names |
| `make eco` | the timing ECO on the routed database: extraction, sizing on failing paths and against a 295 ps slew bound, buffers in front of the clock gates whose enables miss setup, late port registers one buffer up the tree, hold repair (12 ps, 20 ps from the inputs), and routing in a session of its own |
| `make signoff` | rebuilds the block from the checkout to GDS and views, runs `signoff run signoff/taree.toml`, then the scan shift simulation, the four-state reset simulation, the SLVT share, the clock report and the floorplan check |
| `make check-floorplan` | holds a database to the floorplan and scan targets |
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
(scripts/check_floorplan.tcl), and clock latency and skew
(scripts/report_clock.tcl).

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
