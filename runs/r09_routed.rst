Run r09: the new clock tree and scan chains, routed to zero violations
=====================================================================

The frozen RTL of commit 1b791a1 with the flow of commit 216f367: the
power grid of run r08, the clock tree without trees below the gates, the
scan chains that start and end on ``clk`` flops, and every port
buffered. The run was built from a clean checkout of commit ed6de39,
whose flow files equal those of commit 216f367, with the placement taken
from the CI run of that checkout. Detailed routing converged, which no
earlier run did, so this run carries the first clean routed database to
the timing ECO, the final stage, the views and a full sign-off run.

What changed against run r08
----------------------------

- Each clock gate is sized to ``ICGx5`` and cloned so that every copy
  drives at most 16 flop loads within 40 um, with no tree below it
  (doc/floorplan.rst, Clock tree).
- Chain 3 carries the 100 ``ring_clk`` flops between two lockup latches,
  so every chain starts and ends on a ``clk`` flop (doc/back_end.rst,
  Scan chains).
- Detailed routing ran alone on the machine. In run r08 it shared the
  cores with the placement and clock tree stages of the next run.

From the logs
-------------

::

   place: worst setup slack at ss -2.1 ps, total -2.1 ps
   cts: 634 clock gates sized to ICGx5_ASAP7_75t_L, 1004 clones added, each drives at most 16 flop loads within 40 um
   cts: free registers at 357.0 ps, gated registers at 360.2 ps
   [INFO RSZ-0032] Inserted 7214 hold buffers.
   cts: worst setup slack at ss -61.7 ps, worst hold slack -4.0 ps
   clock: clk      ss  15470 sinks, latency min 289.0 mean 346.4 max 457.0 ps, spread 168.0 ps
   clock: clk      ff  15470 sinks, latency min 180.7 mean 209.8 max 282.6 ps, spread 102.0 ps
   M2              675469        339945           50.33%             0 /  0 /  0
   M5             1074815        143316           13.33%             0 /  0 /  0
   M7              992160         40683            4.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1204125 um
   groute: worst setup slack on the global routes -228.5 ps, worst hold slack -53.1 ps
   groute: after repair, worst setup slack -101.2 ps, worst hold slack -84.9 ps
   [INFO DRT-0199]   Number of violations = 26439.
   [INFO DRT-0267] cpu time = 02:11:35, elapsed time = 00:17:35, memory = 33871.05 (MB), peak = 35887.54 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:30:50, elapsed time = 00:54:08, memory = 33991.86 (MB), peak = 37957.98 (MB)
   eco: routed worst setup slack at ss -48.6 ps, total -589.5 ps, worst hold slack -56.2 ps

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - M2 end-of-line keep-outs
     - time at 8 threads
   * - 0
     - 26,439
     - 9,069
     - 17.6 min
   * - 1
     - 3,535
     - 1,476
     - 19.4 min
   * - 2
     - 2,109
     - 921
     - 8.8 min
   * - 3
     - 60
     - 33
     - 4.6 min
   * - 4 to 6
     - 10, 10, 0
     - 6, 6, 0
     - 3.6 min

The router peaked at 38.0 GB. Its first iteration left the same classes
as in run r08 (M2 end-of-line keep-outs between two pins of one cell, M3
spacing beside the rail stacks' M3 pads), but at 26,439 against 31,611,
and each later iteration took a fraction of the time that run r08's
second iteration was taking. Run r08's router shared the machine with
other sessions, and its clock tree had trees below the gates, so the
cause of its slow second iteration is not established.

A first start of this routing was ended by the kernel's out-of-memory
killer at 40% of its first iteration, while a timing report and two
crop experiments ran beside it, so detailed routing must run alone.

Crop experiments
----------------

Crops of 40 x 40 um of the placed, clock tree and global routing
databases (every other instance removed, the supply grid kept) were
routed to find the cause of the first iteration's markers. Every crop
was clean by the third or fourth iteration, whatever the setting. An
end-of-line keep-out is written as three markers, so the 9,069 M2
markers are about 3,000 events. In the crops, two thirds of them lay
between two adjacent input pins of one cell (AO221x1 most often, 0.35 to
1.0 markers a cell), with a VIA12 under most of them, and none touched a
neighbour or a supply net, which is why the padding of run r08 had no
effect. Most M3 spacing markers stood against the 90 nm M3 pads of the
rail stacks.

.. list-table::
   :header-rows: 1

   * - change, clock tree crop
     - markers after iteration 0
     - iterations to clean
   * - none
     - 1,224
     - 4
   * - ``pin_access`` ahead of global routing
     - 1,274
     - not run
   * - via in pin on M1 only
     - 1,477
     - not run
   * - ``-min_access_points 5``
     - 1,254
     - not run
   * - adjustment 0.65 on M2 and 0.5 on M3
     - 1,103
     - 6
   * - rail stacks of one cut column
     - 1,245
     - 4

None of them changed convergence, so the flow keeps its settings. The
detailed router of this OpenROAD rejects ``-bottom_routing_layer`` with
DRT-0509 and takes the layers from ``set_routing_layers``.

Global routing with higher lower-layer adjustments
---------------------------------------------------

Global routing on M2 to M4 carried 50%, 41% and 37% of their capacity
while M5 and M7 carried 13% and 4%. A second global routing of the same
clock tree database with adjustments of 0.65, 0.5 and 0.35 on M2, M3 and
M4 (``make groute ROUTE_ADJUSTMENT_M2=0.65 ROUTE_ADJUSTMENT_M3=0.5
ROUTE_ADJUSTMENT_M4=0.35``, in a build folder of its own) moved 30% of the
M2 wire and 20% of the M3 wire up, doubled M5's load and cost 4% of wire
length.

.. list-table::
   :header-rows: 1

   * - figure
     - flow settings
     - higher adjustments
   * - wire length
     - 1,204,125 um
     - 1,254,905 um
   * - M2, M3, M4 usage
     - 339,945, 575,283, 398,863
     - 237,443, 462,879, 427,164
   * - M5, M6, M7 usage
     - 143,316, 221,169, 40,683
     - 294,581, 293,319, 63,122
   * - setup before and after repair
     - -228.5, -101.2 ps
     - -279.0, -106.0 ps
   * - hold after repair
     - -84.9 ps
     - -75.1 ps

Detailed routing of the flow's own global routes converged first, so the
higher adjustments were not routed in detail and the flow keeps its
settings. The two M3 and M4 settings stay in the flow at the common
value.

Timing ECO
----------

On the extracted routes the routed database read -48.6 ps of setup
(63 endpoints, all clock gate enables) and -56.2 ps of hold at SS.
Hold repair inserted 112 hold buffers and met hold in its own estimate
(+5.1 ps), and 674 nets were marked to route again. Setup repair on the
routed database stopped with RSZ-0074 (a net built from global routes
that reached only some of its pins) in every form tried: with
incremental global routing started ahead of repair, without
rebuffering, and with the guides cleared, so the ECO stage now repairs
hold only.

Detailed routing of the changed nets did not finish. In the repair
session it was ended by the out-of-memory killer at 49 GB, 20% into its
first iteration. In a session of its own (flow/eco_route.tcl, reading the
saved repaired database, with every changed net guided) it counted
1,587,496 markers at 30% of its first iteration and reached 45.6 GB, and
was stopped. The router kept reporting markers on M3 of ``net15002``, a
``scan_en`` fanout net whose wires were not touched, near the new hold
buffers. The help of the sign-off command reports the same kind of stop
(DRT-1231 on untouched nets) and a cure by destroying those nets' wires
too. That was not tried in this run.

What was not run
----------------

The ECO stage has no result, so the final stage, the GDS, the views and
sign-off did not run on this routed database. ``make signoff
FINAL_SOURCE=route`` builds the final stage from the routed database
without the ECO; it was started and did not finish within the session.
The timing, DRC, LVS, IR drop and clock figures of sign-off therefore
still come from run r07.
