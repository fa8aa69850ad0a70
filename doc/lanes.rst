Decode lanes, group scheduler and merge
=======================================

Four decode lanes (``decode_lane``, ``u_lane_0`` to ``u_lane_3``) turn the
block body into Huffman symbols, 50-symbol group by group. The group
scheduler (``group_scheduler``, ``u_scheduler``) hands the groups to the
lanes in turn with a start position, exact for group 0 and guessed for
the others, and passes each group's true end to the lane of the next
group. The symbol merge (``symbol_merge``, ``u_merge``) reads the
confirmed symbols of each group in group order and sends them to the run
counter, ``RANKS_PER_CYCLE`` symbols a beat. All three units run on
``clk`` with the synchronous core reset ``rst``, and ``block_stop`` from
the merge clears the scheduler and every lane in the same edge as a reset
does.

This section gives the behaviour that you need to verify the units and
to read their traces. Cycle ``c`` is the clock period that ends with edge
``c``. Bit positions count from the first bit of the block body, as in the
specification (Front-end buses). Inside a lane they are 22 bits wide
(a 16-bit word index and a 6-bit offset), and the result buffer keeps the
low 13 bits, the window address.

Lane pipeline
-------------

A lane decodes in trips. A trip has a peek stage and a decode stage, and
its entry then retires in the cycle after the decode stage, in parallel
with the peek stage of the next trip.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at the end
   * - peek
     - The bit pointer selects 20 bits from the bit buffer. The first 8,
       with the group's table, address both table banks through the
       macros' address registers.
     - the 20 bits, the bits left in the body, the symbols left before
       the group or speculation limit
   * - decode
     - The table word arrives and the page of the group's table is
       selected. The code lengths of a short entry move the bit pointer.
       The 20 bits are compared with the table's twelve limits.
     - the bit pointer, the entry (entry register), the long-code length
   * - retire
     - The entry's symbols are checked against the alphabet and the end
       of the body, written into the result buffer (or the replay store)
       and counted. Stops, the group end and the confirmation compare
       follow from them.
     - symbol counts, stop and group state, recorded ends

The peek-to-peek loop is exactly 2 cycles: the decode stage feeds the bit
pointer straight back to the next peek stage, and the symbol checks,
which do not change the pointer of a trip that goes on, sit in the retire
stage. A trip that the retiring entry stops (an error, end-of-block, the
50th symbol, the speculation limit or the replay store's last place) is
cancelled in its decode stage, so the lane never acts on bits beyond a
stop. A confirmation or rejoin, the start of a scan, a miss, and a stop
or a full store during a replay cancel the trip in flight in the same
way. Each of these events also drops a long-code trip that the lane has
announced (``long_next``).

A lane issues no peek while one of these conditions holds.

.. list-table::
   :header-rows: 1

   * - stall
     - signal
     - cause
   * - bit buffer
     - ``stall_bits``
     - The word at the bit pointer, or the next one when the offset is
       above 44, is not in the bit buffer. A long-code trip needs no new
       word.
   * - result space
     - ``stall_space``
     - The result buffer has no free word for two more symbols.
   * - compare
     - ``stall_check``
     - The lane is not confirmed, holds its predecessor's end and owes a
       compare: an entry retires in this cycle, or no compare has run
       since the last entry retired. No compare is owed while a long-code
       trip is announced, because the code ends only with that trip.
   * - stopped or done
     - ``running`` low
     - The group is done, the lane stopped before confirmation, or it
       is scanning, waiting for the replay store, or reading a group end.

The assertion ``loop_two_cycles`` checks the loop against these causes
rather than against the stall signals. In the cycle after a trip's decode
stage, a running lane must issue its next peek unless the words at the
bit pointer are missing from the bit buffer (with no long-code trip
announced), the result buffer has no room, or a compare is owed.
``tests/loop_fault.sh`` builds two copies of ``rtl/`` whose loop takes a
third cycle after each decoded trip, one in the peek condition and one in
the compare stall, and passes only when the assertion stops the
``latency`` run on both and ``rtl/`` itself passes that run.

Bit buffer
~~~~~~~~~~

The bit buffer holds three window words from the word of the bit pointer
on. When the pointer crosses into the next word, the peek stage takes its
bits from the second and third words for one cycle, and the buffer shifts
at the end of that cycle, so the shift is not on the decode stage's path.
An empty buffer word is filled from the first source that has it:

1. the window read issued in the previous cycle,
2. the bypass bus, in the cycle in which the input stage writes the word,
3. zeros, for a word past the body's last word once ``body_complete`` is
   high.

A lane reads its window buffer at most once a cycle, for the first empty
buffer word that has been written (``words_written`` above its index). A
new start position (a new group, a replay or a rejoin) empties the buffer.

``lane_oldest`` is the word of the lane's group start, or of its
predecessor's end while that end lies before the start. A lane whose group
is done keeps its group end word until it takes the next group, so the
word at which the following group may replay stays in the window. An idle
lane, and a lane whose oldest word has not been written yet, reports
``words_written`` and holds nothing back.

Table lookup
~~~~~~~~~~~~

A short-code trip reads bank A at index ``v``, the 8 peeked bits, and
selects field ``39t+38:39t`` for table ``t``. A long-code trip reads slot
``s`` at index ``s[9:2]``, from bank B for page 6 and from both banks for
page 7 (memory map), and selects field ``s[1:0]``. While the loader writes
or reads the tables, it owns the bank ports. It does so only while
``front_idle`` is high, when no lane holds a group.

Long codes
~~~~~~~~~~

The decode stage of an escape trip compares the 20 registered bits
``w`` with the group table's twelve limits, which the lane holds in flops,
loaded from the scheduler with the group, and registers the smallest
length ``L`` whose limit is above ``w``. The peek stage of the next trip
moves the bit pointer by ``L``, forms the slot
``((w >> (20 - L)) + offset_L) mod 2048`` and reads it, and that trip's
decode stage selects the symbol. A long code therefore costs exactly one
more trip. The comparison runs from registers while the table word is
read, and the pointer moves in a cycle that has no table word to wait
for, so neither adds to the loop. An escape with no length, or with no
room for its length in the body, is caught when its entry retires. That
stops the lane and drops the long-code trip, so a lane that is not
confirmed still compares its predecessor's end when it arrives.

Result words
------------

A lane packs its symbols two to a result word, in stream order, across
trips. A word that holds one symbol is written at once and written again
when the second symbol arrives, so no symbol waits for a second one.

.. list-table:: Result word (46 bits)
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - symbol 0
   * - 21:9
     - end of symbol 0, as a 13-bit window address
   * - 30:22
     - symbol 1
   * - 43:31
     - end of symbol 1
   * - 44
     - symbol 0 valid
   * - 45
     - symbol 1 valid

The 32 words form a ring of 64 symbol places. A lane holds at most two
groups in it: the group it decodes and one decoded group that the merge
has not finished. Every group starts in a new word. A trip is issued only
when the words of its two possible symbols hold nothing that the merge
still needs, counted from the word of the merge's read position, or of the
oldest group's first confirmed symbol.

An entry with two symbols that starts in the second half of a word writes
its second symbol into the next word a cycle later. A merge read of the
word that the lane may write in the same cycle is never sent to the
macro: the lane takes the write data instead and presents it as the read
data in the next cycle. The lane decides this from its write address
alone, before the entry's checks, which is safe because the merge reads
only symbols already written, and a rewritten word keeps them.

End-of-block and errors are not written. The lane keeps them with the
group, as the group's end.

Group scheduling
----------------

The scheduler hands group ``g`` to lane ``g mod 4`` when the lane is ready
(idle, or its group done with its end passed on and no older group
waiting), the group's selector is held, no group end arrives in this
cycle, and neither a group end nor a hand-out happened in the two
previous cycles. It takes one selector at a time from the loader's
queue. With each group the lane receives its start, its table number and
the table's twelve limits and offsets, which the scheduler keeps for all
six tables as the ``LIMIT`` beats arrive.

The start of group ``g`` is exact, and the lane starts confirmed, when the
true start of ``g`` is already known (group 0, and a group handed out
after its predecessor ended). Otherwise the start is guessed:

``S_k + max(0, M(t_k) + ... + M(t_{g-1}) - MARGIN + 64 * late_guess)``

where ``S_k`` is the latest known true start (group ``k``), ``t_j`` the
table of group ``j``, ``M(t)`` the running mean length of table ``t`` in
whole bits, and ``g - k`` is 1 to 3, so the sum (the stride) has one to
three terms. The offset is clamped at 0 before ``S_k`` is added, modulo
2^22, so the guess is never before ``S_k`` and no compare with ``S_k``
is needed, also where bit positions wrap within a long body. ``MARGIN``
and ``late_guess`` are sampled a cycle before the group is handed out.

The scheduler keeps the table of each lane's group, written at hand-out,
so the tables of groups ``k`` to ``g - 1`` are those of lanes ``k mod 4``
to ``(g - 1) mod 4``. It keeps one mean per table in 14 bits, 10 whole
bits and 4 fraction bits. Every mean is set to 192 bits at
``body_start``. When group ``k`` ends, its length ``L`` is the difference
of its end and its start modulo 2^22, which fits in 10 bits because a
group is 50 codes of at most 20 bits, and the mean of its table becomes
``M + ((16 L - M) >>> 3)`` in the fixed-point form, an arithmetic shift
of the signed difference. The table of the ended group is read from lane
``k mod 4`` before that lane can take group ``k + 4``, because no group is
handed out in the cycle of a group end.

The guess takes two registered steps. Every cycle the means of the
groups in between are summed into the 12-bit ``stride`` register, and
``guess`` takes the stride less ``MARGIN``, clamped, plus ``S_k``. After a
group end or a hand-out the stride is current a cycle later and the
guess two cycles later, so the two quiet cycles before each hand-out
keep it current. Assertions in the
scheduler check that an ended group is at most 1,000 bits long and that
each guess lies between ``S_k`` and ``S_k`` plus the stride and 64.

.. list-table:: Guess registers
   :header-rows: 1

   * - register
     - bits
     - reset
   * - ``table_mean[0:5]``
     - 6 x 14
     - 192 bits at ``body_start``
   * - ``lane_table[0:3]``
     - 4 x 3
     - written at hand-out
   * - ``stride``
     - 12
     - none, written every cycle
   * - ``guess``
     - 22
     - none, written every cycle

When a group ends with its 50th symbol, its lane pulses ``end_valid`` with
the true end ``E``. The scheduler records ``E`` as the start of the next
group and, in the same cycle, passes it to that group's lane if the group
has been handed out. Group ends arrive in group order, one at a time.

When the loader's selector queue is empty and ``selectors_done`` is high,
the scheduler reports the number of the first group without a selector to
the merge. The queue running empty before that is a stall, never an error.

``front_idle`` is high from reset and from ``block_stop`` until the
loader's ``body_start``, that is, while no lane holds a group.

Speculation and confirmation
----------------------------

A lane that starts at a guess decodes up to 64 symbols and records, besides
the result words, the ends of its first 24 symbols in flops. When its
predecessor's end ``E`` arrives, the lane compares it after each retired
entry until the outcome is decided. The peek of the cycle in which an
entry retires is held (``stall_check``), and the compare runs in the next
cycle, beside the next peek, so a lane that holds ``E`` ahead of its bit
pointer takes a cycle more for each entry. The outcomes are tried in this
order:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``E`` before the start
     - replay
   * - ``E`` equals the start, one of the first 24 recorded ends, or the
       end of one of the symbols just retired
     - confirmed after that symbol
   * - ``E`` behind the bit pointer and beyond the 24th recorded end
     - scan of the result buffer from the 25th symbol: confirmed at a
       matching end, replay when an end passes ``E``
   * - ``E`` behind the bit pointer otherwise
     - replay
   * - ``E`` ahead of the bit pointer and the lane stopped
     - replay
   * - ``E`` ahead of the bit pointer
     - the lane decodes on and compares again after the next entry

Once confirmed, only the first 50 symbols from the confirmation point
count. When 50 or more are already decoded, the lane reads the end of the
50th from its result buffer and ends the group there. The symbols after it
belong to the next group, which decodes that stretch with its own table.
When fewer are decoded and the lane had stopped at an error or
end-of-block, that stop is the group's end. Otherwise the lane decodes on.

A replay decodes from ``E`` into the lane's replay store, a flop store of
16 symbols, and compares the end of each replayed symbol with the start and
the first 24 recorded ends, in the cycle after the symbol retires and
while the next trip is decoded. At the first match the group becomes the
replayed symbols followed by the recorded symbols after the match, and the
lane goes on decoding from where its recorded symbols ended. When the
store fills without a match, the recorded symbols are dropped and the lane
decodes the rest of the group into the result buffer after the 16 stored
symbols, which is the same symbol stream as a full decode from ``E``. An
error or end-of-block during the replay ends the group after the stored
symbols. Each replay pulses ``replay_event`` once.

An entry whose first symbol takes the store's 16th place does not take
its second symbol, as for the lane's last speculative symbol, and the
trip behind it is cancelled. The compare then decides on the first
symbol's end. Without a match the lane decodes on from that end into the
result buffer, so the second symbol is decoded again by the next trip. A
match continues from where the recorded symbols ended, as at any rejoin.
An assertion in the lane checks that no replayed entry retires into a
full store or past its last place, and one in the merge that it reads
replayed symbols only from places that the lane has filled.

A lane starts a replay only when its older group, if any, has no symbols
in the replay store, because the lane has one store. A lane that waits for
result space while it holds ``E`` waits, and does not replay: the space is
freed by the merge, which never waits for this lane's current group.

Errors
~~~~~~

The retire stage checks each entry in this order, and the first that
applies stops the lane:

1. The peek started at or after the end of the body's last word
   (``no_end``).
2. The entry has valid 0, or a long code is above every limit
   (``invalid_code``).
3. The code needs a bit after the body's last word (``no_end``).
4. The symbol is the alphabet size or above (``bad_symbol``).
5. The symbol is end-of-block, which ends the group.

For the second symbol of a pair the same checks apply after the first
symbol has been taken. The second symbol is not taken when it does not
fit in the body, or when the first is the group's 50th symbol, the lane's
last speculative symbol or the replay store's last symbol. The next trip
decodes those bits again. A
stop before confirmation only halts the lane, and becomes the group's end
only if the confirmed decode reaches it.

Merge
-----

The merge keeps a read position per block: the group number, its lane,
and a symbol index into that lane's ring. It starts a group at the lane's
first confirmed symbol, which the lane presents, with the group's symbol
count, end and end kind, in registers that the merge reads a cycle late.
A group with replayed symbols is read from the lane's replay store first.
The replayed symbols that no later match can drop are offered while the
replay still runs, and the recorded symbols only once the lane is
confirmed.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - Choose the next beat: up to R symbols from the replay store, or the
       rest of the current result word, at most R symbols. With the last
       word of a group, also take the first symbols of the following
       group from its lane, so that group boundaries cost no extra cycle.
   * - request
     - The lanes' result buffers sample the read addresses.
   * - data
     - The words arrive and the symbols are selected.
   * - arrival
     - The selected symbols, registered, are added to the symbol queue.

The symbol queue holds 12 symbols and sends beats of up to R symbols, so
a word with one symbol leaves no gap when more symbols follow. A beat is
issued only when the queue and the stages leave room for it. When the
queue and the stages are empty and the lane writes the wanted word in
this cycle, the merge takes the symbols from the write data straight into
the queue. That path carries the block's first symbol.

The block ends with the ``merge_end`` beat:

* at the group whose end is end-of-block (``merge_error`` 0) or an error
  (its ``STATUS`` bit), after the group's last symbol,
* with ``no_selector`` when the next group has no selector,
* with ``merge_error`` 0 at once on ``abort_request``, whose error the run
  counter reports.

In the cycle after the end beat is issued, the merge pulses
``block_stop``. The error travels on with the end beat as ``merge_error``,
and the run counter reports it to ``STATUS``, as the Back end document
(Block size) describes. The merge then waits for the next ``body_start``.

Signals between the units
-------------------------

The front-end buses and the merge outputs are those of the specification
(Unit boundaries, Front-end buses). The signals below connect the
scheduler, the lanes and the merge only. The lane signals are per lane,
lane ``i`` in bits ``w*i+w-1:w*i`` of the top-level bus.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``assign_group``
     - scheduler to lane
     - one-cycle pulse: take the next group
   * - ``assign_start[21:0]``, ``assign_confirmed``, ``assign_table[2:0]``,
       ``assign_limits[383:0]``
     - scheduler to every lane
     - the group's start, whether it is exact, its table and the table's
       limits and offsets (length ``9+k`` in bits ``32k+31:32k``, limit
       above offset)
   * - ``group_ready``
     - lane to scheduler
     - the lane can take a group
   * - ``end_valid``, ``end_position[21:0]``
     - lane to scheduler
     - one-cycle pulse: the group ended with its 50th symbol at this
       position
   * - ``true_start_valid``, ``true_start[21:0]``
     - scheduler to lane
     - one-cycle pulse: the true start of the lane's group
   * - ``selectors_exhausted``, ``group_limit[14:0]``
     - scheduler to merge
     - no selector exists for group ``group_limit`` and later
   * - ``head_valid``, ``head_confirmed``, ``head_first[6:0]``,
       ``head_done``, ``head_end[6:0]``, ``head_eob``, ``head_error[4:0]``,
       ``head_prefix[4:0]``, ``head_streaming``, ``result_written[6:0]``
     - lane to merge, registered
     - the lane's oldest group: its first confirmed symbol, its end once
       known, its end kind, its replayed symbols, and the symbols that may
       be read so far
   * - ``store_symbols[143:0]``
     - lane to merge
     - the replay store, symbol ``k`` in bits ``9k+8:9k``
   * - ``result_write``, ``result_address[4:0]``, result word
     - lane to merge
     - the result word written in this cycle, for the first-symbol bypass
   * - ``merge_read``, ``merge_address[4:0]``
     - merge to lane, registered
     - read this result word; the word arrives a cycle later
   * - ``merge_here``, ``merge_word[5:0]``
     - merge to lane
     - the merge reads this lane's oldest group, from this word on
   * - ``merge_pop``
     - merge to lane, registered
     - the lane's oldest group has been read

First-byte latency
------------------

Each row is the edge at the end of the cycle, counted from the edge that
accepts the block's first word, with no backpressure.

.. list-table::
   :header-rows: 1

   * - edge
     - first code of 1 to 8 bits
     - first code of 9 to 20 bits
   * - 0
     - first word in the input register
     - first word in the input register
   * - 1
     - word bypassed into the bit buffer
     - word bypassed into the bit buffer
   * - 2
     - table address sampled
     - table address sampled
   * - 3
     - entry register
     - escape decoded, length found, pointer moved
   * - 4
     - symbol written and in the merge queue
     - slot address sampled
   * - 5
     - run counter
     - entry register
   * - 6
     - list lookahead
     - symbol written and in the merge queue
   * - 7 to 10
     - list, packer, output register, first beat taken at 10
     - run counter, list lookahead, list, packer
   * - 11, 12
     -
     - output register, first beat taken at 12

The measured figure, from the accepting edge to the edge that takes the
first output byte, is 10 cycles for every first code of 1 to 8 bits and
12 for every long first code, against the bound of 16. A block that starts
with a run gives the same figures for its first code.

Throughput
----------

On the sustained workload, counted from the first table beat to the last
output beat, the RTL of commit db03dff moves 1.8867 symbols a cycle with
``RANKS_PER_CYCLE`` at 2, against a target of 1.8, and 0.9896 with
``RANKS_PER_CYCLE`` at 1, against a target of 0.9.

At 2 the block loses 5.7% of the merge's slots. Replays take 2.2%,
output backpressure from long runs 1.7%, and the lanes, half-filled
result words and block starts about 0.6% each. The guesses have a
deviation of 26.5 bits, 32.6% of the groups replay, and 4.4% are
decoded again in full. The RTL frozen at commit 1b791a1, which guessed
from the mean of the last four groups, had a replay store of 8 symbols
and a packer queue of 2 entries, measured 1.7055 and lost 14.7%. The
causes, the cycle model's prediction of 1.888 (1.903 before its gap to
the RTL was traced) and the options that were weighed are in the
budgets (Throughput). At 1, the merge and the back end
take one symbol a cycle, and the lanes keep well ahead.
