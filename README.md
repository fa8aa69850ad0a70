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

![Routed layout of run r07, signal layers over the 16 macros](runs/img/final_r07.png)

The picture is the routed layout of run r07 (runs/r07_first_pass_routed.rst):
the four lanes stand along the north edge, lane 0 in the west, and the
back end lies under them.

## Targets and results

The RTL is frozen at commit 1b791a1. Flow and sign-off figures come from
run r07 on the frozen RTL with the flow of commit dc14a5a; bench figures
come from the frozen RTL.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | placed -1.9 ps; after the clock tree -84.9 ps; sign-off on extracted routes -79.0 ps, 24 endpoints | r07 | open: the worst paths end on clock gate enables |
| hold, both corners | 0 ps | sign-off: func -30.3 ps at SS, -25.7 ps at FF (39 endpoints); shift output hold -161.4 ps at scan_out[3] | r07 | open |
| ring clock | 10 ns | no functional ring-domain miss in sign-off; shift output hold at scan_out[3] from `ring_out_data[5]_reg` -161.4 ps | r07 | open |
| sustained throughput, workload | 0.9 R = 0.9 symbols a cycle at R = 1 (the locked limit says 1.8, the figure for R = 2) | 0.982 | bench, workload run | met at R = 1; the locked figure is listed in signoff/pending |
| first-byte latency | at most 16 cycles | 12 (worst over the latency runs), and every run fails above 16 | bench | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | met |
| cells | about 50,000 (limit file: planned 100,000) | 84,638 after synthesis (sign-off), 99,652 standard cells in the final database | r07 | R = 1, set by the trial counts of r01 |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | reported |
| outline | 2:1 at 50% starting utilization | die 332.64 x 166.32 um, 49.99% | r06 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, the 100 `ring_clk` flops at the tail of one | r06 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (1,213 after cloning) | r06 | met |
| SLVT share | at most 28% of cells | 10.3% of 99,652 cells, final database | r07, scripts/vt_share.tcl | met |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | CI | met |
| coverage | 90% of lines and branches | 98.6% of lines, 99.7% of branches, no exclusion | CI | met |
| routing | clean | 33,369 violations after the first detailed-routing iteration (the pass stops there), no global-routing overflow; 1,824 LVS shorts | r07 | open |
| static IR drop | 2% per rail | 2.94% VDD, 3.11% VSS, at the result buffer macros | r07 | open |
| power | reported | 101.17 mW at 1.25 ns on the workload | r07 | reported |
| DRC | no class beyond a stock block's | spacing, width and bend rules on M2 to M7 from the routing violations | r07 | open |

The block is not signed off. In run r07 `make signoff` built the final
database, GDS and views and ran `signoff run` in full, in both modes and
every corner: bench, design, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, antenna, power,
corners, parasitics, sdc, constrained and exceptions pass; routing,
LVS, DRC, slack, clocks, electrical, IR drop, the throughput goal and
the record stay open. Every open item stands in signoff/pending with its
figure, and runs/r07_first_pass_routed.rst has the details.

## Building and testing

You need the installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11, rumur for the protocol
models, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check (about 25 minutes) |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
| `make gds`, `make views` | the GDS, and the hand-off views: GDS, LEF, Liberty at SS and FF (one session each), netlist, SPEF and SDC |
| `make eco` | the timing ECO on the routed database: extraction, hold and setup repair, and routing of the changed nets |
| `make signoff` | rebuilds the block from the checkout to GDS and views, runs `signoff run signoff/taree.toml`, then the scan shift simulation, the four-state reset simulation, the SLVT share, the clock report and the floorplan check |
| `make check-floorplan` | holds a database to the floorplan and scan targets |
| `make clock-report` | clock latency at both corners, macro clock pins and skew |
| `scripts/report_timing.tcl` | the worst paths of one mode at both corners, on global routes where a database has no wires (`TIMING_DB`, `TIMING_SDC`) |
| `make picture` | a layout picture with a heat map |
| `make model` | the Murphi models of the speculation protocol (about 6 minutes, outside CI) |
| `make memory-map` | regenerates doc/memory_map.rst from the macro LEF outlines |
| `python3 tests/gen_cases.py` | regenerates the test cases |

Each stage reruns when the content of its inputs or settings changes.
Detailed routing's first iteration takes 44 minutes and 37 GB at eight
threads, so run nothing else large beside it. `make signoff` on a routed
database takes about 45 minutes (sign-off 33 at 12 jobs). `RANKS_PER_CYCLE` is set in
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
with all 16 macros, the testbench (10 runs, all passing in 13.5 s),
mutants and coverage at their bars in CI, the cell counts and the choice
of R, the floorplan and placement with eight scan chains, placed timing
at SS within 5% of the period, the designed clock tree, the project's
own checks (all passing on the final database of run r07), RTL freeze,
and the first full pass to a final database, GDS, views and a full
sign-off run.

Open:

- Detailed routing stops after its first iteration, which leaves 33,369
  violations (run r07): M2 end-of-line keep-outs spread over the core,
  and M3 to M7 misses beside the supply via stacks. The later iterations
  take hours each. The routing, LVS (1,824 shorts) and DRC misses follow
  from them.
- Timing misses setup by 79.0 ps on clock gate enables and hold by up to
  30.3 ps, and the shift mode's output hold at scan_out[3] by 161.4 ps.
  The timing ECO on the routed database (`make eco`) has not run.
- Clock latency spreads over 203 ps at SS, the port skew at two port
  registers is 96.4 ps against 62.5, and 59 flop clock pins see 164.7 ps
  of slew at TT against 60.
- Static IR drop is 2.94% and 3.11% against 2%.
- The locked throughput limit of 1.8 symbols a cycle assumes R = 2. With
  R = 1, set by the cell counts, the requirement is 0.9; the item is in
  signoff/pending.
- runs/signoff.csv is not written while these figures still move.
