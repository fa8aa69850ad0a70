Run r22: version 2.0's frozen RTL to detailed routes
====================================================

The RTL of version 2.0 (``RANKS_PER_CYCLE`` = 2, the per-table guess,
the 16-symbol replay store and the 8-entry packer queue, with the list,
run counter and packer timing changes of run r21 and the lanes' constant
result bit of run r20) was synthesized and placed with ``make place
THREADS=6`` in a clean clone of commit 388ef99. The RTL has not changed
since commit 3fff9ec.

The first placement stopped at its constraint check:

.. code-block:: text

   Warning: There are 40 unconstrained endpoints.
     u_packer.entry_count[0][10]_reg/SI
     ...
   Error: place.tcl, 43 check_setup found unconstrained or unclocked logic

Synthesis had given the 40 registers of the packer's head entry counts a
clock gate (``clockgate`` runs before ABC), and ABC then reduced the
gate's enable to a constant 1, since the head entry loads every cycle in
the shifting queue. OpenSTA passes no clock edge through an ICG whose
enable is held at 1, so the 40 registers launched nothing, and the scan
inputs that follow them in the chains were left unconstrained. The scan
stage now removes a clock gate whose enable is driven by a tie-high cell
and connects its registers to the gate's clock (commit 0689885). With
that change, one gate is removed, and placement passes its check.

.. list-table::
   :header-rows: 1

   * - figure
     - R = 1, run r16
     - R = 2, this run
   * - cells after synthesis (without the 16 macros)
     - 84,638
     - 97,547
   * - flops, clock gates after synthesis
     - 15,569, 634
     - 16,940, 672 (671 after the scan stage)
   * - cell area after synthesis
     - 11,074.2 um2
     - 12,665.2 um2
   * - die
     - 332.64 x 166.32 um
     - 342.36 x 171.18 um
   * - cells after placement, with taps, ties and buffers
     - 
     - 99,596
   * - WNS and TNS at SS after placement
     - -2.1 ps, -2.1 ps
     - -9.9 ps, -58.9 ps

Placed timing is within 0.8% of the 1.25 ns period. The worst path of
each unit, from the placed database with placement parasitics, with the
flow's SDC, at SS:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - worst path
   * - lane 0
     - -9.9
     - ``u_lane_0.ahead_reg`` to bank B ``addr_in[4]``
   * - lane 1
     - -2.7
     - result buffer ``rdata_out[11]`` to ``u_lane_1.group_end[6]_reg``
   * - lane 2
     - -2.2
     - result buffer ``rdata_out[14]`` to ``u_lane_2.group_eob_reg``
   * - lane 3
     - -1.2
     - ``u_lane_3.buffer_base[1]_reg`` to ``u_lane_3.buffer_word[10]_reg``
   * - merge
     - +0.5
     - ``list_ready_reg`` to ``u_merge.queue_symbol[87]_reg``
   * - packer
     - +1.3
     - ``u_packer.entry_valid[0]_reg`` to ``u_packer.entry_count[0][75]_reg``
   * - loader
     - +3.1
     - unnamed register ``_170771_``, which synthesis named, to ``u_loader.row_page[0][32]_reg``
   * - clock gate enables
     - +13.4
     - result buffer ``rdata_out[12]`` to an ICG's ``ENA``
   * - scheduler
     - +31.6
     - ``u_scheduler.known_group[0]_reg`` to ``u_scheduler.table_mean[67]_reg``
   * - input
     - +60.1
     - ``u_lane_0.end_target[7]_reg`` to ``u_input.oldest[0][3]_reg``
   * - move-to-front list
     - +79.5
     - ``activate_reg`` to a list entry
   * - run counter
     - +120.3
     - unnamed register ``_170771_`` to ``u_runs.level_limit[11]_reg``
   * - ring
     - above +400
     -

The lanes' paths are those of version 1.1 (run r16 placed at -2.1 ps and
closed at +6.4 ps after routing and the ECO). The new scheduler, merge
and packer paths keep their margin. The per-unit table comes from a
scratch OpenSTA session (``find_timing_paths`` over every endpoint under
400 ps, grouped by the endpoint's unit), which is not part of the
repository.

The same clone then built the clock tree and the global routes (``make
groute THREADS=6``). Against run r16 at the same stages:

.. list-table::
   :header-rows: 1

   * - stage
     - R = 1, run r16
     - R = 2, this run
   * - clock tree, worst setup and hold slack at SS
     - -61.7 ps, -3.6 ps
     - -108.0 ps, -6.4 ps
   * - global routes, before repair
     - -212.4 ps, -70.6 ps
     - -279.4 ps, -45.6 ps
   * - global routes, after repair
     - -126.8 ps, -73.7 ps
     - -143.0 ps, -66.3 ps
   * - global routing overflow
     - 0
     - 0

After the tree, the four worst setup paths end at clock gate enables
(``u_lane_2.forward_valid_reg`` to an ICG's ``ENA``, -108.0 ps), whose
clock arrives about 130 ps before the registers' own. Those are the
paths that the ECO's buffers in front of the clock gates and its gate
skew served in run r16, which closed from -126.8 ps at the same point
to +6.4 ps in sign-off.

.. figure:: img/groute_r22.png
   :width: 100%

   Placement density of the global-routed database (``make picture`` with
   the placement density heat map). The densest bins lie in the channel
   between lane 0's west column and its bank A.

The same global routes were then routed in detail with the routing
stage of commit 7381799 (doubled gcells, 8 threads, ``make -o
build/flow/groute/global.odb route``), with the machine to itself but for
short document work:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40212.
   [INFO DRT-0199]   Number of violations = 5348.
   [INFO DRT-0199]   Number of violations = 5006.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:26:58, elapsed time = 01:00:18, memory = 19049.25 (MB), peak = 24310.93 (MB)

Detailed routing ends with 0 violations after 8 iterations in 60.3
minutes, with a peak of 24.3 GB (run r17 read 21.1 GB for version 1.1's
global routes, and run r16 38.1 GB on the global router's gcells). The
wires total 1,176,723 um with 1,270,330 vias.

Not run: the ECO, the final stage, the views and sign-off of this
layout. The outline that this netlist yields is derived in the
floorplan document (Outline) and set as the ``die_area_um2`` goal in
signoff/taree.toml.
