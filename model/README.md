# Reference and cycle models

The reference model gives the bytes, symbols and `STATUS` bits that the block must produce for a table port stream and a body stream. It decodes each block the way a confirmed lane does, from the table beats alone: the 8-bit peek, the entry's one or two symbols, the escape to the 20-bit limit compare and the slot on pages 6 and 7, groups of 50 symbols with their selectors, and the rule that the second symbol of a pair is decoded again when the first is the 50th of its group. The run counter, the move-to-front list and the packer follow, with each run digit's share sent as the digit arrives. The table memory is kept from block to block, as the lanes keep it.

The models use the Python 3.11 standard library only.

| file | contents |
|---|---|
| taree_model.py | bzip2 stream parser, table beats and body words, lane decode, canonical decode, back end, inverse transform, self-check |
| block_encoder.py | encoder for crafted blocks: symbols, code lengths, selectors and list start in, a block out |
| cycle_model.py | cycle estimate of throughput, table loads, bubbles and first-byte latency |

## Running the models

To check every block of a bzip2 file against the data it decompresses to, run:

    python3 model/taree_model.py --bzip2 FILE.bz2

For each block this parses the stream, builds the table beats and body words, decodes them as the lanes do, decodes the body again with a plain canonical decoder from the code lengths, and compares the two symbol streams. The bytes then go through the inverse Burrows-Wheeler transform (with the block's origPtr) and the first run-length step is undone. The result must match the block's CRC and, block after block, the original data.

To check a case under tests/cases, which runs the model on its tbl.hex and cmp.hex and compares the result with the expected files, run:

    python3 model/taree_model.py --case tests/cases/short

To estimate the cycles of a case, run:

    python3 model/cycle_model.py tests/cases/workload

The cycle model takes `--margin N` for the `MARGIN` register and `--late-guess` for `CONTROL.late_guess`.

## Decisions

The interface leaves these points open, and the model and the test cases fix them as follows.

| point | decision |
|---|---|
| `ENTRY` beats | Row order. Each index carries the pages of the tables in use and then pages 6 and 7. Pages of unused tables are never sent. Pages 6 and 7 are sent for every index, with zero in every slot that holds no long code. |
| `LIMIT` beats | Table by table, lengths 9 to 20 within each table. |
| long-code slots | Each table's long codes in canonical order from slot `base_t`. Table 0 starts at slot 0 and each table's region is rounded up to a multiple of four slots. |
| end of body | A code that would take a bit after the last word is `no_end`. A peek that reaches past the last word is not an error when the code found fits, and a pair's second symbol that does not fit is dropped. The model reads bits past the last word as 0. |
| order of checks | At each decode step the model checks, in this order, a selector for a new group, a bit left in the body, a valid entry, a limit above the 20 bits, a code that fits and a symbol below the alphabet size. No case depends on this order. |
| `run_overflow` | A share or rank byte that would take the block's count past 100,000 times its level is not sent. The block's symbols in symbols.hex end with the last symbol whose bytes were all sent. |
| two errors | The first error in stream order is the block's error. No case holds two. |
| `protocol` | Listed under the block whose table beats held the extra `SELECT` beat or reserved kind. |
| error end in symbols.hex | The line `3ff` follows the last good symbol. |

## Cycle model

The cycle model runs the lanes, scheduler, merge and back end cycle by cycle on the true bits of the body, so every speculative parse is the real one. It counts every cycle from the first table beat to the last output beat taken, as `FIGURE symbols_per_cycle` does, and charges each cycle's unused merge slots to one cause, as the merge probe does on the RTL (`scripts/probe_bench.sh`). Its defaults are the plan at `RANKS_PER_CYCLE` = 2: the per-table guess, a replay store of 16 symbols and a packer queue of 8 entries that spends up to two entries a cycle. It models the following.

* Table port: the first block's `PARAMS` and `LIST` beats take 33 cycles. The `LIMIT` and `ENTRY` beats and the first `SELECT` beat take one cycle each, and start once the previous block's last symbol has left the lanes. A body opens when its tables are in and the previous block's last byte has left.
* Input: body word n reaches the bit buffers n + 1 cycles after the body opens.
* Lanes: a trip takes 2 cycles and gives one or two symbols, and a long code takes two trips. A lane packs two symbols a result word across trips, starts each group in a new word, holds at most 32 words and two groups, and stops after 64 symbols while its start is unconfirmed. While it holds a known end, it compares it in the cycle after each retired entry, before its next peek. A new start position (a hand-out other than group 0's, a miss or a rejoin) empties the bit buffer, so the first peek comes 3 cycles after it, or 4 when the position lies past bit 44 of its word.
* Scheduler: group g goes to lane g mod 4 once that lane has finished group g-4, sent its end and received the merge's pop of any older group, never in the cycle of a group end, and never in the two cycles after a group end or a hand-out, as the RTL registers the stride and then the guess (`--quiet-cycles 1` gives the single quiet cycle of the frozen RTL). With `--guess table` (the default) the guess is the last known true start plus, for each group in between, its table's running mean length (192 bits at the block's start, moved an eighth of the way to each ended group's length), less `MARGIN`. With `--guess recent` it uses the mean of the last four group lengths, 192 bits before any is known, as the frozen RTL does. A guess below the last known start is raised to it. A group whose true start is already known when it is handed out starts there, confirmed. The scheduler learns each group end, with its table mean and the known start, at the end pulse, even where the lane has found the end earlier.
* Group ends: a true end reaches the next lane's compare 2 cycles after its symbol retires, and 4 cycles after a confirmation that finds the end in the result buffer. An end beyond the 24 recorded ends is found by a scan of the result buffer, two ends a cycle after 2 cycles.
* Replays: as in the specification. A lane starts a replay only when its older group has no symbols in the store. The lane restarts 1 cycle after the miss, or 2 when it peeked in the cycle of the miss, and refills the bit buffer from there and again after a rejoin. A group decoded in full splits the pair whose first symbol takes the store's last place, and peeks again 2 cycles after that symbol retires. Each replayed end is compared with the start and the first 24 recorded ends. With no match within the store, or when the lane stopped before it reached the true start, the group is decoded in full from the true start.
* Merge: one read a cycle in group order, of the rest of the current word or of up to R symbols from any place of the store, taking what is written so far. Written counts and confirmations are seen a cycle late, except the block's first symbol, and the symbols of a group decoded in full reach the merge from its store a cycle later still. The read of a group's last word also takes the next group's first word when that group is confirmed, or its store is full. Reads reach a 12-symbol queue three cycles later, and a read is issued only while at most 10 symbols (8 for one that takes the next group's first word) are queued or in flight, counting the queue as it stood at the start of the cycle.
* Back end: the symbol queue sends R symbols a beat. The run counter and the list hold a beat each in three stages and pass one beat a cycle into the packer's queue, whose ready is registered. The packer spends at most 8 bytes a cycle, from its head entry and, with `--packer-entries 2` (the default), from the next entry once the head is spent. `--packer-slots` sets the queue's entries, 8 by default and 2 in the frozen RTL. The merge register is 6 cycles from the sink taking the beat, which gives 10 and 12 cycles of first-byte latency for a short and a long first code.

It leaves out `out_ready` and `cmp_valid` gaps, window buffer space and the selector queue (on the workload the merge probe finds, on the RTL of commit db03dff, no cycle in which the scheduler waits for a selector, and only 8 lane cycles in which a lane waits for a body word that the input has not written), the packer's skid register, read-modify-write of out-of-order entries, the ring, resets, and the timing of errors (an error block is modeled up to its error as if it ended there). Its figures are estimates.

## Workload estimate

With the plan's defaults and `MARGIN` at 32, the model predicts 1.888 symbols a cycle on the workload case (666,471 cycles), against the target of 1.8 and the 1.8867 (666,842 cycles) that the workload run of the testbench measures on the RTL of commit db03dff, which builds the plan. Of 25,164 groups, 8,210 (33%) replay and 1,104 (4.4%) are decoded again in full. The guess minus the true start has a mean of -34 bits and a deviation of 26.5 bits, and the guesses equal those of the RTL in all but 16 groups.

| cause | share of slots |
|---|---|
| merge waiting on a replay | 2.24% |
| output backpressure from long runs | 1.62% |
| table loads (4,275 cycles) | 0.64% |
| half-filled result words | 0.56% |
| merge waiting on a lane | 0.54% |
| merge waiting on a long code | 0.01% |

`--guess recent --replay-depth 8 --packer-slots 2 --packer-entries 1 --quiet-cycles 1` models the frozen RTL. It predicts 1.705, against 1.7055 measured by the workload run of the testbench with `RANKS_PER_CYCLE` at 2. The budgets (Throughput) compare the model with the merge probe cause by cause, give the points at which an earlier version of the model departed from the RTL (Gap to the RTL) and list the options that were tried: `--replay-depth`, `--recorded-ends`, `--packer-slots`, `--packer-entries`, `--guess`, `--quiet-cycles` and `--margin`. `--trace FILE` writes each group's events (hand-out, true start, miss, confirmation, full store, end, merge start) with their cycles, in the same form as the merge probe's trace, so that you can compare the two group by group. `--issue-trace FILE` writes each cycle's merge group, symbols issued and cause number (0 table loads, 1 block start and end, 2 half-filled result words, 3 lane, 4 replay, 5 long code, 6 output backpressure), as the probe does with `+probe_issue=FILE`.
