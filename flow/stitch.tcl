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

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

# Cut the die into slices of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set slice [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run up the west half of the slice and back down the east half, so that the chain starts and ends at the south edge
  set half [expr {$length / 2}]
  set order [concat [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $slice $half end]]]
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
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
