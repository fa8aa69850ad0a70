# Taree routed fix
# The last setup and slew misses of the ECO's routed and extracted database, repaired with every other wire kept. The
# registers at the endpoints that miss setup take their clock through a buffer of their own on their leaf net, one
# buffer at a time, while every path that they launch keeps twice the margin; the buffers delay the capture edge, so the
# failing paths gain what a buffer delays. Hold repair follows on the paths into them. Each net with a pin over its slew
# limit gets a buffer at the centre of its loads (flow/slew_step.tcl). Run r24 missed setup by 18.1 ps on six registers
# behind lane 0's result buffer read, and slew on two nets whose ECO buffer stood beside a driver far from the loads
# (336.7 ps); on a copy of its final database this gave +9.7 ps of setup at SS, +8.1 ps of hold at FF and no pin over its
# slew limit. The session writes the repaired database, whose changed nets flow/eco_route.tcl routes in a session of its
# own, or nothing where nothing misses.
source flow/open.tcl
set out $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/eco/eco.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
time_shift_paths
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The parasitics of the extraction session
read_spef -corner ss $out/eco.spef
read_spef -corner ff $out/eco.spef
proc report_slack {label} {
  puts [format "fix: %s worst setup slack at ss %.1f ps, total %.1f ps, worst hold slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "routed"
# The global router follows every change from here, so that the new and changed nets get guides
remove_fillers
global_route -start_incremental
set margin $::env(FIX_SETUP_MARGIN_PS)
set hold_margin $::env(FIX_HOLD_MARGIN_PS)
# A buffer may take hold into the registers down to this floor, as hold repair follows
set hold_floor $::env(FIX_HOLD_FLOOR_PS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set cell $::env(FIX_SKEW_CELL)

# Worst slack over some pins, in ps
proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The registers at the failing endpoints, grouped by the net that clocks them
# A search frees the paths of the one before, so the endpoints are read first.
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_property $path_end endpoint]
  set inst [$end instance]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {![string match SDF* $master]} {
    continue
  }
  set clock [sta::sta_to_db_pin [get_pins [get_full_name $inst]/CLK]]
  dict lappend groups [[$clock getNet] getName] [get_full_name $inst]
}
puts "fix: [dict size $groups] leaf nets clock the failing registers"

set added {}
set count 0
dict for {net_name registers} $groups {
  set registers [lsort -unique $registers]
  set clock_pins [lmap name $registers {get_pins $name/CLK}]
  set data_pins {}
  set out_pins {}
  foreach name $registers {
    lappend data_pins {*}[get_pins $name/* -filter "direction == input"]
    lappend out_pins {*}[get_pins $name/* -filter "direction == output"]
  }
  set buffers 0
  while {$buffers < $::env(FIX_SKEW_BUFFERS)} {
    set setup [worst_of $data_pins slack_max]
    set launched [worst_of $out_pins slack_max]
    if {$setup >= $margin} {
      break
    }
    if {$launched < 2 * $margin} {
      puts [format "fix: %s stops at setup %.1f ps, launched paths at %.1f ps" $net_name $setup $launched]
      break
    }
    # A buffer beside the registers, on the net that clocks them now
    set first [sta::sta_to_db_inst [get_cells [lindex $registers 0]]]
    set box [$first getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set feed [[[$first findITerm CLK] getNet] getName]
    insert_buffer -buffer_cell $cell -net $feed -load_pins $clock_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name capture_skew_buf_$count -net_name capture_skew_net_$count
    set new_net [[[$first findITerm CLK] getNet] getName]
    foreach name [list $feed $new_net] {
      est::estimate_parasitic_net [sta::find_net $name]
    }
    sta::delays_invalid
    set hold [worst_of $data_pins slack_min]
    set after_setup [worst_of $data_pins slack_max]
    set after_launched [worst_of $out_pins slack_max]
    puts [format "fix: %s buffer %d: setup %.1f to %.1f ps, launched paths %.1f to %.1f ps, hold into them %.1f ps" \
      $net_name $buffers $setup $after_setup $launched $after_launched $hold]
    incr count
    if {$after_setup <= $setup || $after_launched < $margin || $hold < $hold_floor} {
      # Take the buffer out again and put the registers back on the net that fed it
      set feed_net [$block findNet $feed]
      set buffer_net [[$first findITerm CLK] getNet]
      set buffer ""
      foreach iterm [$buffer_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      foreach iterm [$buffer_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $feed_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      est::estimate_parasitic_net [sta::find_net $feed]
      sta::delays_invalid
      puts "fix: $net_name buffer $buffers taken out again"
      break
    }
    lappend added $feed $new_net
    incr buffers
  }
}
report_slack "after [llength $added] nets changed, new nets estimated"

# Repair hold on the estimated new nets, and estimate the nets of the hold buffers
if {[llength $added]} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match capture_skew_buf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend added [$net getName]
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
  sta::delays_invalid
  report_slack "after hold repair"
}
# Give each register that hangs far from a branch driver a buffer of its own, and report the clock slew at the registers
source flow/clock_sinks.tcl
set sink_nets [buffer_far_clock_sinks $::env(CLOCK_SINK_SPAN_UM) $::env(CLOCK_SINK_CELL) fix_clock_sink_buf]
foreach name $sink_nets {
  est::estimate_parasitic_net [sta::find_net $name]
}
sta::delays_invalid
lappend added {*}$sink_nets
report_clock_sink_slew fix

# Buffer the nets whose pins are over their slew limit at the centre of their loads
set ::env(SLEW_CELL) $::env(FIX_SLEW_CELL)
source flow/slew_step.tcl
if {[llength $added] == 0} {
  puts "fix: nothing misses setup or slew, the ECO's database stands"
  exit
}

# Legalize the new buffers with every other cell locked, drop the wires of the changed nets and write the database, whose
# changed nets flow/eco_route.tcl routes in a session of its own
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT_UM)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach name [lsort -unique $added] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $out/repaired.odb
puts "fix: [llength [lsort -unique $added]] nets to route again"
