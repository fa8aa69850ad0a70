# Taree detailed routing
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/groute/global.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Route in detail on the layers set above, following the global routes, writing the violations after each iteration
route_in_detail $stage/drc.rpt
set violations [detailed_route_num_drvs]
puts "route: detailed routing done with $violations violations"

# Fill the gaps in the rows once the wires are in, so that the router does not work around the fillers' shapes
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $stage/route.odb
