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

![Clock tree database of run r06, placement density with the 16 macros](runs/img/cts_r06_density.png)

The picture is the placement density of run r06 after the clock tree
(runs/r06_first_pass.rst): the four lanes stand along the north edge,
lane 0 in the west, and the back end lies under them.

## Targets and results

The RTL is frozen at commit 1b791a1. Flow figures come from run r06 on
the frozen RTL, whose stages through global routing are those of commit
d42c3ac and whose last routing is that of commit ad626a7. Bench figures
come from the frozen RTL.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | placed -5.9 ps; after the clock tree -55.5 ps; on global routes -258.3 ps, total -7.49 ns (estimate) | r06 | open: the worst paths end on clock gate enables |
| hold, both corners | 0 ps | func -44.8 ps after the clock tree, -64.7 ps on global routes; shift -310 ps on global routes, at the synchronizer inputs | r06 | open |
| ring clock | 10 ns | no ring-domain path among the worst paths | r06 | open until signed off |
| sustained throughput, workload | 0.9 R = 0.9 symbols a cycle at R = 1 (the locked limit says 1.8, the figure for R = 2) | 0.982 | bench, workload run | met at R = 1; the locked figure is listed in signoff/pending |
| first-byte latency | at most 16 cycles | 12 (worst over the latency runs), and every run fails above 16 | bench | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | met |
| cells | about 50,000 (limit file: planned 100,000) | 84,654 after synthesis, 99,712 after the clock tree and hold repair (taps aside) | r06 | R = 1, set by the trial counts of r01 |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | reported |
| outline | 2:1 at 50% starting utilization | die 332.64 x 166.32 um, 49.99% | r06 | met |
| scan | 8 balanced chains, both clocks | 8 chains of 1,946 to 1,947 flops, the 100 `ring_clk` flops at the tail of one | r06 | met |
| clock gating | throughout | 14,219 of 15,569 flops behind 634 gates (1,213 after cloning) | r06 | met |
| SLVT share | at most 28% of cells | 13.3% of 99,712 cells after the clock tree | r06, scripts/vt_share.tcl | met after the clock tree |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | CI | met |
| coverage | 90% of lines and branches | 98.6% of lines, 99.7% of branches, no exclusion | CI | met |
| routing | clean | 40,856 violations after the first detailed-routing iteration, no global-routing overflow | r06 | open |
| IR drop, DRC, LVS, power | see the specification | not measured: no final database or GDS | r06 | open |

The block is not signed off. The first full pass (run r06) reached the
first iteration of detailed routing and stopped there, so no final
database, GDS or hand-off view exists yet and `signoff run` has run only
its source checks (CI) and the early checks on the clock tree database.
What was measured and what was not is in runs/r06_first_pass.rst, and
every open item stands in signoff/pending with its figure.

## Building and testing

You need the installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11, rumur for the protocol
models, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check (about 13 minutes) |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each with its checkpoint under `build/flow/` (`BUILD=` names another folder) |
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
Detailed routing takes over an hour and about 38 GB at eight threads, so
run nothing else large beside it. `RANKS_PER_CYCLE` is set in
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
own checks, and RTL freeze.

Open:

- Detailed routing does not converge in the time of a session: its first
  iteration takes an hour and leaves about 41,000 violations, most of
  them on M2 under the crowded western four fifths of the core, and the
  second iteration runs for about two hours. The placement leaves the
  eastern fifth of the core empty at a target density of 0.62.
- No final database, GDS or view has been built, and the full sign-off
  run has not been made. `make signoff` and the final, GDS and view
  stages have not run end to end.
- Timing misses setup on clock gate enables fed from result buffer
  reads (-55.5 ps after the clock tree, -258.3 ps on global routes), and
  hold in the shift mode on the crossings into the synchronizers, which
  the shift constraints time. The macros are clocked 65 ps after the
  flop mean.
- The ECO stage exists (`make eco`) but has run only on a test database
  without detailed routes, and is not yet in the sign-off chain.
- The locked throughput limit of 1.8 symbols a cycle assumes R = 2. With
  R = 1, set by the cell counts, the requirement is 0.9; the item is in
  signoff/pending.
