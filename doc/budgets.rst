Budgets
=======

The block has two performance targets. Its sustained throughput must
reach 0.9 R symbols a cycle at ``RANKS_PER_CYCLE`` = R, which is 1.8 at
the planned R = 2, or 1.44 G symbols/s at 800 MHz. Its first byte must
leave within 16 cycles of a block's first accepted word. This page shares
both out between the causes that use them, so that you can judge a
measured figure cause by cause.

Choice of ranks per cycle
-------------------------

The first synthesis of the whole design counted 106,130 cells at
``RANKS_PER_CYCLE`` = 1 and 111,864 at 2 (96,339 and 103,148 without
buffers and ties), in the trial synthesis run of the run records. R = 3
does not fit, because a result word of three symbols with their 13-bit
end positions needs 66 bits against the macro's 46. The lanes, the
loader's held list start and the limit registers take most of the cells,
and none of them depends on R, which is why both counts are about twice
the plan's estimate.

Version 1.1 set R = 1, which came nearest the planned 50,000 cells,
with a throughput target of 0.9 symbols a cycle. Version 2.0 moves the
block to R = 2 and its target to 1.8 symbols a cycle. At R = 2 version
1.1's RTL falls short of that target, so version 2.0 also changes the
guess, the replay store and the packer queue (Throughput). Mapped alone,
the changed scheduler, merge and packer take 4,392 more cells than
version 1.1's units, and each lane 476 more, 6,296 in all (The plan).
The whole of version 2.0's frozen RTL synthesizes to 97,547 cells
without the macros, against 84,638 for version 1.1 at R = 1, in the runs
of the run records that place version 2.0 and version 1.1 (r22 and r16).

The budget below is derived for R = 2. At R = 1 the merge, the run
counter and the list offer half the slots, so the lanes, replays and long
codes leave fewer of them empty, and the table loads and long runs cost
the same number of cycles.

Throughput
----------

The merge, the run counter and the move-to-front list each move at most
R symbols a cycle, so the block offers R symbol slots a cycle. A bubble's
share is the fraction of those slots that it leaves empty, and the shares
add up to ``1 - rate / R``. The target leaves 10% for every bubble
together.

The budget is derived for the planned workload, full-size blocks of
900 kB of text-like data, about 500,000 symbols each, in groups of 50
symbols. A block then holds 10,000 groups. At R = 2 its 500,000 symbols
take 250,000 cycles at the full rate and 277,800 cycles at the target,
which leaves 55,600 of the 555,600 slots empty.

The model column is the cycle model's prediction for the plan at R = 2:
the per-table guess and the 16-symbol replay store of the specification
(Lanes and speculation), and the packer queue of the next section. The
measured column is the RTL of commit db03dff, which builds the plan.
It comes from the merge probe (see below) on the workload run of the
testbench, whose ``FIGURE symbols_per_cycle`` reads 1.8867 (1,258,151
symbols in 666,842 cycles). The RTL frozen at commit 1b791a1, with the
``RANKS_PER_CYCLE`` default set to 2, read 1.7055, and its causes are
compared with the model further below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - bubble
     - derivation
     - budget
     - model
     - measured
   * - table loads
     - The ``LIMIT`` and ``ENTRY`` beats of the next block, at most 72
       and 2,048, are written at one a cycle in row order while the lanes
       are idle. ``PARAMS``, ``LIST`` and ``SELECT`` beats overlap the
       decode. That is 2,120 cycles, or 4,240 slots a block.
     - 0.8%
     - 0.64%
     - 0.10%
   * - block start and end
     - The first symbol reaches the merge 6 cycles after the first word,
       and group 0 is decoded at about 0.85 symbols a cycle against the
       merge's 2, so the merge waits about 35 cycles once a block.
     - 0.1%
     - 0.00%
     - 0.55%
   * - half-filled result words
     - A result word holds two symbols. A group whose confirmed point
       falls on the second symbol of a word starts and ends with a half
       word, so it takes 26 reads instead of 25. If half of the groups
       are confirmed that way, a block loses 10,000 slots.
     - 2.0%
     - 0.56%
     - 0.58%
   * - merge waiting on a lane
     - The lanes offer about 3.4 symbols a cycle against the merge's 2
       and run ahead by up to three groups, because each result buffer
       holds one group. The merge waits only where a lane falls behind,
       for example while it decodes the margin ahead of its guessed
       start.
     - 0.5%
     - 0.54%
     - 0.55%
   * - merge waiting on a replay
     - A replay that meets a recorded end within its replay store costs
       about 10 cycles. One that decodes the group again in full, at
       about 1.7 symbols a loop trip, takes about 64 cycles for 50
       symbols. The merge reads a group in 25, so it can wait up to 39
       cycles (78 slots). The budget allows 213 full replays a block,
       2.1% of its groups.
     - 3.0%
     - 2.24%
     - 2.21%
   * - merge waiting on a long code
     - A code of 9 to 20 bits costs one more loop trip. The lanes' spare
       capacity covers long codes up to 29% of the symbols, so the merge
       waits only where long codes cluster in the group it is reading.
     - 1.0%
     - 0.01%
     - 0.01%
   * - output backpressure from long runs
     - A run of L bytes is d = floor(log2(L + 1)) digits and reaches the
       packer in d / 2 cycles, but leaves it at 8 bytes a cycle. Runs of
       up to 16 bytes never stall it. Above that the stall approaches L / 8
       cycles, so the budget covers about 44,000 bytes a block in long
       runs, 5% of the block.
     - 2.0%
     - 1.62%
     - 1.68%
   * - reserve
     -
     - 0.6%
     -
     -
   * - total
     - ``1 - 1.8 / 2``
     - 10.0%
     - 5.61%
     - 5.66%
   * - symbols a cycle
     - target ``0.9 R`` at R = 2
     - 1.8
     - 1.888
     - 1.8867

The model column comes from this command, on the generated workload (two
blocks of about 900 kB and 629,000 symbols each):

.. code-block:: console

   python3 model/cycle_model.py tests/cases/workload

The measured column comes from the merge probe:

.. code-block:: console

   scripts/probe_bench.sh 2

The model places every cycle between two blocks under table loads, while
the probe charges those in which the loader writes no table to block
start and end, so compare the two rows together. The RTL measures 0.06%
below the model (666,842 cycles against 666,471), and every row agrees
within 0.06 points. The frozen RTL of version 1.1 at R = 2 measures
0.03% above the model, with every row within 0.3 points (see below).

Gap to the RTL
~~~~~~~~~~~~~~

Until the trace below, the model predicted 1.903, 0.9% above the RTL,
with 0.5 points fewer replay slots and 0.3 points fewer half-word slots.
The gap was traced group by group. The model's ``--trace FILE`` and the
probe's ``PROBE_ARGS=+probe_trace=FILE`` give each group's events, and
the model's ``--issue-trace FILE`` and the probe's ``+probe_issue=FILE``
give each cycle's merge group, symbols issued and cause, from which you
can sum the slots that each group costs. Where the two parted, the RTL was read, and
in every case the model did not follow it. The probe counts correctly.
The model now follows the RTL at these four points, each of them a
commit to the model.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - point where the model departed from the RTL
     - cycles added
     - symbols a cycle
   * - The merge's credit counts the symbol queue as it stands at the
       start of the cycle, with the beat that leaves in it, so the RTL
       issues the read of the next group's first word (which needs 8 or
       fewer symbols committed) less often. This was the half-word row.
     - 1,526
     - 1.899
   * - The scheduler learns a group end, its table mean and the known
       start at the end pulse. The model learned them when a lane found
       the end at a rejoin or a tail read, 10 or more cycles before the
       pulse, so its guesses were better than the RTL's.
     - 1,763
     - 1.894
   * - A new start position empties the bit buffer, so a lane peeks 3
       cycles after a hand-out or a rejoin, and 4 when the start lies past
       bit 44 of its word. A miss restarts 1 cycle after it is found, or 2
       when the lane peeked in the miss cycle. The model used 1 cycle after
       a hand-out and a fixed 5 after a miss.
     - 388
     - 1.893
   * - A full replay takes 2 more cycles after its store fills (the
       compare, then the first peek), and the pair whose first symbol
       takes the store's last place leaves its second to another trip. Its
       stored symbols reach the merge a cycle later than written ones, but
       at any place, and the next group's read does not take them before
       the store is full.
     - 1,730
     - 1.888

With the guess taken at the pulse, the model's guesses equal those of
the RTL of commit db03dff in all but 16 of the 25,162 guessed groups,
and its outcomes in 25,159 of 25,164. The time from a miss to a rejoin
or to a full store matches to the cycle in 95% of the replayed groups,
and from a full store to the group end in all of them. Counted from the
group's true start, a confirmation, however, falls a cycle earlier or
later than in the RTL in 42% of the confirmed groups (10,086 of 24,056),
so the phase of a lane's trips still differs at times, probably after a
stall. This and the 371 cycles that remain were not traced.

The model now also charges a read of one symbol from the replay store to
half-filled result words, as the probe does, also while the store still
fills. It charged such a read to the lane before, which moved 0.03
points between the two rows on the workload. As a check in another
regime, the ``long_body`` case, in which 80% of the groups are decoded
again in full, gives 1,654,458 cycles in the model and 1,654,271 in the
RTL of commit db03dff (0.5461 symbols a cycle, from
``scripts/probe_bench.sh 2 rtl "+test=workload +case=long_body"``), where
the model before the trace gave 1,616,574. Its rows agree within 0.4
points, at 51.1% against 50.7% for replays and 13.7% against 14.1% for
half-filled words.

The plan
~~~~~~~~

The plan changes three units. None of them touches the lane loop or the
list loop, and none adds a stage to the first-byte path. Commits fcffb0c,
001dbeb, 9ffcf2f, e3b8547 and 21c679d build it, with the fixes of the
design review.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - change
     - cost
   * - scheduler
     - The guess adds, for each group between the last known group and
       the new one, the running mean length of that group's table
       (specification, Lanes and speculation, and Decode lanes, group
       scheduler and merge, Group scheduling). The means are 14 bits, the
       sum 12, and the stride is registered a cycle before the guess, so a
       hand-out waits two quiet cycles after any hand-out or group end.
     - 108 flops (six 14-bit means, four 3-bit lane tables, the 12-bit
       stride) in place of 67; 341 more cells
   * - lanes and merge
     - The replay store holds 16 symbols instead of 8, so its counts,
       ``head_prefix`` and the merge's store position gain a bit, and
       ``store_symbols`` is 144 bits a lane. A pair whose first symbol
       takes the store's last place leaves its second to the next trip.
     - 476 more cells a lane; a 16-way store select in the merge, 492
       more cells
   * - packer
     - The entry queue holds 8 entries instead of 2, and ``list_ready``
       is low only while all 8 are full. A cycle still spends at most 8
       bytes. In a cycle in which the head entry is spent and does not
       carry ``list_end``, the next entry in the queue, if any, fills the
       byte lanes left in the beat, in the same way as the head's. The
       queue shifts, so that the head and the next entry sit in places 0
       and 1.
     - 3,559 more cells, most of them the 456 queue flops and their
       shift selects

The costs come from mapping each unit alone, with the kit's SS libraries,
the flow's ABC script for 1.25 ns and without clock gating, against the
frozen units (commit c4e1301) mapped the same way, so they are estimates.
The same mapping gives the longest register-to-register path without
wires below. Sign-off derates data paths by 5% for on-chip variation, so
a path must stay well below the 1,215 ps that the 35 ps setup
uncertainty leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - unit
     - frozen
     - trial
     - built
     - longest path, built
   * - scheduler
     - 812 ps
     - 1,103 ps
     - 757 ps
     - ``stride`` to ``guess``
   * - packer
     - 656 ps
     - 1,108 ps
     - 838 ps
     - ``entry_valid[0]`` through the fill and the shift to the entry in
       place 0
   * - merge
     - 770 ps
     - 738 ps
     - 743 ps
     - ``lane`` to ``merge_read``
   * - lane
     - 1,182 ps
     -
     - 1,165 ps
     - the result buffer's read data through the scan compare to
       ``group_end``

The trial column is a version of the three changes written only to
measure them. Its scheduler summed the means and added the known start
in one cycle, and its packer selected the head and next entries from an
8-entry ring in front of the fill. Both fallbacks of the design review
are built instead: the stride register, with a third quiet cycle, and
the shifting queue. The cycle model gives 1.888 with the third quiet
cycle (``--quiet-cycles 2``, the default) and 1.889 without it. The lane's
longest path is not changed by the plan. It starts at the result buffer
macro, whose Liberty gives 218 ps from clock to data, and the same path
of the frozen lane met setup in sign-off of run r16, whose worst path lies
elsewhere, so it is not split here.

The packer change works because the list moves one entry a cycle and
cannot run ahead of a stalled packer. With two slots, every cycle that
the packer spends on a run share of more than 8 bytes stops the list for
good. With 8 slots the list goes on while the packer expands the share,
and the packer then catches up two entries a cycle, because two short
entries seldom hold more than 8 bytes. A queue alone, or two entries a
cycle alone, gains almost nothing.

The RTL of commit db03dff passes every run of the testbench at R = 2
and at R = 1, with first-byte latencies of 10 and 12 cycles. Its workload
run reads ``FIGURE symbols_per_cycle`` 1.8867 at R = 2, against 1.8878
for the trial version, and 0.9896 at R = 1, where the frozen RTL read
0.982. With the scheduler and the 16-symbol store alone (commit 001dbeb)
the workload read 1.8328.

Model against the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To measure the RTL cause by cause, run:

.. code-block:: console

   scripts/probe_bench.sh 2

It copies the RTL with ``RANKS_PER_CYCLE`` set to 2, binds a probe into
``taree`` in a separate Verilator build of the testbench, and runs the
workload. Each cycle the probe charges the merge's unused issue slots to
one cause: no block in the merge (table loads or block start and end), a
full symbol queue (output backpressure), a read of fewer than 2 symbols
(half-filled result words, or a lane when the word's second symbol is not
written yet), and otherwise the state of the lane that the merge waits
for. A read that also takes the next group's first symbols issues 3 and
gives a slot back to the half-word row. The probe also follows each
guessed group to its outcome, and counts the stalls of each back-end
stage. A second argument names another RTL folder to measure.

The cycle model, run with the frozen RTL's settings (``--guess recent
--replay-depth 8 --packer-slots 2 --packer-entries 1 --quiet-cycles 1``),
gives the model column below, and the measured column is the frozen RTL.
The first two model columns are earlier versions of the model: the first
one, and the one before the trace of the gap (Gap to the RTL).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - cause
     - model, first
     - model, before the trace
     - model
     - measured
   * - table loads, block start and end
     - 0.62%
     - 0.59%
     - 0.58%
     - 0.58%
   * - half-filled result words
     - 1.80%
     - 1.27%
     - 1.64%
     - 1.65%
   * - merge waiting on a lane
     - 0.32%
     - 1.96%
     - 2.27%
     - 2.12%
   * - merge waiting on a replay
     - 3.68%
     - 4.81%
     - 6.14%
     - 5.99%
   * - merge waiting on a long code
     - 0.02%
     - 0.01%
     - 0.02%
     - 0.02%
   * - output backpressure from long runs
     - 2.89%
     - 4.22%
     - 4.08%
     - 4.36%
   * - symbols a cycle
     - 1.813
     - 1.743
     - 1.705
     - 1.7055

The first model left out costs that the RTL pays and that the later
versions model: the two edges that a group end takes to reach the next
lane's compare, and two more when the lane reads it from its result
buffer; the scheduler's quiet cycle between hand-outs, and a lane that
takes a group only after its end pulse and the merge's pop of its older
group; the cycle after each retired entry in which a lane that holds a
known end compares it before its next peek; the scan of the result
buffer for an end beyond the 24 recorded ones; the cycles between a miss
and the first replayed peek and the restart after a rejoin (the probe
measures 10.3 cycles from a miss to a rejoin for 3.1 replayed symbols);
the merge's view of written counts a cycle late, its three stages and
12-symbol queue, its read of a partly written word and its read of the
next group's first word; and a back end in which the run counter and the
list pass one entry a cycle into the packer's queue, whose ready is
registered, and the packer spends one entry a cycle. The first model
drained 8 bytes a cycle across entries, which hid most of the
backpressure.

The model leaves out the selector queue and window buffer space, and the
probe confirms on the frozen RTL that neither costs throughput on the
workload: the scheduler never waits for a selector, and a lane waits for
a body word that the input has not yet written in only 14 lane cycles,
although the input is held for window space in 88% of the cycles. The
RTL of commit db03dff gives 8 lane cycles and 87%.

The model before the trace was 2.2% above the frozen RTL, most of it in
the replay row (1.2 points) and the half-word row (0.4 points). The
points found by the trace on the built RTL (Gap to the RTL) close that
gap as well, and the model now gives 1.705 against the 1.7055 measured.
Both split the replay row by the phase of the group that the merge waits
for. The miss and the store phase take 1.94% in the RTL and 2.10% in the
model, and the live decode after a full store 3.94% in both. The frozen
RTL was not probed again, so its column comes from the earlier probe
run, whose trace gave 85 cycles from hand-out to the true start, 2.7
from the true start to a confirmation, 10.3 from a miss to a rejoin,
15.5 from a miss to a full store and 67 from a miss to the end of a
group decoded in full.

Speculation
~~~~~~~~~~~

The probe gives these figures for the frozen RTL at R = 2. Of 25,164
groups, 25,162 start at a guess. The guess minus the true start has a
mean of -33 bits (the ``MARGIN``) and a deviation of 42 bits, so 21,478
lanes start early, 3,524 late and 160 exactly. A group is 176 bits long
on average, 3.5 bits a symbol, so an early lane starts about 9 symbols
into its predecessor's group and decodes them with its own table. At a
miss it has recorded 51.5 symbols on average. Of the early lanes, 15,493
are confirmed at a recorded end, 1,361 of them by a scan of the result
buffer. The rest miss, because their parse falls into step with the true
parse only after the true end. Of the 9,509 replays (37.8% of the
groups), 6,345 meet the speculative parse in the store, after 3.1
replayed symbols on average, 10.3 cycles after the miss. The other 3,164
groups (12.6%) are decoded again in full, and the store fills 15.5 cycles
after the miss. In the model, half of those are late guesses that lie
beyond the 8-symbol store's reach, and half are early lanes that fall
into step only after 8 replayed symbols.

The deviation of the guess is the root cause. Group lengths have a
deviation of 37 bits over the workload, but of 16 bits within one table
of one block, so a guess from the running mean length of each table, over
the selectors of the groups in between, cuts the deviation of the guess
from 41 to 26 bits in the model. A deeper store then catches most of the
remaining late guesses.

The RTL of commit db03dff bears this out. Its guesses have a mean
of -33.7 bits and a deviation of 26.5, so 23,351 lanes start early,
1,703 late and 108 exactly. 16,951 groups are confirmed without a
replay, 677 of them by a scan of the result buffer. Of the 8,211 replays
(32.6% of the groups), 7,107 meet the speculative parse in the store,
after 3.8 replayed symbols on average, 11.4 cycles after the miss, and
1,104 groups (4.4%) are decoded again in full, where the model gives
8,210 and 1,104.

Options
~~~~~~~

The cycle model gives these figures for the options that were tried, each
a change to the frozen RTL at R = 2.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - option
     - model
     - full replays
     - output backpressure
   * - the frozen RTL
     - 1.705
     - 12.5%
     - 4.08%
   * - replay store of 16 symbols
     - 1.763
     - 7.8%
     - 4.42%
   * - 48 recorded ends instead of 24
     - 1.750
     - 10.1%
     - 4.33%
   * - guess from a running mean per table
     - 1.812
     - 7.6%
     - 4.58%
   * - packer queue of 8, one entry a cycle
     - 1.709
     - 12.5%
     - 3.63%
   * - packer queue of 2, two entries a cycle
     - 1.708
     - 12.5%
     - 3.82%
   * - packer queue of 8, two entries a cycle
     - 1.731
     - 12.5%
     - 1.35%
   * - packer queue of 16, two entries a cycle
     - 1.733
     - 12.5%
     - 1.02%
   * - per-table guess and a store of 16
     - 1.835
     - 4.4%
     - 4.74%
   * - per-table guess and the packer queue of 8
     - 1.856
     - 7.6%
     - 1.53%
   * - the plan: per-table guess, a store of 16 and the packer queue of 8
     - 1.888
     - 4.4%
     - 1.62%
   * - the plan with a store of 12
     - 1.877
     - 5.5%
     - 1.59%
   * - the plan with a packer queue of 4
     - 1.879
     - 4.4%
     - 2.18%
   * - the plan with a packer queue of 16
     - 1.894
     - 4.4%
     - 1.21%
   * - the plan with 48 recorded ends
     - 1.917
     - 2.3%
     - 1.68%
   * - the plan with ``MARGIN`` 24
     - 1.892
     - 4.4%
     - 1.60%
   * - the plan with ``MARGIN`` 16
     - 1.889
     - 4.7%
     - 1.59%

The plan keeps the reset value of ``MARGIN`` at 32. 48 recorded ends
would add another 0.029, at 312 flops and 48 more 13-bit comparators a
lane in the compare after each retired entry. The built RTL meets the
target without them, so the store keeps 24 recorded ends. The figures
come from the model as traced (Gap to the RTL). The rows above the plan
change the frozen RTL's settings (``--guess recent --replay-depth 8
--packer-slots 2 --packer-entries 1 --quiet-cycles 1``), and the plan
rows change the model's defaults, for example ``--replay-depth 12``.

First-byte latency
------------------

The bound is 16 cycles from the edge that accepts a block's first word to
the edge at which the sink takes the first output beat, without
backpressure or replay. Group 0 starts at bit 0, which is known, so the
first symbol never waits for a confirmation. The table counts the worst
first symbol, a rank whose code is 20 bits long.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - event
     - unit
   * - 0
     - first ``cmp_data`` word accepted into the input register
     - input stage
   * - 1
     - word bypassed into the bit buffer, and written into the window
       buffers
     - input stage, lane 0
   * - 2
     - table address sampled
     - lane 0
   * - 3
     - escape entry selected, long length and slot found
     - lane 0
   * - 4
     - long-code slot address sampled
     - lane 0
   * - 5
     - symbol selected and registered
     - lane 0
   * - 6
     - symbol bypassed into the merge register, and written into the
       result buffer
     - merge
   * - 7
     - run counter
     - run counter
   * - 8
     - list lookahead
     - move-to-front list
   * - 9
     - list lookup, first byte
     - move-to-front list
   * - 10
     - packer
     - packer
   * - 11
     - output register, ``out_valid`` high
     - packer
   * - 12
     - the sink takes the first beat
     - output port

A code of 1 to 8 bits skips edges 3 and 4, because its entry holds the
symbol itself.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - first symbol
     - cycles
     - margin
     - case
   * - rank, code of 1 to 8 bits
     - 10
     - 6
     - ``first_short``
   * - rank, code of 9 to 20 bits
     - 12
     - 4
     - ``first_long``
   * - run digit, code of 1 to 8 bits
     - 10
     - 6
     - ``first_run``
   * - run digit, code of 9 to 20 bits
     - 12
     - 4
     - ``first_run``

A run digit meets the same count as a rank. Its share is passed to the
packer as soon as the digit arrives, and the run byte is ``list[0]``,
which needs no lookup. Every block of a back-to-back stream also meets
it, because ``cmp_ready`` stays low until the block's tables and first
selectors are in and the previous block's last byte has left. The cases
in the table are measured by the run ``+test=latency
+case=first_short,first_long,first_run``, and back-to-back blocks by
``+test=boundary +case=back_to_back,long_run``. Each run reports its
worst block as ``FIGURE first_byte_cycles``.

Both bypasses are needed. Without the bypass from the input register to
the bit buffer and the one from the lane to the merge register, the worst
case is 16 cycles, with nothing to spare for wire. The 4 cycles of margin
are not assigned to any unit.
