# Taree hand-off views
set stage $::env(STAGE_DIR)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
suppress_message STA 1140

# Read one corner only
# With both corners loaded, write_timing_model gives the fast view the slow clock-to-output.
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final/$design.odb
puts "views: $mode at $corner, final database read"

# Extract this corner's parasitics in the functional session, and reuse them in the shift session
# The kit ships one rule set, so both corners take model 0.
set spef $stage/${design}_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "views: wrote [file tail $spef]"
}
read_spef $spef

# Read the mode's constraints with the input drivers held back
# write_timing_model counts an input's driving cell into every arc of the view (25 ps on the clock port), so the drivers
# are applied only after the timing view is written.
set ::clock_tree_built 1
set held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing view from the functional constraints
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $stage/${design}_$corner.lib
  puts "views: wrote ${design}_$corner.lib"
}
foreach arguments $held_drivers {
  set_driving_cell {*}$arguments
}

# Write the mode's constraints as timed, once
if {$corner eq "ss"} {
  write_sdc -no_timestamp $stage/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
}

# In the shift mode, hold scan_en at 1 on the scan flops' SE pins rather than at the port, for the reports only (the SDC
# above keeps the port). Held at the port, it holds every clock gate's SE at 1 too, and the timer then passes no clock
# edge through the gates, so that the registers behind them went untimed: on run r16's final database at FF the shift
# session read 10.3 ps of hold and found no path into u_lane_2.content_first[8]_reg, where sign-off reads 3.2 ps on it.
if {$mode eq "shift"} {
  set se_pins [get_pins -quiet -of_objects [get_cells -quiet -hier * -filter "ref_name=~SDFH*"] -filter "name==SE"]
  if {[llength $se_pins] == 0} {
    error "views: no scan flop SE pin found to hold at 1 in the shift mode"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $se_pins
  puts "views: scan_en held at 1 on [llength $se_pins] scan flop SE pins, not at the port, so that the clock gates pass the clock"
}

# Summarize the slack and the design rules
set summary $stage/timing_${mode}_${corner}_summary.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set out [open $summary w]
puts $out "Taree timing summary, mode $mode, corner $corner, final database with its extracted parasitics"
puts $out ""
puts $out [format "setup  worst slack %8.1f ps  failing endpoints %d" $setup_slack $setup_failing]
puts $out [format "hold   worst slack %8.1f ps  failing endpoints %d" $hold_slack $hold_failing]
puts $out ""
close $out
report_tns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [format "views: %s at %s, setup %.1f ps (%d failing), hold %.1f ps (%d failing)" \
  $mode $corner $setup_slack $setup_failing $hold_slack $hold_failing]

# Report the worst paths of each group
set paths $stage/timing_${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $paths
report_check_types -min_pulse_width -violators >> $paths
puts "views: wrote [file tail $summary] and [file tail $paths]"

# Write the abstract once, with its own obstructions
# The abstract writer obstructs every occupied layer, M9 and the implant layers too, which would hide the supply pins.
# The block keeps M1 to M7 for its signals and runs its own straps on M8, so those layers are obstructed over the whole
# outline, and M9 carries the supply pins alone.
if {$mode eq "func" && $corner eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "0 0 %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set supply_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
  write_abstract_lef -bloat_occupied_layers $stage/abstract.lef
  set in [open $stage/abstract.lef]
  set text [read $in]
  close $in
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
      append obstructions "    LAYER [$layer getName] ;\n      RECT  $outline ;\n"
    }
  }
  append obstructions "  END\n"
  set first [string first "\n  OBS\n" $text]
  set last [string first "\n  END\n" $text $first]
  if {$first < 0 || $last < 0} {
    error "views: no obstruction section in the abstract"
  }
  set out [open $stage/$design.lef w]
  puts -nonewline $out "[string range $text 0 $first]$obstructions[string range $text [expr {$last + 7}] end]"
  close $out
  file delete $stage/abstract.lef
  puts "views: wrote $design.lef"
}
