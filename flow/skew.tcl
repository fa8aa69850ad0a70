# Taree clock gate skew
# A clock gate's clock pin sits above its registers in the tree, so it is clocked earlier than the flops that launch its
# enable, and the enable path loses that difference (run r09: -48.6 ps on the routed database, all 63 failing endpoints
# at gate enables, gate clock pins about 100 ps before the launching flop). Each gate whose enable misses setup gets
# buffers in front of its clock pin, one at a time, while every path launched by the flops behind the gate keeps its
# margin. The buffers delay the gate and its flops together, so only paths into and out of those flops change: into
# them they gain, out of them they lose, and the hold repair that follows mends what the later capture costs.

# The STA pins of a cell's pins in one direction
proc skew_cell_pins {cell direction} {
  return [get_pins -of_objects $cell -filter "direction == $direction"]
}

# Worst setup slack of the paths launched by the flops that a gate clocks, in ps
proc skew_launch_slack {gate} {
  set worst 1e9
  foreach gclk [skew_cell_pins $gate output] {
    foreach net [get_nets -quiet -of_objects $gclk] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach out [skew_cell_pins [get_cells -of_objects $load] output] {
          set slack [get_property $out slack_max]
          if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
          }
        }
      }
    }
  }
  return $worst
}

# Take the buffer in front of a gate's clock pin out again
proc skew_undo {iterm source} {
  set added [$iterm getNet]
  set buffer {}
  foreach driver [$added getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq {}} {
    error "skew: no driver on [$added getName]"
  }
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $added
}

# Buffer the clock pins of the gates whose enables miss setup
# margin_ps: setup margin kept on both the enable and the launched paths; max_buffers: buffers at most in front of one gate
proc skew_clock_gates {cell margin_ps max_buffers} {
  set block [ord::get_db_block]
  # Slacks come in the constraints' unit, picoseconds
  set margin [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]
  set gates 0
  set buffers 0
  set stopped 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
      continue
    }
    incr gates
    set name [get_full_name $gate]
    set inst [sta::sta_to_db_inst $gate]
    set box [$inst getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]]}]
    set y [expr {[ord::dbu_to_microns [$box yMin]]}]
    for {set n 0} {$n < $max_buffers} {incr n} {
      set slack [get_property $enable slack_max]
      set launch [skew_launch_slack $gate]
      if {$slack >= $margin} {
        break
      }
      if {$launch < 2 * $margin} {
        incr stopped
        puts [format "skew: %s stops at enable slack %.1f ps, launched paths at %.1f ps" $name $slack $launch]
        break
      }
      set net [get_nets -of_objects $clock]
      set iterm [$inst findITerm CLK]
      set source [$iterm getNet]
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list [get_full_name $clock]] \
        -location [list $x $y] -buffer_name skew_buf_${buffers} -net_name skew_net_${buffers}
      incr buffers
      set after [skew_launch_slack $gate]
      set gained [expr {[get_property $enable slack_max] - $slack}]
      if {($after < $margin && $after < $launch) || $gained < [sta::time_sta_ui 1e-12]} {
        # The launched paths lost more than they could spare, or the enable gained nothing since the gate clocks its
        # own launching flop: put the gate back on its earlier net.
        skew_undo $iterm $source
        incr buffers -1
        incr stopped
        puts [format "skew: %s buffer %d taken out, enable gained %.1f ps, launched paths would fall to %.1f ps" \
          $name $n $gained $after]
        break
      }
    }
    puts [format "skew: %s enable slack now %.1f ps with %d buffers" $name [get_property $enable slack_max] $n]
  }
  puts "skew: $gates gates missed setup at the enable, $buffers buffers inserted, $stopped gates stopped by their launched paths"
  return $buffers
}
