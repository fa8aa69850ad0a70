# Taree port register taps on the routed wires
# Port budgets count from the mean clock arrival of the registers, and sign-off bounds how far each port register's
# clock lies from that mean (port skew). The tree stage taps late port registers higher on the placement's wire estimate,
# but on the routed wires of run r11 u_loader.port_valid_reg came 72.8 ps after the mean at SS, against a bound of
# 62.5 ps, with no port register tapped in the tree stage. Here, on the extracted wires, the port registers that come
# later than the mean by more than a margin move, leaf net by leaf net, onto a clock buffer of their own higher in the
# tree (see tap_late_port_registers). A move is kept only if it brings each register nearer the mean and the setup paths
# into it keep their margin; the hold repair that follows mends the paths out of it.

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

# Move the late port registers of each leaf net onto a buffer of their own, fed from the net above the leaf buffer
# A direct hang on that net (run r13) met the port skew but gave the two registers 102.5 ps of clock slew at TT, since
# that net's buffer drove them over about 80 um beside its other loads. The new buffer stands beside the buffer of the net
# above, so that its input sees that net's early arrival, and drives the registers over a wire of its own. Its output
# wire has no extracted parasitics in this session, so it takes a wire load of the clock layer's capacitance over the
# half perimeter of its pins; the arrival after a move is the timer's with that load. A move that does not bring the
# registers nearer the mean is undone.
proc port_tap_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_tap_wire_cap {net cap_per_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  return [list $hpwl [expr {$hpwl * $cap_per_um}]]
}

proc tap_late_port_registers {margin_ps setup_margin_ps tap_cell cap_per_um levels} {
  set block [ord::get_db_block]
  set registers [port_tap_registers]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means ss]
  set master [[ord::get_db] findMaster $tap_cell]
  if {$master eq "NULL"} {
    error "port_tap: no cell $tap_cell"
  }
  # Group the late port registers by leaf net, deciding every group on the same timing
  set groups [dict create]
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
    set driver [port_tap_leaf_driver $home]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "port_tap: %s is late by %.1f ps, but no buffer drives its clock net" $register [sta::time_sta_ui $error]]
      continue
    }
    # The buffer stands beside the driver of the net above the leaf, and takes its input from that net (one level) or
    # from the net that feeds that driver (two levels)
    set feed [[$driver findITerm A] getNet]
    set upper [port_tap_leaf_driver $feed]
    if {$upper eq ""} {
      puts "port_tap: $register stays, since nothing drives the net above its leaf"
      continue
    }
    if {$levels == 2} {
      set upper_input [$upper findITerm A]
      if {![string match BUF* [[$upper getMaster] getName]] || $upper_input eq "NULL"} {
        puts "port_tap: $register stays, since no buffer drives the net above its leaf"
        continue
      }
      set above [$upper_input getNet]
      if {$above eq "NULL" || [port_tap_leaf_driver $above] eq ""} {
        puts "port_tap: $register stays, since nothing drives the net two levels above its leaf"
        continue
      }
      set feed $above
    } elseif {$levels != 1} {
      error "port_tap: ECO_TAP_LEVELS is $levels, neither 1 nor 2"
    }
    set slack [port_tap_input_slack $inst]
    dict lappend groups [$home getName] [list $register $clock $home $feed $upper [dict get $corners ss] $slack $pin]
  }
  set touched {}
  set moved 0
  set count 0
  dict for {leaf members} $groups {
    lassign [lindex $members 0] - - home feed upper
    set name "port_tap_buf_$count"
    set net_name "port_tap_net_$count"
    incr count
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$upper getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach member $members {
      lassign $member register clock
      $clock disconnect
      $clock connect $net
    }
    global_connect
    lassign [port_tap_wire_cap $net $cap_per_um] hpwl cap
    set_load $cap [get_nets $net_name]
    # Judge the move on the new timing: each register nearer the mean, and its inputs' setup margin kept
    lassign [::clock_arrival::measure clk] - new_pins new_means
    set keep 1
    set lines {}
    foreach member $members {
      lassign $member register clock - - - old slack pin
      set new [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]
      set gain [expr {$old - $new}]
      if {abs($new - $mean) >= abs($old - $mean) || $slack - [sta::time_sta_ui $gain] < $setup_margin_ps} {
        set keep 0
      }
      lappend lines [format "port_tap: %s from %s to %s, %.1f ps to %.1f ps against a mean of %.1f ps, setup slack %.1f ps before"         $register [$home getName] $net_name [sta::time_sta_ui $old] [sta::time_sta_ui $new] [sta::time_sta_ui $mean] $slack]
    }
    if {$keep} {
      foreach line $lines {
        puts $line
      }
      puts [format "port_tap: %s (%s) beside %s on %s drives %d registers over about %.1f um" $name $tap_cell \
        [$upper getName] [$feed getName] [llength $members] $hpwl]
      lappend touched $home $feed $net
      incr moved [llength $members]
      report_net -digits 2 $net_name
    } else {
      foreach line $lines {
        puts "$line: undone"
      }
      foreach member $members {
        lassign $member register clock
        $clock disconnect
        $clock connect $home
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts "port_tap: [dict size $registers] port registers, $moved moved onto buffers of their own"
  return $touched
}
