# Taree clock tree
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/place/placed.odb
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use [get_lib_cells $::env(DONT_USE)]
set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is well below the platform's clock default
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the macros' clock pins off their nets, each with the registers left on that net
# The tree builder would otherwise put the macros on a tree of their own and clock them far ahead of the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
        lappend flops [$other getInst]
      }
    }
    if {[llength $flops]} {
      lappend macro_pins [list $iterm $flops]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# Split a list of sinks, each {iterm x y load}, across its longer side until no part exceeds the load or the span
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  if {[llength $sinks] == 1 || ($load <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Count the levels of clock gates below a gate
proc gate_depth {gate} {
  set depth 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$sink getMaster] getName]]} {
      set depth [expr {max($depth, [gate_depth $sink] + 1)}]
    }
  }
  return $depth
}

# Find the load of a clock sink, in flop clock pins
proc sink_load {iterm unit} {
  set master [[$iterm getInst] getMaster]
  set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [expr {max(1, round([get_property $lib_pin capacitance] / $unit))}]
}

# Size each clock gate, then clone it so that every copy drives one local group of registers directly
# The tree builder takes a clock gate as one sink and builds a tree of its own below it. Those trees put each gate's clock
# pin 60 to 100 ps ahead of its registers, and the nested list bank gates 170 ps ahead, and that lead was lost on every
# enable path (run r07). A strong gate at the centre of a small group needs no buffer below it.
set gate_cell $::env(CLOCK_GATE_DRIVE_CELL)
set gate_span $::env(CLOCK_GATE_SPAN_UM)
set gate_master [[ord::get_db] findMaster $gate_cell]
set span [ord::microns_to_dbu $gate_span]
set limit $::env(CLOCK_GATE_FANOUT)
set unit ""
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [list $inst [gate_depth $inst]]
  } elseif {$unit eq "" && [string match SDF* $master]} {
    set unit [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
  }
}
set clones 0
foreach entry [lsort -integer -index 1 $gates] {
  set gate [lindex $entry 0]
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [sink_load $iterm $unit]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set first 1
  foreach group [split_sinks $sinks $limit $span] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "clock_gate_clone_$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "clock_gate_clone_${clones}_clock"]
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT_UM)
check_placement -verbose
puts "cts: [llength $gates] clock gates sized to $gate_cell, $clones clones added, each drives at most $limit flop loads within $gate_span um"

# Build the trees from the clock sources only, so that each gate drives its registers without a tree of its own
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set gate_cluster $::env(CLOCK_GATE_CLUSTER)
set gate_diameter $::env(CLOCK_GATE_CLUSTER_UM)
clock_tree_synthesis -clk_nets $roots -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable -macro_clustering_size $gate_cluster -macro_clustering_max_diameter $gate_diameter
puts "cts: trees built from [join $roots {, }]"

# Raise each gate that drives other gates by one tree buffer for each level of gates below it
# The tree builder sees such a gate as a single sink, so the registers behind the inner gates came one gate delay late.
set raised 0
foreach entry $gates {
  lassign $entry gate depth
  if {$depth == 0} {
    continue
  }
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  for {set level 0} {$level < $depth} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock disconnect
  $clock connect $net
  incr raised
}
puts "cts: $raised gates over other gates raised in the tree"

# Hang each macro clock pin on its own buffer, fed from the tree a few buffers above the nearest register that shared its net
# A macro clock pin loads like fifty flops: on the smallest clock buffer it came 80 ps after that buffer's input (run r06), so it
# takes the largest. Each buffer's feeds up the tree are kept, so that its level can be chosen from the macro's slacks below.
set macro_buffer [lindex $::env(CLOCK_BUFFERS) end]
set macro_feeds [dict create]
set count 0
foreach entry $macro_pins {
  lassign $entry iterm flops
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set feed [[$best findITerm CLK] getNet]
  set feeds [list [$feed getName]]
  while {[llength $feeds] <= $::env(MACRO_CLOCK_LEVELS) + 2} {
    set driver ""
    foreach pin [$feed getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    lappend feeds [$feed getName]
  }
  set level [expr {min($::env(MACRO_CLOCK_LEVELS), [llength $feeds] - 1)}]
  set feed [$block findNet [lindex $feeds $level]]
  $iterm connect $feed
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMin]] - 3.0}]
  } else {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMax]] + 3.0}]
  }
  set location [list $buffer_x [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $macro_buffer -net [$feed getName] -load_pins [get_pins $pin_name] \
    -location $location -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count
  # insert_buffer appends a number to the name that it is given, so the buffer is found as the pin's driver.
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      dict set macro_feeds [[$pin getInst] getName] [list [$iterm getInst] $feeds $level]
    }
  }
  incr count
}
puts "cts: $count macro clock pins joined to the register trees"

# Find the scan input that a net feeds, directly or through the buffers that repair put on it
proc find_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] {}]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [find_scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {[llength $found]} {
        return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]]
      }
    }
  }
  return {}
}

# Order each scan chain by leaf clock net, keeping its flops and its last flop
# Neighbours on one leaf net share their clock edge, so only the steps between leaf nets can need hold buffers.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set position [dict create]
  set buffers {}
  while {1} {
    set found [find_scan_input $net 3]
    if {![llength $found]} {
      break
    }
    lassign $found next path
    set buffers [concat $buffers $path]
    set leaf [[[$next findITerm CLK] getNet] getName]
    if {![dict exists $position $leaf]} {
      dict set position $leaf [llength $order]
    }
    lappend order [list $next [dict get $position $leaf] [llength $order]]
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $order]} {
    error "cts: chain $chain has no flop behind scan_in\[$chain\]"
  }
  set last [lindex $order end]
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 [lrange $order 0 end-1]]]
  lappend sorted $last
  # The new head takes the net that fed the old head, so the port buffer and the repair buffers ahead of the chain stay
  # in use (run r11 lost the port buffer of every chain here, and scan_in[7] met a flop with no buffer between).
  set previous [[[lindex [lindex $order 0] 0] findITerm SI] getNet]
  foreach entry $sorted {
    set scan_input [[lindex $entry 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  # Remove the repair buffers that fed scan inputs only and now drive nothing
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  puts "cts: chain $chain of [llength $sorted] flops ordered over [dict size $position] leaf clock nets"
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Give each register that hangs far from a branch driver a buffer of its own
source flow/clock_sinks.tcl
buffer_far_clock_sinks $::env(CLOCK_SINK_SPAN_UM) $::env(CLOCK_SINK_CELL) clock_sink_buf
estimate_parasitics -placement

# Find the registers that no clock gate drives
set free_sinks [dict create]
lassign [::clock_arrival::measure clk] name pins means
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gated 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$gated} {
    dict set free_sinks $pin 1
  }
}

# Mean latency at the slow corner of the free and of the gated registers
proc latency_means {free_sinks} {
  lassign [::clock_arrival::measure clk] name pins means
  set free {}
  set gated {}
  dict for {pin corners} $pins {
    if {[dict exists $free_sinks $pin]} {
      lappend free [dict get $corners ss]
    } else {
      lappend gated [dict get $corners ss]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

# Find the head of the free register tree, the highest buffer above a free register that drives no clock gate
proc drives_gate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [drives_gate [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}
proc free_tree_head {pin} {
  set head ""
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $head
    }
    set input [[$driver findITerm A] getNet]
    if {[drives_gate $input]} {
      return $driver
    }
    set head $driver
    set net $input
  }
}

# Move the free register tree by whole buffers until its mean latency is within half a buffer of the gated registers'
# The tree builder balances the free registers against the gates' clock pins, which leaves the gated registers one gate
# delay later, so a buffer is added ahead of the head; where the free registers come late, single-load buffers ahead of it go.
set free_pin [lindex [dict keys $free_sinks] 0]
set moved_buffers 0
set step 0
lassign [latency_means $free_sinks] free gated
puts [format "cts: free registers at %.1f ps, gated registers at %.1f ps" [sta::time_sta_ui $free] [sta::time_sta_ui $gated]]
set head [free_tree_head $free_pin]
if {$head ne ""} {
  set step [expr {[get_property [get_pins [$head getName]/Y] arrival_max_rise] - [get_property [get_pins [$head getName]/A] arrival_max_rise]}]
}
while {$head ne "" && abs($free - $gated) > $step / 2 && $moved_buffers < 8} {
  set head [free_tree_head $free_pin]
  set input [[$head findITerm A] getNet]
  if {$free < $gated} {
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) end] -net [$input getName] -load_pins [get_pins [$head getName]/A] \
      -buffer_name free_tree_delay -net_name free_tree_delay
  } else {
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$input getITerms]] != 2} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    [$head findITerm A] connect $upper
    odb::dbNet_destroy $input
  }
  incr moved_buffers
  estimate_parasitics -placement
  lassign [latency_means $free_sinks] free gated
}
puts [format "cts: %d buffers added or removed ahead of the free register tree, free registers at %.1f ps, gated registers at %.1f ps" \
  $moved_buffers [sta::time_sta_ui $free] [sta::time_sta_ui $gated]]

# Find the worst slew on the register clock pins that a net drives
proc worst_sink_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
# A feed far down the tree can be a branch net that reaches the macro over a long wire, so a move that takes the slew on
# that net past the clock pin limit at the slow corner is undone. The limit holds at every faster corner too.
set clock_slew $::env(CLOCK_SLEW_PS)

# Find the registers on port paths
set port_registers [dict create]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}
foreach direction {from to} ports [list $data_ports [all_outputs]] end {endpoint startpoint} {
  foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path $end]
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}

# Tap each free port register that comes late one buffer higher in the tree, while that brings it nearer the mean
# Port budgets count from the registers' mean arrival, and the registers at the die edges sit at the far ends of the tree.
set port_margin $::env(CLOCK_PORT_MARGIN_PS)
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means ss]
set tapped 0
dict for {pin corners} $pins {
  set register [get_full_name [$pin instance]]
  if {![dict exists $port_registers $register]} {
    continue
  }
  set error [expr {[dict get $corners ss] - $mean}]
  if {[sta::time_sta_ui $error] <= $port_margin} {
    continue
  }
  set clock [sta::sta_to_db_pin $pin]
  set home [$clock getNet]
  set driver ""
  foreach iterm [$home getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # A register on a buffer of its own stays there, since its branch net is too far away.
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match clock_sink_buf* [$driver getName]]} {
    continue
  }
  $clock disconnect
  $clock connect [[$driver findITerm A] getNet]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]
  if {abs($arrival - $mean) >= abs($error) || [worst_sink_slew [$clock getNet]] > $clock_slew} {
    $clock disconnect
    $clock connect $home
  } else {
    incr tapped
    puts [format "cts: port register %s from %.1f to %.1f ps against a mean of %.1f ps" $register \
      [sta::time_sta_ui [dict get $corners ss]] [sta::time_sta_ui $arrival] [sta::time_sta_ui $mean]]
  }
}
estimate_parasitics -placement
puts "cts: [dict size $port_registers] port registers, $tapped tapped higher in the tree"

# Move each macro's clock buffers up or down their feeds, so that the macro's worst setup slack into it and out of it come out
# alike. In run r06 the result buffers' reads missed by up to 55 ps into the clock gates while their inputs had 141 ps to spare,
# and the window buffers' inputs had 9 ps while their reads had 697 ps.
proc macro_setup_slacks {inst} {
  set name [$inst getName]
  set slacks {}
  # A search frees the paths of the one before, so each slack is read at once.
  foreach direction {to from} objects [list [get_pins $name/* -filter "direction == input"] [get_cells $name]] {
    set paths [find_timing_paths -$direction $objects -path_delay max]
    if {[llength $paths]} {
      lappend slacks [get_property [lindex $paths 0] slack]
    } else {
      lappend slacks ""
    }
  }
  return $slacks
}
proc net_clock_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}
estimate_parasitics -placement
set moved 0
# Take the macros in the order of their names: a list of instance handles sorts by memory address, which changed the
# order, and with it the moves, from one run of the same inputs to the next (runs r13 and r14).
set macro_insts [dict create]
dict for {buffer entry} $macro_feeds {
  set macro [lindex $entry 0]
  dict set macro_insts [$macro getName] $macro
}
foreach inst [lmap name [lsort [dict keys $macro_insts]] {dict get $macro_insts $name}] {
  lassign [macro_setup_slacks $inst] into out_of
  if {$into eq "" || $out_of eq ""} {
    continue
  }
  # A later macro clock adds to the slack into the macro and takes the same from the slack out of it.
  set shift [expr {($out_of - $into) / 2.0}]
  dict for {buffer entry} $macro_feeds {
    lassign $entry macro feeds level
    if {$macro ne $inst} {
      continue
    }
    set input [[$block findInst $buffer] findITerm A]
    set now [net_clock_arrival [$input getNet]]
    set best $level
    set best_error [expr {abs($shift)}]
    for {set other 0} {$other < [llength $feeds]} {incr other} {
      set net [$block findNet [lindex $feeds $other]]
      if {$net eq "NULL"} {
        continue
      }
      set arrival [net_clock_arrival $net]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival - $now - $shift)}]
      if {$error < $best_error} {
        set best $other
        set best_error $error
      }
    }
    if {$best != $level} {
      set home [$input getNet]
      $input disconnect
      $input connect [$block findNet [lindex $feeds $best]]
      estimate_parasitics -placement
      if {[worst_sink_slew [$input getNet]] > $clock_slew} {
        $input disconnect
        $input connect $home
        set best $level
      } else {
        incr moved
      }
    }
    puts [format "cts: %s into %.1f ps, out of %.1f ps, %s from level %d to %d" [$inst getName] $into $out_of $buffer $level $best]
  }
}
estimate_parasitics -placement
puts "cts: $moved macro clock buffers moved"

# Time the scan paths too, so that hold repair covers shifting
time_shift_paths

# Repair slew and load after the tree
estimate_parasitics -placement
repair_design

# Repair setup within a bound, because the deepest paths miss by more than sizing and buffering can recover
repair_timing -setup -setup_margin 0 -repair_tns $::env(SETUP_REPAIR_TNS_PCT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose

# Clock the gates whose enables still miss setup later, where the flops behind them can spare it
# Each gate clone sits at the root of its registers' clock, about 180 ps ahead of the lane flops that launch its enable, and
# sizing cannot win that back (-113 ps at ENA after this stage's setup repair in a trial of version 2.1).
source flow/skew.tcl
skew_clock_gates $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_MARGIN_PS) $::env(ECO_SKEW_BUFFERS)
estimate_parasitics -placement

# Repair hold, with the kit's hold buffers, whose one cell does the work of several plain buffers
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Legalize and check
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT_UM)
check_placement -verbose
check_constraints
puts "cts: timing repaired"

# Report timing at both corners
estimate_parasitics -placement
report_clock_sink_slew cts
set report $stage/timing.rpt
report_clock_skew > $report
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
puts [format "cts: worst setup slack at ss %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $stage/cts.odb
