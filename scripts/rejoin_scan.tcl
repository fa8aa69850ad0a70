# Scan inputs rejoined to another database's sources
# Joins the SI pin of each flop that TRIAL_SOURCES lists (written by scripts/scan_sources.tcl) to the output net of its
# source, and writes the copy to TRIAL_OUT. Nothing else changes, so the copy has the logic of TRIAL_DB while scan_en is 0.
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set handle [open $::env(TRIAL_SOURCES)]
set moved 0

# Rejoin each listed scan input
# The names keep the database's escapes, so each line is split on spaces rather than read as a Tcl list.
while {[gets $handle line] >= 0} {
  lassign [split $line " "] flop kind source pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $source] getNet]
  } else {
    set net [[[$block findInst $source] findITerm $pin] getNet]
  }
  set scan_input [[$block findInst $flop] findITerm SI]
  if {[$scan_input getNet] ne $net} {
    $scan_input disconnect
    $scan_input connect $net
    incr moved
  }
}
close $handle
puts "rejoin_scan: $moved scan inputs rejoined"
write_db $::env(TRIAL_OUT)
