# Taree ECO routing
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $stage/repaired.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Count the nets left to route, each of which needs its guides
set unrouted 0
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "eco: $unrouted nets to route, $unguided of them without guides"

# Route the changed nets in detail, then fill the rows, in the order of the routing stage, so that the router does
# not work around the fillers' shapes
global_connect
route_in_detail $stage/drc.rpt
puts "eco: detailed routing done with [detailed_route_num_drvs] violations"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage/eco.odb
