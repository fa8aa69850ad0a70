# Taree session setup

# Silence the kit's Liberty notes on output-pin timing groups and on a macro view read for both corners
suppress_message STA 1212
suppress_message STA 1140

# Libraries at the slow and fast corners
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}

# The macros have one timing view, so both corners read it.
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

# Read a checkpoint, or the technology and cells for a netlist
proc load_design {checkpoint} {
  if {[file extension $checkpoint] eq ".odb"} {
    read_db $checkpoint
    pad_pin_access_cells
    return
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $checkpoint
  link_design $::env(DESIGN)
}

# Pad the cells whose pins the router reaches only with crowded M2 stubs
# In run r07 the M2 end-of-line keep-outs fell on abutting cells, 1.25 for each AO221x1 against 0.02 for an INVx1.
proc pad_pin_access_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::env(PAD_CELLS) {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  if {[llength $masters]} {
    set_placement_padding -masters $masters -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  }
}

# Read an SDC, failing on any query that matches nothing
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [format {
      set found [strict_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: %1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "$path: $message"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Time scan_en as an ordinary input, so that repair buffers its net and covers the shift paths
# Its delay counts from the registers' mean clock arrival, as every port budget does, because a delay from the clock's
# source put every scan enable pin 300 ps short of hold after the tree.
proc time_shift_paths {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
}

# Route in detail on coarser gcells, and restore the global router's grid for the later stages
# Each router worker spans 7 by 7 gcells and keeps its own copy of the shapes in and around them until its whole batch,
# a quarter of the workers, ends. On the global router's 0.57 um gcells the first batch held 24 GB (run r17), and on
# doubled gcells, whose workers overlap less, 12 GB. The guides stay as the global router wrote them.
proc route_in_detail {drc_report} {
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

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)

  $gcells resetGrid
  $gcells addGridPatternX $x_origin $x_count $x_step
  $gcells addGridPatternY $y_origin $y_count $y_step
}
