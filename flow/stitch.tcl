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

# Put the ring clock flops at the tail of the chain whose slice lies nearest to them
# In shift the ring clock tree is much shorter than the core clock tree, so a chain may pass from the core clock to the ring clock but never back.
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
  if {$chain == $ring_chain} {
    set order [concat $order [lsort -integer -decreasing -index 2 $ring_flops]]
  }
  set order [lmap entry $order {lindex $entry 0}]

  # End the chain on a flop that feeds no other flop directly, which keeps synchronizer stages off scan_out
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![feeds_flop [lindex $order $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}
puts "scan: [llength $ring_flops] ring clock flops at the tail of chain $ring_chain"

# Connect scan_in, each flop's output to the next scan input, and the last output to scan_out
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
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
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
