# Taree clock tree
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/place/placed.odb
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is well below the platform's clock default
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the macros' clock pins off their nets, each with the registers left on that net
# The tree builder would otherwise put the macros on a tree of their own and clock them far ahead of the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
        lappend flops [$other getInst]
      }
    }
    if {[llength $flops]} {
      lappend macro_pins [list $iterm $flops]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# Build the trees
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] -sink_clustering_enable
puts "cts: trees built"

# Hang each macro clock pin on the leaf net of the nearest register that shared its net
foreach entry $macro_pins {
  lassign $entry iterm flops
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}
puts "cts: macro clock pins joined to the register trees"

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Time the scan paths too, so that hold repair covers shifting
time_shift_paths

# Repair setup and hold after the tree
estimate_parasitics -placement
# Setup repair is bounded, because the deepest paths miss by more than sizing and buffering can recover.
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
check_constraints
puts "cts: timing repaired"

# Report
estimate_parasitics -placement
set report $stage/timing.rpt
report_clock_skew > $report
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
puts [format "cts: worst setup slack at ss %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $stage/cts.odb
