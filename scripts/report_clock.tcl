# Clock tree report
# Usage: openroad -exit scripts/report_clock.tcl, with CLOCK_DB naming a database after the clock tree and the flow settings in the environment.
source flow/open.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Latency of the register clock pins at each corner, from the same arrivals that the port budgets use
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock: %-8s %-2s %6d sinks, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock $corner \
      [llength $values] [sta::time_sta_ui $low] [sta::time_sta_ui [dict get $means $corner]] [sta::time_sta_ui $high] \
      [sta::time_sta_ui [expr {$high - $low}]]]
  }
}

# Macro clock pins against the register mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        puts [format "clock: macro %-40s %-8s %-2s %.1f ps" [get_full_name $pin] $clock $corner [sta::time_sta_ui $time]]
      }
    }
  }
}

# Skew and clock pin slew
report_clock_skew -digits 1
report_check_types -max_slew -violators
