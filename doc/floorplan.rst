Floorplan and clocking
======================

The ``taree`` block is one flat level with 16 SRAM macros, four to a lane.
Compressed words and table beats enter at the west edge, the four lanes
stand side by side along the north edge, and the back end sends bytes out
at the east edge. The floorplan follows that flow, so every bus runs west
to east and no lane's memories are far from its own logic.

Outline
-------

The die is a rectangle twice as wide as it is tall, with a margin of
2.16 um around the core. The core is sized for 50% utilization at the
start of placement, where utilization counts the standard-cell area ``C``
after synthesis and the macro outline area ``M`` against the core area.
The core area is therefore ``2 (C + M)``, and its sides are rounded to
whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - quantity
     - value
     - source
   * - macro area ``M``, 16 macros
     - 15,513 um2
     - LEF outlines, in the Memory map
   * - cell area ``C``, estimate before synthesis
     - 6,000 um2
     - about 50,000 cells
   * - die, at the estimate
     - 299.7 x 149.9 um
     -
   * - core, at the estimate
     - 295.4 x 145.5 um
     - 42,987 um2, 50.0% utilization
   * - cell area ``C`` of the frozen netlist
     - 11,074.2 um2
     - 84,654 cells, run r06
   * - core, at the frozen netlist
     - 328.32 x 162.00 um
     - 53,187.8 um2, 49.99% utilization, run r06
   * - die, at the frozen netlist
     - 332.64 x 166.32 um
     - 2:1, run r06

The floorplan script sizes the core from the cell area of the netlist
that it reads. For the frozen netlist the core area is
2 (11,074.2 + 15,513.1) = 53,174.6 um2. The die of height ``H`` and
width ``2H`` whose core inside the 2.16 um margin has that area solves
(H - 4.32)(2H - 4.32) = 53,174.6, so H = 166.30 um. The core height is
rounded to whole rows of 0.27 um (600 rows, 162.00 um), which makes the
die 166.32 um tall. The core width is then twice that die height less
the margins, rounded to whole sites of 0.054 um (6,080 sites,
328.32 um), and the die is 332.64 um wide. The lanes need a core at
least 271.9 um wide, which any cell area above 2,700 um2 gives, so the
macro arrangement below does not change with the synthesized figure.

Lanes
-----

Lane 0 is at the west end of the north edge and lane 3 at the east end,
with 4 um between neighbouring lanes. Each lane holds two macro groups
that face each other across a channel:

* Bank A (``fakeram7_256x256``) is placed R0 on the east side of the lane.
  Its pins are on its west edge.
* Bank B (``fakeram_256x64``), the window buffer (``fakeregfile_128x64``)
  and the result buffer (``fakeregfile_32x46``) form a column on the west
  side of the lane, in that order from north to south. The column is
  placed MY, so its pins are on its east edge.

All four macros have their signal pins on the west edge in R0, so both
groups face the channel between them. The channel holds the bank and
field select of the table read and the bit buffer, which keeps the table
read, select and pointer update of the lane loop inside one clock cycle.
Every macro has a halo of 2 um in which no standard-cell row is placed,
so the macros of the column stand 4 um apart.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - dimension
     - value
     - derivation
   * - column width
     - 16.72 um
     - width of bank B, the widest of the three
   * - channel
     - 15.00 um
     - chosen for the select logic and bit buffer
   * - bank A width
     - 33.25 um
     - LEF outline
   * - lane width
     - 64.97 um
     - 16.72 + 15.00 + 33.25
   * - four lanes
     - 271.9 um
     - 4 x 64.97 + 3 x 4, 92% of the core width
   * - column height
     - 100.40 um
     - 42.00 + 4 + 33.60 + 4 + 16.80
   * - lane height
     - 100.40 um
     - the column, which is taller than bank A (84.00 um)
   * - strip east of lane 3
     - 23.5 um
     - 295.4 - 271.9, at the estimate
   * - band below the lanes
     - 45.1 um
     - 145.5 - 100.4, at the estimate

At the estimate, 27,474 um2 of the core is free of macros, and the halos
take 4,109 um2 of it. The standard cells then fill about 26% of the
remaining 23,365 um2, which leaves the routing resources that the channel
and the west-to-east buses need.

Other units
-----------

The band below the lanes carries the input and table-write buses from the
west pins to every lane, together with the rest of the lane logic, the
input stage and the table loader. The merge, run counter, move-to-front
list and packer fill the east end of the band and the strip east of
lane 3, next to the output pins. The ring node is placed at the south edge
next to its pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - edge
     - ports
     - pins
   * - west
     - ``cmp_*`` and ``tbl_*``
     - 136
   * - east
     - ``out_*``
     - 71
   * - south
     - ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 41
   * - north
     - none
     - 0

The west pins are held to the band below the lanes, next to the input
stage and the loader. At the estimate that is 47.3 um of edge for 136
pins, or one pin every 0.35 um. The clock pin is placed at the centre of
the south edge, with the ring ports and resets to its west and the scan
ports to its east.

Routing and power
-----------------

Signals route on M1 to M7. M8 and M9 are reserved for power.

The power grid is a set of M8 and M9 straps fed from block pins on M9.
The standard-cell rows use the M1 and M2 rails, joined to the straps by via
stacks. The macros have their power pins on M4, as horizontal stripes
across each macro, and reach M9 by via stacks through M5 to M8.

Static IR drop is limited to 2% on each rail. The block is one level, so
it takes the whole of that limit. Each macro is taken at 2 mW, its
full-rate figure. At the slow corner's 0.63 V, 2% is 12.6 mV, and a macro
draws 3.2 mA, so the 16 macros draw 51 mA together. Four of them stand in
each 65 um lane, so the straps over the lanes carry the densest current.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 16 24

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
     - source
   * - ``clk``
     - ``func``
     - 1.25 ns
     - 35 ps
     - 8 ps
     - ``clk`` pin
   * - ``ring_clk``
     - ``func``
     - 10 ns
     - 300 ps
     - 8 ps
     - ``ring_clk`` pin, asynchronous to ``clk``
   * - ``clk``
     - ``shift``
     - 10 ns
     - 35 ps
     - 8 ps
     - tester, in phase with ``ring_clk``
   * - ``ring_clk``
     - ``shift``
     - 10 ns
     - 300 ps
     - 8 ps
     - tester, in phase with ``clk``

Every crossing between ``clk`` and ``ring_clk`` is bounded with
``set_max_delay -ignore_clock_latency`` to one ``clk`` period (1.25 ns)
and released for hold with ``set_false_path -hold``. The two clocks are
never declared as clock groups, so a crossing that misses its
synchronizer still shows up as a timed path.

The ``clk`` tree reaches the flops and the 24 clock pins of the macros
(one on each table bank, a write clock and a read clock on each register
file). Each bank of 16 list entries has its own clock gate, enabled only
when a rank reaches that bank. Synthesis gates every other group of at
least four flops that share an enable, after its fine mapping stage, so
that nine flops in ten sit behind a gate. Clock gates take ``scan_en`` on
their test enable.

Clock tree
----------

The tree is built by the clock tree stage from the placed design in these
steps:

1. The macros' clock pins are taken off their nets.
2. Each clock gate is cloned so that no copy drives more than 16 sinks,
   and each copy is placed at the centre of its sinks. The tree builder
   takes a gate as one sink and builds the branch below it on its own, so
   a gate over hundreds of flops would otherwise be clocked far from its
   neighbours.
3. The trees are built with ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT,
   with a ``BUFx12`` root, sink clustering on, and wire estimated on M5
   (the clock nets route on M4 to M7).
4. Each macro clock pin gets a ``BUFx12`` of its own beside the pin, fed
   from the tree two buffers above the nearest flop that shared its net.
   A macro clock pin loads like fifty flops (on a ``BUFx4`` it came 80 ps
   after the buffer's input).
5. Each scan chain is ordered by leaf clock net (see Scan).
6. The tree builder balances the free flops against the clock gates' own
   pins with a chain of delay buffers, which leaves the free flops late.
   Delay buffers are removed from that chain while the free flops' mean
   latency at SS exceeds the gated flops' by more than half a buffer.
7. Each macro's clock buffers then move along the tree between the
   nearest flop's own net and four buffers above it, to the feed whose
   arrival best matches half the difference between the macro's worst
   setup slack out of it and into it: a later clock adds to the slack
   into the macro and takes as much from the slack out of it. A result
   buffer's read feeds the clock gate enables, and a window buffer's
   read has most of the cycle to spare, so the first kind moves up the
   tree and the second down.

Hold and setup are then repaired with the constraints read again, so that
port budgets count from the built tree. ``make clock-report`` prints each
clock's latency at both corners, the macro pins' latencies and the skew.

Cycle budgets
-------------

The core cycle leaves these margins at the slow corner. A macro read
takes 218 ps from clock to output and needs 50 ps of setup on its inputs.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - path
     - available
     - derivation
   * - macro output to a flop
     - 997 ps
     - 1,250 - 35 - 218, less the flop's setup
   * - flop to macro input
     - 1,165 ps
     - 1,250 - 35 - 50, less the flop's clock to output
   * - ``cmp_*`` input to its port register
     - 665 ps
     - 1,250 - 35 - 550
   * - ``tbl_*`` input to its port register
     - 590 ps
     - 1,250 - 35 - 625
   * - port register to an ``out_*`` pin
     - 715 ps
     - 1,250 - 35 - 500
   * - ``ring_*`` ports
     - 5.7 ns
     - 10 - 0.3 - 4

The decode stage of the lane loop spends its 997 ps on the bank and field
select, the length decode and the 13-bit pointer add. Every data port is
registered at the block edge, so the port budgets cover only the wire from
the pin and the register's setup or clock to output.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns from
the tester, in phase. The flops are stitched into eight chains of equal
length, within one flop, between ``scan_in[7:0]`` and ``scan_out[7:0]``
on the south edge. The chain length is the flop count of the first
synthesis divided by eight. In the ``func`` mode ``scan_en`` is held at 0
and the scan ports carry nothing.

The chains are cut from the placement in slices of equal flop count, west
to east, and each slice is walked in a serpentine. Once the clock tree is
built, each chain is ordered again by leaf clock net, keeping its flops
and its last flop, so that neighbours on a chain share a clock edge and
only the steps between leaf nets can need hold buffers. A chain never
ends on a synchronizer's first stage. The 100 ``ring_clk`` flops form the
tail of one chain: in the ``shift`` mode the ``ring_clk`` tree is much
shorter than the ``clk`` tree, so a chain may pass from ``clk`` to
``ring_clk`` but never back.
