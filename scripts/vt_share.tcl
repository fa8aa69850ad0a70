# Threshold voltage share

# Take the database given by openroad -db, else the one named in VT_DB
if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(VT_DB)
  puts "vt_share: read $::env(VT_DB)"
}
set block [ord::get_db_block]

# Count standard cells by the Vt suffix of their master.
# Macros, tap cells (CORE WELLTAP) and fill and decap cells (CORE SPACER) hold no logic and are left out.
# Every other cell counts, ties, buffers and the clock tree included.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr skipped
    continue
  }
  if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
    puts "vt_share: FAIL [$inst getName] is a [$master getName], which has no Vt suffix"
    exit 1
  }
  dict incr counts $vt
  incr cells
}
if {$cells == 0} {
  puts "vt_share: FAIL no standard cells in [$block getName]"
  exit 1
}

# Report each flavor and judge SLVT against the limit
puts "vt_share: $cells standard cells counted, $skipped macros, tap, fill and decap cells left out"
foreach {vt name} {L LVT R RVT SL SLVT} {
  puts [format "vt_share: %-4s %7d cells  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
# SLVT_MAX_PCT may tighten the limit of 28%, never loosen it
set limit 28
if {[info exists ::env(SLVT_MAX_PCT)]} {
  set limit [expr {min($limit, $::env(SLVT_MAX_PCT))}]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "vt_share: FAIL SLVT is %.1f%% of cells, above %s%%" $share $limit]
  exit 1
}
puts [format "vt_share: PASS SLVT is %.1f%% of cells, at most %s%%" $share $limit]
