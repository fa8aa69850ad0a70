# Taree global routing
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
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUSTMENT_M4)
global_route -congestion_report_file $stage/congestion.rpt -verbose
puts "groute: global routing done"

# Repair slew, load and setup on the global routes, which lengthened some placed nets enough to cost 200 ps (run r06)
# Hold repair stays with the clock tree stage, because on the global routes it ran for over 20 minutes without finishing a pass.
estimate_parasitics -global_routing
puts [format "groute: worst setup slack on the global routes %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT_UM)
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage/congestion_repaired.rpt
estimate_parasitics -global_routing
report_tns -digits 1
puts [format "groute: after repair, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Save the global routes, which the detailed routing stage reads
write_db $stage/global.odb
