# Taree power grid
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/floorplan/floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with rails on M1 and M2 and straps on M8 and M9, whose M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH_UM) \
  -spacing [expr {$::env(M9_STRAP_PITCH_UM) / 2.0 - $::env(M9_STRAP_WIDTH_UM)}] \
  -pitch $::env(M9_STRAP_PITCH_UM) -offset 1.0 -extend_to_boundary

# Run each M8 strap along the middle of a row, clear of the rails. A strap over a rail would block the via stacks of the rails beside it.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m8_width $::env(M8_STRAP_WIDTH_UM)
set m8_pitch $::env(M8_STRAP_PITCH_UM)
set m8_offset [expr {($::env(M8_STRAP_FIRST_ROW) + 0.5) * $row_height - $m8_width / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid core -layers {M1 M2}

# Keep the via stacks from the rails narrow, since each one blocks M3 to M7 tracks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each macro's M4 pins to the M9 straps by via stacks
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.078

pdngen

# Stop on a supply that does not reach every pin
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage/$net.rpt
  puts "pdn: $net grid connected"
}

write_db $stage/pdn.odb
