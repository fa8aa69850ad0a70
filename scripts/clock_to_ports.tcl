# Clock pins back on their ports
# Joins the clock pin of every scan flop, clock gate and lockup latch that reaches a clock port through buffers alone
# directly to that port's net, and writes the copy to TRIAL_OUT. The clock tree's buffers stay, driving nothing.
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set moved 0

# Trace each clock pin up the tree
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [lindex [$net getBTerms] 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$port ne "" && [$clock getNet] ne [$port getNet]} {
    $clock disconnect
    $clock connect [$port getNet]
    incr moved
  }
}
puts "clock_to_ports: $moved clock pins joined to their ports"
write_db $::env(TRIAL_OUT)
