# Taree power grid
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/floorplan/floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/grid.tcl
pdngen

# Stop on a supply that does not reach every pin
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage/$net.rpt
  puts "pdn: $net grid connected"
}

write_db $stage/pdn.odb
