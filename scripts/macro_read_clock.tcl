# Taree macro read clock advance
# A trial ECO on a routed database (MRC_DB): each macro clock buffer that drives only a read clock pin, whose read paths
# miss setup, moves its input one clock buffer up the tree, while the paths into the pins that the read clock captures
# keep more slack than the read paths gain and every register clock pin on the new net stays under the clock slew
# limit. The changed clock nets are routed again in detail, and the result is extracted and timed at both corners.
# MRC_OUT names the folder for the database and reports; MRC_ROUTE = 0 stops before routing.
source flow/open.tcl
set out $::env(MRC_OUT)
file mkdir $out
load_design $::env(MRC_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
time_shift_paths
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Set up the placement estimator, which times the moved clock nets below, then extract the routed wires for both corners
estimate_parasitics -placement
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/before.spef
read_spef -corner ss $out/before.spef
read_spef -corner ff $out/before.spef
proc report_slack {label} {
  puts [format "macro_read_clock: %s worst setup slack at ss %.1f ps, total %.1f ps, worst hold slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "routed"

# Worst setup slack of the paths from a macro pin set and into another, in ps
proc worst_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay max]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc worst_to {pins} {
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst slew at the register clock pins of a net, in ps
proc worst_register_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [string match SDF* [$master getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The macros that launch failing paths, with the clock pin that launches them
# A search frees the paths of the one before, so the starts are read first.
set starts [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path_end startpoint]
  if {[get_property [get_lib_cells -of_objects [$start instance]] is_memory]} {
    dict set starts [get_full_name $start] [get_full_name [$start instance]]
  }
}
set launches [dict create]
dict for {start_name inst_name} $starts {
  set start [get_pins $start_name]
  set clock_pin ""
  foreach pin [get_pins $inst_name/*] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin] &&
        [llength [find_timing_paths -from $pin -through $start -path_delay max]]} {
      set clock_pin [get_full_name $pin]
    }
  }
  if {$clock_pin eq ""} {
    puts "macro_read_clock: no clock pin of $inst_name launches $start_name"
    continue
  }
  dict set launches $clock_pin 1
}
puts "macro_read_clock: [dict size $launches] macro clock pins launch failing paths: [dict keys $launches]"

set changed {}
foreach clock_name [dict keys $launches] {
  set clock_pin [get_pins $clock_name]
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst_name [[$iterm getInst] getName]
  set buffer_net [$iterm getNet]
  set buffer ""
  foreach other [$buffer_net getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  set loads [expr {[llength [$buffer_net getITerms]] - 1}]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || $loads != 1} {
    puts "macro_read_clock: $clock_name has no buffer of its own, left as it is"
    continue
  }
  set input [$buffer findITerm A]
  set home [$input getNet]
  set upper_driver ""
  foreach other [$home getITerms] {
    if {[$other isOutputSignal]} {
      set upper_driver [$other getInst]
    }
  }
  if {$upper_driver eq "" || ![string match BUF* [[$upper_driver getMaster] getName]]} {
    puts "macro_read_clock: the net above [$buffer getName] has no buffer driver, left as it is"
    continue
  }
  set upper [[$upper_driver findITerm A] getNet]
  # The pins that this clock pin captures: the macro's inputs other than its clock pins
  set inputs {}
  foreach pin [get_pins $inst_name/*] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend inputs $pin
    }
  }
  # Both nets estimated before and after the move, so that the move alone makes the difference
  foreach net [list $home $upper] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
  set read_before [worst_from $clock_pin]
  set into_before [worst_to $inputs]
  $input disconnect
  $input connect $upper
  foreach net [list $home $upper] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  sta::delays_invalid
  set read_after [worst_from $clock_pin]
  set into_after [worst_to $inputs]
  set slew [worst_register_slew $upper]
  puts [format "macro_read_clock: %s from %s to %s: read paths %.1f to %.1f ps, paths into the macro %.1f to %.1f ps, register clock slew %.1f ps" \
    $clock_name [$home getName] [$upper getName] $read_before $read_after $into_before $into_after $slew]
  if {$read_after <= $read_before || $into_after < min(0.0, $into_before) || $slew > $::env(CLOCK_SLEW_PS)} {
    $input disconnect
    $input connect $home
    puts "macro_read_clock: move undone"
    # Time on the extracted wires again, with only the nets of the kept moves estimated
    read_spef -corner ss $out/before.spef
    read_spef -corner ff $out/before.spef
    foreach net $changed {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
  } else {
    lappend changed $home $upper
  }
}
report_slack "after the moves, moved clock nets estimated"
puts "macro_read_clock: [expr {[llength $changed] / 2}] clock buffers moved"
if {$::env(MRC_ROUTE) == 0 || [llength $changed] == 0} {
  exit
}

# Route the changed clock nets again in detail, around the fillers, as the ECO's routing does
remove_fillers
global_route -start_incremental
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
route_in_detail $out/drc.rpt
puts "macro_read_clock: detailed routing done with [detailed_route_num_drvs] violations"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $out/moved.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/moved.spef
read_spef -corner ss $out/moved.spef
read_spef -corner ff $out/moved.spef
report_slack "routed and extracted"
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $out/hold_$corner.rpt
}
