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
end positions needs 66 bits against the macro's 46. R = 1 comes nearest
the planned 50,000 cells and is the block's setting, so its throughput
target is 0.9 symbols a cycle. The lanes, the loader's held list start
and the limit registers take most of the cells, and none of them depends
on R, which is why both counts are about twice the plan's estimate.

The budget below was derived for R = 2, the planned setting, and is kept
because it gives each bubble's cost per symbol slot. At R = 1 the merge,
the run counter and the list offer half the slots, so the lanes, replays
and long codes leave fewer of them empty, and the table loads and long
runs cost the same number of cycles.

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

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - bubble
     - derivation
     - budget
     - model
   * - table loads
     - The ``LIMIT`` and ``ENTRY`` beats of the next block, at most 72
       and 2,048, are written at one a cycle in row order while the lanes
       are idle. ``PARAMS``, ``LIST`` and ``SELECT`` beats overlap the
       decode. That is 2,120 cycles, or 4,240 slots a block.
     - 0.8%
     - 0.51%
   * - block start and end
     - The first symbol reaches the merge 6 cycles after the first word,
       and group 0 is decoded at about 0.85 symbols a cycle against the
       merge's 2, so the merge waits about 35 cycles once a block.
     - 0.1%
     - 0.00%
   * - half-filled result words
     - A result word holds two symbols. A group whose confirmed point
       falls on the second symbol of a word starts and ends with a half
       word, so it takes 26 reads instead of 25. If half of the groups
       are confirmed that way, a block loses 10,000 slots.
     - 2.0%
     - 0.92%
   * - merge waiting on a lane
     - The lanes offer about 3.4 symbols a cycle against the merge's 2
       and run ahead by up to three groups, because each result buffer
       holds one group. The merge waits only where a lane falls behind,
       for example while it decodes the margin ahead of its guessed
       start.
     - 0.5%
     - 0.39%
   * - merge waiting on a replay
     - A replay that meets a recorded end within its 8-symbol replay
       store costs a few cycles. One that decodes the group again in
       full, at about 1.7 symbols a loop trip, takes about 59 cycles for
       50 symbols. The merge reads a group in 25, so it can wait up to
       34 cycles (68 slots). The budget allows 245 full replays a block,
       2.5% of its groups.
     - 3.0%
     - 19.99%
   * - merge waiting on a long code
     - A code of 9 to 20 bits costs one more loop trip. The lanes' spare
       capacity covers long codes up to 29% of the symbols, so the merge
       waits only where long codes cluster in the group it is reading.
     - 1.0%
     - 0.02%
   * - output backpressure from long runs
     - A run of L bytes is d = floor(log2(L + 1)) digits and reaches the
       packer in d / 2 cycles, but leaves it at 8 bytes a cycle. Runs of
       up to 16 bytes never stall it. Above that the stall approaches L / 8
       cycles, so the budget covers about 44,000 bytes a block in long
       runs, 5% of the block.
     - 2.0%
     - 2.41%
   * - reserve
     -
     - 0.6%
     -
   * - total
     - ``1 - 1.8 / 2``
     - 10.0%
     - 24.24%
   * - symbols a cycle
     - target ``0.9 R`` at R = 2
     - 1.8
     - 1.515

The model column is the prediction of the cycle model on the generated
workload (two blocks of about 900 kB and 629,000 symbols each):

.. code-block:: console

   python3 model/cycle_model.py tests/cases/workload

The model predicts 1.515 symbols a cycle, short of the target. Nearly all
of the shortfall is the merge waiting on replays. The model replays 37.4%
of groups in full, fifteen times the rate that the budget allows. Of the
9,419 full replays in the two blocks, 5,869 come from a speculative parse
that never ends a symbol at its predecessor's true end, and 3,494 from a
guessed start that lies after the true end.
The other bubbles are within their budget except output backpressure,
which is 0.4% over. The figures rest on the model, so they are estimates
until the workload run of the testbench (``+test=workload
+case=workload``) measures ``FIGURE symbols_per_cycle``.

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
