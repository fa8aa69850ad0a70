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
