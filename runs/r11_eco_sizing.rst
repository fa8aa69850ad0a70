Run r11: ECO sizing and a wider hold margin
==========================================

Run r10's routed database (commit 428183d flow, unchanged through
detailed routing) taken through the ECO stage of commit 1f0c707, which
sizes cells on the extracted wires ahead of the gate skew and repairs
hold with a 12 ps margin, and then through the final stage, the views
and a full sign-off run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record
-j2``, with ``patience = 2`` in the sign-off configuration of commit
bdf6e6f).

What changed against run r10
----------------------------

- Sizing on the extracted wires (flow/size.tcl), before the gate skew.
- The ECO's hold margin is 12 ps instead of 5 ps.
- Sign-off doubles its time-outs (``patience = 2``), for the gate-level
  workload run.

Timing ECO
----------

::

   eco: routed worst setup slack at ss -68.8 ps, total -544.1 ps, worst hold slack -34.3 ps
   size: pass 0 resized 33 cells, worst setup slack -30.0 ps, total -35.8 ps
   size: pass 1 resized 5 cells, worst setup slack -24.4 ps, total -25.5 ps
   size: pass 2 resized 2 cells, worst setup slack -20.5 ps, total -20.5 ps
   size: 40 cells resized on failing paths, 3 drivers resized for slew, 4 pins over their slew limit remain
   skew: 2 gates missed setup at the enable, 3 buffers inserted, 0 gates stopped by their launched paths
   eco: after the gate skew worst setup slack at ss 9.3 ps, total 0.0 ps, worst hold slack -35.8 ps
   [INFO RSZ-0046] Found 570 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 696 hold buffers.
   eco: 95142 unchanged cells held in place while the new and resized cells were legalized
   eco: 97587 nets to route again (all)

Sizing left only two gate enables below the margin, and the gate skew
then needed 3 buffers instead of run r10's 18. The session's own report
after the skew read +9.3 ps this time, so the -969.3 ps of run r10 did
not recur. The wider margin took hold repair from 174 to 696 buffers.

These lines come from a second ECO session on the same inputs. A make
run of the previous run's project checks (``make clock-report`` with
the final database as its target) found the ECO inputs changed and
started the ECO stage again while this run's routing had just begun.
It was stopped before its own routing, but its first session had
already truncated this run's ECO log and rewritten it with the same
steps; its repaired database was written after this run's routing had
read its own. The two ECO sessions of run r10 on the same routed
database took the same steps with the same counts, so the lines above
are taken as this run's.

ECO routing and final stage
---------------------------

.. list-table::
   :header-rows: 1

   * - ECO routing iteration
     - violations
     - time at 8 threads
   * - 0
     - 27,157
     - 17.7 min
   * - 1
     - 3,602
     - 19.8 min
   * - 2
     - 2,149
     - 8.0 min
   * - 3
     - 60
     - 3.5 min
   * - 4
     - 0
     - 1.1 min

50.2 minutes and 38.7 GB at the peak. The final stage read +9.4 ps of
setup and +6.7 ps of hold on its own extraction.

Sign-off
--------

``signoff run`` (signoff 1.6d, 12 jobs, ``patience = 2``) from the same
make run::

   SIGNOFF OPEN taree (not signed off): 23 passed; open: rtl, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_symbols_per_cycle=0.982 bench_table_load_cycles=4272 bench_first_byte_cycles=12 synth_cells=84638
   die_area_um2=55325 core_area_um2=53188 cell_area_um2=13576 wire_length_um=9.863e+05 power_mw=97.47 period_ns=1.25
   setup_slack_ns=0.009391 hold_slack_ns=-0.002504 timed_endpoints=69486 exceptions=14 excepted_endpoints=120 max_delays_ns=11.25

Every miss stands under a pending row, so the verdict is OPEN rather than
FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - run r10
     - run r11
   * - setup, worst over modes and corners
     - -39.9 ps at SS, 24 endpoints
     - +9.4 ps at SS (``u_lane_3.ahead_reg`` to ``u_lane_3.peek_window[8]_reg``)
   * - hold
     - -2.9 ps at FF, 2 endpoints
     - -1.7 ps at SS and -2.5 ps at FF, 1 endpoint (``scan_in[1]`` to ``active_list[1249]_reg/SI``)
   * - port skew at SS
     - 74.8 ps
     - 72.8 ps (``u_loader.port_valid_reg``), against 62.5
   * - pins over the slew limit at SS
     - 39, worst 344.6 ps
     - 15, worst 332.4 ps
   * - port without a buffer
     - ``scan_in[7]``
     - ``scan_in[7]``
   * - gate-level simulation
     - 19 of 20, the workload run timed out
     - 20 of 20
   * - IR drop, VDD and VSS
     - 1.25% and 1.17%
     - 1.24% and 1.19%
   * - power at TT on the workload
     - 97.48 mW
     - 97.47 mW
   * - cell area
     - 13,537 um2
     - 13,576 um2
   * - DRC, RTL comparison
     - M4 markers at macro pins; 53 registers unpaired
     - unchanged

The hold miss is a scan input. The ECO repaired hold to a 12 ps margin on
the old wires, and routing every net again took this path below zero.
Sizing worked on the extracted wires as it did on run r10's final
database, and setup now passes everywhere. Fifteen pins stay over the
slew limit, four of them left in the ECO's own measure.

The project's checks
--------------------

From the same make run, on the final database::

   SCAN SHIFT PASS                     (8 chains, all 15,569 scan flops, 2 lockup latches)
   xreset: PASS
   vt_share: PASS SLVT is 10.7% of cells, at most 28%   (95,876 standard cells)
   clock: clk      ss  15470 sinks, latency min 299.7 mean 361.3 max 479.7 ps, spread 180.0 ps
   clock: ring_clk ss    101 sinks, latency min 93.1 mean 99.1 max 107.1 ps, spread 14.0 ps
   check: 0 failed                     (floorplan and scan check)

What is left
------------

- Hold on ``scan_in[1]``, 1.7 to 2.5 ps: a delay cell at the flop's scan
  input by ``insert_buffer -load_pins``, as a step after the ECO's
  routing, or a hold pass on the final database's own extraction.
- ``scan_in[7]`` has no port buffer in the final netlist; the stage that
  removed it was not traced.
- Port skew at ``u_loader.port_valid_reg``, 10 ps over, and the 15 pins
  over the slew limit.
- DRC at the macros' M4 pin edges, and the RTL comparison's unpaired
  registers (signoff/pending).
