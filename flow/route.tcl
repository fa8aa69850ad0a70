# Taree detailed routing
source flow/open.tcl
set stage $::env(STAGE_DIR)
load_design $::env(FLOW_BUILD)/groute/global.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# Coarsen the gcell grid for the detailed router only
# Each router worker spans 7 by 7 gcells and keeps its own copy of the shapes in and around them until its whole batch,
# a quarter of the workers, ends. On the global router's 0.57 um gcells the first batch held 24 GB (run r17), and on
# doubled gcells, whose workers overlap less, 12 GB. The guides stay as the global router wrote them.
set gcells [[ord::get_db_block] getGCellGrid]
if {[$gcells getNumGridPatternsX] != 1 || [$gcells getNumGridPatternsY] != 1} {
  error "route: the gcell grid is not one uniform pattern per axis"
}
lassign [$gcells getGridPatternX 0] x_origin x_count x_step
lassign [$gcells getGridPatternY 0] y_origin y_count y_step
set scale $::env(ROUTE_GCELL_SCALE)
$gcells resetGrid
$gcells addGridPatternX $x_origin [expr {$x_count / $scale}] [expr {$x_step * $scale}]
$gcells addGridPatternY $y_origin [expr {$y_count / $scale}] [expr {$y_step * $scale}]

# Route in detail on the layers set above, following the global routes, writing the violations after each iteration
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $stage/drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
puts "route: detailed routing done with $violations violations"

# Restore the global router's gcell grid for the later stages
$gcells resetGrid
$gcells addGridPatternX $x_origin $x_count $x_step
$gcells addGridPatternY $y_origin $y_count $y_step

# Fill the gaps in the rows once the wires are in, so that the router does not work around the fillers' shapes
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $stage/route.odb
