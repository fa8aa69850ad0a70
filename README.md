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

![Placed design, placement density with the 16 macros](runs/img/placed_r04.png)

The picture is the placement density of run r04 (runs/r04_placement_repair.rst):
the four lanes stand along the north edge, lane 0 in the west.

## Targets and results

Figures come from commit 2c9aaab (run r04), whose RTL is that of commit 8687922 (run r03), and the bench figures from the same RTL.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.25 ns | placed worst slack -8.7 ps, total -0.33 ns (scan flops, clock gates, derates, ideal clocks), within the 5% margin of -62 ps | r04 | met at placement; open until routed |
| ring clock | 10 ns | no ring-domain path among the ten worst placed paths | r04 | open until routed |
| sustained throughput, workload | 0.9 R = 0.9 symbols a cycle at R = 1 (the locked limit says 1.8, the figure for R = 2) | 0.982 | bench, workload run | met at R = 1; the locked figure is listed in signoff/pending |
| first-byte latency | at most 16 cycles | 12 (worst over the latency runs) | bench | met |
| lane peek-to-peek loop | at most 2 cycles | 2, held by an RTL assertion | bench | met |
| cells | about 50,000 (limit file: 100,000) | 106,130 at R = 1, 111,864 at R = 2 (105,902 at R = 1 in r03) | r01 | R = 1 chosen |
| macros | 16 to 20, 8 of them buffers | 16 (4 window, 4 result, 8 table banks) | r01 | met |
| macro area against four 2048x39s | reported | 13,981 against 13,548 um2 (+3.2%), 15,513 um2 for all 16 | doc/memory_map.rst | reported |
| outline | 2:1 at 50% starting utilization | 343.98 x 171.99 um die, 49.93% | r03 | met |
| scan | 8 balanced chains | 8 chains of 1,946 to 1,947 flops, stitched after placement | r03 | met through placement |
| protocol models | pass | messages: 2.9 M states, lane pipeline: 1.4 M states, no error | make model | met |
| SLVT share, IR drop, hold, routing, DRC, LVS, power | see the specification | not yet measured: the flow ends at placement | | open |

The block is not signed off. `signoff run signoff/taree.toml` has not
yet been run in full, because the flow does not yet route. Every open
item stands in signoff/pending with its figure.

## Building and testing

You need the installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11, rumur for the protocol
models, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: lock, design, bench and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `scripts/run_bench.sh [all, list, N]` | builds the testbench with Verilator and runs its runs |
| `make synth`, `make place`, `make cts` | the flow stages, each with its checkpoint under `build/flow/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make model` | the Murphi models of the speculation protocol (about 6 minutes, outside CI) |
| `make memory-map` | regenerates doc/memory_map.rst from the macro LEF outlines |
| `python3 tests/gen_cases.py` | regenerates the test cases |
| `python3 model/taree_model.py --case tests/cases/short` | checks a case against the reference model |

Each stage reruns when the content of its inputs or settings changes.
`RANKS_PER_CYCLE` is set in `rtl/taree.sv` and `flow/config.mk`.

## Documents

The specification is in doc/ (start at doc/index.rst): the interface,
the specification with its units and speculation rules, the front end,
lanes and back end, the protocol models, the floorplan and clocking, the
budgets, the memory map and the design review table. Run records are in
runs/.

## Closed and open

Closed: the specification and interface, the reference model and the
generated cases, the protocol models, the RTL of every unit at full size
with all 16 macros, the testbench (eight runs, all passing), the cell
counts and the choice of R, the floorplan and placement with eight scan
chains, and placed timing at SS within 5% of the period (run r04).

Open:

- The mutants reach 22 of 30 (the bar is 26); the control-logic draw
  passes with 17 of 20. The survivors are listed in signoff/pending.
- The clock tree, routing, GDS, hand-off views and the full sign-off
  run are not done.
- The locked throughput limit of 1.8 symbols a cycle assumes R = 2. With
  R = 1, set by the cell counts, the requirement is 0.9; the item is in
  signoff/pending.
- Coverage, gate-level simulation, the scan shift simulation and the
  four-state reset simulation have not been run in the project's flow.
