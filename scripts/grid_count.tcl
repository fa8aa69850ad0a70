# Power grid shape count
read_db $::env(GRID_DB)
set block [ord::get_db_block]

# Count the straps and rails, and the cuts of every via, by layer
foreach name {VDD VSS} {
  set wires [dict create]
  set cuts [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          set via [$box getTechVia]
        } else {
          set via [$box getBlockVia]
        }
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
          }
        }
      } else {
        dict incr wires [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer [lsort [dict keys $wires]] {
    puts [format "grid: %s %s shapes %d" $name $layer [dict get $wires $layer]]
  }
  foreach layer [lsort [dict keys $cuts]] {
    puts [format "grid: %s %s cuts %d" $name $layer [dict get $cuts $layer]]
  }
}
