# Taree decoder: limits from the specification

kind = "block"
kit = "asap7"

# planned size was about 50,000 cells, and the bound twice that;
# trial synthesis gave 84,638 cells at RANKS_PER_CYCLE = 1, and the
# setting moves the count by about 5%
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each macro is taken at 2 mW, its full-rate figure
[power.macro_mw]
fakeram7_256x256 = 2.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_32x46 = 2.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# ring clock, functional mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# compressed input, from the west
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# table port, from the header unit two tiles away
[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# decoded bytes, to the east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: 0.9 x RANKS_PER_CYCLE at the planned setting of 2,
# 1.44 G symbols/s at 800 MHz (version 1 reached 0.982 at 1 rank a cycle)
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.8

# first accepted word to first byte out, worst latency run
[[goal]]
figure = "bench_max_first_byte_cycles"
max = 16

# The outline follows the netlist: 2:1 at 50% starting utilization of the
# frozen netlist of each version, derived and checked by the project.
