# Taree scan flop replacement
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/pdn/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Replace every flop by its scan twin under the same name, with its scan enable on scan_en.
# The twin has two more pins, which dbInst swapMaster refuses, so a new instance takes over the connections.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${flop_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Remove the clock gates whose enable synthesis reduced to a constant 1
# OpenSTA passes no clock edge through a gate whose enable is held at 1, so the flow would leave its registers
# untimed, and such a gate saves no power. Its registers take the gate's clock instead.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_source ""
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_source [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match TIEHI* $enable_source]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated_clock [[$inst findITerm GCLK] getNet]
  foreach load [$gated_clock getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_clock
  incr bypassed
}
puts "scan: $bypassed clock gates with a constant enable removed"

# Open every clock gate on scan_en in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}
puts "scan: $gates clock gates moved from a tie to scan_en"

# Remove tie cells that drive nothing now
set idle 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    incr idle
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: $idle idle tie cells removed"

write_db $stage/scan.odb
