# Taree routed hold repair
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $stage/routed.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
time_shift_paths

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Extract the routed wires for both corners, as the final stage does
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/eco.spef
read_spef -corner ss $stage/eco.spef
read_spef -corner ff $stage/eco.spef
proc report_slack {label} {
  puts [format "eco: %s worst setup slack at ss %.1f ps, total %.1f ps, worst hold slack %.1f ps, %d endpoints under %s ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [hold_short_ends]] $::env(ECO_ROUTED_HOLD_MARGIN_PS)]
}
proc hold_short_ends {} {
  return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_ROUTED_HOLD_MARGIN_PS)]
}
report_slack "routed"

# Speed the paths under the setup margin on the routed wires first, while their hold keeps its margin
set margin $::env(ECO_ROUTED_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SWAP_SETUP_MARGIN_PS)
source flow/vt_swap.tcl
set chosen [swap_setup_paths $setup_margin $margin $::env(ECO_VT_PASSES) $::env(SLVT_MAX_PCT)]
report_slack "after the setup swaps"

# The same cell at the next slower threshold voltage (SLVT to LVT, LVT to RVT), or nothing
# The kit's threshold voltage variants of a cell share its outline and every pin shape, so a swap keeps the routed wires.
proc slower_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  set slower [expr {$vt eq "SL" ? "L" : "R"}]
  set twin [get_lib_cells -quiet */$base$slower]
  if {[llength $twin] == 0} {
    return ""
  }
  return $base$slower
}

# Slow the data paths that keep less than the margin by swapping their cells to a slower threshold voltage
# A swap stays where the endpoint gains, every path through the cell keeps the setup margin (or its slack, if less),
# every path into the cell keeps the hold margin (or its slack, if less) and no pin goes over its slew limit, and it is
# undone otherwise. A slower register can take a longer hold time at its own inputs. The clock network and the macros
# keep their cells.
set swaps 0
set undone 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set work {}
  foreach path_end [hold_short_ends] {
    lappend work [list [get_property $path_end endpoint] [data_path_cells $path_end]]
  }
  foreach item $work {
    lassign $item endpoint cells
    foreach inst $cells {
      set hold [get_property $endpoint slack_min]
      if {$hold >= $margin} {
        break
      }
      set master [get_name [get_lib_cells -of_objects $inst]]
      set twin [slower_twin $master]
      if {$twin eq ""} {
        continue
      }
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      set setup_before [worst_slack_of $outputs slack_max]
      set input_hold_before [worst_slack_of $inputs slack_min]
      set slew_before [sta::max_slew_violation_count]
      replace_cell $inst $twin
      set setup_after [worst_slack_of $outputs slack_max]
      set input_hold_after [worst_slack_of $inputs slack_min]
      if {[get_property $endpoint slack_min] <= $hold || $setup_after < min($setup_margin, $setup_before) ||
          $input_hold_after < min($margin, $input_hold_before) || [sta::max_slew_violation_count] > $slew_before} {
        replace_cell $inst $master
        incr undone
        continue
      }
      dict set chosen [[sta::sta_to_db_inst $inst] getName] $twin
      incr swaps
    }
  }
  # Time every path again, as the worst slacks kept across the swaps went stale
  sta::delays_invalid
  report_slack "after swap pass $pass"
}
puts "eco: $swaps cells swapped to a slower threshold voltage, $undone such swaps undone,\
  [sta::max_slew_violation_count] pins over their slew limit"
foreach path_end [hold_short_ends] {
  puts [format "eco: %s keeps %.1f ps of hold" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}

# Write the swaps for the next session, which applies them to the routed database
# Extraction rewrites the routed wires of this session's database and drops the router's patches, so this database is
# never written.
set out [open $stage/swaps.txt w]
dict for {name master} $chosen {
  puts $out "$name $master"
}
close $out
