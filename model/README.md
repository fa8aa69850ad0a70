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

The cycle model runs the lanes, scheduler, merge and packer cycle by cycle on the true bits of the body, so every speculative parse is the real one. It counts every cycle from the first table beat to the last output beat taken, as `FIGURE symbols_per_cycle` does, and reports each cycle's lost symbol slots against one cause. It models the following.

* Table port: the first block's `PARAMS` and `LIST` beats take 33 cycles. The `LIMIT` and `ENTRY` beats and the first `SELECT` beat take one cycle each, and start once the previous block's last symbol has left the lanes. A body opens when its tables are in and the previous block's last byte has left.
* Input: body word n reaches the bit buffers n + 1 cycles after the body opens.
* Lanes: a trip takes 2 cycles and gives one or two symbols, and a long code takes two trips. A lane packs two symbols a result word across trips, starts each group in a new word, holds at most 32 words, and stops after 64 symbols while its start is unconfirmed.
* Scheduler: group g goes to lane g mod 4 once that lane has finished group g-4. The guess is the last known true start plus the mean of the last four known group lengths (200 bits before any is known) for each group in between, less `MARGIN`. A group whose true start is already known when it is handed out starts there, confirmed.
* Confirmation: as in the specification. After a miss the lane replays from the true start into a replay store of 8 symbols and compares each replayed end with its start and the ends of its first 24 recorded symbols. At a match the replayed symbols and the recorded symbols after the match form the group. With no match, or when the lane stopped before it reached the true start (64 unconfirmed symbols, a full result buffer or an error), the group is decoded again in full from the true start, one cycle after the miss.
* Merge: one word a cycle, in group order, once every symbol of the word that belongs to the group is decoded. Replayed symbols are read two a cycle from the replay store, and the recorded symbols after them keep their result-word alignment. The first symbol of a block is read alone.
* Back end: the packer sends 8 bytes a cycle, and the merge is held while more than 8 bytes wait. The merge register is 6 cycles from the sink taking the beat, which gives 10 and 12 cycles of first-byte latency for a short and a long first code.

It leaves out `out_ready` and `cmp_valid` gaps, window buffer space, the selector queue (always assumed full enough), read-modify-write of out-of-order entries, the ring, resets, and the timing of errors (an error block is modeled up to its error as if it ended there). The travel of a true end from one lane to the next is taken as zero cycles. Its figures are estimates.

## Workload estimate

With `MARGIN` at 32, the model predicts 1.813 symbols a cycle on the workload case, against the target of 1.8. Of 25,164 groups, 9,390 (37%) replay. In 5,841 of them the lane started early, but its parse passed over the true start without a symbol ending there, because it read the previous group's bits with the wrong table until it fell into step. In 3,494 the guess was late (guess minus true start has a mean of -33 bits and a deviation of 42 bits). The replay store meets the speculative parse in 6,259 of these replays, and 3,131 groups (12%) are decoded again in full.

| cause | share of cycles |
|---|---|
| merge waiting on a replay | 3.7% |
| output backpressure from long runs | 2.9% |
| half-filled result words | 1.8% |
| table loads (4,275 cycles) | 0.6% |
| merge waiting on a lane | 0.3% |
| merge waiting on a long code | 0.02% |

A lane averages 1.66 symbols a trip (40% of symbols come as the second of a pair, 0.9% are long codes), so four lanes offer about 3.3 symbols a cycle. The margin over the target is small (0.7%), so you should treat a bench figure below 1.8 as a likely outcome and not as a model error.

`--replay-depth 0` decodes every missed group again in full. The model then predicts 1.515 symbols a cycle, with replays taking 20% of the cycles. A `MARGIN` of 48 gives 1.811 and one of 64 gives 1.779, so 32 is close to the best setting.
