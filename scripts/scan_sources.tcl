# Scan input sources
# Writes, for every scan flop of TRIAL_DB, the flop pin or port that feeds its SI pin, traced back through buffers and
# hold cells, one flop a line: "FLOP pin INSTANCE PIN" or "FLOP port NAME". scripts/rejoin_scan.tcl reads the list.
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
set count 0

# Trace each scan input to its source
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source ""
  while {$source eq ""} {
    if {[llength [$net getBTerms]]} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "[$inst getName]/SI has no driver"
    }
    if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set source "pin [[$driver getInst] getName] [[$driver getMTerm] getName]"
    }
  }
  puts $out "[$inst getName] $source"
  incr count
}
close $out
puts "scan_sources: $count scan inputs written to $::env(TRIAL_OUT)"
