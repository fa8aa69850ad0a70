# Logic of a database, written for scripts/check_stage_logic.py
#
# One line per logic instance and per output port, with the source of each input pin traced back through buffers and
# hold delay cells, and through inverters with their count:
#   inst NAME CELL_FUNCTION PIN=SOURCE ...    an instance and its inputs (scan inputs as SI=, clocks as CLOCK)
#   clock NAME PIN SIGNATURE                  the clock of a register, latch, clock gate or macro clock pin
#   port NAME SOURCE                          an output port
#   function CELL_FUNCTION PIN EXPRESSION     the Liberty function of each output pin of a cell function, once
# A source is DRIVER_INSTANCE/PIN or the input port's name, with ~ for each inverter on the way; tie cells read as 1 and 0.
# A clock signature lists, from the sink up, each clock gate (by instance) and the root port, with ~ for inverters.
# Buffers, delay cells and inverters are not listed themselves; nor are tap, fill and decap cells, which have no inputs.

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(LOGIC_DB)
}
# The cells' Liberty functions check pins that sizing swapped
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set out [open $::env(LOGIC_OUT) w]

# Cell function: the master name without its drive strength and threshold voltage, e.g. NAND2xp33_ASAP7_75t_L -> NAND2
proc cell_function {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return $name
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  regsub {x(p)?[0-9]+(p[0-9]+)?$} $base {} base
  return $base
}

proc is_transparent {master} {
  set function [cell_function $master]
  return [expr {[string match BUF* $function] || [string match HB* $function] || [string match INV* $function] ||
                [string match CKINV* $function]}]
}

# Source of a net: follow buffers and inverters up to a logic driver, a port or a tie cell
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "UNCONNECTED"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set prefix [string repeat ~ $inversions]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
        return "$prefix[[lindex $bterms 0] getName]"
      }
      return "UNDRIVEN:[$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function $master]
    if {$function eq "TIEHI"} {
      return [expr {$inversions % 2 ? 0 : 1}]
    }
    if {$function eq "TIELO"} {
      return [expr {$inversions % 2 ? 1 : 0}]
    }
    if {![is_transparent $master]} {
      return "$prefix[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[string match INV* $function] || [string match CKINV* $function]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return "DEEP:[$net getName]"
}

# Clock signature of a clock pin: the clock gates and the port above it
proc clock_signature {iterm} {
  set signature {}
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 128} {incr depth} {
    if {$net eq "NULL"} {
      return [lappend signature UNCONNECTED]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [lappend signature "[string repeat ~ $inversions][[lindex $bterms 0] getName]"]
      }
      return [lappend signature "UNDRIVEN:[$net getName]"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function $master]
    if {[string match ICG* $function]} {
      lappend signature "[string repeat ~ $inversions]GATE:[$inst getName]"
      set inversions 0
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_transparent $master]} {
      return [lappend signature "LOGIC:[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[string match INV* $function] || [string match CKINV* $function]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [lappend signature DEEP]
}

set instances 0
set clocks 0
set functions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_transparent $master]} {
    continue
  }
  set function [cell_function $master]
  if {$function in {TIEHI TIELO}} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend pins $iterm
  }
  if {![llength $pins]} {
    continue
  }
  if {![$master isBlock] && ![dict exists $functions $function]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT"} {
        continue
      }
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
      if {$lib_pin ne "" && [set expression [$lib_pin function]] ne ""} {
        dict set functions $function 1
        puts $out "function $function [$mterm getName] [string map {{ } {}} $expression]"
      }
    }
  }
  set fields [list inst [$inst getName] $function]
  foreach iterm $pins {
    set pin [[$iterm getMTerm] getName]
    set is_clock [expr {$pin eq "CLK" || ([$master isBlock] && [string match *clk* $pin])}]
    if {$is_clock} {
      puts $out "clock [$inst getName] $pin [join [clock_signature $iterm] { }]"
      incr clocks
      lappend fields "$pin=CLOCK"
    } else {
      lappend fields "$pin=[net_source [$iterm getNet]]"
    }
  }
  puts $out [join $fields " "]
  incr instances
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  puts $out "port [$bterm getName] [net_source [$bterm getNet]]"
  incr ports
}
close $out
puts "dump_logic: [$block getName]: $instances logic instances, $clocks clock pins, $ports output ports written to $::env(LOGIC_OUT)"
