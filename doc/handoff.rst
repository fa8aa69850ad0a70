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
written. It counts from time zero to the end of the run, so the reset
and the two table loads are in the average. In run r24 (version 2.0,
the RTL of commit 3fff9ec) the run took about 667,000 core cycles,
0.83 ms, and measured 1.8865 symbols a cycle, as that RTL does in the
bench. On run r28's final netlist (the RTL of commit db03dff) the run
took 666,842 core cycles and measured 1.8867 symbols a cycle, as that
RTL does in the bench. There the build took 8.3 minutes and the run
14.0 minutes, and the file holds 43 MB. The IR session, which solves
each rail twice, then took 7.0 minutes. The
stage reruns when the content of the final netlist, the testbench, the
macro models, the workload case, design.json or the scripts changes.

Figures from the views of run r28
---------------------------------

The views below were built by ``make signoff`` (run r28, the release
attempt of version 2.1, RTL of commit db03dff, flow of commit b591de5,
not released), beside the sign-off command. The whole of the views took
about half an hour at eight threads with two jobs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode and corner
     - setup
     - hold
     - total negative slack, setup and hold
   * - ``func`` at SS
     - 11.4 ps
     - 22.4 ps
     - 0, 0
   * - ``func`` at FF
     - 398.5 ps
     - 8.9 ps
     - 0, 0
   * - ``shift`` at SS
     - 4,335.9 ps
     - 22.4 ps
     - 0, 0
   * - ``shift`` at FF
     - 4,496.8 ps
     - 8.9 ps
     - 0, 0

The worst setup path runs from ``u_lane_1.ahead_reg`` into the address
pin ``addr_in[5]`` of lane 1's bank B macro, so its slack rests on the
macro's timing model (Estimates). The same sessions on run r27's final
database read +10.9 ps of setup at SS and 7.2 ps of hold at FF, and on
run r26's (version 2.0, tag v2.0) +9.7 ps and 8.1 ps.

Static IR drop
~~~~~~~~~~~~~~

The IR figures below are at SS, 0.63 V, with 2 mW in every macro. The
workload rows are the hand-off figure. The rows of runs r28, r27 and r26 come
from ``make ir`` on their final databases, with the activity file of
``make activity``. The rows of
run r16 (version 1.1, the grid before the change described below) come
from the same session on run r16's final database.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 50

   * - run
     - activity
     - VDD
     - VSS
     - worst place
   * - r28
     - workload
     - 1.30%
     - 1.41%
     - VDD at the lane 0 result buffer ``u_lane_0.u_result.u_macro``
       (5.2, 77.2) um, VSS at clock buffer ``macro_clock_buffer_917490``
       (80.6, 84.2) um
   * - r28
     - default
     - 1.81%
     - 2.19%
     - VDD at cell ``_151333_`` (161.7, 10.5) um, VSS at cell
       ``_151183_`` (160.2, 20.5) um, both near the south edge
   * - r27
     - workload
     - 1.31%
     - 1.33%
     - VDD at the lane 0 result buffer ``u_lane_0.u_result.u_macro``
       (5.2, 76.9) um, VSS at clock buffer ``macro_clock_buffer_1119828``
       (82.9, 121.0) um
   * - r27
     - default
     - 1.83%
     - 1.95%
     - VDD at cell ``_148500_`` (248.8, 11.1) um, VSS at cell
       ``_148538_`` (258.5, 10.8) um, both near the south edge
   * - r26
     - workload
     - 1.30%
     - 0.86%
     - VDD at the lane 0 result buffer ``u_lane_0.u_result.u_macro``
       (5.2, 77.2) um, VSS at clock buffer ``macro_clock_buffer_1821779``
       (238.2, 169.0) um
   * - r26
     - default
     - 1.42%
     - 1.48%
     - VDD at (100.4, 124.5) um in lane 1's channel, between its window
       buffer and bank B, VSS at cell ``_152030_`` (289.7, 14.0) um
   * - r16
     - workload
     - 1.57%
     - 1.26%
     - VDD at clock buffer ``clkbuf_leaf_45_clk`` (151.9, 120.2) um,
       VSS at buffer ``wire15364`` (238.1, 130.7) um
   * - r16
     - default
     - 2.05%
     - 1.93%
     - VDD at buffer ``wire23138`` beside ``clkbuf_leaf_45_clk``, VSS at
       (219.9, 94.5) um east of the lane 3 window buffer

Every workload row meets the specification's 2% per rail. At the
default activity, run r28 reads 2.19% on VSS and run r16 2.05% on VDD,
over the limit. The default activity's VSS drop has risen from 1.48% in
run r26 and 1.95% in run r27, and the cause is not traced. Sign-off of
run r28 reads 1.20% on VDD and 1.41% on VSS, on its own simulation of
the workload at TT, 0.7 V. The difference between the two activities is
the standard cells' power: 14.0 mW on the workload against 72.9 mW at
the default activity in run r28, both at SS. Each report gives its power table and
the annotation count.

In run r16, the drop under ``clkbuf_leaf_45_clk`` was the grid's. The
cell sat at the west end of the top row east of the lane 2 window
buffer, whose VDD rail lay on the edge of the lane 2 bank B halo. The
core strap at x = 155.0 um stopped one rail short of it, so that rail
was fed only by the strap at x = 165.8 um. The current grid lets the
core straps reach the rail on a halo's edge (``flow/grid.tcl``). On a
redrawn copy of run r16's database that cell then read 3.2 mV, and the
workload's drop fell to 1.17% on VDD (run r18).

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

* The timer gives the read outputs of the 16 macros, and the cell pins
  on their nets, no activity at all, from the simulation or by default,
  so the cells that they drive draw nothing in either IR analysis. The
  IR report counts them among its pins without activity, 4,821 in run
  r28 (4,935 in run r27).
* The views rest on a layout whose sign-off ends SIGNOFF FAIL, on the
  RTL comparison alone (20 registers ``u_mtf.ahead_count[0]`` to
  ``[19]``). The clock check passes. The open items and their figures are listed in the Integration notes
  (Open items).
* The shift SDC holds ``scan_en`` at 1 at the port. OpenSTA then holds
  every clock gate's SE at 1 too and passes no clock edge through the
  gate, so a shift session that reads the SDC as written leaves the
  registers behind the gates untimed. The views' shift session
  therefore holds ``scan_en`` at 1 on the scan flops' SE pins instead,
  for its reports only (the written SDC keeps the port). In run r28
  it held the 16,944 scan flops' SE pins and read 8.9 ps of hold at FF
  and 22.4 ps at SS, the same as the functional sessions. In run r16, before the change, the
  shift session read 10.3 ps of hold at FF where sign-off read 3.2 ps.
  A top that times the block in shift with OpenSTA needs the same.
