Run r10: the timing ECO routed, and the first sign-off of the new flow
=====================================================================

The frozen RTL of commit 1b791a1 with the flow of commit e85c53f and the
ECO setting of this record's commit. The run was built on an empty build
folder from the checkout of commit b833a16 through detailed routing
(``make route THREADS=8``), whose stage inputs equal those of commit
e85c53f, and from the ECO on with the committed ECO stage (``make eco
THREADS=8``, then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``).

What changed against run r09
----------------------------

- The ECO stage puts buffers in front of the clock pins of the gates
  whose enables miss setup (flow/skew.tcl; doc/floorplan.rst, Clock
  tree).
- The cells that were already placed are locked while the ECO's new
  buffers are legalized, so that only the new buffers move.
- The ECO's detailed routing runs before the fill, as in the routing
  stage.
- The ECO drops the wires of every signal net and routes them again from
  their guides (``ECO_REROUTE = all``), since routing only the changed
  nets around the old wires did not converge (below).

From the logs
-------------

::

   place: worst setup slack at ss -2.1 ps, total -2.1 ps
   cts: 634 clock gates sized to ICGx5_ASAP7_75t_L, 1004 clones added, each drives at most 16 flop loads within 40 um
   cts: free registers at 357.0 ps, gated registers at 360.2 ps
   [INFO RSZ-0032] Inserted 7721 hold buffers.
   cts: worst setup slack at ss -61.7 ps, worst hold slack -3.6 ps
   [INFO GRT-0018] Total wirelength: 1208723 um
   groute: worst setup slack on the global routes -247.2 ps, worst hold slack -59.0 ps
   groute: after repair, worst setup slack -108.9 ps, worst hold slack -38.3 ps
   [INFO DRT-0199]   Number of violations = 27080.
   [INFO DRT-0267] cpu time = 02:28:59, elapsed time = 00:19:55, memory = 34104.63 (MB), peak = 36147.97 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:42:08, elapsed time = 00:55:26, memory = 33827.63 (MB), peak = 39248.56 (MB)
   eco: routed worst setup slack at ss -68.8 ps, total -544.1 ps, worst hold slack -34.3 ps
   skew: 10 gates missed setup at the enable, 18 buffers inserted, 0 gates stopped by their launched paths
   [INFO RSZ-0032] Inserted 174 hold buffers.
   eco: 95185 earlier cells held in place while the new buffers were legalized
   eco: 97080 nets to route again (all)

The clock tree stage inserted 7,721 hold buffers against run r09's
7,214, and global routing read -108.9 ps and -38.3 ps after repair
against -101.2 ps and -84.9 ps, on the same stage inputs. Run r09's
placement came from a CI run of its checkout, this run's from its own
placement stage; the cause of the difference is not established.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time at 8 threads
   * - 0
     - 27,080
     - 19.9 min
   * - 1
     - 3,429
     - 20.3 min
   * - 2
     - 2,059
     - 8.7 min
   * - 3
     - 89
     - 3.8 min
   * - 4 to 6
     - 6, 6, 0
     - 2.7 min

55.4 minutes and 39.2 GB at the peak, as in run r09.

Timing ECO
----------

On the extracted routes the routed database read -68.8 ps of setup and
-34.3 ps of hold at SS. The gate skew step found 10 gates whose enables
missed setup and put 18 ``BUFx2`` in front of their clock pins; every
enable then had 5.4 to 26.3 ps of slack in the step's own measure, and
no gate was stopped by the paths that its flops launch. Hold repair
then found 94 endpoints and inserted 174 hold buffers.

The session's own report right after the skew step read -969.3 ps of
setup. A session of its own on the saved repaired database, with the
same extracted parasitics read again (the new nets without any), read
-30.6 ps of setup and +4.8 ps of hold, so the -969.3 ps is not the
design's. Stale parasitics of the clock nets that ``insert_buffer``
split are the suspected cause; it was not traced further. The hold
repair ran in that state. The worst setup paths in the separate session
were data paths in lane 0 (``u_lane_0.forward_valid_reg`` to
``u_lane_0.group_error[3]_reg``, -30.6 ps, launched at 384 ps and
captured at 308 ps, through a ``BUFx2`` fanout buffer with 209 ps of
slew), no longer gate enables.

Routing the changed nets only (369 nets, every one guided) in a session
of its own counted 1,595,144 markers at 30% of the router's first
iteration and reached 44 GB, the same count as in run r09, although
this time no earlier cell had moved. It was stopped, and the ECO was run
again with every signal wire dropped and the guides kept (``make eco``
with ``ECO_REROUTE = all``, commit 428183d):

.. list-table::
   :header-rows: 1

   * - ECO routing iteration
     - violations
     - time at 8 threads
   * - 0
     - 26,999
     - 18.2 min
   * - 1
     - 3,456
     - 24.5 min
   * - 2
     - 2,043
     - 9.0 min
   * - 3
     - 79
     - 4.1 min
   * - 4, 5
     - 1, 0
     - 1.5 min

57.4 minutes and 38.5 GB at the peak. The final stage then read -39.9 ps
of setup and -1.1 ps of hold on its own extraction.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record -j2`` built the final
database, the GDS and the views, and ran ``signoff run`` (signoff 1.6d,
12 jobs, 42 minutes) and the project's checks::

   SIGNOFF FAIL taree (not signed off): 19 passed; failed: gatesim, rtl, routing, ir, lvs, record; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_symbols_per_cycle=0.982 bench_table_load_cycles=4272 bench_first_byte_cycles=12 synth_cells=84638
   die_area_um2=55325 core_area_um2=53188 cell_area_um2=13537 wire_length_um=9.8558e+05 power_mw=97.482 period_ns=1.25
   setup_slack_ns=-0.039915 hold_slack_ns=-0.002907 timed_endpoints=69486 exceptions=14 excepted_endpoints=120 max_delays_ns=11.25

The project's checks on the final database. The scan shift simulation,
the four-state reset simulation and the SLVT share ran in the same make
run; the clock report and the floorplan check were stopped there, since
their make targets started the next run's ECO stage, and were run again
on a copy of this run's final database (``run-script`` with
``CLOCK_DB`` and ``CHECK_DB``)::

   SCAN SHIFT PASS                     (8 chains of 1,947 and 1,946 flops, 2 lockup latches, all 15,569 scan flops)
   xreset: PASS
   vt_share: PASS SLVT is 10.7% of cells, at most 28%   (95,369 standard cells)
   clock: clk      ss  15470 sinks, latency min 299.7 mean 361.6 max 479.7 ps, spread 180.0 ps
   clock: ring_clk ss    101 sinks, latency min 93.1 mean 99.1 max 107.1 ps, spread 14.0 ps
   check: 0 failed                     (floorplan and scan check)

The clock report times the final database on its own session's
parasitics; sign-off's clock arrivals at the same registers (mean
330.7 ps at SS) are the block's figures.

Routing, LVS, IR drop and the record failed only on their pending rows
("nothing fails under the pending row ... remove the row"): those checks
pass on this layout, and their rows are gone.

.. list-table::
   :header-rows: 1

   * - check
     - run r10
     - run r07
   * - routing
     - 0 violations, 0 of 97,080 nets open, 0 shorts
     - 33,369 router violations
   * - lvs
     - 0 opens, 0 shorts, GDS and database agree
     - 1,824 shorts
   * - ir
     - 1.25% on VDD (at ``clkbuf_leaf_45_clk``), 1.17% on VSS
     - 2.94% and 3.11%
   * - slack, func, SS, setup
     - -39.9 ps, ``u_lane_0.forward_valid_reg`` to ``u_lane_0.group_error[3]_reg``, 24 endpoints, 401.7 ps in all
     - -79.0 ps at a clock gate enable
   * - slack, FF, hold (both modes)
     - -2.9 ps, ``scan_in[0]`` to ``u_loader.port_data[10]_reg/SI``, 2 endpoints
     - -30.3 ps (SS) and -25.7 ps (FF)
   * - shift output hold
     - met
     - -161.4 ps at ``scan_out[3]``
   * - clocks
     - port skew 74.8 ps at SS (``u_loader.port_valid_reg``, 2 of 228), 57.9 ps at TT, 48.2 ps at FF; clock slew 53.3 ps at TT
     - port skew 96.4 ps; clock slew 164.7 ps on 59 pins
   * - electrical
     - 39 pins over 320 ps at SS (worst 344.6 ps); ``scan_in[7]`` meets logic with no buffer
     - 4 pins over; 19 ports without a buffer
   * - drc
     - M4.S.2 192 and M4.W.5 26 in 116 sampled windows, in columns along the macros' M4 pin edges
     - M2 to M7 spacing, width and bend rules
   * - rtl
     - 53 RTL registers without a partner, 2,886 registers not shown equal (out_count with a counterexample)
     - passed
   * - gatesim
     - 19 of 20: the workload run stopped at the 20-minute time-out from all four starts
     - passed
   * - power
     - 97.48 mW on the workload's activity at TT
     - 101.17 mW

The setup paths run from ``u_lane_0.forward_valid_reg`` (clocked at
387.8 ps) through ``fanout14712``, a ``BUFx2`` with 32 loads and 213 ps of
output slew, and ``place13892``, a ``BUFx2`` with 10 loads behind it, to
registers clocked at 307.7 ps. The two buffers take 230 ps. The hold
misses are 2.9 and 1.1 ps on scan inputs; the ECO had repaired hold to
+5.0 ps on the old wires, and routing every net again moved it.

The workload run simulates about 1.6 ms; on this netlist the gate-level
simulator made 1.28 us a second (the boundary run's figure), so the
workload needs about 21 minutes, beyond the 20-minute time-out while
the other checks shared the cores. Its other 19 runs pass. The
configuration now sets ``patience = 2``.

The comparison of the final netlist with the RTL (``rtl``) found no
partner for 53 RTL registers (among them ``out_count``,
``u_packer.skid_count``, ``u_loader.list_count``, ``queue_count`` and
``read_pointer``, ``u_ring.send_byte``, ``u_runs.stage_total[0]`` and
bit 44 of the lanes' ``forward_word`` and ``write_b_data``) and for 44
registers of the netlist, and left 2,886 registers not shown equal (out_count with a counterexample). The
comparison of the synthesis netlist with the final netlist (``equiv``)
passes, and every finished gate-level run on the final netlist passes.
Run r07 passed ``rtl`` with the same synthesis scripts and RTL. The
cause was not traced in this run; the miss is listed in signoff/pending.

The DRC markers stand in vertical columns at x = 79, 148 and 171 um,
the pin edges of the window and table bank macros of lanes 1 and 2,
where routed M4 meets the macros' M4 pins.

Fixes that follow from this run
-------------------------------

- ECO sizing (flow/size.tcl, commit 1f0c707): along paths below 10 ps of
  setup, each cell whose output slews slower than 80 ps is tried in up to
  three stronger sizes of its function and Vt, kept where the path's
  endpoint gains and the total negative slack does not fall; then the
  driver of each pin over its slew limit. On the final database of this
  run, with its sign-off parasitics, it took setup from -39.9 to
  +10.2 ps with 25 cells, and the pins over the slew limit from 39 to 5,
  in 27 seconds.
- The ECO's hold margin rises from 5 to 12 ps, since routing every net
  again moved hold by up to 8 ps.
- ``patience = 2`` for the gate-level workload run.
