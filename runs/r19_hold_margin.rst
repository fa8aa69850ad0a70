Run r19: hold margin after the timing ECO
=========================================

Run r16 signed off hold at +3.2 ps at FF (``u_lane_2.trip_long_reg`` to
``u_lane_2.content_first[8]_reg``). This record measures, on run r16's
databases, how much hold every endpoint lost between the state in which
the ECO's hold repair judged the design and the routed, extracted result,
and sets the ECO's hold margin and a repair on the routed result from
that. No detailed routing was run.

Measurement
-----------

Each figure comes from an OpenROAD session with one corner loaded (its
Liberty, then ``read_spef -corner``), the mode's SDC read after the
parasitics, as the views read them, and ``scan_en`` held at 1 on the scan
flops' SE pins in the shift mode. Every endpoint's worst hold and setup
slack was written out in two states:

- the repair's estimate: run r16's repaired database (``eco/repaired.odb``)
  on the ECO's extraction of the routed database (``eco/routed.spef``),
  with the 1,379 nets that the ECO estimated from placement estimated
  again the same way (from the new cells' legalized places, which the
  repair saw just before legalization);
- the routed result: run r16's final database on its own extraction
  (``final/taree.spef``; the per-corner SPEF of the views and of
  sign-off carry the same parasitics).

Both states reproduce the figures of their stages. The estimate reads
12.00 ps of hold at FF and 10.98 ps of setup at SS, as the ECO's log
(``after hold round 1 ... 11.0 ps ... worst hold slack 12.0 ps``). The
routed result reads 3.24 ps of hold at FF in both modes, 15.01 ps at SS
and 6.42 ps of setup at SS, as sign-off.

The loss is the estimate's slack minus the routed slack, per endpoint.
A positive loss means that the routing took slack away. "Near the margin"
counts the endpoints that the estimate put under 30 ps, where the repair
works.

.. list-table:: Loss of hold slack, ps (34,719 timed endpoints in the functional mode, 36,359 in shift)
   :header-rows: 1

   * - corner, mode
     - median
     - 99th pct.
     - 99.9th pct.
     - largest
     - near the margin: 99.9th pct., largest
     - worst, estimate to routed
   * - FF, func
     - 0.01
     - 7.65
     - 12.03
     - 43.63
     - 7.03, 17.57 (17,796 endpoints)
     - 12.00 to 3.24
   * - FF, shift
     - 0.01
     - 9.69
     - 13.95
     - 46.63
     - 7.03, 17.57
     - 12.00 to 3.24
   * - SS, func
     - 0.02
     - 9.45
     - 19.25
     - 62.29
     - one endpoint, 1.62
     - 16.63 to 15.01
   * - SS, shift
     - 0.02
     - 20.48
     - 29.22
     - 79.18
     - one endpoint, 1.62
     - 16.63 to 15.01

The largest losses in the shift mode (46.6 ps at FF) lie on the paths
from ``scan_en`` to the clock gates' SE pins, which keep more than 220 ps.
Setup at SS moved by 0.08 ps at the median, 10.34 ps at the 99th
percentile and 24.88 ps at the 99.9th. Of the 163 endpoints that the
estimate put under 50 ps, none lost more than 13.27 ps, and the worst
went from 10.98 to 6.42 ps.

The worst endpoint lost 43.6 ps, not the 9 ps that run r16's record
inferred from the repair's 12 ps margin: the repair saw it at 46.9 ps and
left it alone. Its path runs through ``place13780`` (``BUFx10``), whose
net ``net13779`` kept its pins through the ECO. The first routing had
made that net twice as resistive as the ECO's routing did:

.. list-table::
   :header-rows: 1

   * - ``net13779``
     - routed database (the repair's view)
     - ECO routing (sign-off's view)
   * - resistance in the extraction
     - 5.9 kOhm, 107 resistors
     - 3.0 kOhm, 64 resistors
   * - wire capacitance
     - 26.9 fF
     - 19.7 fF
   * - wire delay to ``_090544_/A2`` at FF
     - 71.9 ps
     - 22.0 ps

The registers ``u_lane_2.content_first[1]`` to ``[8]`` behind that net
lost 17.6 to 43.6 ps each. Clock arrivals at the 15,587 register and macro clock pins
moved by 0.01 ps at the median and 3.9 ps at the 99.9th percentile at FF,
at most 11.1 ps (a table bank's clock pin) and 9.4 ps at a register (the
port taps).

Which nets carry the loss
~~~~~~~~~~~~~~~~~~~~~~~~~

The 388 worst hold paths at FF in the functional mode that lost more than
2 ps and end under 40 ps were timed again in the estimate through the
same pins, and each stage's change was charged to the net that it drives
or loads.

.. list-table:: Share of 1,985.9 ps of loss on 388 paths
   :header-rows: 1

   * - kind of net
     - nets in the design
     - loss, ps
     - share
   * - old signal nets that the hold repair cut, on their stale extraction
     - 800
     - 768.4
     - 39%
   * - old signal nets with the same pins, routed again
     - 93,625
     - 620.3
     - 31%
   * - capture clock
     - 2,095 clock nets
     - 399.1
     - 20%
   * - nets of new cells, estimated from placement
     - 1,157 new, 182 old
     - 195.6
     - 10%
   * - launch clock, ports, hold time and pessimism removal
     -
     - 2.4
     - 0%

A hold buffer that takes some loads of a net leaves the net's old wire to
those loads in the extraction, so the repair sees its driver slower than
it becomes once the net is routed again. The ECO estimated only the nets
that it made and those whose every load was new. The routing noise on
nets with the same pins is the second share, and the eight paths through
``net13779`` carry 451 ps of its 620 ps.

Changes
-------

The ECO now also estimates, from placement, every old signal net whose
pins it changed (flow/eco.tcl). Clock nets keep their extracted wires,
as run r16's trial showed for the port taps. Estimating them in the
repair's state of run r16 put 2,139 nets on estimates and changed the
loss near the margin at FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - estimate
     - worst in the estimate
     - 99th pct.
     - 99.9th pct.
     - largest
   * - nets of new cells (run r16)
     - 12.00 ps
     - 3.01
     - 7.03
     - 17.57
   * - also the changed signal nets
     - 6.31 ps
     - 1.89
     - 5.59
     - 7.71

Without the eight registers behind ``net13779`` the largest loss near
the margin falls from 14.8 ps (``table_row_a[152]_reg/SI``, on a net that
the repair had cut) to 7.7 ps. Those eight move to between 51.7 and
69.2 ps in the new estimate, so the repair still leaves them alone.

The repair's margin (``ECO_HOLD_MARGIN_PS``) is the 99.9th percentile,
5.6 ps, plus 8 ps, so 14 ps: an endpoint at that percentile keeps 8 ps
after routing, and the largest loss measured near the margin leaves
6.3 ps. Paths from the inputs keep their 8 ps more.

A loss like that of ``net13779`` comes from one routing against another
and no margin of the repair covers it. A new step (flow/eco_hold.tcl)
therefore runs after the ECO's routing: it extracts the routed result,
times both corners as the ECO does, and moves the cells of every path
under ``ECO_ROUTED_HOLD_MARGIN_PS`` (8 ps) to the next slower threshold
voltage (SLVT to LVT, LVT to RVT), from the endpoint back to the
launching register. The kit's threshold voltage variants of a cell have
the same outline and pin shapes, so every wire stays as routed. A swap
stays only where the endpoint gains, the paths through the cell keep
10 ps of setup (``ECO_SWAP_SETUP_MARGIN_PS``) or what they had, the
paths into it keep the hold margin or what they had, and no more pins go
over their slew limit. The session writes
the chosen swaps, and a second session (flow/eco_swap.tcl) applies them
to the routed database and writes ``eco/eco.odb``: extraction rewrites
the wires of the database in its session and drops the router's patches
(a first trial wrote 69 MB of DEF where the routed database gives
127 MB), so a database that was extracted is never written, as in the
final stage. The ECO stage now ends in ``eco/routed.odb``, and
``eco/eco.odb`` is rebuilt from it when its content, the two scripts or
the two settings change.

Results
-------

ECO trial of flow/eco.tcl on a copy of run r16's routed database, up to
its repaired database (no detailed routing), 7 minutes at two threads:

::

   [INFO RSZ-0046] Found 1341 endpoints with hold violations.
       final |       0 |    1836 |            0 |    +0.5% |  14.003 |   0.000 | active_list[1231]_reg/SI
   eco: 3404 new and changed nets estimated after hold round 1
   eco: after hold round 1 worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack 10.9 ps
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
       final |       0 |      12 |            0 |    +0.0% |  14.004 |   0.000 | u_scheduler.limit_store[4][161]_reg/SI
   eco: after hold round 2 worst setup slack at ss 11.0 ps, total 0.0 ps, worst hold slack 14.0 ps

.. list-table:: At the repair, run r16's routed database
   :header-rows: 1

   * - ECO session
     - hold margin
     - endpoints under it
     - hold buffers
     - worst hold
     - setup at SS
   * - run r16 (commit 9885bb2)
     - 12 ps
     - 798
     - 1,141 in one round
     - 12.0 ps
     - +11.0 ps, TNS 0
   * - changed nets estimated, margin kept
     - 12 ps
     - 798, then 5
     - 1,148 in two rounds
     - 12.0 ps (6.3 ps after the first round)
     - +11.0 ps, TNS 0
   * - this change
     - 14 ps
     - 1,341, then 6
     - 1,848 in two rounds
     - 14.0 ps (10.9 ps after the first round)
     - +11.0 ps, TNS 0

With the margin kept at 12 ps, the first round's estimate of the changed
nets covered 2,139 nets and read 6.3 ps, as the measurement above did on
run r16's own repaired database. The two extra picoseconds cost 700 hold
buffers.

The routed hold repair (flow/eco_hold.tcl, then flow/eco_swap.tcl) on a
copy of run r16's routed ECO database, which stands for what the ECO's
routing hands it, 6 minutes at two threads:

::

   eco: routed worst setup slack at ss 6.4 ps, total 0.0 ps, worst hold slack 3.2 ps, 5 endpoints under 8 ps
   eco: after swap pass 1 worst setup slack at ss 6.4 ps, total 0.0 ps, worst hold slack 8.1 ps, 0 endpoints under 8 ps
   eco: 4 cells swapped to a slower threshold voltage, 0 swaps undone, 0 pins over their slew limit
   eco: 4 cells swapped in the routed database

.. list-table:: Swaps on run r16's routed ECO database, hold at FF
   :header-rows: 1

   * - cell
     - swap
     - endpoint
     - before
     - after
   * - ``place13780``
     - ``BUFx10`` LVT to RVT
     - ``u_lane_2.content_first[8]_reg/D``, ``[2]``
     - 3.2 ps, 4.5 ps
     - 9.1 ps, 10.4 ps
   * - ``u_loader.row_page[2][10]_reg``
     - ``SDFHx1`` LVT to RVT
     - ``u_loader.row_page[0][20]_reg/SI``
     - 6.8 ps
     - 15.4 ps
   * - ``hold16308``
     - ``BUFx2`` SLVT to LVT
     - ``u_lane_0.u_bank_b.u_macro/addr_in[0]``
     - 8.0 ps
     - 10.5 ps
   * - ``place12485``
     - ``BUFx3`` LVT to RVT
     - ``u_lane_0.u_window.u_macro/wdata_in[24]``
     - 8.0 ps
     - 12.8 ps

The DEF of the written database differs from the routed database's in
those four component lines only. ``make -o build/flow/eco/routed.odb
build/flow/eco/eco.odb THREADS=2``, with run r16's routed ECO database as
``eco/routed.odb``, wrote the hold key and ran both sessions to the same
database, byte for byte, and a second call rebuilt nothing. ``make check-logic`` against run r16's placed database passes on it
(``check_logic: PASS, the new database has the reference's logic, scan
inputs aside``). The swap session stops on a swap that it cannot apply, as seen with a list that
named ``BUFx10_ASAP7_75t_X`` (``eco: cannot swap 'place13780' to
'BUFx10_ASAP7_75t_X'``) and one that named an ``AND2x2``
(``Failed(termSize) to swap``, then ``eco: 'place13780' does not take
'AND2x2_ASAP7_75t_R'``). Timed like sign-off, one corner a
session on its extraction, it reads:

.. list-table::
   :header-rows: 1

   * - database
     - hold, FF, func
     - hold, FF, shift
     - setup, SS, func
     - hold, SS, func
   * - run r16 final (sign-off: 3.2, 3.2, 6.4, 15.0)
     - 3.24 ps
     - 3.24 ps
     - 6.42 ps
     - 15.01 ps
   * - after the routed hold repair
     - 8.14 ps
     - 8.14 ps
     - 6.42 ps
     - 15.01 ps

What was not checked
--------------------

The ECO's new repaired database was not routed, because detailed routing
needs 39 GB and was not to run, so neither the routed hold nor the setup
after routing of this change is known, nor how many cells the routed
repair will swap on it. The loss distribution rests on a single pair of
routings (run r16's), and the shift mode's and SS's loss with the changed
nets estimated was not measured, only FF in the functional mode. The
routed repair was run on run r16's routing, not on a routing of the new
repair, and sign-off (DRC and LVS among it) was not run on its
database. The recipe that runs the ECO
session and its routing and renames the result to ``eco/routed.odb`` was
read with ``make -n`` only.
