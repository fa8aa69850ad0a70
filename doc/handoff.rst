Hand-off views
==============

The block is handed to chip integration as a set of views of one final
database, the routed layout that the final stage writes. ``make views``
builds all of them from a clean checkout and places them in
``build/flow/views`` (or ``BUILD/views`` with ``BUILD=``). Nothing in that
folder is committed.

Every timing view is written in an OpenROAD session that reads one
corner's libraries only. With both corners loaded, the timing model of the
fast corner takes the slow corner's clock-to-output. The functional
session of each corner extracts that corner's parasitics, and the shift
session and the IR session read them again.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - view
     - target
     - file in ``views/``
     - rests on
   * - routed layout
     - ``make gds``
     - ``taree.gds``, linked from the final stage's GDS
     - the final DEF, streamed by KLayout with the kit's cell GDS; the 16
       SRAM macros have no layout in the kit, so their four cells are
       left empty, to be replaced by the SRAMs' own layout at chip
       assembly (their LEF pins and supply straps are not drawn)
   * - netlist
     - ``make netlist``
     - ``taree.v``, linked from the final stage's netlist
     - the final database, written without fill, taps and decaps
   * - parasitics
     - ``make spef``
     - ``taree_ss.spef``, ``taree_ff.spef``
     - OpenROAD extraction of the final database with the kit's rules,
       model 0 for both corners, since the kit ships one rule set
   * - timing reports
     - ``make timing``
     - ``timing_MODE_CORNER_summary.rpt`` and
       ``timing_MODE_CORNER_paths.rpt`` for ``func`` and ``shift`` at
       ``ss`` and ``ff``
     - the netlist, that corner's parasitics, and ``constraints/func.sdc``
       or ``constraints/shift.sdc``
   * - static IR drop
     - ``make ir``
     - ``ir_VDD.rpt``, ``ir_VSS.rpt`` on the workload's activity, the
       hand-off figure, and ``ir_default_VDD.rpt``,
       ``ir_default_VSS.rpt`` at the default activity, with each
       instance's voltage in ``ir_NET.voltage.csv`` and
       ``ir_default_NET.voltage.csv``
     - ``analyze_power_grid`` on the final database at SS, 0.63 V, fed at
       the M9 block pins, with 2 mW in every macro and the cell power of
       the functional constraints, once on the switching activity of the
       workload run (see Workload activity) and once at the default
       activity
   * - abstract
     - ``make lef``
     - ``taree.lef``
     - the abstract writer, with the obstructions replaced by full
       obstructions on M1 to M8; ``scripts/check_lef.py`` checks it as
       part of the target
   * - timing models
     - ``make lib``
     - ``taree_ss.lib``, ``taree_ff.lib``
     - ``write_timing_model`` from the functional constraints without their
       input drivers, on that corner's parasitics
   * - constraints
     - ``make sdc``
     - ``taree_func.sdc``, ``taree_shift.sdc``
     - each mode's constraints as read in its SS session, written back by
       ``write_sdc``

The summary gives the worst setup and hold slack, the number of failing
endpoints, the total negative slack and the slew, capacitance and fanout
violators. The paths report holds the ten worst paths of every path group
for setup and for hold, and the pulse-width violators.

The port delays of the SDC views refer to the clock pin of a register near
the mean clock arrival, as the constraints set them after the clock tree
is built. They therefore apply to the block's own netlist, and not to the
timing models, whose arcs already start at the clock port.

Each session reruns when the content of its inputs changes: the final
database, its script, the constraints of its mode, the libraries and the
extraction rules, for the shift and IR sessions the parasitics of
their corner, and for the IR session the workload's activity file. The
thread count is not part of the view keys.

Workload activity
-----------------

The IR reports take each cell pin's toggle rate and duty from a
gate-level simulation, as sign-off does. ``make activity`` simulates the
final netlist (``build/flow/final/taree.v``) in the testbench's workload
run (``+test=workload +case=workload``, the sustained workload that sets
the throughput figure) and writes the toggle counts of every net and
cell pin to ``build/flow/activity/workload.saif``. ``make ir`` builds it
first. The IR session reads the file with ``read_saif`` under the scope
``taree_tb/taree_tb/dut`` and stops when it gives an activity to fewer
than 99% of the signal pins that carry one. The ungated clock pins take
the clock's rate from the constraints, which is the rate that the simulation
counts there, and the gated clocks take their simulated rate.

The simulation is Verilator, with zero-delay cell models that
``scripts/activity/cell_models.py`` writes from the kit's Liberty
functions for the cells that the netlist uses, and the project's own
macro models. The run must end in BENCH PASS, or no activity file is
written. It counts from time zero to the end of the run (1.602 ms, about
1.28 million core cycles), so the reset and the two table loads are in
the average. On run r16's final netlist the build took 5 minutes and
the run 12 minutes at two threads, and the file holds 38 MB. The IR
session, which solves each rail twice, then took 5.7 minutes. The stage
reruns when the content of the final netlist, the testbench, the macro
models, the workload case, design.json or the scripts changes.

Figures from the views of run r16
---------------------------------

The views below were built by ``make signoff`` from a clean checkout
(run r16, commit 9885bb2). In run r07 the functional and shift sessions
took about 1.7 and 0.7 minutes each, the IR session 3.5 minutes, and the
whole of ``make views`` about 10 minutes at four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode and corner
     - setup
     - hold
     - total negative slack, setup and hold
   * - ``func`` at SS
     - 6.4 ps
     - 15.0 ps
     - 0, 0
   * - ``func`` at FF
     - 386.9 ps
     - 3.2 ps
     - 0, 0
   * - ``shift`` at SS
     - 5,114.3 ps (4,333.3 with the gated registers timed, see Open)
     - 36.5 ps (15.0)
     - 0, 0
   * - ``shift`` at FF
     - 5,411.3 ps (4,488.5)
     - 10.3 ps (3.2)
     - 0, 0

Static IR drop
~~~~~~~~~~~~~~

The IR figures below are at SS, 0.63 V, with 2 mW in every macro. The
workload rows are the hand-off figure. The rows of the run r16 grid come
from ``make ir`` on run r16's final database, with the activity file of
``make activity``. The rows of the
current grid come from the same session on a scratch copy of that
database whose power grid was ripped up and drawn again by the current
``flow/grid.tcl``. That copy was used for this analysis only. The layout
takes the grid when it is rebuilt, and the views of the next run replace
these rows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 50

   * - grid
     - activity
     - VDD
     - VSS
     - worst place
   * - run r16
     - workload
     - 1.57%
     - 1.26%
     - VDD at clock buffer ``clkbuf_leaf_45_clk`` (151.9, 120.2) um,
       VSS at buffer ``wire15364`` (238.1, 130.7) um
   * - run r16
     - default
     - 2.05%
     - 1.93%
     - VDD at buffer ``wire23138`` beside ``clkbuf_leaf_45_clk``, VSS at
       (219.9, 94.5) um east of the lane 3 window buffer
   * - current
     - workload
     - 1.17%
     - 1.26%
     - both at buffer ``wire15364`` (238.1, 131.0) um
   * - current
     - default
     - 1.82%
     - 1.73%
     - VDD at buffer ``wire23348`` (206.5, 77.5) um, VSS at buffer
       ``wire23257`` beside it, west of the lane 3 result buffer

Every row meets the specification's 2% per rail except the default
activity on the run r16 grid. Sign-off of run r16 reads 1.59% on VDD
and 1.18% on VSS, on its own
simulation of the workload at TT, 0.7 V. Its worst places are the same
two buffers as in the workload rows of the run r16 grid. The
difference between the two activities is the standard cells' power:
10.6 mW on the workload against 56.1 mW at the default activity, both at
SS. Each report gives its power table and the annotation count.

In run r16, the drop under ``clkbuf_leaf_45_clk`` was the grid's. The
cell sits at the west end of the top row east of the lane 2 window
buffer, whose VDD rail lies on the edge of the lane 2 bank B halo. The
core strap at x = 155.0 um stopped one rail short of it, so that rail
was fed only by the strap at x = 165.8 um. On the workload the drop
along that rail rose evenly from 0.9 mV at the strap to 9.9 mV under the
clock buffer. The current grid lets the core straps reach the rail on a
halo's edge (``flow/grid.tcl``), and the same cell then reads
3.2 mV. The clock buffers are not crowded there: no other lies within
10 um of it, where a clock buffer of the block has 5.7 others on
average.

Estimates
---------

The SRAM macros are the kit's abstract models, with one timing view, an
outline and pins but no drawn layout behind their Liberty. Every figure
that includes a macro is therefore an estimate:

* setup and hold slack on paths that start or end at a macro pin, and the
  macro arcs of the timing models,
* the macro power, which the IR session takes as 2 mW each in place of the
  Liberty figure, and so all of the drop near the macros,
* the macro areas and the total macro area in the Memory map,
* what LVS and DRC find at a macro: the GDS leaves the macro cells
  empty, and sign-off takes each as a black box with its LEF pins, so
  nothing inside a macro is checked.

The standard-cell figures rest on the kit's NLDM libraries and its one
extraction rule set, which serves the slow and the fast corner alike.

Open
----

* The timer gives the read outputs of the 16 macros, and the 3,035 cell
  pins on their nets, no activity at all, from the simulation or by
  default, so the cells that they drive draw nothing in either IR
  analysis. The IR report counts them as pins without activity.
* The views rest on a layout that is not signed off. The open items and
  their figures are listed in the Integration notes (Open items).
* The shift SDC holds ``scan_en`` at 1 at the port. OpenSTA then holds
  every clock gate's SE at 1 too and passes no clock edge through the
  gate, so a shift session that reads the SDC as written leaves the
  registers behind the gates untimed. The views' shift session of run
  r16 (commit 9885bb2) did so and read 10.3 ps of hold at FF where
  sign-off reads 3.2 ps. Since the commit after the record of run r16,
  the shift session holds ``scan_en`` at 1 on the 15,569 scan flops'
  SE pins instead, for its reports only (the written SDC keeps the
  port); on run r16's final database it then reads 3.2 ps of hold at
  FF and 15.0 ps at SS, as sign-off does, and 4,488.5 and 4,333.3 ps of
  setup. A top that times the block in shift with OpenSTA needs the
  same.
