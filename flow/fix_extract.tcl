# Taree routed fix, extraction
# Extracts the ECO's routed database for the fix session, which reads the parasitics and not the extraction's rewritten
# wires: the router finds those broken.
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/eco/eco.odb
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
define_process_corner -ext_model_index 0 ss
define_process_corner -ext_model_index 0 ff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage/eco.spef
puts "fix: extracted the ECO's routed database"
