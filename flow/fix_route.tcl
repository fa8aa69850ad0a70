# Taree fix stage routing
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $stage/repaired.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# Take up the wires of the signal nets on each cell whose pin an earlier attempt found without an access point
# The router stops with DRT-1231 on such a pin when the wires around it are fixed; routed again from their guides, those
# nets leave it room (run r27: u_mtf.g_lookup[0].select[210]_reg/SE beside the fix stage's slew buffer).
set stripped 0
set pins_file $stage/strip_pins.txt
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set slash [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "fix_route: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr stripped
      puts "fix_route: [$net getName] on [$inst getName] taken up"
    }
  }
}
puts "fix_route: $stripped nets taken up for pins without access"

# Count the nets left to route, each of which needs its guides
set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "eco: $unrouted nets to route, $unguided of them without guides"

# Route the changed nets in detail, then fill the rows
global_connect
route_in_detail $stage/drc.rpt
puts "eco: detailed routing done with [detailed_route_num_drvs] violations"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage/eco.odb
