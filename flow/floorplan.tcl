# Taree floorplan
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/synth/$::env(DESIGN).v
read_constraints constraints/func.sdc
check_constraints

# Sum cell and macro areas from the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the starting utilization, in whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTIL_PCT)}]
set margin $::env(CORE_MARGIN_UM)
set aspect $::env(OUTLINE_ASPECT)

# Solve for a die of the given aspect whose core, inside the margin, has that area.
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($die_height / $aspect - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# Find the macros of each lane by instance name
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_lane_([0-9]+)} [$inst getName] -> lane]} {
    error "macro [$inst getName] is outside every lane"
  }
  dict set lanes $lane [$master getName] $inst
}
if {[dict size $lanes] != 4} {
  error "expected four lanes of macros, found [dict size $lanes]"
}

proc width_um {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc height_um {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place a macro, moving it back into the core if snapping its pins to the tracks pushed it over the top or east edge
proc place_in_core {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  set box [$inst getBBox]
  set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
  if {$over_x || $over_y} {
    set x [expr {double([$box xMin] - $over_x) / $dbu - 0.1 * ($over_x > 0)}]
    set y [expr {double([$box yMin] - $over_y) / $dbu - 0.1 * ($over_y > 0)}]
    # The macro would overlap only its own old place, and the check below catches any other overlap.
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -allow_overlap
  }
}

# Place the lanes side by side along the north edge, lane 0 in the west
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_HALO_UM)
set channel $::env(LANE_CHANNEL_UM)
set x $core_left
foreach lane [lsort -integer [dict keys $lanes]] {
  set bank_a [dict get $lanes $lane fakeram7_256x256]
  set column [list [dict get $lanes $lane fakeram_256x64] \
    [dict get $lanes $lane fakeregfile_128x64] [dict get $lanes $lane fakeregfile_32x46]]
  set column_width 0.0
  foreach inst $column {
    set column_width [expr {max($column_width, [width_um $inst])}]
  }

  # Stack bank B, window buffer and result buffer at the west of the lane, pins facing east into the channel
  set channel_left [expr {$x + $column_width}]
  set top $core_top
  foreach inst $column {
    set y [expr {$top - [height_um $inst]}]
    place_in_core $inst $x $y MY
    set top [expr {$y - 2.0 * $halo}]
  }

  # Bank A faces the channel from the east
  place_in_core $bank_a [expr {$channel_left + $channel}] [expr {$core_top - [height_um $bank_a]}] R0
  set x [expr {$channel_left + $channel + [width_um $bank_a] + $::env(LANE_GAP_UM)}]
}

# Fix the macros and check that they lie in the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  puts [format "floorplan: %-40s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Place the pins
source flow/pins.tcl

# Cut rows inside the halos and add tap cells
# Rows shorter than the strap pitch could miss a strap of either supply, so they are removed.
tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH_UM)

# Report the floorplan
set core_um2 [expr {$core_width * $core_height}]
set handle [open $stage/floorplan.rpt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
close $handle

write_db $stage/floorplan.odb
