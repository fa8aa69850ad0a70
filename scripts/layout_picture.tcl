# Layout picture

read_db $::env(PICTURE_DB)

# Hide the supply grid so that cells, macros and signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Show a heat map, placement density unless another is named
set heat_map "Placement Density"
if {[info exists ::env(PICTURE_HEAT_MAP)]} {
  set heat_map $::env(PICTURE_HEAT_MAP)
}
if {$heat_map ne "none"} {
  gui::set_display_controls "Heat Maps/$heat_map" visible true
}

# Frame the die
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(PICTURE_PNG)
exit
