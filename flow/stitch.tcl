# Taree scan chain stitching
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Tell whether a flop feeds the data pin of another flop through at most two buffers or inverters, as a synchronizer stage does
proc feeds_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        set cell [$master getName]
        if {[string match SDF* $cell] && [[$load getMTerm] getName] eq "D"} {
          return 1
        }
        if {[regexp {^(BUF|INV|HB)} $cell] && [$load isInputSignal]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Follow a clock pin back through clock gates and buffers to its block pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Move the last flop that feeds no other flop directly to the end of a run
# A run that ends on scan_out or on a lockup latch must not end on a synchronizer stage, whose output may feed only the next stage.
proc end_on_free_flop {run what} {
  for {set last [expr {[llength $run] - 1}]} {$last >= 0} {incr last -1} {
    if {![feeds_flop [lindex [lindex $run $last] 0]]} {
      return [concat [lreplace $run $last $last] [list [lindex $run $last]]]
    }
  }
  error "$what has no flop that may end it"
}

# Measure the Manhattan distance between two flop entries
proc flop_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Collect the scan flops with their placed centres, by clock
set flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[clock_root [$inst findITerm CLK]] eq "ring_clk"} {
      lappend ring_flops $entry
    } else {
      lappend flops $entry
    }
  }
}
set total [expr {[llength $flops] + [llength $ring_flops]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
if {$base < [llength $ring_flops] + 2} {
  error "[llength $ring_flops] ring clock flops do not fit in one chain of $base"
}

# Pick the chain whose slice lies nearest to the ring clock flops
set ring_x 0
foreach entry $ring_flops {
  incr ring_x [lindex $entry 1]
}
set ring_x [expr {[llength $ring_flops] ? $ring_x / [llength $ring_flops] : 0}]
set flops [lsort -integer -index 1 $flops]
set start 0
set ring_chain 0
set best ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set middle [lindex $flops [expr {min($start + $length / 2, [llength $flops] - 1)}] 1]
  if {$best eq "" || abs($middle - $ring_x) < $best} {
    set best [expr {abs($middle - $ring_x)}]
    set ring_chain $chain
  }
  incr start $length
}

# Walk the ring clock flops from north to south, ending on one that may launch into a lockup latch
set ring_run [lsort -integer -decreasing -index 2 $ring_flops]
if {[llength $ring_run]} {
  set ring_run [end_on_free_flop $ring_run "the ring clock run"]
}

# Cut the core clock flops into slices, west to east, of equal chain length
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  if {$chain == $ring_chain} {
    incr length -[llength $ring_flops]
  }
  set slice [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run up the west half of the slice and back down the east half, so that the chain starts and ends at the south edge
  set half [expr {$length / 2}]
  set order [concat [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $slice $half end]]]

  # End the chain on a flop that feeds no other flop directly
  set order [end_on_free_flop $order "chain $chain"]

  # Cut the ring clock run into the ring chain where it adds the least wire, with at least one core clock flop behind it
  set cut [llength $order]
  if {$chain == $ring_chain && [llength $ring_run]} {
    set best ""
    for {set i 1} {$i < [llength $order]} {incr i} {
      set before [lindex $order [expr {$i - 1}]]
      set after [lindex $order $i]
      set detour [expr {[flop_distance $before [lindex $ring_run 0]] + [flop_distance [lindex $ring_run end] $after] - [flop_distance $before $after]}]
      if {$best eq "" || $detour < $best} {
        set best $detour
        set cut $i
      }
    }
  }
  set head [lrange $order 0 [expr {$cut - 1}]]
  if {$cut < [llength $order]} {
    set head [end_on_free_flop $head "the core clock part of chain $chain ahead of the ring clock flops"]
  }
  lappend chains [list [lmap entry $head {lindex $entry 0}] [lmap entry [lrange $order $cut end] {lindex $entry 0}]]
}

# Create a lockup latch in a chain, clocked by the flop that launches into it and placed on that flop
# The latch is open while its clock is low, so a bit launched on a rising edge reaches the next flop half a shift period
# later. That covers the clk tree's latency over the ring_clk tree in both directions.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
proc add_lockup {name launch input} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $output
  set box [$launch getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $output
}

# Connect scan_in, each flop's output to the next scan input, and the last output to scan_out
set chain 0
foreach parts $chains {
  lassign $parts head tail
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set order $head
  if {$chain == $ring_chain && [llength $ring_run]} {
    lappend order [list lockup scan_lockup_${chain}_to_ring]
    set order [concat $order [lmap entry $ring_run {lindex $entry 0}]]
    lappend order [list lockup scan_lockup_${chain}_to_core]
  }
  set order [concat $order $tail]
  set launch ""
  set flop_count 0
  set latches {}
  foreach element $order {
    if {[lindex $element 0] eq "lockup"} {
      set name [lindex $element 1]
      set previous [add_lockup $name $launch $previous]
      lappend latches $name
      continue
    }
    [$element findITerm SI] connect $previous
    set output [$element findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$element getName]_scan_out"]
      $output connect $previous
    }
    set launch $element
    incr flop_count
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Remove the buffer that drove the port's stand-in value, with its net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set pins [$old getITerms]
    if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $pins 0] getInst]
      set pins {}
    }
    if {[llength $pins] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has $flop_count flops and [llength $latches] lockup latches, from [[lindex $head 0] getName] to [$launch getName]"
  if {[llength $latches]} {
    puts "scan: chain $chain enters ring_clk after [[lindex $head end] getName] and returns to clk before [[lindex $tail 0] getName], [llength $tail] core clock flops from the end"
  }
  incr chain
}
