Run r16: release run of commit 9885bb2
======================================

``make signoff THREADS=8 -j2 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 9885bb2, in an empty build folder, started at 03:43, with
nothing else large beside it. This is the release run of version 1.1.
Its flow differs from run r15's (version 1.0, commit d6aba6c) only in
the timing ECO's hold repair; the scan shift simulation's chain tracer
follows up to 40 levels of buffers (commit a7356b8), and signoff/pending
has no slack row.

The change
----------

Run r15 missed hold by 3.0 ps at FF on one endpoint
(``bypass_data[14]_reg`` to ``u_lane_0.u_window.u_macro/wdata_in[14]``).
The ECO had put a slew buffer (``eco_slew_buffer_323398``, ``BUFx6f``)
beside that flop. ``insert_buffer`` leaves the whole old net's extracted
wire on the driver's side, and the new net behind the buffer gets no
wire at all; the hold repair then read the flop's QN at 23.4 fF, 143 ps
of slew and 68.6 ps of delay, where sign-off read 1.2 fF and 31.2 ps. It
timed the path at +40.8 ps at FF and left it alone.

The ECO now estimates, from placement, the wires of every net that it
made and of every old net whose loads are all new cells (the driver side
of a buffer that took every load), just before the hold repair and again
after each round of it, and repeats the repair while the worst hold
slack is under its margin (``ECO_HOLD_ROUNDS`` = 2). A net that only
gained or lost some loads keeps its extracted wire: a first trial that
estimated every net touching a new cell also estimated the clock nets
that a port tap joined, which moved a window buffer's clock 21 ps later
than sign-off reads it and showed -11.0 ps of setup that sign-off does
not see; that form was not kept.

Trials on run r15's routed database (ECO session up to the repaired
database, no routing), the endpoint of run r15's miss:

.. list-table::
   :header-rows: 1

   * - ECO session
     - before the hold repair
     - after it
   * - commit d6aba6c (run r15)
     - +40.8 ps (QN at 23.4 fF)
     - +40.8 ps, no buffer added; -3.0 ps in sign-off
   * - estimate of new nets and of nets whose loads are all new (kept)
     - -4.6 ps (QN at 1.2 fF), worst setup unchanged at +11.0 ps
     - +16.2 ps, 1,141 hold buffers in one round

The repaired database of run r16's ECO is byte-identical to that trial's.

The run
-------

Stage checkpoints (end times); the databases of synthesis, floorplan,
power grid, scan, placement, clock tree, global route and detailed route
are byte-identical to run r15's (same inputs):

::

   03:45   synthesis (84,638 cells)
   03:47   floorplan, power grid, scan
   04:02   placement: worst setup slack at ss -2.1 ps (global placement 13.4 minutes)
   04:12   clock tree: -61.7 ps setup, -3.6 ps hold
   04:20   global route: after repair -126.8 ps setup, -73.7 ps hold
   05:14   detailed route: 0 violations, 50.4 minutes, peak 38.1 GB
   05:20   ECO repair
   06:15   ECO routing of every net: 0 violations, 51.2 minutes, peak 38.7 GB
   06:18   final database: worst setup slack at ss +6.4 ps, worst hold slack +3.2 ps
   06:24   views

The ECO session:

::

   eco: routed worst setup slack at ss -63.4 ps, total -253.6 ps, worst hold slack -50.2 ps
   eco: after sizing worst setup slack at ss -9.3 ps, total -11.4 ps, worst hold slack -50.2 ps
   eco: 42 pins over the slew bound before buffering, 41 after the resizer's, 8 after 6 buffers beside the drivers
   eco: after the gate skew worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack -50.2 ps
   port_tap: 336 port registers, 5 moved onto buffers of their own
   eco: 17 nets of new cells estimated from placement
   eco: on the estimated nets worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack -50.2 ps
       final |       0 |    1141 |            0 |    +0.3% |  12.001 |   0.000 | u_scheduler.limit_store[1][64]_reg/SI
   eco: 1379 nets of new cells estimated after hold round 1
   eco: after hold round 1 worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack 12.0 ps
   eco: detailed routing done with 0 violations
   final: worst setup slack at ss 6.4 ps, worst hold slack 3.2 ps

Sign-off
~~~~~~~~

``signoff run signoff/taree.toml --record`` (signoff 1.6d), 06:24 to
07:02:

::

   SIGNOFF OPEN taree (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 600 s
   PASS  clocks       16 of 16 items passed, 1112 s
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  routing      6 of 6 items passed, 1543 s
   PASS  gatesim      20 of 20 items passed, 1876 s
   PASS  power        4 of 4 items passed, 1914 s
   OPEN  rtl          3 of 6 items passed, 2054 s
   PASS  ir           2 of 2 items passed, 2252 s
   PASS  goals        3 of 3 items passed, 0 s

The verdict matches the commit's pending list exactly: only rtl fails,
under its 'tool:' row. Figures against run r15:

.. list-table::
   :header-rows: 1

   * - item
     - run r16
     - run r15
   * - setup, SS
     - +6.4 ps (``u_lane_3.ahead_reg`` to ``u_lane_3.peek_window[7]_reg``); +264.8 at TT, +386.9 at FF
     - +2.5 ps
   * - hold, FF (both modes)
     - +3.2 ps (``u_lane_2.trip_long_reg`` to ``u_lane_2.content_first[8]_reg``), 0 endpoints miss
     - -3.0 ps, 1 endpoint
   * - hold, SS and TT
     - +15.0 ps and +14.2 ps
     - +14.1 ps and +13.3 ps
   * - port skew of ``clk``, SS / TT / FF
     - 38.6 / 26.4 / 20.4 ps, 0 of 228 port registers over 62.5
     - 38.2 / 25.8 / 20.6 ps
   * - clock slew, TT
     - 55.4 ps at ``limit_write_reg/CLK``, 0 of 15,571 pins over 60
     - 57.2 ps
   * - slew, SS
     - 0 pins over 320 ps, worst 314.2 ps at ``_090522_/A``
     - 318.1 ps
   * - drc
     - passes, 0 judged markers (44,762 in the rules that stock blocks break)
     - passes (44,753)
   * - static IR drop
     - 1.59% VDD (at ``clkbuf_leaf_45_clk``, 151.9, 120.2 um), 1.18% VSS
     - 1.60%, 1.19%
   * - power, workload at TT
     - 97.52 mW, 100% of 338,622 pins annotated
     - 97.52 mW
   * - cell area, wire length
     - 13,600.9 um2, 986,384 um
     - 13,601 um2, 986,340 um

The worst hold path at FF, +3.2 ps, came out of the ECO's repair at
+12.0 ps or more and lost about 9 ps in the ECO's routing of every net;
in run r15 the same path read +2.5 ps. The ECO's 12 ps margin covered
it, with 3.2 ps left.

The rtl comparison was tried again on run r15's final database before
this run (``signoff run --only rtl``, signoff 1.6d, 921 s) and on this
run: it fails as in runs r11 to r15, on the same three items
(``out_count[1]``, 2,886 registers, four ``wdata_in[44]`` macro inputs).

IR drop of the views
~~~~~~~~~~~~~~~~~~~~

The flow's own static analysis (views stage, flow/ir.tcl) reads 2.06% on
VDD for run r15's final database, where sign-off reads 1.60%, both worst
at the same clock leaf buffer. Its report (build/flow/views/ir_VDD.rpt)
was read: it draws 56 mW in the standard cells at the default activity
at SS, against about 12 mW from the workload's activity at TT in
sign-off, and both draw 2 mW in each macro, so the difference is the
activity. Sign-off's figure is the one judged; the flow's stays a
pessimistic report and is listed in the README.

Project checks
~~~~~~~~~~~~~~

``make signoff`` ran the project's checks after sign-off:

::

   scan_shift: 15569 of 15569 scan flops and 2 of 2 lockup latches on a chain
   scan_shift: chain 0  1947 flops  0 lockup latches  inverted  PASS
   scan_shift: chain 3  1946 flops  2 lockup latches  not inverted  PASS
   (chains 1, 2, 4, 5, 6 and 7 likewise PASS)
   SCAN SHIFT PASS
   xreset: PASS
   vt_share: 96148 standard cells counted, 169097 macros, tap, fill and decap cells left out
   vt_share: PASS SLVT is 10.7% of cells, at most 28%    (LVT 26.9%, RVT 62.4%)
   clock: clk      ss  15470 sinks, latency min 303.0 mean 363.9 max 484.7 ps, spread 181.7 ps
   clock: clk      ff  15470 sinks, latency min 190.2 mean 222.6 max 316.9 ps, spread 126.7 ps
   check: 0 failed                                        (floorplan and scan check of the final database)
   check_logic: 66244 reference and 67248 new logic instances, 1004 clones, 13193 scan inputs rewired, 1 cells with swapped equivalent pins, 16229 clock pins, 90 ports
   check_logic: PASS, the new database has the reference's logic, scan inputs aside

Every project check passes, and ``make signoff`` ended at 07:13 with
exit status 0 (SIGNOFF OPEN exits 0). The whole run took 3 hours 30
minutes.

The views' shift session, after the run
----------------------------------------

The views' shift session at FF read 10.3 ps of hold where sign-off's
shift mode reads 3.2 ps. A probe on this run's final database with the
shift SDC found no path at all into ``u_lane_2.content_first[8]_reg``:
the SDC holds ``scan_en`` at 1 at the port, which also holds every clock
gate's SE at 1, and OpenSTA passes no clock edge through such a gate, so
the registers behind the gates were untimed. Holding ``scan_en`` at 1 on
the scan flops' SE pins instead (for the reports only; the written SDC
keeps the port) times them. flow/views.tcl does so since the commit after
this record; its two shift sessions on this run's final database and
parasitics (run outside make, in a scratch folder):

::

   views: scan_en held at 1 on 15569 scan flop SE pins, not at the port, so that the clock gates pass the clock
   views: shift at ss, setup 4333.3 ps (0 failing), hold 15.0 ps (0 failing)
   views: shift at ff, setup 4488.5 ps (0 failing), hold 3.2 ps (0 failing)

against 5,114.3 / 36.5 ps and 5,411.3 / 10.3 ps in the run; the hold
figures now equal sign-off's. The shift SDC that the session writes has
the same lines as the run's, two derate lines in another order.

CI
--

A CI dry run (``.ci/run`` with an empty HOME on a clean clone of commit
9885bb2) passed in 21 minutes 54 seconds while this run's sign-off ran
beside it.
A second one, on a clean clone of commit e579e11 (this record; it
changes only documents and runs/signoff.csv against 9885bb2) with
nothing else running, passed in 18 minutes 52 seconds.
