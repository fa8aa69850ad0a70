Run r12: trials on run r11's databases
======================================

Not a layout run. The trials below test the flow changes of commit
8e4d14e on the databases of runs r10 and r11 (the build of the flow of
commit 428183d, unchanged through detailed routing), and trace which
stage makes the sign-off RTL comparison fail. No database of this run
was routed, and no full sign-off was run. The README's figures still
come from run r11.

A release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record -j2`` on
a clean clone of commit 8e4d14e) was started and stopped during
synthesis, since the session had less time left than the run needs
(about four hours). No figure comes from it.

Clock tree stage with the new chain order
-----------------------------------------

``make cts`` in a build folder of its own, from run r10's placed
database, with flow/cts.tcl of commit 8e4d14e. The chain order now hangs
the new chain head on the net that fed the old head, so the port buffer
stays; before, every chain's head was joined to the port itself and the
port buffer was removed as an idle repair buffer, which left
``scan_in[7]`` with no buffer in run r11 (chains 0 to 6 got a hold buffer
at the port later, which hid it).

::

   cts: worst setup slack at ss -61.7 ps, worst hold slack -4.0 ps     (r10: -61.7 ps, -3.6 ps)
   scan_in[0]: input14149(BUFx2_ASAP7_75t_L)/A
   scan_in[2]: hold18873(BUFx2_ASAP7_75t_R)/A
   scan_in[7]: input14156(BUFx2_ASAP7_75t_L)/A

Each ``scan_in`` port drives its port buffer, or a hold buffer ahead of
it, as the listing of all eight showed.

Timing ECO
----------

flow/eco.tcl of commit 8e4d14e on run r11's routed database, up to the
repaired database (no detailed routing). Three changes:

- a slew bound of 295 ps for the session, under the cells' 320 ps,
  since run r11 left 15 pins between 320 and 332.4 ps in sign-off;
- port registers that come more than 40 ps after the mean move one
  buffer up the tree (flow/port_tap.tcl; doc/floorplan.rst, Clock tree);
- a second minimum arrival 8 ps earlier on every input for the hold
  repair, so that paths from the inputs keep 20 ps while the rest keep
  12 ps.

::

   eco: routed worst setup slack at ss -68.8 ps, total -544.1 ps, worst hold slack -34.3 ps
   size: 40 cells resized on failing paths, 28 drivers resized for slew, 23 pins over their slew limit remain
   eco: after the gate skew worst setup slack at ss 9.3 ps, total 0.0 ps, worst hold slack -35.8 ps
   port_tap: loader_ready_reg from clknet_leaf_175_clk_regs to clknet_4_4_0_clk_regs, 401.1 ps to about 361.2 ps against a mean of 330.1 ps
   port_tap: u_loader.port_valid_reg from clknet_leaf_175_clk_regs to clknet_4_4_0_clk_regs, 401.1 ps to about 361.2 ps against a mean of 330.1 ps
   port_tap: 336 port registers, 5 moved one buffer up the tree
   eco: 156 inputs repaired for hold with 8 ps more margin
   [INFO RSZ-0046] Found 724 endpoints with hold violations.
       final |       0 |     860 |            0 |    +0.2% |  12.004 |   0.000 | u_mtf.g_bank[1].entries[108]_reg/D
   [INFO RSZ-0032] Inserted 860 hold buffers.

The 23 pins left over 295 ps are over the session's bound, not the
cells' limit; whether sign-off then finds any over 320 ps is not known
until the database is routed.

Two tries that were not kept:

- A hold margin of 20 ps on every path found 12,318 endpoints below it,
  inserted 10,140 buffers and stopped at the buffer limit (RSZ-0060).
- The first port tap took every register reached from an input with
  ``scan_en`` free, since the ECO session times the shift paths: 17,207
  "port registers" and 260 moves. The tap now holds ``scan_en`` at 0
  while it finds the port registers, as the tree stage does.

RTL comparison by stage
-----------------------

Sign-off's ``rtl`` check (``signoff run --only rtl``, each with a copy of
signoff/taree.toml, outside the repository, whose files name the
netlist or database under test) on the databases of the r10 build. The
only failing item on the first three is the pending row, under which
nothing fails there.

.. list-table::
   :header-rows: 1

   * - database
     - result
     - time
   * - synthesis netlist
     - 7 of 8 items pass; 16 of 49,198 compare points rest on random cycles
     - 1,028 s
   * - scan insertion (scan.odb)
     - 7 of 8 items pass
     - 1,065 s
   * - placement (placed.odb)
     - 7 of 8 items pass
     - 1,013 s
   * - clock tree (cts.odb)
     - 3 of 6 items pass: outputs (``out_count[1]``), registers (2,886) and macros (``wdata_in[44]`` of the four result buffers) fail, 53 RTL and 44 netlist registers without a partner, the same figures as on the final database of run r11
     - 1,027 s

So the clock tree stage (flow/cts.tcl) makes the comparison fail, and
the later stages add nothing to it. Three variants of the stage, each
run from the same placed database in a folder of its own, narrowed it
down:

.. list-table::
   :header-rows: 1

   * - variant of the clock tree stage
     - stage result
     - RTL comparison
   * - no repair after the tree (no repair_design, setup or hold repair)
     - -806.9 ps setup, -173.4 ps hold
     - fails, 3 of 6 items, ``out_count[1]`` as before (949 s)
   * - no chain order by leaf clock net
     - -47.0 ps setup, -3.6 ps hold, 14,251 hold buffers (7,721 with the order)
     - passes, 7 of 7 items (1,001 s)
   * - no clock gate cloning
     - stopped in hold repair at the buffer limit (RSZ-0060)
     - not run

The chain order by leaf clock net is what makes the comparison fail. It
changes only scan inputs: each flop's SI pin is joined to the output net
of its new predecessor, and the buffers that fed nothing but scan inputs
are removed once they drive nothing. With ``scan_en`` held at 0, as the
comparison holds it, no SI pin reaches a register, and equiv passes
between the synthesis and final netlists. Why the comparison then finds
registers without a partner and a counterexample on ``out_count`` is not
known. Dropping the order would close the comparison at the cost of
6,530 more hold buffers after the tree; that trade was not made here. equiv (synthesis against final)
passes in runs r10 and r11. The stage's edits that could reach the
comparison are the clock gate sizing and cloning, the macro clock
buffers, the chain order, the moves of the free register tree, the port
register taps and the repairs; the variants below single out the chain
order. The registers
without a partner (``out_count``, ``table_read``, ``table_write``,
``u_loader.list_count``, ``u_packer.skid_count``, ``u_ring.send_byte``
and more) sit on free clock nets in both netlists, and their data cones
through ``out_count[1]`` are the same cells in placed.odb and cts.odb.

Two structural comparisons of placed.odb and cts.odb (ad hoc OpenROAD
scripts, not kept in the repository) found no difference in what the
clock tree stage could have changed in function:

- the clock of each of the 15,569 scan flops and the two lockup latches,
  traced through buffers and inverters to its port, with the enable
  source of every clock gate on the way: the same for all 15,571;
- the scan enable of every scan flop (15,569) and every clock gate (634
  in placed.odb, 1,638 after cloning in cts.odb): each traces through
  buffers to the ``scan_en`` port.

Together with equiv passing between the synthesis and final netlists,
this points away from a change of function, but the comparison's
failure is not explained, and the row stays open as it is.

A synthesis with don't-care optimizations off (``-keepdc`` on opt,
opt_dff and wreduce, and the coarse steps written out) was also tried,
since the four ``wdata_in[44]`` inputs come from registers that only
ever load 1 and have no reset, which Yosys turns into a tie cell. It kept
15,966 flops instead of 15,569 (+0.75% area) and made the comparison of
the synthesis netlist itself fail (2,848 registers, 21 and 41 without a
partner), so it was not kept.
