Input stage and table loader
============================

Two units feed the decode lanes. The input stage (``stream_input``,
``u_input``) takes the compressed body words from the ``cmp_*`` port and
writes each word into the window buffer of every lane. The table loader
(``table_loader``, ``u_loader``) takes the header unit's beats from the
``tbl_*`` port. It writes the code tables into every lane, broadcasts the
limits of the long codes, queues the group selectors for the scheduler, and
holds the parameters and list start of the next block until the back end
can take them. Both units run on ``clk``, use the synchronous core reset
``rst``, and drive their ready outputs from flops.

This section describes the units cycle by cycle, as you need it to verify
them. Cycle ``c`` is the clock period that ends with edge ``c``. A signal
"in cycle ``c``" is the value that the flops sample at edge ``c``.

Input stage
-----------

Accepting a body
~~~~~~~~~~~~~~~~

The input stage accepts a block body only after the loader's
``body_start`` pulse. The sequence for the first word of a block is:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``S``
     - ``body_start`` is high. ``words_written``, ``body_complete`` and the
       room check are cleared at edge ``S``.
   * - ``S+1``
     - ``cmp_ready`` is high. With ``cmp_valid`` high, word 0 is accepted
       at edge ``S+1`` into the input register.
   * - ``S+2``
     - ``window_write`` and ``bypass_valid`` are high with word 0,
       ``window_address`` = 0 and ``bypass_index`` = 0. The lanes take the
       word from the bypass at edge ``S+2``, and every window buffer
       writes it at the same edge.
   * - ``S+3``
     - ``words_written`` = 1. A lane may now read word 0 from its window.

Edge ``S+1`` is edge 0 of the first-byte latency count and edge ``S+2`` is
edge 1. Within a body the input stage accepts one word a cycle. Body word
``n`` is written at window address ``n mod 128`` in the cycle after it was
accepted, and ``bypass_index`` then equals ``words_written``, which is
``n``. ``words_written`` counts modulo 65536.

When the word with ``cmp_last`` is written, ``body_complete`` rises and
``last_index`` holds that word's index. Both stay until the next
``body_start``. ``cmp_ready`` is low in the cycle after ``cmp_last`` is
accepted, and it stays low until the cycle after the next ``body_start``.

Window room
~~~~~~~~~~~

Each lane drives ``lane_oldest``, the lowest word index it may still read.
The input stage keeps ``words_written - lane_oldest`` at most 128 for every
lane at every window write, so a write never replaces a word that a lane
still needs. ``cmp_ready`` is a flop and ``lane_oldest`` is registered
before use, so the check runs on values that are two cycles old, during
which up to three more words can be accepted. A lane therefore permits
another word while ``words_written - lane_oldest`` is at most 124 (modulo
65536). When every lane stops, the window fills to exactly 128 words.

A difference of 32768 or more means that the lane's oldest word lies ahead
of the input, and that lane sets no limit. This covers a lane whose guessed
start lies beyond the words written so far. The lanes must observe these
rules:

* ``lane_oldest`` never moves back to a word that no other lane still
  holds.
* A lane that holds no group drives ``words_written`` (or any index at or
  above it). A lane that keeps an old index while it is idle stops the
  input once the body is 124 words past it.

For the first 120 words of a block the room check is skipped, because no
write can then pass a lane. This also covers the two cycles after
``body_start`` in which the registered values still belong to the previous
block.

Block end and dropped words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``block_stop`` pulse ends the block early. From the next cycle on, the
input stage accepts every word up to and including the one with
``cmp_last`` and drops it: no window write and no bypass. A word accepted
at the edge that ends the ``block_stop`` cycle is still written, and the
lanes ignore it. If the word with ``cmp_last`` is accepted in the
``block_stop`` cycle, nothing is dropped.

A ``body_start`` that arrives while the input stage still drops words is
held. ``words_written`` and ``body_complete`` are cleared at once, and the
new body is accepted from the cycle after the dropped ``cmp_last``.

Table loader
------------

Beat path
~~~~~~~~~

Each accepted beat goes into a port register, and from there into a queue
of four beats. The loader handles the beat at the head of the queue, at
most one a cycle. ``tbl_ready`` in cycle ``c+1`` is high when the queue
count, the port register and the beat accepted in cycle ``c`` add up to at
most three, so a full-rate stream that the loader handles at one beat a
cycle never sees ``tbl_ready`` fall. A beat that must wait stops the
queue, and ``tbl_ready`` falls once four beats are held. A beat reaches the
head two cycles after it was accepted.

The loader follows two blocks. The stream block is the block whose beats
arrive, that is, the one whose ``PARAMS`` beat came last. The decoding
block is the one between its ``body_start`` and its ``block_stop``. The
table below gives, for each kind of beat, when the loader handles it and
what it does.

.. list-table::
   :header-rows: 1

   * - beat
     - handled when
     - effect
   * - ``PARAMS``
     - the holding register is free (the previous stream block has been
       activated) and the previous stream block has had its
       ``body_start``
     - starts a new stream block and loads the holding register
   * - ``LIST``
     - at once
     - writes list positions ``8k`` to ``8k+7`` of the holding register
       for the ``k``-th ``LIST`` beat of the block
   * - ``LIMIT``
     - ``front_idle`` is high and no block decodes
     - one ``limit_write`` pulse to every lane
   * - ``ENTRY``
     - ``front_idle`` is high and no block decodes, and the row rules
       below allow it
     - collected into the row of its index
   * - ``SELECT``
     - the collected row has been written back, the selector queue has a
       free beat slot, and no other block decodes
     - queued for the scheduler
   * - reserved kinds
     - at once
     - dropped with ``protocol_event``

Table writes
~~~~~~~~~~~~

The loader keeps one row, the eight entries of one index, in a buffer.
Every row that the loader starts is read once from lane 0 and merged under
the entries that arrive, so entries that the stream does not send keep
their stored value. Any order of ``ENTRY`` beats gives the same tables as
the model, and a later entry for the same page and index replaces an
earlier one.

An ``ENTRY`` beat whose index equals that of the previous ``ENTRY`` beat
goes into the buffer in one cycle, in any page order. An ``ENTRY`` beat
with another index starts a new row, which is sequenced as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``R``
     - the beat is handled. The old row is copied for the write, and the
       new entry goes into the buffer.
   * - ``R+1``
     - ``table_read`` with ``table_index`` set to the new row. Lane 0 reads
       both banks.
   * - ``R+2``
     - ``table_write`` with ``table_index`` set to the old row, and
       ``table_write_a`` and ``table_write_b`` for the banks that hold a
       collected page. Every lane writes the old row. The loader samples
       ``table_read_a`` and ``table_read_b`` (lane 0's read data from
       ``R+1``) at edge ``R+2`` and merges them into the pages that have
       not arrived.

The next new row can be handled from cycle ``R+3`` on, and an entry of the
current row can be handled in any cycle. A row of three or
more entries therefore loads at one entry a cycle, and a table load of the
model's order (pages 0 to ``T-1``, then 6 and 7, index by index) takes one
cycle per entry plus about ten cycles. A row of one entry costs three
cycles, and a row of two entries costs three cycles for the pair. The
first ``SELECT`` beat of a block writes back the last row in the same way,
without a read, and ``body_start`` waits until that write is done.

``table_write_a`` and ``table_write_b`` are high only together with
``table_write``. Bank A is written when the row holds a page from 0 to 5
or page 7, and bank B when it holds page 6 or 7. A lane connects its banks
as follows:

.. list-table::
   :header-rows: 1

   * - bank pin
     - bank A
     - bank B
   * - ``enable``
     - ``table_write_a``, or ``table_read`` in lane 0, or the lane's own
       read
     - ``table_write_b``, or ``table_read`` in lane 0, or the lane's own
       read
   * - ``write``
     - ``table_write_a``
     - ``table_write_b``
   * - ``address``
     - ``table_index`` while ``table_write`` or ``table_read`` is high,
       else the lane's own address
     - the same
   * - ``write_data``
     - ``table_row_a``
     - ``table_row_b``

Lane 0 returns its banks' read data on ``table_read_a`` and
``table_read_b`` without a register. The loader reads and writes only
while ``front_idle`` is high and no block decodes, and a lane reads only
while it decodes, so a lane read never meets a loader access. The loader
never drives ``table_read`` and ``table_write`` in the same cycle, and
never reads a row in the cycle in which it is written. ``table_row_a``,
``table_row_b`` and ``table_index`` change while no write is pending, so
sample them only with ``table_write``.

Limits
~~~~~~

Each ``LIMIT`` beat becomes a ``limit_write`` pulse in the cycle after the
loader handles it, with ``limit_table``, ``limit_length``,
``limit_value`` and ``limit_offset`` taken from the payload fields of the
same names. The fields hold until the next ``LIMIT`` beat. Every lane
stores them in its limit flops.

Selectors
~~~~~~~~~

The selector queue holds two ``SELECT`` beats, 42 selectors. A beat enters
it with the number of its selectors that lie within the block's selector
count, so the last beat of a block brings only the remaining ones. The
selector at the head is on ``selector`` (selector ``i`` of a beat is
delivered before ``i+1``), and ``selector_valid`` is high while a block
decodes and the queue is not empty. One selector leaves in each cycle in
which ``selector_valid`` and ``selector_ready`` are both high.
``selector_valid`` can first be high in the ``body_start`` cycle.

``selectors_done`` rises in the cycle after the block's last selector has
left the queue and stays high until ``block_stop``. A ``SELECT`` beat
beyond the block's count is dropped with ``protocol_event``.

Block sequence
~~~~~~~~~~~~~~

A block's ``PARAMS`` and ``LIST`` beats fill the holding register while
the previous block still decodes. The holding register drives
``active_list`` and ``active_level`` directly. Once all 32 ``LIST`` beats
are in (or any later beat of the block has been handled) and no block is
in flight, the loader activates the block:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``D``
     - ``block_done`` of the previous block (no block is in flight after
       reset)
   * - ``D+2``
     - ``activate`` is high, with ``active_list`` and ``active_level`` of
       the new block. ``active_alphabet`` and ``active_tables`` change to
       the new block at edge ``D+1`` and hold until the next activation.
   * - ``D+3``
     - ``body_start`` at the earliest, once the block's rows are written
       and its first ``SELECT`` beat is in the queue
   * - ``D+4``
     - the first body word can be accepted

The holding register is free again from cycle ``D+2``. A block is in
flight from its activation to its ``block_done``, so ``active_list`` and
``active_level`` hold their values in the ``activate`` cycle.

When the block's first ``SELECT`` beat is the last condition to be met,
the longest wait comes from the rows ahead of it. ``tbl_ready`` lets at
most three beats wait ahead of a beat that it accepts. With the beat
accepted at edge ``Y``, three ``ENTRY`` beats of new rows ahead of it and
a row started in cycle ``Y-2``, the rows are handled in cycles ``Y+1``,
``Y+4`` and ``Y+7``. The
``SELECT`` beat writes the last row back in cycle ``Y+10`` and enters the
selector queue in ``Y+11``. The write is on the banks in ``Y+12``, so
``body_start`` is high in ``Y+14`` and the first word is accepted at edge
``Y+15``. When ``block_done`` is the last condition, the word is accepted
at edge ``D+4`` as above.

At a block boundary the requests arrive in this order. The merge pulses
``block_stop`` with the block's ``merge_end``. The loader clears the
selector queue and ``selectors_done`` at that edge, and the input stage
starts to drop words. The scheduler raises ``front_idle``, and from then on
the next block's ``LIMIT`` and ``ENTRY`` beats are written. The next
block's ``SELECT`` beats are queued after its last row has been written.
The back end sends ``block_done`` when the previous block's ``out_last``
beat is taken, which activates the next block, and ``body_start`` follows.

If ``block_stop`` comes before every ``SELECT`` beat of the block has
arrived, the remaining beats, counted from the block's selector count, are
accepted and dropped without ``protocol_event``. Only beats beyond the
count set it.

Port misuse
~~~~~~~~~~~

Beats that break the order of the table port are dropped with a
``protocol_event`` pulse, so that they can never hang the port:

* a reserved kind (5 to 7),
* a ``SELECT`` beat beyond the block's selector count,
* a ``LIST`` beat beyond the 32nd of its block, or one that follows a
  ``LIMIT``, ``ENTRY`` or ``SELECT`` beat of its block or the block's
  activation,
* a ``LIMIT`` or ``ENTRY`` beat that arrives after its block's
  ``body_start``.

``protocol_event`` is high for one cycle for each dropped beat, in the
cycle after the loader handles it.

Reset
-----

``rst`` clears the control state of both units: no body is open, no block
is held or in flight, the queues are empty, and ``tbl_ready`` and
``cmp_ready`` are low in the first cycle after reset. ``tbl_ready`` rises
in the second cycle after reset ends. ``cmp_ready`` stays low until the
first ``body_start``. A row collected when reset arrives is not written,
and the table macros keep their contents, so after a reset the header unit
must send every entry that the next block reads. The data registers (the
holding register, the row buffer and the input register) are not reset.

Memory wrappers
---------------

Every lane has four memories behind wrappers, each with its macro as
``u_macro``. The simulation models in ``rtl/macros`` have the pins of the
macros' LEF views.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - pins of the wrapper
   * - ``table_bank_a``
     - ``fakeram7_256x256``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``,
       ``write_data[255:0]``, ``read_data[255:0]``
   * - ``table_bank_b``
     - ``fakeram_256x64``
     - the same with 64-bit data
   * - ``window_buffer``
     - ``fakeregfile_128x64``
     - ``clk``, ``write``, ``write_address[6:0]``, ``write_data[63:0]``,
       ``read``, ``read_address[6:0]``, ``read_data[63:0]``
   * - ``result_buffer``
     - ``fakeregfile_32x46``
     - the same with 5-bit addresses and 46-bit data

The table banks are single-port. A cycle with ``enable`` high and
``write`` low reads the addressed word, which appears on ``read_data``
after the edge. A cycle with both high replaces the whole word. The
register files have a separate read and write port on the same clock, with
every write mask bit tied high. In the models, ``read_data`` is unknown
after a cycle without a read, after a write cycle of a table bank, and
after a register file read of the address being written in the same cycle,
so take read data only in the cycle after the read.

Verification
------------

The testbench judges the rate once, as the workload's symbols per cycle
against the target of 1.8, where the RTL of commit db03dff measures
1.8867. A change that only slows the scheduler's guesses or the packer
keeps the output exact, so every bench run still passes. The rate check
closes that gap at ``RANKS_PER_CYCLE`` = 2. ``make rate-check`` builds
the testbench with Verilator in ``build/rate/`` and runs the six runs in
which the block, not the testbench, sets the pace: the workload, both
``codes`` runs, ``speculation`` and both ``late_guess`` runs, none of
which has output backpressure, input gaps, resets or error blocks. For
each run it reads the cycle in which the last block ends and fails when
that cycle is more than 0.3% later than its figure in
``tests/rate_floors.txt``. ``make rate-floors`` regenerates the file from
``rtl/``, and its figures are those of the RTL of commit db03dff. The
simulation is deterministic, so that RTL meets every figure exactly. The
check takes 32 seconds on two threads, and CI runs it beside synthesis.

``tests/rate_faults.sh`` applies two faults to copies of ``rtl/`` in
``build/rate_faults/`` and runs the check on each. In the first, every
lane hand-out of the group scheduler also writes bit 1 of lane 2's table
number, so the scheduler sums and updates the mean group length of the
wrong code table for that lane's groups, and more start guesses miss. In the second, the packer never spends a second entry in
a beat. Every bench run passes with either fault, and the rate check
fails on both. The other run (``codes``,
``random_codes,long_limits,long_end,long_unused``) ends within 0.02% of
its figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of commit db03dff
     - scheduler fault
     - packer fault
   * - ``workload``
     - 666,891 cycles (1.8867 symbols a cycle)
     - 674,919, +1.20% (1.8643), fails
     - 685,307, +2.76% (1.8360), fails
   * - ``late_guess``, ``random_text``
     - 7,655
     - 7,764, +1.42%, fails
     - 7,655
   * - ``speculation``, ``aligned_codes``
     - 9,556
     - 9,556
     - 9,829, +2.86%, fails
   * - ``codes``, ``long_body``
     - 1,654,320
     - 1,656,381, +0.12%
     - 1,654,320
   * - ``late_guess``, ``replay_store,replay_behind``
     - 15,279
     - 15,279
     - 15,518, +1.56%, fails

A fault that costs less than 0.3% in every one of the six runs passes the
check. The check is the project's own, so sign-off's mutant check still
counts both faults as survivors.
