# Taree pin placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# Find the bottom of the lane macros
set band_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

# Hold input and table ports to the band below the lanes, on the west edge
set west_ports {}
foreach port [get_ports {cmp_* tbl_*}] {
  lappend west_ports [get_name $port]
}
set_io_pin_constraint -pin_names $west_ports -region [format "left:0-%.3f" $band_top]

# Hold output ports to the east edge
set east_ports {}
foreach port [get_ports out_*] {
  lappend east_ports [get_name $port]
}
set_io_pin_constraint -pin_names $east_ports -region right:*

# Bring the clock in at the south edge centre, on the track nearest to it
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER_V)]]
set centre [expr {$die_width / 2.0}]
set nearest ""
foreach x [$tracks getGridX] {
  if {$nearest eq "" || abs($x / double($dbu) - $centre) < abs($nearest - $centre)} {
    set nearest [expr {$x / double($dbu)}]
  }
}
set centre $nearest
place_pin -pin_name clk -layer $::env(PIN_LAYER_V) -location [list $centre 0] -pin_size {0.024 0.4} -force_to_die_boundary

# Put the ring and resets west of the clock and scan east of it
set south_west {}
foreach port [get_ports {ring_* rst_n}] {
  lappend south_west [get_name $port]
}
set_io_pin_constraint -pin_names $south_west -region [format "bottom:%.3f-%.3f" [expr {$centre - 40.0}] [expr {$centre - 1.0}]]
set south_east {}
foreach port [get_ports scan_*] {
  lappend south_east [get_name $port]
}
set_io_pin_constraint -pin_names $south_east -region [format "bottom:%.3f-%.3f" [expr {$centre + 1.0}] [expr {$centre + 40.0}]]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
