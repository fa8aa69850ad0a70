# Taree hand-off views
# Each corner's Liberty view is written in a session of its own, because a session with both corners loaded gives the fast view the slow clock-to-output.
set stage $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_BUILD)/final/$::env(DESIGN).spef

# Drop the budget driver, which would otherwise be counted into every arc of the view
set_drive 0 [all_inputs]

write_timing_model -library_name $::env(DESIGN)_$corner $stage/$::env(DESIGN)_$corner.lib
puts "final: wrote the $corner timing view"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage/$::env(DESIGN).lef
  puts "final: wrote the abstract"
}
