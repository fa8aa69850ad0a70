# Taree static IR drop
set stage $::env(STAGE_DIR)
set design $::env(DESIGN)
suppress_message STA 1212
suppress_message STA 1140

# Read the slow corner and its parasitics
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final/$design.odb
read_spef $stage/${design}_ss.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "ir: final database read"

# Give every layer the kit's resistance
# The technology LEF states none, so a layer's ohms per square are the platform's ohms per micron at its minimum width.
# The kit gives nothing for M8 and M9, which take M7's figure.
set tech [ord::get_db_tech]
set in [open $::env(RC_TCL)]
set rc [read $in]
close $in
foreach {- name per_micron} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  set square($name) [expr {$per_micron * 1e3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}
set square(M8) $square(M7)
set square(M9) $square(M7)
foreach name [array names square] {
  [$tech findLayer $name] setResistance $square($name)
}
foreach {- name per_cut} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc] {
  [$tech findLayer $name] setResistance [expr {$per_cut * 1e3}]
}

# Draw 2 mW in every macro, the specification's full-rate figure
set macro_watts 0.002
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    incr macros
  }
}

# Supply at the slow corner
set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve each rail from its M9 block pins and name the worst instance
proc solve_rails {prefix label activity} {
  global stage supply_volts macros macro_watts
  foreach net {VDD VSS} {
    set report $stage/${prefix}_$net.rpt
    set voltages $stage/${prefix}_$net.voltage.csv
    set out [open $report w]
    puts $out "Taree static IR drop on $net, slow corner at $supply_volts V, final database fed at its M9 block pins"
    puts $out "Cell power from the functional constraints at $activity, $macros macros at [expr {$macro_watts * 1e3}] mW each"
    close $out
    tee -file $report -append -quiet {report_activity_annotation}
    tee -file $report -append -quiet {report_power -digits 3}
    tee -file $report -append [list analyze_power_grid -net $net -voltage_file $voltages -error_file $stage/${prefix}_$net.errors]

    # Find the worst instance
    set in [open $voltages]
    gets $in header
    set columns [split $header ,]
    set column_instance [lsearch -glob $columns *Instance*]
    set column_x [lsearch -glob $columns "*X location*"]
    set column_y [lsearch -glob $columns "*Y location*"]
    set column_volts [lsearch -glob $columns *Voltage*]
    set worst -1
    set place ""
    set ideal [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    while {[gets $in line] >= 0} {
      set fields [split $line ,]
      set drop [expr {abs([lindex $fields $column_volts] - $ideal)}]
      if {$drop > $worst} {
        set worst $drop
        set place [format "%s at (%s, %s)" [string trim [lindex $fields $column_instance]] \
          [string trim [lindex $fields $column_x]] [string trim [lindex $fields $column_y]]]
      }
    }
    close $in
    if {$worst < 0} {
      error "ir: no instance voltages for $net"
    }
    set line [format "ir: %s %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $label $net [expr {$worst * 1e3}] \
      [expr {100.0 * $worst / $supply_volts}] $supply_volts $place]
    set out [open $report a]
    puts $out ""
    puts $out $line
    close $out
    puts $line
  }
}

# Default activity, kept beside the workload's for comparison with earlier runs
solve_rails ir_default default "the default activity"

# Workload activity from the gate-level simulation of the final netlist
set saif $::env(IR_SAIF)
read_saif -scope taree_tb/taree_tb/dut $saif

# Stop unless the simulation reached nearly every signal pin that carries activity
# The ungated clock pins keep the clock's own rate, which is the rate that the simulation counts there. The timer gives
# the macros' read outputs and the pins on their nets no activity at all, from the simulation or by default.
set annotated 0
set missed 0
set silent 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if {$origin in {saif clock}} {
    incr annotated
  } elseif {$origin eq "unknown"} {
    incr silent
  } else {
    incr missed
  }
}
set share [expr {100.0 * $annotated / max($annotated + $missed, 1)}]
set coverage [format "%s on %d of %d pins (%.2f%%), %d pins without activity" [file tail $saif] $annotated \
  [expr {$annotated + $missed}] $share $silent]
puts "ir: workload activity from $coverage"
if {$share < 99.0} {
  error "ir: the workload activity reaches too few pins"
}

solve_rails ir workload "the workload's activity ($coverage)"
