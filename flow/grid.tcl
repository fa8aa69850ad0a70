# Taree power grid definition

# Rails on M1 and M2, which only the M5 straps reach, so that M6 and M7 carry no rail stack
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Pair the M5 straps on shared M3 and M5 tracks
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH_UM) -spacing $::env(M5_STRAP_SPACING_UM) \
  -pitch $::env(M5_STRAP_PITCH_UM) -offset $::env(M5_STRAP_OFFSET_UM)

# Carry the current along the rows on M8 and up to the M9 pins, both above the signal layers
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH_UM) \
  -spacing [expr {$::env(M8_STRAP_PITCH_UM) / 2.0 - $::env(M8_STRAP_WIDTH_UM)}] \
  -pitch $::env(M8_STRAP_PITCH_UM) -offset $::env(M8_STRAP_OFFSET_UM)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH_UM) \
  -spacing [expr {$::env(M9_STRAP_PITCH_UM) / 2.0 - $::env(M9_STRAP_WIDTH_UM)}] \
  -pitch $::env(M9_STRAP_PITCH_UM) -offset $::env(M9_STRAP_OFFSET_UM) -extend_to_boundary

# Space the cuts of V5 to V8 as the deck asks
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each macro's M4 supply pins with dense M5 straps, joined to the M8 straps above
# The result buffers draw about 6.4 mW each from a 6 by 17 um outline.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
# Keep the core straps up to the rows beside each macro
# The rows stop at the halo's edge, so their outermost rail lies on it. The core grid's keep-out is therefore one row
# shorter than the halo above and below a macro, so that a strap takes a via to that rail, and one strap pair narrower
# at the sides, so that a pair standing at the halo's edge keeps both straps. In run r16 the top rail of the rows east of
# the lane 2 window buffer was fed from one strap 14 um away, and a VSS strap stopped short of the rows east of the
# lane 3 window buffer.
set halo $::env(MACRO_HALO_UM)
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] \
  / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set keep_out_north_south [expr {$halo - $row_height}]
set keep_out_east_west [expr {$halo - 2 * $::env(M5_STRAP_WIDTH_UM) - $::env(M5_STRAP_SPACING_UM)}]
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
  -halo [list $keep_out_east_west $keep_out_north_south $keep_out_east_west $keep_out_north_south] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_M5_WIDTH_UM) -spacing $::env(MACRO_M5_SPACING_UM) \
  -pitch $::env(MACRO_M5_PITCH_UM) -offset $::env(MACRO_M5_OFFSET_UM)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078
