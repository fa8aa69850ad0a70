# Faulty copies of a database for scripts/check_stage_logic.py, which must fail on each
#   FAULT=data   two flops' D pins swap their nets
#   FAULT=pins   the A1 and B pins of the first OA211 swap their nets (not equivalent)
#   FAULT=clock  a flop behind one clock gate moves to another gate's clock
read_db $::env(LOGIC_DB)
set block [ord::get_db_block]
proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
      if {[llength $found] == 2} {
        return $found
      }
    }
  }
  error "faults: fewer than two $pattern cells"
}
proc swap {a b} {
  set net_a [$a getNet]
  set net_b [$b getNet]
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
  puts "faults: [[$a getInst] getName]/[[$a getMTerm] getName] and [[$b getInst] getName]/[[$b getMTerm] getName] swapped"
}
switch $::env(FAULT) {
  data {
    lassign [first_inst SDFH*] a b
    swap [$a findITerm D] [$b findITerm D]
  }
  pins {
    set gate [lindex [first_inst OA211*] 0]
    swap [$gate findITerm A1] [$gate findITerm B]
  }
  clock {
    # A flop on the first gate's clock moves to the second gate's
    # The second gate has another enable, so that it is no clone of the first
    set first ""
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {$first eq ""} {
        set first $inst
      } elseif {[[$inst findITerm ENA] getNet] ne [[$first findITerm ENA] getNet]} {
        set second $inst
        break
      }
    }
    foreach iterm [[[$first findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set flop_clock $iterm
        break
      }
    }
    $flop_clock disconnect
    $flop_clock connect [[$second findITerm GCLK] getNet]
    puts "faults: [[$flop_clock getInst] getName] moved from [$first getName] to [$second getName]"
  }
}
write_db $::env(FAULT_DB)
