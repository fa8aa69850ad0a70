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

![Routed layout of run r09, signal layers over the 16 macros](runs/img/route_r09.png)

The picture is the routed layout of run r09 (runs/r09_routed.rst), clean
after detailed routing:
the four lanes stand along the north edge, lane 0 in the west, and the
back end lies under them.

## Targets and results

The RTL is frozen at commit 1b791a1. Bench figures come from the frozen
RTL. The routed figures come from run r07 (flow of commit dc14a5a), the
last run that reached a final database. The placed, clock tree and
global routing figures come from run r09 (flow of commit 216f367, rebuilt
at commit ed6de39), which has the new power grid, clock tree and scan
chains but no routed database yet. Power and drop figures of run r08
come from the flow's own estimate, not from sign-off.

| target | specification | measured | run | commit | status |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | placed -2.1 ps; after the clock tree -61.7 ps; on global routes -101.2 ps after repair, at clock gate enables | r09 | 216f367 | open |
| core clock, extracted routes | 1.25 ns | -48.6 ps on the routed database, 63 endpoints, all clock gate enables (ECO stage's extraction); sign-off of r07 read -79.0 ps | r09, r07 | 216f367, dc14a5a | open |
| hold, both corners | 0 ps | after the clock tree -4.0 ps; on global routes -84.9 ps at FF before the ECO stage, which has not run on the new flow | r09 | 216f367 | open |
| ring clock | 10 ns | no ring-domain setup or hold miss on global routes; every chain now starts and ends on `clk` flops, with lockup latches in chain 3 | r09 | 216f367 | open until sign-off |
| sustained throughput, workload | 0.9 symbols a cycle at R = 1 | 0.982 | bench, workload run | 1b791a1 | met, the goal passes in sign-off |
| first-byte latency | at most 16 cycles | 12, the worst over the latency runs, and every run fails above 16 | bench | 1b791a1 | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | 1b791a1 | met |
| cells | about 50,000 (limit file: planned 100,000) | 84,654 after synthesis, 94,706 after global routing | r09 | 216f367 | R = 1, set by the trial counts of r01 |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | a6bc065 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | 0753a8e | reported |
| outline | 2:1 at 50% starting utilization, at most 55,326 um2 | die 332.64 x 166.32 um (55,326 um2), 50.0% | r09 | 216f367 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, each from and to `clk` flops, the 100 `ring_clk` flops inside chain 3 between two lockup latches | r09 | 216f367 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates, sized to ICGx5 and cloned to 1,638 | r09 | 216f367 | met |
| clock latency at SS | balanced | free registers at 357.0 ps, gated registers at 360.2 ps (means, after the tree) | r09 | 216f367 | open until sign-off |
| SLVT share | at most 28% of cells | 9.5% after placement; 10.3% of 99,652 cells in the final database of r07 | r09, r07 | 216f367 | met |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | 1b791a1 | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | CI | ed6de39 | met |
| coverage | 90% of lines and branches | 98.6% of lines, 99.7% of branches, no exclusion | CI | ed6de39 | met |
| routing | clean | detailed routing converged to 0 violations in seven iterations (54 min at 8 threads, 38 GB); the ECO stage's routing of its 674 changed nets did not finish, and sign-off has not read the routed database | r09 | 216f367 | open until sign-off |
| static IR drop | 2% per rail | own estimate on the new grid 0.95% VDD and 1.38% VSS (typical corner, after the tree); sign-off read 2.94% and 3.11% on the old grid | r08, r07 | 1490bc8, dc14a5a | open until sign-off on a routed database |
| power | reported | 101.17 mW at 1.25 ns on the workload's activity (sign-off) | r07 | dc14a5a | reported |
| DRC and LVS | no class beyond a stock block's | spacing, width and bend rules on M2 to M7 and 1,824 LVS shorts, from the unfinished routing | r07 | dc14a5a | open |
| CI time | about 20 minutes | 18 minutes 11 seconds from a clean checkout | CI dry run | ed6de39 | met |

The block is not signed off. Detailed routing is the main open item:
the router's first iteration leaves about 31,000 violations and each
later iteration takes over an hour and a half, so no run since r07 has
reached a routed database, and the timing ECO, the final stage and
sign-off could not run on the new power grid, clock tree and scan
chains. The last full sign-off run (r07) passed bench, design,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, antenna, power, corners, parasitics, sdc,
constrained and exceptions, and missed routing, LVS, DRC, slack,
clocks, electrical, IR drop and the record. Every open item stands in
signoff/pending with its figure.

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
| `make eco` | the timing ECO on the routed database: extraction, buffers in front of the clock gates whose enables miss setup, hold repair, and routing of the changed nets in a session of its own |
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

## Closed and open

Closed: the specification and interface, the reference model and the
generated cases, the protocol models, the RTL of every unit at full size
with all 16 macros, the testbench, mutants and coverage at their bars in
CI, the cell counts and the choice of R, the floorplan, the power grid
from the current (own estimate 0.95% and 1.38%), the clock tree without
trees below the gates, eight scan chains from and to `clk` flops with
lockup latches, port buffers, RTL freeze, CI within its time aim, the
hand-off scripts and documents, and the first detailed routing that
converges (run r09, 0 violations).

Open:

- The timing ECO stage repairs hold (112 buffers in run r09) but its
  detailed routing of the changed nets did not finish: the router
  counted 1.6 million markers around an untouched `scan_en` net and
  reached 45.6 GB (runs/r09_routed.rst). Setup repair on the routed
  database stops with RSZ-0074, so the ECO repairs hold only.
- Setup misses by 48.6 ps on the routed database, at clock gate enables
  whose gate clock pin arrives about 100 ps before the launching flop.
- Sign-off has not run on the new grid, clock tree and chains. Routing,
  LVS, DRC, slack, clocks, electrical, IR drop and the record stay in
  signoff/pending with run r07's sign-off figures.
- runs/signoff.csv is not written, since no sign-off run has read a
  routed database of the current flow.
