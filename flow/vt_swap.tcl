# Taree threshold voltage swaps
# The kit's threshold voltage variants of a cell share its outline and every pin shape, so a swap keeps the placement and
# the routed wires, and changes only the cell's delay, its input load a little, and its leakage.

# The same cell at the next faster threshold voltage (RVT to LVT, LVT to SLVT), or nothing
proc faster_twin {master slvt_room} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return ""
  }
  if {$vt eq "L" && !$slvt_room} {
    return ""
  }
  set faster [expr {$vt eq "R" ? "L" : "SL"}]
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $base$faster]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$base$faster]] == 0} {
    return ""
  }
  return $base$faster
}

# Cells of a path that drive its data, from its endpoint back to its launching register
proc data_path_cells {path_end} {
  set cells {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Worst of a property over some pins
proc worst_slack_of {pins property} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# Standard cells and SLVT cells of the block, counted as the Vt share check counts them
proc vt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Speed the data paths under a setup margin by swapping their cells to a faster threshold voltage
# A swap stays where the path's endpoint gains, the total negative slack does not fall, every path through the cell keeps
# the hold margin (or its slack, if less) and no pin goes over its slew limit; it is undone otherwise. SLVT stays a
# point under its share limit. The clock network, the registers and the macros keep their cells. Returns a dict of the
# swapped cells' names and their new masters.
proc swap_setup_paths {setup_margin_ps hold_margin_ps passes slvt_max_pct} {
  set setup_margin [sta::time_sta_ui [expr {$setup_margin_ps * 1e-12}]]
  set hold_margin [sta::time_sta_ui [expr {$hold_margin_ps * 1e-12}]]
  lassign [vt_counts] cells slvt
  set chosen [dict create]
  set undone 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set work {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
                        -slack_max $setup_margin] {
      lappend work [list [get_property $path_end endpoint] [data_path_cells $path_end]]
    }
    set swaps 0
    foreach item $work {
      lassign $item endpoint path_cells
      foreach inst $path_cells {
        set setup [get_property $endpoint slack_max]
        if {$setup >= $setup_margin} {
          break
        }
        set master [get_name [get_lib_cells -of_objects $inst]]
        set room [expr {100.0 * ($slvt + 1) / $cells < $slvt_max_pct - 1.0}]
        set twin [faster_twin $master $room]
        if {$twin eq ""} {
          continue
        }
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set hold_before [worst_slack_of $outputs slack_min]
        set tns_before [sta::total_negative_slack_cmd max]
        set slew_before [sta::max_slew_violation_count]
        replace_cell $inst $twin
        set hold_after [worst_slack_of $outputs slack_min]
        if {[get_property $endpoint slack_max] < $setup + [sta::time_sta_ui 0.5e-12] ||
            [sta::total_negative_slack_cmd max] < $tns_before - [sta::time_sta_ui 0.5e-12] ||
            $hold_after < min($hold_margin, $hold_before) ||
            [sta::max_slew_violation_count] > $slew_before} {
          replace_cell $inst $master
          incr undone
          continue
        }
        if {[string match *_SL $twin]} {
          incr slvt
        }
        dict set chosen [[sta::sta_to_db_inst $inst] getName] $twin
        incr swaps
      }
    }
    # Time every path again, as the slacks kept across the swaps went stale
    sta::delays_invalid
    puts [format "vt_swap: setup pass %d swapped %d cells, worst setup slack at ss %.1f ps, total %.1f ps, SLVT %.1f%%" \
      $pass $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [expr {100.0 * $slvt / $cells}]]
    if {$swaps == 0} {
      break
    }
  }
  puts "vt_swap: [dict size $chosen] cells swapped to a faster threshold voltage, $undone swaps undone"
  return $chosen
}
