# Taree final database and views
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FINAL_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Tie the supply pins of every cell added since the power grid stage, clock and repair buffers, clones and fillers among them
global_connect

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Write the database and DEF before extraction
write_db $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def

# Extract parasitics and report timing at both corners
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/$::env(DESIGN).spef
read_spef -corner ss $stage/$::env(DESIGN).spef
read_spef -corner ff $stage/$::env(DESIGN).spef
set report $stage/timing.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "final: worst setup slack at ss %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the netlist without fill, taps and decaps, and the constraints as read
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $stage/$::env(DESIGN).v
write_sdc -no_timestamp $stage/$::env(DESIGN).sdc
