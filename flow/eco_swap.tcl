# Taree threshold voltage swaps
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $stage/routed.odb
set block [ord::get_db_block]

# Apply the swaps that the routed hold repair chose
set in [open $stage/swaps.txt]
set count 0
while {[gets $in line] >= 0} {
  # Split on the blank, as the database's names keep their backslashes
  set fields [split $line " "]
  set name [lindex $fields 0]
  set master [lindex $fields 1]
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco: cannot swap '$name' to '$master'"
  }
  if {![$inst swapMaster $twin]} {
    error "eco: '$name' does not take '$master'"
  }
  incr count
}
close $in
puts "eco: $count cells swapped in the routed database"

# Save the repaired database, whose wires are those of the ECO routing
write_db $stage/eco.odb
