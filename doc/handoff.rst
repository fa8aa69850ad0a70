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
     - ``ir_VDD.rpt``, ``ir_VSS.rpt``, with each instance's voltage in
       ``ir_NET.voltage.csv``
     - ``analyze_power_grid`` on the final database at SS, 0.63 V, fed at
       the M9 block pins, with the cell power of the functional
       constraints at the default activity and 2 mW in every macro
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
extraction rules, and for the shift and IR sessions the parasitics of
their corner. The thread count is not part of the view keys.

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

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - rail
     - worst drop
     - share of 0.63 V
     - where
   * - VDD
     - 12.92 mV
     - 2.05%
     - buffer ``wire23138`` at (151.1, 120.2) um
   * - VSS
     - 12.17 mV
     - 1.93%
     - filler cell ``FILLER_342_4026`` at (219.9, 94.5) um

The drop of the views rests on the default activity at the slow corner
with the macros at 2 mW, and exceeds the specification's 2% on VDD. The
sign-off figure of run r16, 1.59% on VDD and 1.18% on VSS, rests on the
workload's activity at the typical 0.7 V and stays the block's figure.
It meets the 2%. The difference is the activity: the views' session
draws about 56 mW in the standard cells, sign-off about 12 mW (run
r15's reports, read for the record of run r16).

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
