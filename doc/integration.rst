Integration notes
=================

The ``taree`` block is one hard macro per engine tile. Compressed block
bodies and the header unit's table beats enter at its west edge, decoded
bytes leave at its east edge towards the inverse-transform engine, and the
clocks, resets, register ring and scan ports are on its south edge. Its
views and the make targets that build them are listed in the Hand-off
views document.

These notes describe version 2.1, at two ranks a cycle
(``RANKS_PER_CYCLE`` = 2). Its figures are those of run r28, the
release attempt of version 2.1 (RTL of commit db03dff, flow of commit
b591de5, not released), unless another run is named: the outline, pins,
macros and supply straps from its final database and abstract, timing
and drop from its views. Sign-off of run r28 ends SIGNOFF FAIL on the
RTL comparison alone (Open items). The clock check, which failed in run
r27, passes. Version 2.0 (run r26, commit 041db18, tag v2.0) is the
released version, with the same die and ports. Figures of version 1.1
come from run r16, its release run (commit 9885bb2, one rank a cycle),
and are kept only for comparison.

Outline and pins
----------------

The block is a rectangle of 342.36 x 171.18 um, twice as wide as it is
tall, with its core inset 2.16 um on every side (run r28). The outline
follows the netlist's cell area at 50% starting utilization and matches
that of version 2.0. Run r27 measured 341.82 x 170.91 um. Its origin is
the lower left corner of the LEF outline, and every signal pin touches an
edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 14 20

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - ``cmp_*``
     - 67
     - M4
     - y 51.4 to 68.5
   * - west
     - ``tbl_*``
     - 69
     - M4
     - y 56.0 to 68.6
   * - east
     - ``out_*``
     - 71
     - M4
     - y 28.9 to 158.3
   * - south
     - ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``), ``rst_n``
     - 23
     - M5
     - x 131.2 to 133.4
   * - south
     - ``clk``
     - 1
     - M5
     - x 171.18
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - M5
     - x 172.2 to 211.1
   * - north
     - none
     - 0
     -
     -

Pins on M4 are 0.024 um tall and reach 0.084 um into the block. Pins on
M5 are 0.024 um wide and reach 0.084 um in, except ``clk``, which
reaches 0.4 um. Each lies on its layer's routing track. The counts and
spans are the pin centres in the abstract of run r28. The flow places the pins again after the first
global placement, next to the cells behind them, so they can move when
the flow is run again, within these bounds: the west ports below the lane macros (y up
to 68.64 um in run r28), the east ports anywhere on the east edge, ``clk`` at the
centre of the south edge, the ring ports and resets within 40 um west
of it, and the scan ports within 40 um east of it. Take the positions
from the LEF of the database that you integrate.

Obstructions and keep-outs
--------------------------

M1 to M8 are obstructed over the whole outline. The block routes its
signals on M1 to M7 and its own power straps on M8, so no wire of the tile
may cross it below M9. M9 carries only the block's supply pins. Inside the
block every macro has a halo of 2 um that holds no standard cell, and the
block needs nothing from the tile around its edges beyond a clear path to
each pin on its own layer. The 16 macros stand in the north half of the
block, between y 68.64 and 168.96 um, four lanes side by side with
lane 0 in the west (run r28).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - period
     - pin
     - tree
   * - ``clk``
     - 1.25 ns
     - south, x 171.18 um
     - built inside the block from the pin. Latency at SS is 314.5 to
       453.6 ps over 16,846 sinks, 366.2 ps on average (clock report
       of run r28's final database). Sign-off puts the mean of its 232
       port registers at 334.0 ps at SS, and every port register within
       24.0 ps of it. Clock slew at TT is at most 54.9 ps, at
       ``u_packer.skid_count[1]_reg/CLK``, against the limit of 60.
   * - ``ring_clk``
     - 10 ns
     - south, x 133.36 um
     - built inside the block, for the 100 flops of the ring node.
       Latency at SS is 88.6 to 102.6 ps, 92.6 ps on average (run r27,
       not read again for run r28). Sign-off of run r28 puts its 75
       port registers at 88.8 ps on average at SS, all within 3.3 ps
       of it.

The two clocks are asynchronous in the functional mode. Every signal that
crosses between them goes through a synchronizer inside the block, so the
tile needs no relation between them. In the scan shift mode the tester
drives both at 10 ns, in phase. Drive each clock pin from a buffer of at
least the strength of ``BUFx4_ASAP7_75t_L``, which the constraints assume.

Resets
------

``rst_n`` resets the core clock domain and ``ring_rst_n`` the ring clock
domain. Both are asynchronous and active low, and each goes through a
three-stage synchronizer on its own clock, so you may drive them from any
clock or none. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low time
     - effect
   * - ``rst_n`` alone
     - 40 ns (4 ``ring_clk`` periods)
     - The decode, the output port and the registers return to reset.
       ``cmp_ready`` and ``tbl_ready`` fall by the second ``clk`` edge after
       the pin is sampled low. ``tbl_ready`` rises in the second cycle after
       the internal reset ends, and the header unit must then send the
       tables of the next block again in full. A ring access to this node
       is answered with header bit 0 set and data 0 while the core is in
       reset. Frames for other nodes pass.
   * - ``ring_rst_n`` alone
     - 40 ns (4 ``ring_clk`` periods)
     - The node drops every frame it holds, partial ones included, and
       sends no reply to an access in flight, which may still have taken
       effect. Decoding and the registers are not affected.
   * - both
     - 40 ns (4 ``ring_clk`` periods)
     - both of the above

A word or frame accepted before its ready falls is lost. The whole ring is
meant to be reset together, since every node and the ring's controller
drop their frames at once. The Interface document (Resets) and the Back end
document (Resets) give the exact edges.

Ports and budgets
-----------------

Every data port is registered at the block's edge, and every ready output
comes from a flop. The delays below are the share of the clock period that
the tile takes outside the block. They count from the mean clock arrival
at the block's own registers (see Clocks), so the tile must clock the
neighbouring registers with that latency, within the tile's own skew.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - ports
     - clock
     - outside delay
     - what the neighbour must meet
   * - ``cmp_valid``, ``cmp_data``, ``cmp_last``, ``cmp_ready``
     - ``clk``
     - 550 ps
     - its clock-to-output and wire within 550 ps for the inputs, and wire
       plus setup within 550 ps for ``cmp_ready``
   * - ``tbl_valid``, ``tbl_kind``, ``tbl_data``, ``tbl_ready``
     - ``clk``
     - 625 ps
     - the same within 625 ps. The header unit stands two tiles away, so
       the tile must repeat these nets.
   * - ``out_valid``, ``out_data``, ``out_count``, ``out_last``,
       ``out_ready``
     - ``clk``
     - 500 ps
     - the same within 500 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - the same within 4 ns of the 10 ns period
   * - ``scan_*``
     - ``clk`` in shift
     - 4 ns
     - the tester's, at 10 ns

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 4 fF. Hold is checked with a minimum outside delay of 0 on
every port, which assumes that no input changes before the block's mean
clock arrival and that the neighbour may take an output from that arrival
on. The timing models hold the block's side
of every arc at each corner.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring. Connect
``ring_in_*`` to the previous node's output and ``ring_out_*`` to the next
node's input. Both links are byte-wide valid/ready ports on ``ring_clk``.
A frame is three bytes, the header first, then the address and the data.
The header holds the kind in bits 7:6 and the hop count in bits 5:0. A
request with hop count 0 is executed by this node and replaced by its
reply, and any other frame is forwarded, a request with its hop count less
1. Frames leave in the order in which they arrived, at the earliest three
``ring_clk`` cycles after their last byte. The node holds two frames and
the last byte of a third, which waits in its output register.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 12 44

   * - address
     - register
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x7A
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x00
     - bit 0 ``late_guess``
   * - 0x02
     - ``MARGIN``
     - read, write
     - 0x20
     - bits subtracted from each guessed group start
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear
     - 0x00
     - sticky errors, bits 5:0
   * - 0x04
     - ``BLOCKS``
     - read
     - 0x00
     - blocks ended, modulo 256
   * - 0x05
     - ``REPLAYS``
     - read
     - 0x00
     - lane replays, stopping at 255

The fields and the reply format are specified in the Interface document
(Register ring).

Scan
----

The block holds eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, with 2,118 flops each and 16,944 in all (run r28, as
the placement stage stitches them). ``scan_en`` selects the shift path of every flop and opens every
clock gate. In the functional mode hold ``scan_en`` at 0, and ``scan_in``
and ``scan_out`` carry nothing.

In the shift mode the tester drives ``clk`` and ``ring_clk`` at 10 ns in
phase and ``scan_en`` at 1. ``scan_en`` and ``scan_in`` are timed as tester
inputs on ``clk`` and ``scan_out`` as a tester output, each with 4 ns of
the 10 ns period outside the block. ``scan_en`` may therefore change up to
4 ns after a ``clk`` edge, and the block's own buffer tree brings it to
every flop and clock gate before the next edge.

Every chain starts and ends on a ``clk`` flop. The 100 ``ring_clk`` flops
lie inside chain 3, with a lock-up latch wherever the chain passes between
``clk`` and ``ring_clk``. The chain therefore shifts correctly whichever
clock tree is the later one, and the tester sees only ``clk`` flops at the
chain ends. The Back end document (Scan chains) gives the order. The scan
shift simulation passes on every chain of the final database of run
r28, with 2,118 flops on each chain and both lock-up latches on
chain 3.

Power
-----

The ``VDD`` and ``VSS`` pins are the block's own M9 straps, 62 of each
in run r28, vertical across the whole outline, 1.6 um wide, with the nets
alternating every 2.7 um. The first strap from the west is ``VSS`` at
x 5.36 um and the last is ``VDD`` at x 337.46 um (left edges). Connect
the tile's grid to every strap. The block is fed only through these
pins, at 0.63 V at the slow corner.

The static drop in the views of run r28 is 1.30% on ``VDD`` (8.19 mV)
and 1.41% on ``VSS`` (8.88 mV) of 0.63 V at SS on the workload's
activity, against the specification's 2% per rail. At the default
activity it is 1.81% on ``VDD`` and 2.19% on ``VSS`` (13.79 mV), over
the limit (Open items). On the workload it is worst at the lane 0
result buffer on ``VDD`` and at a macro clock buffer in lane 1
on ``VSS`` (Hand-off views, Static IR drop). Each macro is taken at
2 mW and the supplies are held ideal at the M9 pins. Sign-off
reads 1.20% on ``VDD`` (8.4 mV, at the clock buffer
``macro_clock_buffer_617487``) and 1.41% on ``VSS`` (9.86 mV) of the
typical 0.7 V, on its own simulation of the workload at TT. The block
draws 101.6 mW at TT in the workload (97.52 mW in run r16), and the
macros' share of it rests on their Liberty figures, an estimate.
The block takes the whole 2% at its own level. The tile's drop adds to
the block's, so the tile must hold its own share of the chip's budget
apart from the block's.

Open items
----------

These items stand open after run r28, with its figures unless another
run is named.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - figure
   * - RTL comparison
     - Sign-off fails on the comparison of the final netlist with the RTL:
       the next states of 20 of 17,016 registers differ, the move-to-front
       list's ``u_mtf.ahead_count[0]`` to ``[19]``, which load from the run
       counter's ``stage_share[0]``. Synthesis keeps one register for
       ``stage_share[0]`` and ``stage_total[0][19:0]``, which are always
       equal in the RTL, and the comparison then finds no partner for
       ``u_runs.stage_total[0][0]``. The block is not signed off until the
       merged register is paired and a new run passes.
   * - setup margin
     - Setup at SS is met with 11.4 ps to spare, from
       ``u_lane_1.ahead_reg`` into the address pin ``addr_in[5]`` of
       lane 1's bank B macro, so the figure rests on the macro's timing
       model. The fix stage added no capture buffer. Setup at FF
       (+398.5 ps) and in the shift mode passes with wide margins.
   * - hold margin
     - Hold is met at every corner in both modes, with 8.9 ps left at
       FF (22.4 ps at SS), against 7.2 ps in run r27. Flat timing at a
       top may read hold inside the block a few picoseconds worse than
       the block's own sign-off does. Time the block flat at the top,
       or allow for it.
   * - static drop at the default activity
     - At the default activity the views read 2.19% on ``VSS``
       (13.79 mV at cell ``_151183_``, near the south edge), over the
       specification's 2%. The workload's drop, the hand-off figure, and
       sign-off's drop are within it. The cause of the rise from run r27
       (1.95%) is not traced.
   * - ECO routing
     - Routing only the nets that the ECO changed does not converge
       (1.6 million markers in its first iteration, in runs r09 and r10),
       so the ECO routes every net again from its guides (66.6 minutes at
       8 threads and 25.0 GB at the peak in run r28, after 72.5 minutes
       for the first detailed route). The fix stage after it routes only
       its changed nets, in attempts (2 nets in 17.0 minutes in the first
       attempt of run r28).

Sign-off of run r28 ends SIGNOFF FAIL on the RTL comparison. Setup, hold,
slew (worst 307 ps at SS against 320), clocks (port skew 24.0 ps at SS
against 62.5, clock slew 54.9 ps at TT against 60), the constraints and
the static drop pass.

DRC passes in run r28, with 0 judged markers and 44,857 in the rules
that stock blocks break: the GDS leaves the four SRAM macro cells empty,
to be replaced by the SRAMs' own layout, and sign-off takes them as
black boxes with their LEF pins. LVS passes with 0 opens of 113,367
nets and 0 shorts.

Gate-level simulation on the synthesis and final netlists passes
all 24 runs in run r28. The sign-off configuration doubles the
simulation time-outs.
