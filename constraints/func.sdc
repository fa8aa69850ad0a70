# Taree functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan shift is off in the functional mode, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a single timing view, so they take a wider cell derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Compressed input
set_input_delay {*}$core_clock -max 550 [get_ports {cmp_valid cmp_data[*] cmp_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmp_valid cmp_data[*] cmp_last}]
set_output_delay {*}$core_clock -max 550 [get_ports cmp_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cmp_ready]

# Table port
set_input_delay {*}$core_clock -max 625 [get_ports {tbl_valid tbl_kind[*] tbl_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {tbl_valid tbl_kind[*] tbl_data[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports tbl_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tbl_ready]

# Output port
set_input_delay {*}$core_clock -max 500 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {out_valid out_data[*] out_count[*] out_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*] out_count[*] out_last}]

# Register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Resets
# rst_n is asynchronous and reaches only the first stage of its synchronizer. The zero input delay starts its path, and the bound keeps its wire within one core period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer has no hold requirement on its asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only the first stage of its synchronizer. The zero input delay starts its path, and the bound keeps its wire within one ring period.
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# A synchronizer has no hold requirement on its asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between the clocks
# Every crossing goes through a synchronizer or is held by a synchronized handshake. Bounding it to one core period keeps the bits of a held word within a cycle of their request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Every crossing goes through a synchronizer or is held by a synchronized handshake. Bounding it to one core period keeps the bits of a held word within a cycle of their request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan ports
# The scan data ports carry nothing in this mode. They take the output port's budget so that the chain heads and ends stay timed.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
