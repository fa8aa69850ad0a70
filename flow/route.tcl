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

# Repair slew, load and setup on the global routes, which lengthened some placed nets enough to cost 200 ps (run r06)
# Hold repair stays with the clock tree stage, because on the global routes it ran for over 20 minutes without finishing a pass.
estimate_parasitics -global_routing
puts [format "route: worst setup slack on the global routes %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage/congestion_repaired.rpt
estimate_parasitics -global_routing
report_tns -digits 1
puts [format "route: after repair, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Save the global routes, because detailed routing takes over an hour
write_db $stage/global.odb

# Route in detail on the layers set above, writing the violations after each iteration
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage/drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
puts "route: detailed routing done with $violations violations"

# Fill the gaps in the rows once the wires are in, so that the router does not work around the fillers' shapes
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $stage/route.odb
