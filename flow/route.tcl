# Taree routing
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/cts/cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(DONT_USE)]
time_shift_paths

# Route globally on M2 to M7, with the clocks from M4 up
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $stage/congestion.rpt
puts "route: global routing done"

# Repair what the routed wires show
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
puts "route: timing repaired at global routing"

# Fill the gaps in the rows before detailed routing
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Route in detail
detailed_route -output_drc $stage/drc.rpt -output_maze $stage/maze.log -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
puts "route: detailed routing done with $violations violations"

write_db $stage/route.odb
