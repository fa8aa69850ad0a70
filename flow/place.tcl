# Taree placement
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/scan/scan.odb
read_constraints constraints/func.sdc
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use [get_lib_cells $::env(DONT_USE)]

# Place the cells, then the pins by the cells, then the cells again
# The second pass weights the critical nets and spreads the cells where the wires crowd.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
puts "place: global placement done"

# Stitch the scan chains in placement order
source flow/stitch.tcl

# Buffer every port, so that the port budgets see one buffer and no logic
buffer_ports -inputs -outputs
puts "place: ports buffered"

# Buffer long and heavily loaded nets, scan_en among them
time_shift_paths
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
puts "place: design repaired"

# Repair setup on the worst paths before legalizing, so the placed report shows what the netlist can reach
repair_timing -setup -repair_tns 100 -max_passes 40
puts "place: timing repaired"

# Legalize
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
puts "place: placement legal"

# Check the constraints and report timing at the slow corner
check_constraints
estimate_parasitics -placement
set report $stage/timing.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -corner ss -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "place: worst setup slack at ss %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $stage/placed.odb
