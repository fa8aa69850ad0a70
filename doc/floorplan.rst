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
   * - cell area ``C`` of version 2.0's frozen netlist
     - 12,665.2 um2
     - 97,547 cells at ``RANKS_PER_CYCLE`` = 2, run r22
   * - core, at that netlist
     - 338.04 x 166.86 um
     - 56,405.4 um2, 49.96% utilization, run r22
   * - die, at that netlist
     - 342.36 x 171.18 um
     - 2:1, 58,605.2 um2, run r22
   * - die of version 1.1, at its frozen netlist
     - 332.64 x 166.32 um
     - 11,074.2 um2 of cells at ``RANKS_PER_CYCLE`` = 1, run r06

The floorplan script sizes the core from the cell area of the netlist
that it reads. For version 2.0's frozen netlist the core area is
2 (12,665.2 + 15,513.1) = 56,356.6 um2. The die of height ``H`` and
width ``2H`` whose core inside the 2.16 um margin has that area solves
(H - 4.32)(2H - 4.32) = 56,356.6, so H = 171.11 um. The core height is
rounded to whole rows of 0.27 um (618 rows, 166.86 um), which makes the
die 171.18 um tall. The core width is then twice that die height less
the margins, rounded to whole sites of 0.054 um (6,260 sites,
338.04 um), and the die is 342.36 um wide. Sign-off holds the die area
to this outline as a goal (``die_area_um2``, at most 58,606 um2, in
signoff/taree.toml), and the floorplan check holds the aspect and the
starting utilization. The lanes need a core at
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

Signals route on M2 to M7. M8 and M9 carry only the power grid, and the
supply pins are the M9 straps.

Static IR drop is limited to 2% on each rail, 14 mV at the typical 0.7 V
where sign-off judges it and 12.6 mV at the slow corner's 0.63 V. The block
is one level, so it takes the whole of that limit.

Power grid
~~~~~~~~~~

The grid is sized from the current, and the current is mostly the macros'.
Sign-off of run r07 found 101.2 mW on the workload, of which 85.9 mW is in
the macros (their own Liberty power plus the 2 mW full-rate figure). A
result or window buffer draws 6.44 mW (9.2 mA at 0.7 V), and a table bank
4.3 mW. The standard cells draw 15.3 mW over about 37,600 um2, or
0.58 uA/um2, so a row rail carries 0.16 uA per um of its length.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of one net
     - Joined to
   * - M1, M2
     - row rails
     - 0.018 um
     - 0.54 um
     - each other, and M5 at every crossing
   * - M5
     - vertical straps, VDD and VSS side by side
     - 0.12 um
     - 10.8 um
     - M8 at every crossing
   * - M5 over macros
     - vertical straps across the M4 supply pins
     - 0.216 um
     - 1.08 um
     - M4 pins and M8 at every crossing
   * - M8
     - horizontal straps
     - 0.288 um
     - 2.7 um
     - M9 at every crossing
   * - M9
     - vertical straps, the supply pins
     - 1.6 um
     - 5.4 um
     - none above

The rails reach only M5, so each rail stack crosses M3 and M4 and no
other signal layer. A rail segment of 10.8 um fed at both ends drops
``j r P^2 / 8``, with ``j`` = 0.16 uA/um and ``r`` = 27.9 ohm/um for M1 and
M2 in parallel, which is 0.07 mV. The M5 straps then reach the M8 straps
every 2.7 um through one stack each across M6 and M7, and M8 reaches the
M9 pins every 5.4 um, so no part of the path above the rails carries more
than a few hundred microamperes.

The macros set the grid. A result buffer draws 9.2 mA through 11 M4 pins
on a 6 by 17 um outline, and a single V4 cut has 11.8 ohm. Over each macro
the M5 straps stand 1.08 um apart, so every M4 pin meets five or six of
them, and each M5 strap reaches M8 six times over the outline through
stacks of 12 cuts. The M8 and M9 straps cross the macros at their core
pitch.

The rows stop at the edge of each macro's halo, so the outermost rail of
the rows beside a macro lies on that edge. The core straps therefore keep
out of a band one row narrower than the halo above and below a macro, and
one strap pair narrower at its sides, so that a strap reaches that rail.
With the full halo as the keep-out, the top rail of the rows east of the
lane 2 window buffer was fed from one strap 15.3 um from its end, and the
hand-off IR report at the default activity peaked there at 2.05% of VDD
(run r18, on run r16's final database).

Compared with the grid of run r07, which took every rail straight to M9
at a 5.4 um pitch, the rail stacks fall from about 15,600 to 9,000 for each
net, and they no longer cross M5 to M8. About 6,600 stacks for each net
join M5 to M8, 1,800 of them in the core and the rest over the macros.
The counts come from scripts/grid_count.tcl.

.. list-table::
   :header-rows: 1

   * - Database
     - Grid
     - Worst drop VDD
     - Worst drop VSS
     - Where
   * - run r07, final (sign-off)
     - r07
     - 2.94%
     - 3.11%
     - result buffers
   * - run r07, placed (own estimate)
     - r07
     - 2.95%
     - 3.12%
     - result buffers
   * - run r07, clock tree built (own estimate)
     - this grid
     - 1.31%
     - 1.32%
     - a cell at a row end beside the lane 3 result buffer

The own estimate is scripts/ir_drop.tcl, which reads the typical corner,
takes the kit's sheet resistances (M7's for M8 and M9) and feeds each rail
at its M9 pins. It uses a uniform toggle rate of 0.05 and adds 2 mW to each
macro's Liberty power. On a placed database, before the clock tree, the same
grid shows 4.3% at a clock gate at the end of a short row, because the
gate then drives its whole gated net unbuffered. Judge the grid after the
tree. The remaining hazard is a clock buffer of about 60 uW at a row end
beside a macro, up to 5 um from the nearest rail stack, which drops about
10 mV through the rail alone.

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
2. Every clock gate is sized to ``ICGx5`` and cloned, so that no copy
   drives more than 16 flop clock loads or sinks spread over more than
   40 um (width plus height). A gate's clock pin loads like four flops.
   Each copy is placed at the centre of its sinks and drives them
   directly, with no buffer below it. Gates are cloned from the innermost
   level out, so the list bank gates see the clones of the gates below
   them.
3. The trees are built from the clock pins only (``clk`` and
   ``ring_clk``), with ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, a
   ``BUFx12`` root and wire estimated on M5. The tree builder treats the
   gates as a sink group of their own, clustered by eight within 50 um,
   and builds a second tree for the registers that no gate drives. It
   balances the two with delay buffers at the root.
4. A gate that drives other gates (the move-to-front list banks) is
   raised one tree buffer for each level of gates below it.
5. Each macro clock pin gets a ``BUFx12`` of its own beside the pin, fed
   from the tree two buffers above the nearest flop that shared its net.
6. Each scan chain is ordered by leaf clock net (see Scan).
7. Each register that the tree builder hangs on a branch net, one that
   also feeds buffers or gates, more than 40 um (Manhattan) from the
   branch's driver gets a ``BUFx4`` of its own beside it
   (flow/clock_sinks.tcl), and so sits one buffer down like the registers
   behind their leaf buffers.
8. The free register tree is moved by whole buffers until the mean
   latency of the free and of the gated registers at SS lie within half a
   buffer delay.
9. Each free register on a port path that comes more than 30 ps after
   the mean is moved to the net one buffer higher, where that brings it
   nearer the mean. A register on a buffer of its own from step 7 stays.
10. Each macro's clock buffers move along the tree to the feed whose
   arrival best matches half the difference between the macro's worst
    setup slack out of it and into it. A move that takes a register clock
    pin on the new feed past 60 ps of slew at SS is undone.

Step 7 exists because the placement's wire estimate does not bound the
slew of such a hang. In run r27 ``limit_write_reg`` sat on the level-4
net ``clknet_4_15__leaf_clk_regs``, 86 um from its ``BUFx12`` driver, and
read 73.3 ps of clock slew at TT in sign-off against the 60 ps limit. The
routed fix stage applies the same rule to its database and reports the
worst register clock slew it reads.

Setup is then repaired with the constraints read again, so that port
budgets count from the built tree. The gates whose enables still miss are
delayed as the timing ECO does it (below), and hold is repaired last. ``make clock-report`` prints each
clock's latency at both corners, the macro pins' latencies and the skew.

A gate's clock pin arrives ahead of its registers by the gate's own
delay, and every enable path loses that lead. Keep it small: a gate drives
its group directly, so the lead is the gate's delay into 16 loads (25 to
50 ps at SS) instead of a gate and a two-level tree (60 to 120 ps in run
r07, 170 ps at the list bank gates). The enable paths also lose the
derates on the part of the clock path that the launching register and the
gate do not share. The gate tree and the free register tree part at the
root, so a path from a free register to a gate keeps no common clock
path at all.

The timing ECO on the routed database delays the gates whose enables
still miss (flow/skew.tcl). In front of each such gate's clock pin it
puts a ``BUFx2``, one at a time and at most four, while the enable gains
and every path launched by the flops behind the gate keeps 10 ps of
setup; a buffer that breaks either rule is taken out again. The gate and
its flops move later together, so paths into those flops gain what paths
out of them lose, and the hold repair that follows mends the later
capture. On the clock tree database of run r10 (placement parasitics)
it lifted all 19 failing gates to between 10.4 and 34.5 ps of slack with
32 buffers, and the worst setup path became a data path
(``u_lane_0.peek_window[4]_reg``, -53.1 ps, as before the step) while
hold fell to -30.4 ps ahead of repair. On the routed database, the
ECO's sizing runs first, and in run r11 it left only two gates for this
step, which took 3 buffers.

Since version 2.1 the tree stage runs the same step after its setup
repair, so that global routing and its repair start from the later gate
clocks. On the clock tree of version 2.1 (run r27) the stage had ended
at -113.4 ps and -19,125 ps in total at SS, with all ten worst paths at
gate enables. The step put 279 buffers in front of 114 gates, stopped
6 at their launched paths, and the stage then ended at -78.6 ps and
-13,184 ps, with the worst paths in the merge and the packer.

Port registers are tapped twice. The tree stage taps each free port
register that comes more than 30 ps after the registers' mean one buffer
higher, on the placement's wire estimate; in run r11 it tapped none, and
on the routed wires ``u_loader.port_valid_reg`` came 72.8 ps after the
mean in sign-off, against a bound of 62.5 ps. The timing ECO
(flow/port_tap.tcl) therefore taps again on the extracted wires.

Run r13 moved each port register more than 40 ps after the mean at SS
from its leaf net onto the net that feeds its leaf buffer. Port skew
then passed (43.0 ps at SS), but ``loader_ready_reg`` and
``u_loader.port_valid_reg`` hung at the far end of a net that a
``BUFx12`` drove over about 80 um beside seven other loads, and their
clock slew at TT was 102.5 ps against 60. Their lateness does not lie in
their leaf net's wire alone: the leaf buffer's input already comes
21.5 ps after the mean, at the far end of the level-4 net, and the leaf
stage adds 39 ps.

Since commit 71e694e the late port registers of each leaf net move
together onto a ``BUFx12`` of their own (``port_tap_buf_N``, net
``port_tap_net_N``). It stands beside the driver of the net above their
leaf, so that its own input is near that net's source, and takes that
input from the net two levels above the leaf (``ECO_TAP_LEVELS``); its
output drives only the moved registers. Its output wire has no extracted
parasitics in the ECO session, so it takes a load of 0.17 fF per um
(M5 in the platform's RC table) over the half perimeter of its pins,
and the timer's arrival with that load decides: the move stays only if
each register comes nearer the mean and the setup paths into it keep
10 ps. The estimate leaves out the output wire's resistance (about
1.5 kOhm over 80 um on M5) and the feed net's wire to the new pin. On
run r13's routed database the ECO session read:

::

   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to port_tap_net_1, 392.0 ps to 326.8 ps against a mean of 331.6 ps, setup slack 297.3 ps before
   port_tap: port_tap_buf_1 (BUFx12_ASAP7_75t_L) beside clkbuf_4_4_0_clk_regs on clknet_3_2_0_clk_regs drives 2 registers over about 80.5 um

One level up, with a buffer of their own, the same registers came only
to 378.2 ps. The moved registers launch earlier, so the hold repair that
follows covers the paths out of them. Run r15 is the first to take this
tap through routing and sign-off.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is set by the longest branch, and every other branch is
padded with delay buffers to meet it. The trunk from the clock pin at the
centre of the south edge to the far corners of the core takes five to
seven ``BUFx12`` levels at about 30 ps each at SS, and the leaf buffer and
a gate add 60 to 80 ps. In run r07 the longest branches were the trees
that the tree builder put below the gates, six buffer levels deep below
the nested list bank gates, and the free register tree was padded with
nine delay buffers (about 220 ps at SS) to match them. Building no tree
below a gate removes those branches, so the free registers need three
delay buffers, and the mean latency falls by about a quarter. Lower
insertion also lowers the derate that every path loses on its unshared
clock path, which is about 10% of that part.

The figures below are at SS on placement parasitics, measured on each
run's database after the clock tree stage. Trial t1 stops after the tree,
before any repair. The trials t1 to t4 start from the placement of run
r07, and run r09 has the stage as committed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - r07
     - t1
     - t2
     - t4
     - r09
   * - register latency, min to max
     - 394.8 to 589.9 ps
     - 320.9 to 421.4 ps
     - 312.6 to 453.0 ps
     - 293.5 to 450.4 ps
     - 289.0 to 457.0 ps
   * - mean latency
     - 468.8 ps
     - 351.6 ps
     - 358.4 ps
     - 345.1 ps
     - 346.4 ps
   * - free and gated register means
     - 493.7 and 466.5 ps
     - 356.2 and 351.2 ps
     - 359.1 and 358.3 ps
     - 361.1 and 343.6 ps
     - 357.0 and 360.2 ps
   * - lead of a gate over its registers
     - 60 to 120 ps
     - 20 to 60 ps
     - 20 to 60 ps
     - not measured
     - not measured
   * - worst setup after repair
     - -84.9 ps
     - not repaired
     - -35.9 ps
     - -63.4 ps
     - -61.7 ps
   * - hold buffers
     - 8,323
     - none
     - 6,457
     - 6,933
     - 7,214

Trial t3 clustered the gates by 16 within 60 um. It left setup at -48.3 ps
and hold at -33.9 ps after repair, with 8,321 hold buffers, so the stage
keeps eight within 50 um. In trial t2 one free register on a branch net
saw 123 ps of clock slew at TT because a macro clock buffer had moved onto
that net, which the slew check of step 9 now prevents. In trial t4 that
check kept one of the two clock buffers of the lane 0 result buffer at its
first feed, and the enable paths from that read missed by 53.3 ps, so
trial t4 ends 27.5 ps worse in setup than t2. Step 8 moved no
register in trial t4, and ``loader_ready_reg`` stayed 76.6 ps after the
mean at SS.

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
ends on a synchronizer's first stage. Every chain starts and ends on a
``clk`` flop. The 100 ``ring_clk`` flops sit inside one chain, and a
``DLLx1`` lockup latch stands at each change of clock, so the short
``ring_clk`` tree never meets a scan port. The order and the latches are
described in the back end document (Scan chains).
