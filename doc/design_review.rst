Design review
=============

Before design work started, the architecture was checked against its
requirements by working concrete cases through it. Each row below is a
fault that a failing case showed, with the fix as built and the run that
covers it. The first eight rows come from that review, and the last three
were found later in the architecture. Testbench runs are named by their
plusargs, and each run checks the output against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - failing case
     - severity
     - fix as built
     - covered by
   * - The first rank of a block is usually large, so its code is often
       9 to 20 bits long. With one limit compared per loop trip, the first
       byte of a block that starts with a 9-bit code left at cycle 18, and
       with a 12-bit code at cycle 24 or later, against the bound of 16.
     - high
     - The limits and slot offsets of all six tables are held in flops
       and compared at once, so a long code costs exactly one more loop
       trip. The input word is bypassed into the bit buffer and the first
       symbol into the merge, and a lone first symbol is never held for a
       second. The worst first byte leaves at cycle 12.
     - ``+test=latency +case=first_short,first_long,first_run``
   * - Block N+1's list start and parameters were loaded as soon as
       block N had left the lanes. Block N's last ranks, still in the
       merge, run counter or lookahead for thousands of cycles under
       output backpressure, were then looked up in block N+1's list.
     - high
     - ``PARAMS`` and ``LIST`` beats are held in the loader and take
       effect only after block N's ``out_last`` beat has been taken.
       ``LIMIT`` and ``ENTRY`` beats are written once the lanes are idle.
     - ``+test=boundary +case=back_to_back,long_run``, with ``out_ready`` held
       low for 3,000 cycles across each block boundary
   * - Back to back, block N+1's first word was accepted just after
       block N's ``cmp_last``, about 4,100 cycles before its tables were
       loaded, so its first byte missed the bound by thousands of cycles.
     - high
     - ``cmp_ready`` stays low after ``cmp_last``, and after reset, until
       the next block's tables and first ``SELECT`` beat have been
       accepted.
     - ``+test=boundary +case=back_to_back,long_run``, which measures the first
       byte of every block, and ``+test=reset +case=random_text`` on the first block
       after each reset
   * - After an invalid code in group 10 of a block with 18,002
       selectors, or after a legal early end-of-block, about 857
       ``SELECT`` beats were left on the table port ahead of the next
       block's entries, where they hung the port or were taken as
       entries. Body words after end-of-block were taken as the next
       block's body.
     - high
     - On end-of-block or an error the block drops the rest of the body
       up to ``cmp_last`` and the block's remaining ``SELECT`` beats,
       counted from its selector count. An extra ``SELECT`` beat is
       dropped and sets ``STATUS.protocol``. A missing selector is an
       error only when the confirmed decode needs it.
     - ``+test=errors +case=errors_decode,errors_stream,errors_run``,
       each error followed by a clean block
   * - With synchronous resets behind a two-stage synchronizer,
       ``cmp_ready`` and ``tbl_ready`` stayed high for a cycle after the
       internal reset was asserted, so a word was accepted and lost. The
       ring input had no ready, so a ring reset alone dropped frames from
       the neighbouring tile.
     - high
     - Each ready output is its flop ANDed with the inverse of the
       second stage of its domain's three-stage reset synchronizer, and
       the ready flop is cleared by the internal reset (the third stage),
       so ready falls no later than the internal reset. The ring has ``ring_in_ready`` and ``ring_out_ready``. A
       word or frame accepted before ready falls is lost, and a ring
       access that arrives while the core is in reset is answered with
       header bit 0 set.
     - ``+test=reset +case=random_text``, with each reset alone in mid-traffic,
       both together, at the minimum length, with an access in the first
       cycle after each reset ends
   * - A block that starts with four RUNA digits gave its first byte at
       cycle 18 (cycle 32 for a run of 20 digits) when a run was sent only
       after its last digit, and the bound had been relaxed for that case.
     - medium
     - The run counter passes each digit's share (2^k bytes of
       ``list[0]`` for RUNA, 2^(k+1) for RUNB) to the packer as the digit
       arrives, and keeps the total only for the block-size check. The
       bound of 16 holds for every block.
     - ``+test=latency +case=first_short,first_long,first_run``, on ``first_run``
   * - The throughput figure started at each block's first body word, so
       table loads (up to 4,096 cycles a block at two cycles an entry)
       fell outside it and overlapping blocks were counted twice. With
       the loads counted, 100 kB blocks reached only 1.59 symbols a cycle.
     - medium
     - Entries sent in row order are written at one a cycle, so a load
       takes about 2,048 cycles. The workload is made of full-size
       blocks, and the figure counts every cycle from the first table
       beat to the last output beat.
     - ``+test=workload +case=workload`` (``FIGURE symbols_per_cycle``,
       with the table-load cycles in ``FIGURE table_load_cycles``)
   * - The macro areas were taken from the Liberty area figures rather
       than the LEF outlines, which gave the table growth as +2.6%. By
       outline the table banks take 13,981 um2 against 13,548 um2 for
       four 2048x39 macros (+3.2%), and all 16 macros take 15,513 um2.
     - low
     - The areas are derived from the LEF outlines by a script, and the
       core estimate is about 43,000 um2.
     - ``make memory-map``, which writes the Memory map
   * - A block that ends in a long final run keeps the packer busy for up
       to 8,192 cycles (65,535 bytes at 8 a cycle). A next block whose
       body was accepted as soon as its tables were in waited behind it
       for its first byte, and could decode under the previous block's
       parameters.
     - high
     - ``cmp_ready`` stays low until the previous block's end-of-block
       has passed the move-to-front list and its last byte has left the
       packer.
     - ``+test=boundary +case=back_to_back,long_run``, on ``long_run``, whose first
       block ends in a run of 16 RUNA digits
   * - Gating each ready output with every stage of its reset
       synchronizer put the first stage, which samples the asynchronous
       reset pin and can be metastable, onto an output port.
     - medium
     - Ready is gated only by the second stage, and the ready flop is
       cleared by the third. The first stage feeds only the second.
     - the clock-domain crossing check of the reset synchronizers in
       sign-off, and ``+test=reset +case=random_text``
   * - End-of-block can be decoded after the block's last byte has left,
       for example as a 20-bit code after a single rank, and then no beat
       was left to carry ``out_last``.
     - medium
     - The output port ends such a block with an ``out_last`` beat of
       ``out_count = 0``.
     - ``+test=latency +case=first_short,first_long,first_run``, on blocks 2 and 3 of
       ``first_long`` (end-of-block as a 9-bit and a 20-bit code after
       one rank)

The rows below come from the review of the move to two ranks a cycle and
of the plan's three changes for it (the guess from a running mean per
table, the replay store of 16 symbols and the packer queue of 8), made
before their RTL was written. Their fixes are still to be built, so the
third column gives the fix to build. Two new runs cover them, with the
cases ``replay_store`` and ``long_body``. The move-to-front list and the
run counter at two ranks a cycle, the packer queue with ``list_end`` and
long runs, and the first-byte count were worked through as well and need
no change. The row on a lane that misses behind its own replayed group
was added once the RTL was built, from the replay store rules of the lane
protocol models, and its third column gives the fix as built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - failing case
     - severity
     - fix to build
     - covered by
   * - The budgets leave the trial scheduler's guess path (1,103 ps) and
       the trial packer's fill path (1,108 ps) less than 100 ps for
       wires. Sign-off derates data paths by 5% for on-chip variation,
       which adds 55 ps to each. Of the 1,215 ps that the 35 ps setup
       uncertainty leaves, only 57 ps and 52 ps then remain for the
       capture flop's setup time, clock skew and every wire on these
       paths.
     - medium
     - Build both fallbacks as the plan. The scheduler registers the
       stride a cycle before the guess and hands out no group in the
       cycle of a group end or the two cycles after it. The packer shifts
       its queue, so that the head and next entries sit in fixed slots.
       A trial path is derated by 5% before it is compared with 1,215 ps,
       and a path above 1,000 ps without wires is split before its RTL is
       written.
     - setup at SS with extracted parasitics and 5% OCV in sign-off, and
       ``signoff run --early`` in CI on the placed design
   * - A replay meets a two-symbol entry while 15 places of the store are
       filled, for example after one 6-bit code and then 4-bit codes. Its
       first symbol takes the store's last place, and the plan gives the
       second symbol no place. The store is full, and the result buffer
       takes symbols only once the store has filled without a match,
       which the compare decides a cycle later. When the first symbol's
       end equals the lane's start, recorded symbol 0 follows it in the
       group, so the second symbol must not stand. Written into the
       result buffer at once, it would replace the group's first word,
       which holds recorded symbols 0 and 1.
     - medium
     - The second symbol of an entry is not taken when the first takes
       the store's last place, as for the lane's last speculative symbol.
       The trip behind it is cancelled. Without a match the lane decodes
       again from the first symbol's end, into the result buffer, and a
       match continues from where the recorded symbols ended, as at any
       rejoin.
     - ``+test=late_guess +case=replay_store,replay_behind``, blocks 0
       and 1 of ``replay_store``. The run writes ``MARGIN`` 0, so group
       1's lane starts at bit 256, and each group 0 of the case is 32
       bits longer than below (190, 182, 192 and 132 bits).
   * - With the per-table means, the run ``+test=late_guess
       +case=random_text`` starts lanes late only by small amounts. Its
       four short blocks hold 4 to 25 groups over up to six tables, so
       most guesses come from means near the 192-bit reset value. The
       cycle model with the run's settings (``late_guess`` set,
       ``MARGIN`` 0) puts the guess 5 bits early on average and gives 20
       replays of a late guess in the 49 groups, only one of them decoded
       again in full, where the frozen guess and 8-symbol store give 36,
       29 of them in full. A rejoin at the store's last place, a pair
       split there and a late
       full replay are then left to chance and to the workload run.
     - medium
     - The guess stays as planned. The late-guess run gets a case whose
       guesses are late by known amounts, ``replay_store``, in which
       group 1 of each block is guessed from the reset means.
     - ``+test=late_guess +case=replay_store,replay_behind``. The cycle
       model starts all 36 guessed groups of ``replay_store`` late.
   * - The specification (Lanes and speculation) says that a lane whose
       replay store fills without a match, or whose result buffer filled
       before it reached ``E``, discards the group's symbols and decodes
       the group again in full from ``E``. The decode lanes page keeps the
       16 stored symbols and decodes only the rest, lets the merge pass on
       stored symbols while the replay runs, and has a lane that waits for
       result space go on waiting. A lane built to the specification would
       decode again the stored symbols that the merge has already passed
       on, and the group's first symbols would leave twice.
     - low
     - The specification states the rules of the decode lanes page.
       After a full store the 16 stored symbols stand and the lane
       decodes the rest of the group after them, and a lane that waits
       for result space while it holds ``E`` waits and does not replay.
     - ``+test=late_guess +case=replay_store,replay_behind``, blocks 1
       and 3 of ``replay_store``, and ``+test=workload +case=workload``
   * - A lane that replayed group g into its store takes group g + 4
       while the merge has not finished g, and misses on it. A replay that
       starts then writes store places that the merge may still have to
       read. No case was written for it. The merge probe counts no such
       miss in ``replay_store`` or ``random_text``, and 126 in the
       workload, 3 of them before the merge had read the stored symbols,
       but a copy of the RTL whose replay does not wait passes the
       workload.
     - medium
     - A miss waits while the lane's older group holds stored symbols,
       and the replay starts once the merge has left that group. The
       late-guess run gets a case, ``replay_behind``, whose runs hold the
       merge behind the lanes.
     - ``+test=late_guess +case=replay_store,replay_behind``. The merge
       probe counts 30 misses behind an older replayed group on
       ``replay_behind``, 8 of them before the merge has read its stored
       symbols, and a copy of the RTL whose replay does not wait fails
       the case.
   * - A group is 50 codes of at most 20 bits, so its length never
       exceeds 1,000 bits. The plan still saturates it at 8,191 and
       keeps 13 whole bits in each mean, which adds 18 flops, a compare,
       and three bits to each term of the 1,103 ps sum. Bit positions are
       22 bits wide and wrap within a block of 900 kB of random bytes,
       whose body is about 7.2 Mbit. A guess compared with ``S_k`` as a
       plain number is then wrong there: with ``S_k`` at 4,194,200 and
       150 bits to add, the guess wraps to 46 and is raised to ``S_k``, a
       whole group early.
     - low
     - Keep each mean in 14 bits (10 whole and 4 fraction) and the
       three-term sum in 12. Take the length as the difference of two
       positions modulo 2^22, without saturation. Clamp the offset (the
       sum less ``MARGIN``, plus 64 with ``late_guess``) at 0 before
       ``S_k`` is added, so that no compare with ``S_k`` is left on the
       path.
     - ``+test=codes +case=random_codes,long_limits,long_end,long_unused``, and
       ``+test=codes +case=long_body``

The new cases go under ``tests/cases/`` like the others, and each is
checked byte for byte against the reference model.

``replay_store`` runs with ``late_guess`` set and ``MARGIN`` 0, as the
late-guess run writes them, so group 1 of a block, which is handed out
while group 0 decodes, is guessed at bit 256 (the 192-bit reset mean plus
64). It holds four blocks of 10 groups each and end-of-block. In each,
group 1 has a table of its own whose codes are 4 bits long, with a few of
6 bits.

* Block 0: group 0 is 190 bits long, and group 1 opens with one 6-bit
  code and then 4-bit codes. Its replay retires one symbol and then pairs,
  and the 16th replayed symbol is the first of a pair and ends at bit 256,
  the lane's start, so the lane rejoins at the store's last place.
* Block 1: the same with group 0 182 bits long. The 16 replayed ends
  reach bit 248 and meet no recorded end, so the store fills, again with
  its last symbol the first of a pair, and the group is decoded on.
* Block 2: group 0 is 192 bits long and group 1 has 4-bit codes only, so
  the 16th replayed symbol is the second of a pair, ends at bit 256 and
  rejoins without a split pair.
* Block 3: group 0 is 132 bits long, so the lane starts 124 bits late,
  beyond the store's reach, and the group is decoded again in full.

Every block ends clean, with ``STATUS`` 0. Its ``case.txt`` lists, for
group 1 of each block, the guessed and true start and the replayed symbol
at which the lane rejoins or the store fills, so that you can check the
case against the cycle model's trace before it is used.

``replay_behind`` holds two blocks of 20 groups, run with the same
settings. Every group but the last is 192 bits, so each guessed group
starts exactly 64 bits late, and the groups alternate between two tables
of 3-bit to 6-bit codes. The groups open, in turn, with codes that end at
the lane's start after 16 or 11 symbols, or with 20 short codes that pass
it, so a replay rejoins at store place 16 or 11 or fills the store. Each
group also holds a run of 700 to 1,500 bytes, which keeps the packer busy
for more than 100 cycles, so the lanes run ahead of the merge. The lane of
group g then misses on group g + 4 before the merge has finished group g,
and the lane of group g + 1 misses before the merge has read group g's
stored symbols. Its ``case.txt`` lists these misses from the cycle model's
trace.

``long_body`` holds three blocks. Block 0 is 899,981 random bytes at
level 9 (900,000 would make two blocks), whose body is 7,181,216 bits, so
bit positions and ``words_written`` wrap within it, and the guesses of
groups 10,513 to 10,515 pass 2^22 from a known start below it. Block 1 is
crafted with one table of 20-bit codes, so that groups 2 to 33 are each
50 codes of 20 bits, 1,000 bits, the longest group possible. Block 2 is
1,500 bytes of text.
