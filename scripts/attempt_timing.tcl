# Taree trial ECO timing
# Extracts a trial ECO's routed database (ATTEMPT_DB) and reports setup, hold and slew at SS and FF in the functional
# mode, as the final stage's timing reads them, into ATTEMPT_OUT.
source flow/open.tcl
set out $::env(ATTEMPT_OUT)
load_design $::env(ATTEMPT_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
time_shift_paths
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
if {![file exists $out/attempt.spef]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/attempt.spef
}
read_spef -corner ss $out/attempt.spef
read_spef -corner ff $out/attempt.spef
foreach corner {ss ff} {
  # A search frees the paths of the one before, so each is read at once
  set setup [lindex [find_timing_paths -path_delay max -corner $corner] 0]
  set setup_slack [get_property $setup slack]
  set setup_end [get_full_name [get_property $setup endpoint]]
  set hold [lindex [find_timing_paths -path_delay min -corner $corner] 0]
  set hold_slack [get_property $hold slack]
  set hold_end [get_full_name [get_property $hold endpoint]]
  puts [format "attempt: %s setup %.1f ps at %s, hold %.1f ps at %s" $corner $setup_slack $setup_end $hold_slack $hold_end]
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $out/hold_$corner.rpt
}
puts [format "attempt: total negative setup slack %.1f ps, failing setup endpoints %d" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
report_check_types -max_slew -violators > $out/slew.rpt
puts "attempt: [sta::max_slew_violation_count] pins over their slew limit"
