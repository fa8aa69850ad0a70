# Taree slew buffers at the loads, a step of the routed fix
# Each net with a pin over its slew limit gets a buffer at the centre of its loads, which then drives them over short
# wires; its nets are added to the list 'added' of the nets to route again.
# The pins over their slew limit, read from the timer's own report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "fix: read [llength $pins] pins over their slew limit, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
report_check_types -max_slew -violators
set nets [dict create]
foreach name [slew_violators] {
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$net getName] $net
}
set slew_count 0
dict for {name net} $nets {
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
    puts "fix: $name left as it is (a clock, a port or no loads)"
    continue
  }
  set x [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]]
  set y [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  insert_buffer -buffer_cell $::env(SLEW_CELL) -net $name -load_pins $loads -location [list $x $y] \
    -buffer_name slew_load_buf_$slew_count -net_name slew_load_net_$slew_count
  foreach other [list $name slew_load_net_$slew_count] {
    est::estimate_parasitic_net [sta::find_net $other]
  }
  lappend added $name slew_load_net_$slew_count
  incr slew_count
  puts [format "fix: %s buffered at (%.1f, %.1f) um for %d loads" $name $x $y [llength $loads]]
}
sta::delays_invalid
report_slack "after $slew_count slew buffers, new nets estimated"
puts "fix: [sta::max_slew_violation_count] pins over their slew limit remain on the estimates"
