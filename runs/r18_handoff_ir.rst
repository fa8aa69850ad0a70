Run r18: hand-off IR drop on the workload's activity
====================================================

The hand-off views of run r16 read 2.05% of VDD as the worst static
drop, over the specification's 2%, while sign-off read 1.59% on VDD and
1.18% on VSS. The views' IR session drew the standard cells at the
default activity (56.1 mW at SS), and sign-off drew them from its own
simulation of the workload. Both put the worst VDD drop at the clock
leaf buffer ``clkbuf_leaf_45_clk`` and the buffer beside it. This run
gave the views the workload's activity, found why the drop peaks at that
buffer, and changed the power grid there. It used run r16's final
database (commit 9885bb2) and the views of that run, copied into a
build folder of its own.

Workload activity
-----------------

``make activity`` simulates the final netlist in the testbench's
workload run and writes a SAIF file, and the IR session now solves both
rails twice: on that file (``ir_VDD.rpt``, ``ir_VSS.rpt``, the hand-off
figure) and at the default activity (``ir_default_VDD.rpt``,
``ir_default_VSS.rpt``). The netlist runs in Verilator with zero-delay
cell models written from the kit's Liberty functions. On run r16's
netlist the run passes and gives the bench figures of the RTL::

   activity: built in 301 s
   activity: ran in 700 s
   FIGURE symbols_per_cycle 0.9820
   FIGURE first_byte_cycles 12
   activity: 38M in build/flow/activity/workload.saif

Two first attempts gave wrong files. Verilator leaves signals whose
names begin with an underscore out of a trace, and synthesis names most
cells so, which left 63,000 of the 96,000 cells out of the file. The
script now asks for them. A trace filter meant for the testbench removed
the design as well, and was dropped. The IR session stops when the file
reaches fewer than 99% of the pins that carry activity. Given the first
of those files it stops (the failing input of that check)::

   ir: workload activity from try3.saif on 117693 of 333867 pins (35.25%), 4755 pins without activity
   Error: ir.tcl, 133 ir: the workload activity reaches too few pins

On run r16's final database the IR session reads::

   ir: workload activity from workload.saif on 333867 of 333867 pins (100.00%), 4755 pins without activity
   ir: workload VDD worst drop 9.89 mV, 1.57% of 0.63 V, at clkbuf_leaf_45_clk at (151.9020, 120.1500)
   ir: workload VSS worst drop 7.94 mV, 1.26% of 0.63 V, at wire15364 at (238.0860, 130.6800)
   ir: default VDD worst drop 12.92 mV, 2.05% of 0.63 V, at wire23138 at (151.0920, 120.1500)
   ir: default VSS worst drop 12.17 mV, 1.93% of 0.63 V, at FILLER_342_4026 at (219.9420, 94.5000)

From an empty activity folder, ``make ir`` built the activity again
(build 325 s, run 753 s), wrote a byte-identical SAIF file and gave the
same figures, and a second ``make ir`` reran nothing. The workload
figure falls at the places where sign-off puts its worst drop on each
rail. The standard cells draw 10.6 mW at SS on the workload, against
56.1 mW at the default activity.

Cause of the peak
-----------------

``clkbuf_leaf_45_clk`` is a BUFx8 on the ungated clock, so it switches
twice a cycle on either activity. It stands at the west end of the top
row east of the lane 2 window buffer, row 436 from x = 150.5 to 169.8 um,
beside the BUFx12f ``wire23138``. The VDD rail at the top of that row,
y = 120.15 um, lies on the edge of the halo below the lane 2 bank B
macro. The core grid's keep-out around a macro was the whole halo, so
the VDD strap at x = 155.0 um was cut at the halo and then trimmed back
to the last rail that it could reach, at y = 119.61 um. The rail was
fed only by the strap at x = 165.8 um, 15.3 um from its west end. The
same rail east of the lane 0 and lane 3 window buffers reached a strap
within 12.9 and 11.2 um, and every other rail within 10.9 um, the strap
pitch. On the workload the drop rises evenly along the rail from the
strap to the row end, as a rail's own resistance gives:

.. list-table::
   :header-rows: 1

   * - x on the rail (um)
     - 165.8
     - 159.7
     - 155.4
     - 153.4
     - 151.9
   * - drop, run r16 grid (mV)
     - 0.86
     - 4.72
     - 7.52
     - 8.72
     - 9.89
   * - drop, current grid (mV)
     - 0.19
     - 0.63
     - 0.98
     - 2.07
     - 3.23

Placement is not the cause. No other clock buffer lies within 10 um of
``clkbuf_leaf_45_clk``, where a clock buffer of the block has 5.7
others on average, and only two clock gates do, against 9.3 on average.
The default activity's worst VSS place, east of the lane 3 window
buffer, has the same kind of cause at the macro's side: the VSS strap of
the pair at x = 219.5 um stood within the halo's spacing and stopped
below the macro, so those rails had one strap, 10.9 um from their west
end.

The grid now keeps the core straps out of one row less than the halo
above and below each macro, and out of one strap pair (0.408 um) less at
the sides, with the row height read from the rows. The pair at 10.8 um
pitch is unchanged. The power grid stage of the flow runs with it on
run r16's floorplan and connects both nets. It adds 9 VDD rail stacks
and 229 VSS rail stacks (V2 cuts from 17,844 to 17,853 and from 17,568 to
18,255, scripts/grid_count.tcl).

Results
-------

The current grid was tried on a scratch copy of run r16's final
database: the grid was ripped up and drawn again with the current
grid script, and the IR session ran on that copy with the views' SS
parasitics. Drawing it again with the old script reproduced 2.05% and
1.93% at the default activity. Nothing else was rebuilt on that copy, so it
has no routing check. The real change takes effect when the layout is
rebuilt. From run r16's floorplan, the flow ran with the new grid
through the power grid, scan and placement stages (``make place`` at
two threads) as CI does::

   pdn: VDD grid connected
   pdn: VSS grid connected
   place: worst setup slack at ss -2.1 ps, total -2.1 ps
   check: 0 failed

Placement reads the setup slack of run r16's, and the floorplan and
scan check passes on the placed database.

.. list-table::
   :header-rows: 1

   * - grid
     - activity
     - VDD
     - VSS
     - worst VDD place
   * - run r16
     - default
     - 2.05%
     - 1.93%
     - ``wire23138``, beside ``clkbuf_leaf_45_clk``
   * - run r16
     - workload
     - 1.57%
     - 1.26%
     - ``clkbuf_leaf_45_clk``
   * - current
     - default
     - 1.82%
     - 1.73%
     - ``wire23348`` (206.5, 77.5) um, a row end west of the lane 3 result buffer
   * - current
     - workload
     - 1.17%
     - 1.26%
     - ``wire15364`` (238.1, 131.0) um
   * - sign-off of run r16, TT 0.7 V
     - its own workload simulation
     - 1.59%
     - 1.18%
     - ``clkbuf_leaf_45_clk``

The VSS figure on the workload stays at 1.26%, at ``wire15364``, a
BUFx16f at the east end of the rows between the lane 3 bank B and bank A
halos. That channel is 11 um wide and holds one strap pair, 7.5 um (VDD)
and 7.8 um (VSS) from the buffer. The default-activity figure now
rests on row ends beside a macro's side, up to 10.7 um from a strap. With
the current grid the three pocket rails reach a strap within 6.4, 5.4
and 8.2 um.

Not checked
-----------

The layout was not rebuilt past placement with the new grid, so its
routing, DRC, LVS, timing and sign-off IR are not measured, nor was
sign-off's early check run on the placed database. The extra M5 straps within the
halos may change pin access at the macros. The workload activity comes
from a zero-delay simulation, so it counts no glitches. The timer gives
the macros' read outputs and the 3,035 cell pins on their nets no
activity at either activity, so those cells draw nothing in the IR
session. Sign-off's IR check was not run on the scratch database.
