Run r05: first clock tree and routing, stopped in detailed routing
=================================================================

Work tree after commit b86af62, with two synthesis changes: the clock
gates are inserted after the fine mapping stage instead of before it, and
the lane's result buffer write enable comes from the retire stage. The
flow ran from synthesis through the clock tree and global routing.
Detailed routing was stopped by hand in its first iteration.

From the logs::

   83553 2.62E+04 cells
   634 ICGx1_ASAP7_75t_L
   place: worst setup slack at ss -19.1 ps, total -53.3 ps
   [INFO CTS-0011]  Clock net "clk" for macros has 371 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1313 sinks.
   [INFO RSZ-0046] Found 23770 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12872 hold buffers.
   cts: worst setup slack at ss -97.4 ps, worst hold slack -95.6 ps
   route: global routing done
   worst slack max -292.5
   worst slack min -90.6
       Completing 70% with 26609 violations.
       elapsed time = 00:25:13, memory = 35392.88 (MB).

With the clock gates placed after the fine stage, 14,219 of the 15,569
flops sit behind 634 gates, and synthesis gives 83,553 cells against
105,199 with the gates placed before it. The change was kept.

The clock tree was the problem of this run. The tree builder takes each
clock gate as one sink of its own tree and builds the branch below it
apart from the rest, then balances the free registers against the gates'
pins with a chain of nine delay buffers. The latencies at SS, from the
project's clock report and a grouping by the number of gates on the path:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - no gate
     - 1,313
     - 428.0
     - 443.2
     - 487.8
   * - one gate
     - 12,116
     - 354.6
     - 413.8
     - 486.0
   * - two gates (list banks)
     - 2,040
     - 374.3
     - 395.7
     - 421.6
   * - macro clock pins
     - 24
     - 458.7
     - 516.6
     - 540.5

The macros' clock pins, each on a buffer fed one level above a register's
leaf net, came 100 ps after
the register mean, and the worst setup path after the tree starts at a
result buffer read (-97.4 ps). Hold repair met 23,770 failing endpoints
and inserted 12,872 buffers, which took the block to 104,426 cells, over
the specification's bound of 100,000. Most of those endpoints were the
scan enable pins, which the flow timed from the clock's source and so
found 300 ps short of hold once the tree was built, and scan inputs whose
chain neighbour sat on another branch.

Detailed routing used 35 GB at 70% of its first iteration with 26,609
violations, and was stopped to leave memory for run r06, which carries
these fixes:

- every clock gate is cloned so that each copy drives at most 16 sinks,
  placed at their centre, which halves the spread behind the gates,
- delay buffers ahead of the free register tree are removed while that
  tree is later than the gated registers by more than half a buffer,
- each macro clock pin gets its own buffer, fed two levels above the
  nearest register that shared its net,
- each scan chain is ordered by leaf clock net after the tree, so that
  only the steps between leaf nets can need hold buffers,
- ``scan_en`` is timed from the registers' mean clock arrival,
- constants get a tie cell each, and the port buffers of the scan outputs'
  stand-in values are removed at stitching.

On run r05's placement, the first four of these gave 4,570 hold buffers
against 12,872, and a setup slack after the tree of -61.0 ps against
-97.4 ps.

Not run: detailed routing to the end, the ECO, the final stage, GDS and
sign-off.
