# Scan netlist and chain export
set db_path $::env(SCAN_DB)
read_db $db_path
set block [ord::get_db_block]
puts "scan_shift: read $db_path"

# Stop where a net takes a port's name but is not on that port.
# The Verilog writer names both the same, so the written netlist would drive the port twice.
set shadowed {}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    lappend shadowed [$bterm getName]
  }
}
if {[llength $shadowed]} {
  error "ports $shadowed share their names with nets that are not on them, so the written netlist would drive each port twice"
}

# Write the netlist
set out $::env(SCAN_OUT)
write_verilog $out/taree_scan.v
puts "scan_shift: wrote $out/taree_scan.v"

# Find the scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches
# Each target comes with the parity of the inversions on the way and the latches passed, each with its own parity.
proc targets {net} {
  set found {}
  set queue [list [list $net 0 {}]]
  set depth 0
  # The hold repair strings buffers on scan paths: run r15 put 12 levels of buffers and inverters between
  # u_lane_1.content_first[0]_reg and the next scan input, past the bound of 12 levels that this search had, and the
  # search then found no next scan input.
  while {[llength $queue] && $depth < 40} {
    set next {}
    foreach entry $queue {
      lassign $entry net parity latches
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $parity $latches]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $cell] && $pin eq "SI"} {
          lappend found [list flop $inst $parity $latches]
        } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
          set output [$inst findITerm Q]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $parity [concat $latches [list [list $inst $parity]]]]
          }
        } elseif {[regexp {^(BUF|HB|INV)} $cell kind]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$parity ^ ($kind eq "INV")}] $latches]
          }
        }
      }
    }
    set queue $next
    incr depth
  }
  return $found
}

# Count the scan flops and the lockup latches
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set scan_flops 0
set lockup_latches 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DLL|DHL)} $cell]} {
    incr lockup_latches
  }
}

# Trace every chain from scan_in to scan_out, and write its order with each element's output parity
set chains [open $out/chains.txt w]
set visited [dict create]
set latches_seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$chain\] drives nothing"
  }
  set length 0
  set inversions 0
  set first ""
  set last ""
  set chain_latches {}
  while {1} {
    set found [targets $net]
    if {[llength $found] != 1} {
      error "chain $chain: after [expr {$last eq "" ? "scan_in" : [$last getName]}] the chain reaches [llength $found] scan inputs or ports, not one"
    }
    lassign [lindex $found 0] kind target parity latches
    foreach latch $latches {
      lassign $latch inst latch_parity
      if {[dict exists $visited [$inst getName]]} {
        error "chain $chain: [$inst getName] is reached twice"
      }
      dict set visited [$inst getName] $chain
      lappend chain_latches [$inst getName]
      puts $chains "$chain latch [$inst getName] [expr {($inversions + $latch_parity) % 2}]"
    }
    incr inversions $parity
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $target"
      }
      puts $chains "$chain port $target [expr {$inversions % 2}]"
      break
    }
    if {[dict exists $visited [$target getName]]} {
      error "chain $chain: [$target getName] is reached twice"
    }
    dict set visited [$target getName] $chain
    if {$first eq ""} {
      set first [$target getName]
    }
    set last $target
    incr length
    incr inversions
    puts $chains "$chain flop [$target getName] [expr {$inversions % 2}]"
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [$target getName] has no output net"
    }
  }
  incr latches_seen [llength $chain_latches]
  puts "scan_shift: chain $chain has $length flops, [llength $chain_latches] lockup latches and $inversions inversions, from $first to [$last getName]"
  foreach name $chain_latches {
    puts "scan_shift: chain $chain passes lockup latch $name"
  }
}
close $chains
puts "scan_shift: [expr {[dict size $visited] - $latches_seen}] of $scan_flops scan flops and $latches_seen of $lockup_latches lockup latches on a chain"
if {[dict size $visited] - $latches_seen != $scan_flops} {
  error "[expr {$scan_flops - [dict size $visited] + $latches_seen}] scan flops are on no chain"
}
if {$latches_seen != $lockup_latches} {
  error "[expr {$lockup_latches - $latches_seen}] latches are on no chain"
}

# Write stand-ins for the macros, the clock gates and the cells without signal pins
set stubs [open $out/stubs.v w]
puts $stubs "// Generated by scripts/scan_shift/export.tcl from $db_path"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [lsort [dict keys $masters]] {
  set master [dict get $masters $name]
  if {[string match ICG* $name]} {
    # Model the clock gate as a latch open while CLK is low, on ENA or SE
    puts $stubs "\nmodule $name (input CLK, input ENA, input SE, output GCLK);\n  reg enable;\n  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule"
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master isBlock]} {
    # Tie the macro outputs low. Shift selects every scan input, so no macro output is sampled.
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      regexp {^([^\[]+)(\[([0-9]+)\])?$} [$mterm getName] -> base - bit
      set bit [expr {$bit eq "" ? -1 : $bit}]
      if {![dict exists $widths $base] || $bit > [dict get $widths $base]} {
        dict set widths $base $bit
      }
      dict set directions $base [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    }
    set ports {}
    set ties {}
    dict for {base bit} $widths {
      set range [expr {$bit < 0 ? "" : "\[$bit:0\] "}]
      lappend ports "[dict get $directions $base] ${range}$base"
      if {[dict get $directions $base] eq "output"} {
        lappend ties "  assign $base = '0;"
      }
    }
    puts $stubs "\nmodule $name (\n  [join $ports ",\n  "]\n);\n[join $ties "\n"]\nendmodule"
  } elseif {$signal_pins == 0} {
    puts $stubs "\nmodule $name ();\nendmodule"
  }
}
close $stubs
puts "scan_shift: wrote $out/chains.txt and $out/stubs.v"
