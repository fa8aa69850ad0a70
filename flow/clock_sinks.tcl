# Taree far clock sinks
# The tree builder can hang a register straight on a branch net that also feeds the next level's buffers, and then the
# register's clock pin sees that branch's whole wire. In run r27 limit_write_reg sat 86 um from the BUFx12 of the level-4
# net clknet_4_15__leaf_clk_regs and read 73.3 ps of clock slew at TT against the 60 ps limit, on a net that the placement
# estimates had passed. Each register pin on such a branch farther than a span from the driver gets a buffer of its own
# beside it, which puts it one buffer down like its neighbours behind their leaf buffers.

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the register clock pins on branch nets that lie farther than span_um from the branch's driver
proc far_clock_sinks {span_um} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set sinks {}
  foreach net [$block getNets] {
    set driver ""
    set branch 0
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master isBlock]} {
        continue
      } elseif {[string match BUF* $name] || [string match ICG* $name]} {
        set branch 1
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || !$branch || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    foreach iterm $registers {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $span} {
        lappend sinks [list [[$iterm getInst] getName] [$net getName] [ord::dbu_to_microns $distance]]
      }
    }
  }
  return [lsort -index 0 $sinks]
}

# Give each far register clock pin a buffer of its own beside it, and return the nets that changed
proc buffer_far_clock_sinks {span_um cell prefix} {
  set block [ord::get_db_block]
  set changed {}
  set count 0
  foreach sink [far_clock_sinks $span_um] {
    lassign $sink register net_name distance
    set box [[$block findInst $register] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins $register/CLK] \
      -location $location -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    set pin [[$block findInst $register] findITerm CLK]
    lappend changed $net_name [[$pin getNet] getName]
    puts [format "clock sinks: %s on %s, %.1f um from its driver, takes buffer %d" $register $net_name $distance $count]
    incr count
  }
  puts "clock sinks: $count register clock pins farther than $span_um um from a branch driver buffered"
  return $changed
}

# Report the worst clock slew on the register clock pins over the corners
proc report_clock_sink_slew {label} {
  set worst 0
  set worst_pin ""
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$clock getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: worst register clock slew %.1f ps at %s" $label $worst $worst_pin]
  return $worst
}
