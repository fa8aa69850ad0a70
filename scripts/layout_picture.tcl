# Layout picture

read_db $::env(PICTURE_DB)

# Hide the supply grid and the signal wires so that cells and macros show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Frame the die
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $area -width 1000 $::env(PICTURE_PNG)
exit
