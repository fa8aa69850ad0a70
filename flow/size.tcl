# Taree ECO sizing
# Setup repair of the resizer stops on the routed database (RSZ-0074, run r09), so the ECO sizes cells itself, on the extracted
# wires: along each path that misses setup, a cell whose output slews slower than a bound is tried in the stronger sizes of
# its own function and Vt, and the best size is kept where the path's endpoint gains and the design's total negative slack
# does not fall. Then the driver of each pin over its slew limit is tried the same way. Sizing changes no net, so the
# extracted parasitics stay valid; only the pin loads change, and the timer sees them.

# Stronger cells of the same function and Vt than a cell, smallest first, at most three
proc size_stronger {cell} {
  set master [get_lib_cells -of_objects $cell]
  set name [get_name $master]
  if {![regexp {^(.+)x(p?[0-9][0-9p]*f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive vt]} {
    return {}
  }
  set area [get_property $master area]
  set found {}
  set library [[$master liberty_library] name]
  foreach equiv [get_lib_cells -quiet "$library/${base}x*_ASAP7_75t_$vt"] {
    set other [get_name $equiv]
    if {$other eq $name || ![sta::equiv_cells $master $equiv]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $other]} {
        set barred 1
      }
    }
    set other_area [get_property $equiv area]
    if {!$barred && $other_area > $area} {
      lappend found [list $other_area [get_full_name $equiv]]
    }
  }
  set stronger {}
  foreach entry [lrange [lsort -real -index 0 $found] 0 2] {
    lappend stronger [lindex $entry 1]
  }
  return $stronger
}

# Total negative setup slack in ps
proc size_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# Try the stronger sizes of a cell and keep the best by a figure of merit that a procedure gives (higher is better), where
# the total negative slack falls by no more than tolerance_ps. Returns 1 where the cell was resized.
proc size_try {cell merit tolerance_ps} {
  set original [get_full_name [get_lib_cells -of_objects $cell]]
  set best_merit [$merit]
  set base_tns [size_tns]
  set best $original
  foreach candidate [size_stronger $cell] {
    replace_cell $cell [get_lib_cells $candidate]
    set value [$merit]
    if {$value > $best_merit + 0.5 && [size_tns] >= $base_tns - $tolerance_ps} {
      set best_merit $value
      set best $candidate
    }
  }
  replace_cell $cell [get_lib_cells $best]
  return [expr {$best ne $original}]
}

# Size along the paths that miss setup, and at the pins over their slew limit
# margin_ps: slack below which a path is worked on; slew_ps: output slew above which a cell on it is tried
proc size_setup_paths {margin_ps slew_ps passes} {
  set resized 0
  set tried [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    # Read every path first: a path object is not valid once a cell has changed.
    set work {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
                        -slack_max $margin_ps] {
      set pins [[$path_end path] pins]
      set drivers {}
      foreach pin $pins {
        if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] >= $slew_ps} {
          lappend drivers [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend work [list [get_full_name [lindex $pins 0]] $drivers]
    }
    foreach entry $work {
      set ::size_endpoint [get_pins -quiet [lindex $entry 0]]
      if {[llength $::size_endpoint] != 1} {
        puts "size: endpoint [lindex $entry 0] not found by its name, its path left as it is"
        continue
      }
      foreach name [lindex $entry 1] {
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
          puts "size: cell $name not found by its name, left as it is"
          continue
        }
        if {[size_try $cell size_endpoint_slack 0.5]} {
          incr moved
        }
      }
    }
    incr resized $moved
    puts [format "size: pass %d resized %d cells, worst setup slack %.1f ps, total %.1f ps" $pass $moved \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [size_tns]]
    if {$moved == 0} {
      break
    }
  }

  # Drivers of the pins over their slew limit
  set slew_fixed 0
  set work {}
  foreach pin [size_slew_violators] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend work [list [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]]]
      }
    }
  }
  foreach entry $work {
    lassign $entry pin_name name
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set ::size_slew_pin [get_pins -quiet $pin_name]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [llength $::size_slew_pin] != 1} {
      puts "size: $pin_name or its driver $name not found by name, left as it is"
      continue
    }
    if {[size_try $cell size_slew_margin 0.5]} {
      incr slew_fixed
    }
  }
  puts "size: $resized cells resized on failing paths, $slew_fixed drivers resized for slew,\
    [llength [size_slew_violators]] pins over their slew limit remain"
  return [expr {$resized + $slew_fixed}]
}

# The pins over their slew limit, read from the timer's own report, whose lines name the pin and end in (VIOLATED)
proc size_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      lappend pins [get_pins -quiet $name]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "size: read [llength $pins] pins over their slew limit from the report, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Figures of merit: the slack at the path's endpoint, and the slew margin at a pin, both in ps
proc size_endpoint_slack {} {
  return [get_property $::size_endpoint slack_max]
}
proc size_slew_margin {} {
  return [expr {-[get_property $::size_slew_pin slew_max]}]
}
