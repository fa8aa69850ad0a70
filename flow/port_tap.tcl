# Taree port register taps on the routed wires
# Port budgets count from the mean clock arrival of the registers, and sign-off bounds how far each port register's
# clock lies from that mean (port skew). The tree stage taps late port registers higher on the placement's wire estimate,
# but on the routed wires of run r11 u_loader.port_valid_reg came 72.8 ps after the mean at SS, against a bound of
# 62.5 ps, with no port register tapped in the tree stage. Here, on the extracted wires, each port register that comes
# later than the mean by more than a margin moves from its leaf net onto the net that feeds its leaf buffer, where the
# clock arrives about one buffer earlier. A move is made only if that brings the register nearer the mean and the setup
# paths into it keep their margin; the hold repair that follows mends the paths out of it.
# The arrival after a move is taken as the arrival at the leaf buffer's input, since the new pin has no extracted wire
# in this session.

# The registers that launch to an output or capture from a data input in the functional mode
# The session times the shift paths too, so scan_en is held at 0 while the paths are found, as the tree stage does.
proc port_tap_registers {} {
  set registers [dict create]
  set_case_analysis 0 [get_ports scan_en]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  foreach direction {from to} ports [list $data_ports [all_outputs]] end {endpoint startpoint} {
    foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path $end]
      if {![$pin is_top_level_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  time_shift_paths
  return $registers
}

# Worst setup slack at a register's data and scan inputs, in STA units
proc port_tap_input_slack {inst} {
  set worst 1e9
  foreach name {D SI} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Move each late port register one buffer up the clk tree; returns the nets whose pins changed
proc tap_late_port_registers {margin_ps setup_margin_ps} {
  set registers [port_tap_registers]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means ss]
  set moves {}
  # Decide every move on the same timing, then make them
  dict for {pin corners} $pins {
    set inst [$pin instance]
    set register [get_full_name $inst]
    if {![dict exists $registers $register]} {
      continue
    }
    set error [expr {[dict get $corners ss] - $mean}]
    if {[sta::time_sta_ui $error] <= $margin_ps} {
      continue
    }
    set clock [sta::sta_to_db_pin $pin]
    set home [$clock getNet]
    set driver ""
    foreach iterm [$home getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "port_tap: %s is late by %.1f ps, but no buffer drives its clock net" $register [sta::time_sta_ui $error]]
      continue
    }
    set input [get_pins -quiet "[$driver getName]/A"]
    if {[llength $input] != 1} {
      error "port_tap: input pin of the leaf buffer [$driver getName] not found"
    }
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] clk ss]
    set gain [expr {[dict get $corners ss] - $arrival}]
    set slack [port_tap_input_slack $inst]
    if {abs($arrival - $mean) >= abs($error)} {
      puts [format "port_tap: %s at %.1f ps against a mean of %.1f ps stays, since its leaf buffer's input at %.1f ps is no nearer" \
        $register [sta::time_sta_ui [dict get $corners ss]] [sta::time_sta_ui $mean] [sta::time_sta_ui $arrival]]
      continue
    }
    if {[sta::time_sta_ui [expr {$slack - $gain}]] < $setup_margin_ps} {
      puts [format "port_tap: %s stays, since its inputs' setup slack of %.1f ps would fall by %.1f ps" \
        $register [sta::time_sta_ui $slack] [sta::time_sta_ui $gain]]
      continue
    }
    lappend moves [list $register $clock $home [[$driver findITerm A] getNet] \
      [sta::time_sta_ui [dict get $corners ss]] [sta::time_sta_ui $arrival] [sta::time_sta_ui $mean]]
  }
  set touched {}
  foreach move $moves {
    lassign $move register clock home feed old new average
    $clock disconnect
    $clock connect $feed
    lappend touched $home $feed
    puts [format "port_tap: %s from %s to %s, %.1f ps to about %.1f ps against a mean of %.1f ps" \
      $register [$home getName] [$feed getName] $old $new $average]
  }
  puts "port_tap: [dict size $registers] port registers, [llength $moves] moved one buffer up the tree"
  return $touched
}
