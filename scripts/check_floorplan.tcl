# Floorplan and scan check
# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the placed database and the flow settings in the environment.
set db_path $::env(CHECK_DB)
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr failures
  }
}

puts "check: $db_path"
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline twice as wide as tall
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict [expr {abs($die_width / $die_height - 1.0 / $::env(OUTLINE_ASPECT)) < 0.01}] \
  [format "outline %.2f x %.2f um, width over height %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# Starting utilization, from the floorplan report, on this core
set report [open $::env(FLOW_BUILD)/floorplan/floorplan.rpt]
set floorplan {}
foreach line [split [read -nonewline $report] \n] {
  dict set floorplan [lindex $line 0] [lrange $line 1 end]
}
close $report
lassign [dict get $floorplan core_um] core_width core_height
verdict [expr {abs($core_width - [um [$core dx]]) < 0.01 && abs($core_height - [um [$core dy]]) < 0.01}] \
  [format "core %.3f x %.3f um, %.3f x %.3f in the floorplan report" [um [$core dx]] [um [$core dy]] $core_width $core_height]
set start [expr {100.0 * ([dict get $floorplan cell_area_um2] + [dict get $floorplan macro_area_um2]) / ($core_width * $core_height)}]
verdict [expr {abs($start - $::env(CORE_UTIL_PCT)) <= 1.0}] [format "starting utilization %.1f%% against %s%%" $start $::env(CORE_UTIL_PCT)]

# Current utilization and threshold voltage mix
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "check: info  %d cells, utilization now %.1f%%" $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
verdict [expr {100.0 * $slvt / $cells <= $::env(SLVT_MAX_PCT)}] [format "SLVT %.1f%% of cells, at most %s%%" [expr {100.0 * $slvt / $cells}] $::env(SLVT_MAX_PCT)]

# Macros by lane, orientation and place
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  regexp {u_lane_([0-9]+)} [$inst getName] -> lane
  dict set lanes $lane [[$inst getMaster] getName] $inst
}
verdict [expr {[llength $macros] == 16 && [dict size $lanes] == 4}] "[llength $macros] macros in [dict size $lanes] lanes"
set previous_right [$core xMin]
foreach lane [lsort -integer [dict keys $lanes]] {
  set bank_a [dict get $lanes $lane fakeram7_256x256]
  verdict [expr {[$bank_a getOrient] eq "R0"}] "lane $lane bank A is [$bank_a getOrient], pins west"
  set column_right 0
  set lane_left [[$bank_a getBBox] xMin]
  foreach cell {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
    set inst [dict get $lanes $lane $cell]
    verdict [expr {[$inst getOrient] eq "MY"}] "lane $lane $cell is [$inst getOrient], pins east"
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
    set lane_left [expr {min($lane_left, [[$inst getBBox] xMin])}]
  }
  set channel [um [expr {[[$bank_a getBBox] xMin] - $column_right}]]
  verdict [expr {abs($channel - $::env(LANE_CHANNEL_UM)) <= 1.0}] [format "lane %d channel %.2f um" $lane $channel]
  verdict [expr {$lane_left >= $previous_right}] "lane $lane lies east of lane [expr {$lane - 1}]"
  verdict [expr {[um [expr {[$core yMax] - [[$bank_a getBBox] yMax]}]] < 1.0}] "lane $lane bank A on the north edge"
  set previous_right [[$bank_a getBBox] xMax]
}

# Keep-outs: no row and no cell within a halo of a macro
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo + 1}]
  set right [expr {[$box xMax] + $halo - 1}]
  set bottom [expr {[$box yMin] - $halo + 1}]
  set top [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no row inside a macro halo ($intruders found)"

# Pin sides
proc side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
  }
  return none
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(cmp_|tbl_)} $name]} {
    set want west
  } elseif {[regexp {^out_} $name]} {
    set want east
  } else {
    set want south
  }
  if {[side $bterm] ne $want} {
    lappend wrong "$name [side $bterm]"
  }
}
verdict [expr {![llength $wrong]}] "pin sides: compressed and table ports west, output east, the rest south [lrange $wrong 0 4]"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
verdict [expr {abs($clock_offset) < 1.0}] [format "clk pin %.2f um from the south edge centre" $clock_offset]

# Supply straps on M5, M8 and M9 and rails on M1 and M2. Shapes of 2 um or less on other layers are the pads of via stacks.
set strap_layers {}
set pad_limit [expr {2 * $dbu}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > $pad_limit} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[lsort [dict keys $strap_layers]] eq {M1 M2 M5 M8 M9}}] "supply wires on [lsort [dict keys $strap_layers]]"
set pin_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $pin_layers] eq {M9}}] "supply pins on [dict keys $pin_layers]"

# Signal routing on M1 to M7
verdict [expr {$::env(MAX_LAYER) eq "M7"}] "signal routing set to $::env(MIN_LAYER)-$::env(MAX_LAYER)"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no signal wire above M7 ($high found)"

# Follow a net back through buffers to the block pin that drives it
proc source_pin {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan: every flop a scan flop on scan_en, every clock gate open on scan_en
set plain 0
set loose 0
set flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $cell] && ![string match scan_lockup_* [$inst getName]]} {
    incr plain
  }
  if {[regexp {^(SDF|ICG)} $cell]} {
    if {[source_pin [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose
    }
  }
  if {[string match SDF* $cell]} {
    incr flops
  }
}
verdict [expr {$plain == 0}] "every flop has scan ($plain plain flops or latches)"
verdict [expr {$loose == 0}] "every scan flop and clock gate enabled by scan_en ($loose not)"

# Follow a net through buffers and inverters to the pins that it finally drives
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list bterm $bterm]
      }
    }
  }
  return $found
}

# Follow a clock pin back through clock gates and buffers to its block pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set input [[$pin getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$pin getInst] findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Chains: each from scan_in to scan_out, balanced, covering every scan flop once, with a lockup latch at each change of clock
set chain_count $::env(SCAN_CHAINS)
set lengths {}
set visited {}
set broken {}
set synchronized {}
set unlatched 0
set ring_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_clock "clk"
  while {1} {
    set next ""
    set out ""
    set latch_clock ""
    foreach sink [sinks $net] {
      lassign $sink kind pin
      if {$kind eq "bterm"} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set out $pin
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      } elseif {[[$pin getMTerm] getName] eq "D" && [string match scan_lockup_* [[$pin getInst] getName]]} {
        set latch_clock [clock_root [[$pin getInst] findITerm CLK]]
        foreach sink [sinks [[[$pin getInst] findITerm Q] getNet]] {
          lassign $sink kind pin
          if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "SI"} {
            lappend next [$pin getInst]
          }
        }
      }
    }
    if {$out ne "" && ![llength $next]} {
      if {$last_clock ne "clk"} {
        incr ring_ends
      }
      foreach sink [sinks [[$last findITerm QN] getNet]] {
        lassign $sink kind pin
        if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "D"} {
          lappend synchronized [$last getName]
        }
      }
      break
    }
    if {[llength $next] != 1 || [dict exists $visited [[lindex $next 0] getName]]} {
      lappend broken $chain
      break
    }
    set clock [clock_root [[lindex $next 0] findITerm CLK]]
    if {$clock ne $last_clock && $latch_clock ne $last_clock} {
      incr unlatched
    }
    set last_clock $clock
    set last [lindex $next 0]
    dict set visited [$last getName] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
}
verdict [expr {![llength $broken]}] "chains traced from scan_in to scan_out (broken: $broken)"
verdict [expr {![llength $synchronized]}] "no chain ends on a flop that feeds another flop's data pin directly [lrange $synchronized 0 3]"
verdict [expr {$unlatched == 0}] "every change of clock on a chain passes a lockup latch on the clock before it ($unlatched not)"
verdict [expr {$ring_ends == 0}] "every chain starts and ends on clk ($ring_ends ends on ring_clk)"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] "$chain_count chains of $lengths flops"
verdict [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops scan flops on a chain"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
