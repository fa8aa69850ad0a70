Run r13: closure run from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record -j2`` on a clean clone of
commit 96d4a0b, in an empty build folder: the flow of commit 8e4d14e
(chain order that keeps the scan_in port buffers, late port registers
one buffer up the tree, 8 ps more hold margin from the inputs, a 295 ps
slew bound in the ECO) and the GDS of commit 96d4a0b (SRAM macro cells
left empty). Its results are in the sections after the trials.

Trials before the run
---------------------

These ran on the databases of the run r10 build (flow of commit
428183d) and on run r11's final database, beside the run's early
stages.

DRC at the macros' pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r11's 192 M4.S.2 and 26 M4.W.5 markers stand in columns along the
macros' pin edges. Read in sign-off's window ``window93.gds`` at
x = 148.42, y = 86.5 um, every shape at the marker belongs to the macro
cell ``fakeregfile_128x64``, which the GDS stream had filled from the
macro's LEF abstract:

::

   40/251 fakeregfile_128x64 (140.148,86.496;148.412,86.592)   supply strap of the LEF
   40/2   fakeregfile_128x64 (148.436,86.496;148.46,86.52)     signal pin, 24 nm wide
   40/0   taree              (148.448,86.496;150.429,86.52)     routed M4 onto the pin

The 24 nm between the strap and the pin is the M4.S.2 marker (40 nm
needed), and the 24 nm pin is the M4.W.5 marker (44 nm) where no wire
covers it. Both shapes are the kit's abstract, not metal of the block.
The kit ships no layout for these macros, so the stream now leaves the
four macro cells empty (flow/stream.py), as black boxes that chip
assembly replaces with the SRAMs' own layout.

Run r11's final DEF streamed so, with ``signoff run --only drc,lvs``
(own output folder):

::

   PASS  lvs          7 of 7 items passed, 256 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46
   PASS  drc          3 of 3 items passed, 576 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 44616 markers lie in 17 rules that stock blocks break too, and are not judged

RTL comparison and the scan chain order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial r12 found that sign-off's ``rtl`` check fails from the clock tree
database on, and passes on a clock tree stage without its chain order by
leaf clock net. Starting from trial r12's clock tree database without
repairs (which fails the check), an OpenROAD script rejoined each
flop's SI pin to the net that fed it in the placed database (traced back
through buffers), on some chains only, and changed nothing else. Each
copy then went through ``signoff run --only rtl`` (own configuration
copy and output folder):

.. list-table::
   :header-rows: 1

   * - SI pins of the placement order restored on
     - SI pins rejoined
     - rtl
   * - none (trial r12)
     - 0
     - fails: ``out_count[1]``, 2,886 registers, 4 macro inputs; 53 RTL registers without a partner
   * - all eight chains
     - 13,201
     - passes, 7 of 7 items
   * - chains 0 to 3
     - 6,586
     - passes, 7 of 7 items
   * - chains 4 to 7
     - 6,615
     - passes, 7 of 7 items

The copies differ from the failing database only in which net feeds
each SI pin. No register reads an SI pin while ``scan_en`` is 0, which
is how the comparison holds it ([[inserted]] in signoff/taree.toml), and
equiv proves the final netlist equal to the synthesis netlist in runs
r10 and r11. The comparison's verdict changes with a change that cannot
change the function, and not with the number of chains reordered: the
check cannot serve this design's chain order. Its row in signoff/pending
now starts with 'tool:'.

The own check that stands in, ``make check-logic`` (scripts/dump_logic.tcl
and scripts/check_stage_logic.py, part of ``make signoff`` since the
commit that adds it, later than the run), holds a later database's logic to the placed database's,
the last one that the comparison passes (trial r12): every logic
instance with the same cell function and the same source on every input
but SI (traced through buffers, delay cells and inverters), or the same
sources on pins that its Liberty function lets swap; the same clock
gates and port above every clock pin; the same source for every output
port; and every new logic instance a clone of an old one. On the
databases of the r10 build:

::

   placed.odb against trial r12's clock tree database without repairs:
   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 0 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside
   placed.odb against run r11's final database:
   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 1 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

The one swap in run r11 is ``_144708_`` (OA211), whose B and C inputs
changed places. Three faulty copies of the clock tree database
(tests/logic_faults.tcl) each fail it:

::

   FAULT=data:  check_logic: _147292_/D reads _133071_/Y, read _145917_/Y ... FAIL, 2 differences in logic
   FAULT=pins:  check_logic: _079374_/A1 reads ~_079372_/Y, read _079370_/Y ... FAIL, 2 differences in logic
   FAULT=clock: check_logic: clock pin u_mtf.ahead_select\[63\]_reg/CLK is clocked by GATE:u_mtf.g_bank\[5\].u_gate.u_cell clk, was GATE:_147036_ clk ... FAIL, 1 differences in logic

What the own check does not cover: it compares structure, so it says
nothing about the placed database against the RTL, which rests on
sign-off's comparison of the placed database in trial r12 and on equiv
in every sign-off run; and a swap of pins whose function is the same
only under conditions that never arise would be reported, not passed.

The run
-------

Started at 15:41 on a clean clone of commit 96d4a0b, eight threads a
session, two make jobs. Stage checkpoints (end times): synthesis 15:43,
placement 16:02, clock tree 16:13, global route 16:25, detailed route
17:27 (57.5 minutes, peak 38.5 GB, 0 violations after the 7th
iteration), ECO repair 17:32, ECO routing of every net 18:35 (58.0
minutes, peak 38.6 GB, 0 violations), final database 18:36, views
18:44, sign-off 19:29 (2,482 s at its longest check).

::

   place: worst setup slack at ss -2.1 ps, total -2.1 ps
   cts: 634 clock gates sized to ICGx5_ASAP7_75t_L, 1004 clones added, each drives at most 16 flop loads within 40 um
   cts: worst setup slack at ss -61.7 ps, worst hold slack -4.0 ps
   groute: after repair, worst setup slack -107.7 ps, worst hold slack -59.7 ps
   eco: routed worst setup slack at ss -56.0 ps, total -1105.0 ps, worst hold slack -62.7 ps
   size: 36 cells resized on failing paths, 38 drivers resized for slew, 19 pins over their slew limit remain
   eco: after the gate skew worst setup slack at ss 13.0 ps, total 0.0 ps, worst hold slack -62.7 ps
   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to clknet_4_4_0_clk_regs, 392.0 ps to about 353.1 ps against a mean of 331.6 ps
   port_tap: u_loader.port_valid_reg from clknet_leaf_175_clk_regs to clknet_4_4_0_clk_regs, 392.0 ps to about 353.1 ps against a mean of 331.6 ps
   port_tap: 336 port registers, 5 moved one buffer up the tree
   eco: 156 inputs repaired for hold with 8 ps more margin
       final |       0 |    1133 |            0 |    +0.3% |  12.002 |   0.000 | bypass_data[6]_reg/D
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss -2.1 ps, worst hold slack -4.4 ps

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d):

::

   SIGNOFF FAIL taree (not signed off): 23 passed; failed: clocks; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 1234 s
           fail slew/func/TT: 102.52 ps (at most 60), loader_ready_reg/CLK; 2 of 15571 pins over
   OPEN  slack        33 of 36 items passed, 778 s
           fail setup/func/SS: -0.002135 ns (at least 0), u_lane_1.ahead_reg/QN to u_lane_1.peek_window[4]_reg/D; 1 of 34653 endpoints miss
           fail hold/func/FF: -0.004434 ns (at least 0), u_loader.port_data[7]_reg/QN to u_loader.last_entry_valid_reg/SI; 1 of 34629 endpoints miss
           fail hold/shift/FF: -0.004434 ns (at least 0), the same path
   OPEN  electrical   11 of 13 items passed, 770 s
           fail slew/func/SS: 4 pins over; worst _143273_/A1 0.3763 ns (at most 0.32), place9948/A 0.3763 ns (at most 0.32)
   OPEN  rtl          3 of 6 items passed, 2310 s
           note: 53 registers of the RTL have no partner: u_ring.send_byte[0], out_count[2], out_count[1], out_count[0], u_packer.skid_count[2] and 48 more
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  routing      6 of 6 items passed, 1808 s
   PASS  gatesim      20 of 20 items passed, 1811 s
   PASS  power        4 of 4 items passed, 2057 s
   PASS  ir           2 of 2 items passed, 2482 s

The lock check reads N/A in a clone outside the project's folder, where
the specification's copy of the limits is not found; CI and the
project's own runs compare it. Figures against run r11:

.. list-table::
   :header-rows: 1

   * - item
     - run r13
     - run r11
   * - setup, SS
     - -2.1 ps, 1 endpoint (``u_lane_1.ahead_reg`` to ``u_lane_1.peek_window[4]_reg``)
     - +9.4 ps
   * - hold, FF (both modes)
     - -4.4 ps, 1 endpoint (``u_loader.port_data[7]_reg`` to ``u_loader.last_entry_valid_reg/SI``)
     - -2.5 ps (``scan_in[1]``)
   * - hold, SS
     - +9.4 ps
     - -1.7 ps
   * - port skew of ``clk``, SS / TT / FF
     - 43.0 / 30.8 / 28.7 ps, 0 of 228 port registers over 62.5
     - 72.8 ps at SS, 2 over
   * - clock slew, TT
     - 102.5 ps at ``loader_ready_reg/CLK`` and one more pin
     - 51.4 ps
   * - slew, SS
     - 4 pins over 320 ps, worst 376.3 ps
     - 15 pins, worst 332.4 ps
   * - port buffers
     - every port meets a buffer
     - ``scan_in[7]`` without
   * - drc
     - passes, 0 judged markers (44,664 in the 17 stock rules)
     - M4.S.2 192, M4.W.5 26
   * - static IR drop
     - 1.08% VDD, 1.15% VSS
     - 1.24%, 1.19%
   * - power, workload at TT
     - 97.50 mW, 100% of 338,070 pins annotated
     - 97.47 mW
   * - cell area
     - 13,590 um2 in 95,872 placed cells, 55.1% utilization with macros
     - 13,576 um2
   * - wire length, vias
     - 983,045 um, 1,088,396
     - 986,296 um

Causes of the misses
~~~~~~~~~~~~~~~~~~~~

- Clock slew: the ECO's port tap moved ``loader_ready_reg`` and
  ``u_loader.port_valid_reg`` (at about x = 9 to 11, y = 15 um) from their
  leaf net onto ``clknet_4_4_0_clk_regs``, whose BUFx12 stands at
  (62.3, 41.9) um; the net's eight pins now span 90 x 50 um. The port skew
  that the tap was for passes at every corner. A tap needs a clock buffer
  of its own beside the registers, fed from higher up the tree, in place
  of a direct hang on an upper net.
- Slew: net ``_028734_`` runs about 70 um from its OA22x2 driver at
  x = 233.9 um to two loads at x = 163.5 and 165.1 um. The ECO only
  resizes, and OA22x2 is the largest OA22, so the net needs a buffer.
- Setup, -2.1 ps: the ECO measured +13.0 ps after its sizing and gate
  skew; the port tap, 1,133 hold buffers and the routing of every net
  again took 15 ps.
- Hold, -4.4 ps at FF on a scan input: the ECO repaired to +12.0 ps, and
  routing every net again took 16.4 ps on this path.

Project checks
~~~~~~~~~~~~~~

The project's checks that ``make signoff`` ran after sign-off all pass:

::

   SCAN SHIFT PASS                       (8 chains, 3,990 shift cycles, every flop's state checked)
   xreset: PASS                          (four-state reset, two runs: both resets 40 ns; core 20 ns, ring 40 ns)
   vt_share: PASS SLVT is 10.7% of cells, at most 28%
   check: 0 failed                       (floorplan and scan check of the final database)
   clock: clk      ss  15470 sinks, latency min 299.8 mean 362.9 max 470.6 ps, spread 170.8 ps

``make signoff`` itself exits with an error, since sign-off ends
SIGNOFF FAIL.

``make check-logic`` (added after the run's commit) on the run's placed
and final databases:

::

   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 1 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

The layout picture of the final database is runs/img/final_r13.png
(``make picture PICTURE_HEAT_MAP=none``).

Trial after the run: a buffer for each port tap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A variant of flow/port_tap.tcl (not kept) put the registers that move
from one leaf net on a new buffer of the leaf buffer's kind at their
centre, fed from the net above, and estimated the new arrival as the
leaf buffer's input plus its delay. The ECO session on run r13's routed
database (up to the repaired database, no routing) read:

::

   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to a new buffer on clknet_4_4_0_clk_regs, 392.0 ps to about 391.6 ps against a mean of 331.6 ps
   port_tap: u_loader.port_valid_reg from clknet_leaf_175_clk_regs to a new buffer on clknet_4_4_0_clk_regs, 392.0 ps to about 391.6 ps against a mean of 331.6 ps
   port_tap: 336 port registers, 5 moved one buffer up the tree onto 3 new buffers

The estimate gains nothing, since it charges the new buffer the leaf
buffer's loaded delay, and the lateness lies in that delay rather than
in the leaf net's wire. Sign-off of run r13 showed that the direct hang
does bring the registers to the mean (port skew passes) but breaks the
clock slew. The variant was not kept; a tap that meets both needs a
buffer sized and placed for the two registers, with its arrival taken
from the feed net's extracted wire to that place, and is left for a
later run.
