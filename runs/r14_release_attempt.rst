Run r14: release attempt of commit 3eb46b1, stopped at global route
===================================================================

``make signoff THREADS=8 -j2`` on a clean clone of commit 3eb46b1, in an
empty build folder, started at 21:29. The commit's flow is the flow of
run r13 (commit 96d4a0b) with only project checks added, so the run was
expected to repeat run r13's figures and end SIGNOFF OPEN under the
pending rows of that commit. It did not: the clock tree stage came out
different from run r13's, and the global route stage stopped.

Stage checkpoints (times from the make progress lines):

::

   21:29   start
   21:34   synthesis, floorplan, power grid and scan done
   21:50   placement done (global placement 14.7 of its 16.3 minutes)
   22:01   clock tree done: worst setup slack at ss -62.0 ps, worst hold slack -3.6 ps (run r13: -61.7 and -4.0)
   22:10   global route stopped:
           [INFO DPL-0034] Detailed placement failed on the following 1 instances:
           [INFO DPL-0035]  wire23226
           [ERROR DPL-0036] Detailed placement failed.
           Error: groute.tcl, 30 DPL-0036

Where the two runs part
-----------------------

Checkpoints of runs r13 and r14, byte for byte (MD5, first 8 digits):

.. list-table::
   :header-rows: 1

   * - file
     - run r13
     - run r14
   * - synthesis netlist
     - 0728e910
     - 0728e910
   * - floorplan, power grid, scan databases
     - d497148c, 48a817b6, 2fac34c4
     - the same
   * - placed database
     - 36c67f13
     - 36c67f13
   * - clock tree database
     - 8e66594f
     - 6a233e7e

The clock tree logs agree line for line up to the step that moves each
macro's clock buffers up or down their feeds (flow/cts.tcl), and part
there: run r13 took ``u_lane_2.u_bank_b.u_macro`` first, run r14
``u_lane_3.u_bank_a.u_macro``. The step took its macros from
``lsort -unique`` over a list of database instance handles, which sorts
by the handles' text, that is, by memory address. Each move changes the
timing that the next macro's move reads, so the order decides the
result, and it changed with the process's memory layout from one run of
the same inputs to the next. Runs of the same inputs at a fixed thread
count had been taken to repeat exactly; the clock tree stage did not,
from the commit that added this step on.

Cause of the stop
-----------------

On the new clock tree, the repair on the global routes buffered a long
wire (``wire23226``), and the legalization after it found no site within
its default search of 500 sites by 100 rows (27 um each way) of where the
resizer put the buffer. The buffer lay where no row was within that
window; the run left no database of the moment to show the exact spot.

Fixes (commit 71e694e)
----------------------

- flow/cts.tcl takes the macros in the order of their names. Two runs
  of the clock tree stage of commit 71e694e from the same placed
  database, in two processes (the run r15 build and a trial folder,
  eight threads each), wrote byte-identical clock tree databases
  (8f49629a), at -61.7 ps setup and -3.6 ps hold.
- Every legalization after placement (clock tree, global route, ECO) may
  move a cell up to 100 um across and 60 um up or down
  (``DPL_MAX_DISPLACEMENT_UM``). The search takes the nearest legal
  site, so a cell that the default window places lands where it did.

The same commit carries the ECO changes that follow from run r13 (port
registers on clock buffers of their own, buffers on nets still over the
slew bound); run r15 is the clean-checkout run of that commit.
