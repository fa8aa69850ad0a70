Run r20: RTL comparison of run r16's databases
==============================================

Not a layout run. Sign-off's ``rtl`` check was run alone
(``signoff run signoff/taree.toml --only rtl -j 1 -D flow=DIR --out DIR``,
signoff 1.6d) on the databases of run r16 and on copies of them, to find
why it fails on every final database since run r11 and what the design
can do about it. The check takes the database of ``[files] odb``
(``$flow/final/taree.odb``) as its final netlist, so in a full run it
reads the final database after the timing ECO. Here ``flow`` named a
folder whose ``final/taree.odb`` was run r16's placed, clock tree or
final database, or a copy of one of them, and whose ``synth/taree.v``
was a synthesis netlist of the RTL under test. The RTL came from the
clone, at the commit of version 1.1 (RANKS_PER_CYCLE = 1) or with the
change below. Each run took 860 to 1,000 s.

What fails
----------

On run r16's final database the check fails on three items, as it did in
runs r11 to r15, and the same figures come from run r16's clock tree
database:

::

   fail outputs: 1 of 82 outputs differ from the RTL: out_count[1]
   fail registers: 2886 of 15897 registers' next states differ from the RTL: out_count, abort_request, active_level[0] ...
   fail macros: 4 of 2376 macro inputs differ from the RTL: u_lane_3.u_result.u_macro/wdata_in[44] ...
   note: 53 registers of the RTL have no partner: u_ring.send_byte[0], out_count[2], out_count[1], out_count[0] ...
   note: 44 registers of the final netlist have no partner: _146776_, _147173_, _147291_, _147292_, _147293_ and 39 more

The 2,886 registers lie mostly in the fan-out of the registers without
a partner, whose values the proof then cannot tie to the RTL. points.txt in the
check's folder sorts those into four groups.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - cause
   * - same name on both sides, no partner
     - ``out_count``, ``u_loader.list_count``, ``u_loader.queue_count``, ``u_loader.read_pointer``, ``u_packer.skid_count``, ``u_ring.send_byte``, ``table_read``, ``table_write`` (23 bits), with the synthesis clones ``_147291_`` to ``_147294_``
     - the scan chain order by leaf clock net, together with the constant result bits below
   * - RTL only, constant or unread
     - ``write_b_data[44]`` of the four lanes, ``forward_word[44]`` and ``forward_word[45]`` of lanes 0 to 2
     - bit 44 of every result word is 1 and these registers have no reset, and bit 45 of the bypass word is never read
   * - RTL only against netlist only
     - ``u_runs.stage_total[0][19:0]`` against 13 ``u_runs.level_limit`` flops
     - a merge and a move of registers by synthesis
   * - undecided
     - ``pointer[4]`` of the four lanes
     - left open by the proof, which gives each point 100 conflicts (abc.log.cmd)

The counters and pointers sit on the free clock tree. In the clock tree
database each has a small leaf of its own (``clknet_leaf_78_clk_regs``
drives only ``block_done``, ``out_count[0]`` to ``out_count[3]``,
``out_last`` and ``out_valid``), and the chain order by leaf clock net
strings the bits of one register together: ``list_count`` 2, 1, 4, 0,
3, ``queue_count`` 2, 0, and ``read_pointer`` 0, 1 behind its own clone
``_147293_``. In the placed database they hang on ``clk``, and
``list_count``, ``queue_count``, ``read_pointer`` and the table
registers take their scan inputs from unrelated flops. Their D, SE and
traced clock pins are the same in both databases, and ``out_count``,
``skid_count`` and ``send_byte`` are chained in the same way in both.

``write_b_data`` held the whole second word of a pair,
``{2'b01, 22'd0, content_second}``, so bits 45 to 22 only ever loaded
constants. ``forward_word`` loads ``word_a`` or ``word_b``, and bit 44 is
1 in both. Neither register has a reset, so Yosys ties bit 44 to 1 and
drops the other constant bits (22 of the 46 ``write_b_data`` bits and 44
of the 46 ``forward_word`` bits remain in the synthesis netlist). Bit 45
of ``forward_word`` is never read, because the merge takes 18 of each
lane's 20 result bits, but the RTL keeps it behind the merge's lane
select. Through ``port_word`` the RTL register ``write_b_data[44]``
reaches ``wdata_in[44]`` of the result buffer, so when it has no partner
the macro input differs.

At RANKS_PER_CYCLE = 1, ``stage_total[0][19:0]`` loads the same bits as
``stage_share[0]``, and synthesis merges them into ``runs_share``. The
``level_limit`` case on ``active_level`` becomes a ROM, and Yosys moves
the ``active_level`` register through it (``merged address FF to cell``
in the synthesis log), which gives 13 ``level_limit`` flops with no RTL
register of that name. The check pairs both in every run that passes.
The undecided points change from run to run: where the check passes,
``pointer[4]`` is proved and 16 other points (``resume_error[2]``,
``resume_error[4]``, ``scan_base[0]`` and ``scan_next[0]`` of each lane)
rest on the random runs.

Trials
------

scripts/scan_sources.tcl lists the source of every SI pin of a database.
scripts/rejoin_scan.tcl joins listed SI pins of a copy back to those
sources, and scripts/clock_to_ports.tcl joins every clock pin that
reaches a clock port through buffers alone to that port. None of them
changes any function while ``scan_en`` is 0, which is how the check holds it.

.. list-table::
   :header-rows: 1

   * - final netlist
     - RTL
     - rtl
   * - placed database
     - version 1.1
     - passes, 7 of 7 items
   * - clock tree database
     - version 1.1
     - fails, as the final database
   * - clock tree database, 2,725 clock pins on their ports
     - version 1.1
     - fails, the same figures
   * - clock tree database, 13,301 SI pins in the placement order
     - version 1.1
     - passes, 7 of 7 items
   * - clock tree database, the group's 18 SI pins in the placement order
     - version 1.1
     - passes, 7 of 7 items
   * - clock tree database, every other SI pin (13,283) in the placement order
     - version 1.1
     - passes, 7 of 7 items
   * - final database, the group's 18 SI pins in the placement order
     - version 1.1
     - passes, 7 of 7 items
   * - final database
     - version 1.1, with the synthesis netlist of the change
     - fails, the same figures
   * - final database
     - with the change below
     - passes, 7 of 7 items, with either synthesis netlist
   * - final database
     - with the change to ``write_b_data`` alone
     - passes, 7 of 7 items
   * - final database
     - with the bypass's constant bit 44 alone
     - passes, 7 of 7 items

The clock tree alone changes nothing. The chain order decides the
verdict on the RTL of version 1.1, but no part of it does: either the
group's 18 SI pins or all the others, put back, make the check pass, so
no register's own pins are the cause. The copies with part of the order
restored do not form valid chains (some flops feed two SI pins and
others none) and serve only to locate the fault. On the RTL side, taking
out either of the two constant registers of the result path is enough,
and the synthesis netlist that the check is given makes no difference.
So the check loses the counters only when the full chain order of the
clock tree stage meets RTL registers that hold a constant without a
reset. Neither side changes any function, so the failure stays a fault
of the check, and a full run of the changed RTL decides whether its row
in signoff/pending can go.

The change
----------

``decode_lane`` keeps only the 22 bits of the second symbol in
``write_b_data`` and builds ``word_b`` from them, and its bypass gives
bit 44 of ``result_data`` as the constant that every written word holds.
The function at the ports is unchanged, and so are the registers of the
synthesis netlist (``make synth``): the same 15,569 flops, all but the
four unnamed clones by the same name, and 634 clock gates. ABC maps the
logic a little differently (84,172 cells against 84,654). The bench
passes every run (``THREADS=2 scripts/run_bench.sh``): 10 of 10 on the
RTL of version 1.1 with the change (0.982 symbols a cycle on the
workload), and 12 of 12 on the current RTL with it, at RANKS_PER_CYCLE =
2 (1.8865) and at 1 (0.9896), the figures of that RTL without it.

The lines below are the check's on run r16's final database, before in
the release run (12 cores) and after with the change (one core).

::

   OPEN  rtl          3 of 6 items passed, 2054 s
   PASS  rtl          7 of 7 items passed, 1000 s
           note: not a full proof: 16 of 49198 compare points rest on 20000 random cycles (u_lane_0.resume_error[2]_reg, ...)
           note: nothing fails under the pending row taree:rtl in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - outputs
     - 81 of 82
     - 82 of 82
   * - registers
     - 2,886 of 15,897 differ
     - 15,624 of 15,640 proved, 16 on random cycles
   * - clocks and resets
     - 15,532 registers
     - 15,550 registers
   * - macro inputs
     - 2,372 of 2,376
     - 2,376 of 2,376
   * - random runs
     - not run
     - 0 differences in 64 runs of 20,000 cycles
   * - registers without a partner, RTL and netlist
     - 53 and 44
     - 0 and 4 (two clock gates and the two lockup latches, as on the placed database)

At RANKS_PER_CYCLE = 2, the RTL of commit 74715ea with the change, against
its own synthesis netlist (``make synth``, 90,807 cells, read into an unplaced
database) passes, 7 of 7 items, with 16 of 51,235 compare points on the
random runs. That netlist has no scan chains, so it says nothing of the
chain order.

What was not checked
--------------------

No layout was built from the changed RTL. The check passed on run r16's
final database, which the change does not alter in function, but equiv
was not run between that database and the new synthesis netlist, and no
full sign-off run read the change. The comparison was not run on a
layout of RANKS_PER_CYCLE = 2, so whether the next layout passes is
open. Why the full chain order, together with the constant registers,
makes the check lose the counters is not known, and a small change on
either side turns the verdict, so a later change may bring the failure
back. The ``level_limit`` and ``stage_total`` registers and the unread
``forward_word[45]`` stay as they are, since every passing run pairs
them.
