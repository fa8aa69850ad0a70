# Taree timing ECO
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/route/route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(DONT_USE)]
time_shift_paths
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/routed.spef
read_spef -corner ss $stage/routed.spef
read_spef -corner ff $stage/routed.spef
proc report_slack {label} {
  puts [format "eco: %s worst setup slack at ss %.1f ps, total %.1f ps, worst hold slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "routed"

# Note each cell's master and place and each net's pins, so that changed cells and nets can be found afterwards
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [eco_net_pins $net]
}

# Repair hold on the extracted wires
# Setup repair here stopped with RSZ-0074 in every form tried (run r09); the paths that miss end on clock gate enables, whose
# cause is the gate's early clock, which the gate skew below mends.
remove_fillers
global_route -start_incremental

# Size the cells along the paths that miss setup and the drivers of pins over their slew limit, while the timer still
# reads the extracted wires of every net
source flow/size.tcl
# Bound the slew below the cells' limit for the rest of the session, so that sizing and hold repair leave the margin that
# sign-off's extraction takes (the design-wide bound takes the smaller of it and each pin's own limit)
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
size_setup_paths $::env(ECO_SIZE_MARGIN_PS) $::env(ECO_SIZE_SLEW_PS) $::env(ECO_SIZE_PASSES)
report_slack "after sizing"

# Swap the cells of the paths that still miss setup to a faster threshold voltage, which keeps every wire
# Run r22's routed database of version 2.0 missed setup by 102.7 ps, and sizing alone reached -98.0 ps: 65% of its cells
# are RVT, and the cells of its failing paths too.
source flow/vt_swap.tcl
swap_setup_paths $::env(ECO_SIZE_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_VT_PASSES) $::env(SLVT_MAX_PCT)
report_slack "after the threshold voltage swaps"

# Buffer the nets whose pins sizing left over the bound: the largest size of some functions (OA22x2 in run r13) cannot drive
# a long net within it, and run r13 left 4 pins at 376.3 ps on one 70 um net. The resizer buffers the nets whose pin loads
# alone break the bound; it has no wire estimate in this session, so it leaves a long net's far pins (350.6 ps on run r13's
# net on the ECO's extraction). Each net that still has a pin over the bound then gets a buffer beside its driver.
proc eco_buffer_slow_nets {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [size_slew_violators] {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
  set count 0
  dict for {name db_net} $nets {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0} {
      puts "eco: net $name over the slew bound left as it is (no cell drives it, a port is on it, or it is a clock)"
      continue
    }
    # Beside the driving pin, which on a macro lies far from the cell's origin
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
    incr count
  }
  return $count
}
set slew_before [llength [size_slew_violators]]
repair_design -slew_margin 0 -cap_margin 0 -max_utilization 100
set slew_resizer [llength [size_slew_violators]]
set slew_buffers [eco_buffer_slow_nets $::env(ECO_SLEW_BUFFER)]
puts "eco: $slew_before pins over the slew bound before buffering, $slew_resizer after the resizer's,\
  [llength [size_slew_violators]] after $slew_buffers buffers beside the drivers"
report_check_types -max_slew -violators
report_slack "after buffering"

# Clock the gates whose enables miss setup later, where the flops behind them can spare it
source flow/skew.tcl
skew_clock_gates $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_MARGIN_PS) $::env(ECO_SKEW_BUFFERS)
report_slack "after the gate skew"

# Move port registers that come late on the extracted wires one buffer up the tree
source flow/port_tap.tcl
set tapped_nets [tap_late_port_registers $::env(ECO_PORT_MARGIN_PS) $::env(ECO_SKEW_MARGIN_PS) $::env(ECO_TAP_CELL) \
  $::env(ECO_TAP_CAP_FF_PER_UM) $::env(ECO_TAP_LEVELS)]

# Give the paths from the data inputs more hold margin than the rest: the routing after the ECO moved scan_in[1] to a
# scan input by 14.5 ps in run r11, where no register path moved by more than 12 ps, and a margin of 20 ps on every path
# wanted 10,140 buffers and stopped at the buffer limit. Each input gets a second minimum arrival that much earlier, on
# its own clock; these stand for the repair only, since nothing timed follows it in this session.
set port_hold_extra [expr {-$::env(ECO_PORT_HOLD_EXTRA_PS)}]
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
set extra_ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} {
    continue
  }
  if {[string match ring_* $name]} {
    set_input_delay {*}$ring_reference -min $port_hold_extra -add_delay $port
  } else {
    set_input_delay {*}$core_reference -min $port_hold_extra -add_delay $port
  }
  incr extra_ports
}
puts "eco: $extra_ports inputs repaired for hold with $::env(ECO_PORT_HOLD_EXTRA_PS) ps more margin"

# Estimate the wires of the nets that the ECO made and of the signal nets whose pins it changed, in place of the extracted
# ones. A buffer inserted after a driver leaves the extracted wire of the whole old net on the driver's side, and its new
# net has none: run r15's ECO read the net of bypass_data[14]_reg, cut to a buffer beside the flop, at 23.4 fF where
# sign-off read 1.2 fF, so its path to a window buffer's wdata_in[14] came 40 ps later at FF than in sign-off, and the
# hold repair left it at -3.0 ps. A hold buffer that takes some loads of a net leaves their wire on it likewise: on run
# r16, such nets carried 39% of the hold lost between the repair and sign-off on the paths that lost more than 2 ps.
# Clock nets that only gained or lost some loads keep their extracted wire: estimating the clock nets that gained a port
# tap from placement moved a window buffer's clock 21 ps later than sign-off reads it.
proc eco_estimate_new_nets {before before_nets} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set estimate [expr {![dict exists $before_nets $name]}]
    if {!$estimate && [$net getSigType] eq "SIGNAL"} {
      set estimate [expr {[eco_net_pins $net] ne [dict get $before_nets $name]}]
    }
    if {!$estimate && [llength [$net getBTerms]] == 0} {
      # An old clock net is estimated when each of its loads is a new cell
      set loads 0
      set new_loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          if {![dict exists $before [[$iterm getInst] getName]]} {
            incr new_loads
          }
        }
      }
      set estimate [expr {$loads > 0 && $new_loads == $loads}]
    }
    if {$estimate} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "eco: the timer has no net '$name' to estimate"
      }
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  sta::delays_invalid
  return $count
}
puts "eco: [eco_estimate_new_nets $before $before_nets] new and changed nets estimated from placement"
report_slack "on the estimated nets"

# Repair hold, estimate the new and changed nets again, and repeat while the worst hold slack is under the margin
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 10
  puts "eco: [eco_estimate_new_nets $before $before_nets] new and changed nets estimated after hold round $round"
  report_slack "after hold round $round"
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(ECO_HOLD_MARGIN_PS) - 0.05} {
    break
  }
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Legalize the new and resized cells with every other cell locked, so that only those move
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT_UM)
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $held unchanged cells held in place while the new and resized cells were legalized"
check_placement -verbose

# Remove tie cells that drive nothing since the scan outputs were stitched
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
    puts "eco: removing idle tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Drop the wires of every net whose cells were added, resized or moved, and route those nets again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
} elseif {$::env(ECO_REROUTE) ne "changed"} {
  error "eco: ECO_REROUTE is '$::env(ECO_REROUTE)', neither 'changed' nor 'all'"
}
foreach net $tapped_nets {
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again ($::env(ECO_REROUTE))"
global_route -end_incremental

# Save the repaired database, whose changed nets the next session routes in detail
# Detailed routing in this session, beside the timing data, ran the machine out of memory at 49 GB (run r09).
write_db $stage/repaired.odb
