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
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
global_route -congestion_report_file $stage/congestion.rpt -verbose
puts "route: global routing done"

# Report timing on the global routes
# Repair stays with the clock tree stage, because hold repair on the global routes ran for over 20 minutes without finishing a pass.
estimate_parasitics -global_routing
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill the gaps in the rows before detailed routing
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Save the global routes, because detailed routing takes over an hour
write_db $stage/global.odb

# Route in detail
detailed_route -output_drc $stage/drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
puts "route: detailed routing done with $violations violations"

write_db $stage/route.odb
