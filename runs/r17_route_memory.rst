Run r17: detailed routing memory
================================

This is not a layout run. The detailed routing stage was repeated on a copy of
run r16's global-route database to find out why it needs 38 GB, with the
settings of flow/route.tcl and 8 threads. No two trials ran at the same time.
The router's VmRSS and VmHWM were sampled every 3 seconds beside its own
lines. Most
trials stopped at 30% of the first iteration, after the first batch of
workers had finished. Other work on the machine used 9 to 14 GB meanwhile, so
the times below are only rough.

Where the memory goes
---------------------

Reading the database, pin access, the guides, track assignment and the
routing data together take 3.0 GB. The rest of the growth happens while the
first iteration runs its first batch of workers. Memory rises by about
9.5 GB for every tenth of the workers that finish. After that, it stays near
that level through the later batches, which reuse it:

::

   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 2981.61 (MB), peak = 2980.59 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:00, memory = 12478.29 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:04:30, memory = 22272.15 (MB).
       Completing 30% with 5204 violations.
       elapsed time = 00:06:32, memory = 27351.29 (MB).

Run r16 printed the same figures: 12.5, 22.3 and 27.4 GB. Its iteration 0
reached 35.9 GB and iteration 1 reached 38.1 GB. The full repeat of the
stage was stopped at 60% of iteration 0, at 30.9 GB, when the machine's
available memory fell below 3 GB.

The router splits each iteration into four interleaved batches, and the
violation count changes only when a batch ends (first seen at the 30, 60,
80 and 100% lines). A worker covers 7 by 7 gcells and also reads the shapes
in a margin around them. On the global router's 0.57 um gcells, a worker
covers 4 um, and one batch has about 870 workers. The growth follows the
number of finished workers and not the thread count (see the trials below),
so every worker of a batch keeps its copy of the shapes until the whole
batch has finished. The memory therefore goes with the number of shapes
that a batch's workers read.
This OpenROAD has no option for the batch size. ``help detailed_route`` and
the body of the command's Tcl procedure show none.

Trials
------

Each trial changed one thing. The power grid trials ran on scratch copies of
the database and did not change the design.

.. list-table:: Resident memory at the router's progress lines of iteration 0 (GB)
   :header-rows: 1

   * - trial
     - 10%
     - 20%
     - 30%
     - violations at 30%
   * - flow settings, 8 threads
     - 12.5
     - 22.3
     - 27.4
     - 5,204
   * - 4 threads
     - 12.2
     - 21.6
     - 27.1
     - 5,204
   * - without the M8 and M9 straps and the M5 to M8 via stacks
     - 11.8
     - 20.5
     - 25.9
     - 4,932
   * - without the M1 to M2 rail vias
     - 9.0
     - 14.6
     - 17.3
     - 5,208
   * - rail vias redrawn as arrays of at most 28 cuts, same cuts
     - 12.7
     - 22.3
     - 27.4
     - 5,205
   * - without any supply shape
     - 7.8
     - 12.4
     - 15.1
     - 3,520
   * - detailed router's gcells doubled (kept)
     - 8.3
     - 12.7
     - 15.5
     - 3,916
   * - detailed router's gcells tripled
     - 8.8
     - 11.3
     - 13.6
     - 3,322

At 4 threads, the router used the same memory at half the speed. The M8 and
M9 straps, with their via stacks, added only 1.5 GB. The largest single
contributor is the V1 rail vias. The grid connects every M1 rail to its M2
rail with an array of one cut every 36 nm, which gives 3,525,471 cuts in
2,060 arrays. That is 3.77 million of the router's V1 shapes, more than any
other layer has (M1 has 2.1 million):

::

   [INFO DRT-0033] M1 shape region query size = 2102017.
   [INFO DRT-0033] V1 shape region query size = 3767224.

These cuts add about 10 GB, and the same cuts in short arrays add as much, so
the cost goes with the number of cuts, not with the size of the arrays.
Fewer cuts would weaken the grid. The grid was redrawn with
``add_pdn_connect -layers {M1 M2} -cut_pitch 0.108`` in a scratch copy of
the power grid stage, which gives 1,175,721 cuts. The project's IR estimate
(scripts/ir_drop.tcl with the settings of ``make ir-estimate``) was then run
on copies of the global-route database whose rail vias were redrawn the same
way:

.. list-table::
   :header-rows: 1

   * - M1 to M2 cuts
     - VDD worst drop
     - VSS worst drop
   * - 3,525,471 (every 36 nm, the flow's grid)
     - 7.9 mV, 1.13%
     - 10.5 mV, 1.50%
   * - 1,175,721 (every 108 nm)
     - 10.9 mV, 1.56%
     - 13.1 mV, 1.87%
   * - 588,344 (every 216 nm)
     - 10.8 mV, 1.54%
     - 13.2 mV, 1.88%

So the grid is left as it is.

The fix
-------

The route stage now doubles the gcell step before detailed routing
(``ROUTE_GCELL_SCALE`` = 2, 1.14 um gcells), and it restores the global
router's grid before the database is written. Each worker then covers 8 um,
so its margin overlaps the neighbouring workers less, and a batch holds
about 220 workers. Tripled gcells saved only 1.9 GB more at 30% of
iteration 0, and they took 7.1 minutes to reach that point, where doubled
gcells took 4.5 to 5.9 minutes, so the flow doubles them. The global routes and guides stay as they are. The
settings, thread count, layers and design are unchanged. The stage's key
includes the new setting, so the stage reruns when the setting changes.

A complete run of the stage at 8 threads on run r16's global-route database:

::

   [INFO DRT-0176] GCELLGRID X 0 DO 291 STEP 1140 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 145 STEP 1140 ;
   [INFO DRT-0267] cpu time = 02:26:33, elapsed time = 00:20:48, memory = 16759.93 (MB), peak = 19754.53 (MB)
   [INFO DRT-0267] cpu time = 01:59:41, elapsed time = 00:16:32, memory = 17238.00 (MB), peak = 21124.61 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:55:14, elapsed time = 00:58:04, memory = 16723.49 (MB), peak = 21124.61 (MB)
   route: detailed routing done with 0 violations

.. list-table::
   :header-rows: 1

   * - figure
     - run r16 (0.57 um gcells)
     - run r17 (1.14 um gcells)
   * - peak of iteration 0
     - 35.9 GB
     - 19.8 GB
   * - peak of the stage
     - 38.1 GB
     - 21.1 GB
   * - violations after iterations 0 to 3
     - 26,363, 3,561, 2,150, 83
     - 31,917, 4,108, 3,527, 72
   * - violations after iteration 6
     - 0
     - 0
   * - time of iterations 0 and 1
     - 16.9 and 19.4 min
     - 20.8 and 16.5 min
   * - detailed routing in all
     - 50.4 min, 6 h 8 min of CPU
     - 58.1 min, 6 h 55 min of CPU
   * - wire length, vias
     - 983,937 um, 1,084,646
     - 980,141 um, 1,049,094

Run r16 had the machine to itself, while run r17 shared it with other work.
On these figures the stage costs about 8 minutes (15%) more, mostly in
iteration 2 (13.0 against 8.3 minutes), and it uses 17 GB less at its peak. The written database has the global
router's gcell grid again (583 by 291 gcells of 0.57 um), and the filler
placement and ``check_placement`` passed as before.

What was not checked
--------------------

The timing ECO still routes with the global router's gcells, so its routing
needs the 38.7 GB of run r16 until flow/eco_route.tcl takes the same lines.
The routed database of this run did not go through the ECO, the final stage
or sign-off, so its timing, DRC and LVS are not measured. No test checked
that the ECO's incremental global routing reads the restored grid as before.
The full stage was not repeated on the flow's grid to the end, so the figures
for it come from run r16's log. Tripled gcells were not run past 30% of
iteration 0. The IR figures above are the project's estimate, not
sign-off. The macros' obstructions and pins, and the guides, were not
tested one at a time. Together with the cells' own shapes, they
make up the 12.5 GB that the first batch still held without any supply
shape.
