# Timing report of one mode
# Usage: openroad -exit scripts/report_timing.tcl, with TIMING_DB naming a database after the clock tree, TIMING_SDC the mode's
# constraints and the flow settings in the environment. A database without detailed routes is routed globally first.
source flow/open.tcl
read_db $::env(TIMING_DB)
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Route globally where the database has no wires yet, with the routing stage's settings
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {!$wired} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUSTMENT_M3)
  set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUSTMENT_M4)
  global_route
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {$wired} {
  estimate_parasitics -placement
  puts "timing: parasitics estimated from placement, because the wires are not extracted here"
} else {
  estimate_parasitics -global_routing
  puts "timing: parasitics estimated from global routes"
}

# Report the worst paths of each corner
report_checks -corner ss -path_delay max -group_path_count 5 -sort_by_slack -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -sort_by_slack -digits 1
puts "timing: [file rootname [file tail $::env(TIMING_SDC)]], worst over both corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
