# Taree scan shift mode

# Tester clocks
# The tester drives both clocks at 10 ns and in phase, so the chains cross between them as synchronous paths.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Every flop takes its scan input and every clock gate is open while scan_en is 1.
set_case_analysis 1 [get_ports scan_en]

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

# Tester ports on the core clock
set core_inputs [get_ports {rst_n scan_en scan_in[*] cmp_valid cmp_data[*] cmp_last tbl_valid tbl_kind[*] tbl_data[*] out_ready}]
set core_outputs [get_ports {scan_out[*] cmp_ready tbl_ready out_valid out_data[*] out_count[*] out_last}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Tester ports on the ring clock
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Functional paths
# While scan_en is 1 every flop loads its scan input (SDFH: Q follows SI when SE is 1), so a path that ends on a flop's D pin
# carries nothing in this mode. The functional crossings between the clocks end on D pins of synchronizers or of
# handshake-held registers: as in the functional mode, they have no hold relation. The chains end on SI pins and stay timed for
# hold in both directions.
set core_d_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set ring_d_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] -to $ring_d_pins
set_false_path -hold -from [get_clocks ring_clk] -to $core_d_pins

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the first stages of their synchronizers. The zero input delay starts their
# paths, and the bound keeps each wire within one shift period.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A synchronizer has no hold requirement on its asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
