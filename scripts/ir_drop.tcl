# Static IR drop estimate
suppress_message STA 1212
suppress_message STA 1140
read_db $::env(IR_DB)
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# Take the kit's sheet resistances, and give M8 and M9 the M7 figure per square, since the platform leaves them at zero
source $::env(RC_TCL)
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [$m7 getResistance]
}
foreach name {V8 V9} {
  set via [$tech findLayer $name]
  if {$via ne "NULL" && [$via getResistance] == 0} {
    $via setResistance [[$tech findLayer V8] getResistance]
  }
}

# Estimate power at a uniform toggle rate, and add each macro's full-rate figure
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)
set macro_watts [expr {$::env(IR_MACRO_MW) / 1000.0}]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $macro_watts
    incr macro_count
  }
}
report_power
puts "ir: $macro_count macros at $::env(IR_MACRO_MW) mW each"

# Solve each supply from its M9 block pins
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/$net.voltage.csv \
    -error_file $out_dir/$net.error.rpt

  # Find the worst instance pin and hold it to the limit
  set ideal [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
  set worst -1.0
  set place ""
  set in [open $out_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] instance - - x y volts
    set drop [expr {abs($volts - $ideal)}]
    if {$drop > $worst} {
      set worst $drop
      set place "[string trim $instance] at ([string trim $x], [string trim $y])"
    }
  }
  close $in
  if {$worst < 0} {
    error "ir: no pin voltages for $net"
  }
  set percent [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  puts [format "ir: %s worst drop %.1f mV, %.2f%%, at %s" $net [expr {$worst * 1e3}] $percent $place]
  if {$percent > $::env(IR_LIMIT_PCT)} {
    puts "ir: $net over the $::env(IR_LIMIT_PCT)% limit"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
