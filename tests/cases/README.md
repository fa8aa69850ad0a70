# Test cases

Every file under this folder is generated. Do not edit them by hand. To rebuild them all, run this from the top of the checkout:

    python3 tests/gen_cases.py

You can name cases to rebuild only those (`python3 tests/gen_cases.py short errors_decode`). The generator uses the reference model in model/ and Python's bz2 module, and needs nothing else. With Python 3.11 and its bz2 module, the output is the same on every run. The text is made by the generator's own word list and sentence model, with seed 2718 for the workload and seeds 2719 and up for the small text blocks. Crafted blocks, random code tables and the random bytes of long_body use seeds 3000 and up. Each case's seeds are listed in its case.txt.

To check a case's files against the model, run:

    python3 model/taree_model.py --case tests/cases/short

## Cases

| case | blocks | use |
|---|---|---|
| workload | 2 | sustained throughput (`FIGURE symbols_per_cycle`) and activity for power, two full-size blocks of generated text |
| short | 1 | quick debugging, one block of 4,000 bytes of text |
| first_short | 8 | first-byte latency with a first code of 1 to 8 bits, in that order |
| first_long | 4 | first-byte latency with a first code of 9 and 20 bits, and end-of-block as a 9-bit and a 20-bit code after one rank |
| first_run | 3 | first-byte latency of blocks that start with a run |
| back_to_back | 6 | small blocks back to back, for latency on every block and `out_ready` held low across block boundaries |
| long_run | 2 | a final run of 16 RUNA digits (65,535 bytes) just before end-of-block, then a short block |
| errors_decode | 8 | invalid short code, invalid long code, symbol beyond the alphabet, missing end-of-block, each followed by a clean block |
| errors_stream | 8 | missing selector, extra `SELECT` beat, extra body words, reserved beat kinds, each followed by a clean block |
| errors_run | 3 | a run that passes the level 1 limit of 100,000 bytes by one byte, then two clean blocks |
| random_text | 4 | text blocks of random size, for random backpressure and resets |
| random_codes | 4 | crafted blocks with random codes of up to 20 bits, 2 to 6 tables and alphabets of up to 258 symbols |
| errors_late | 7 | errors that leave work behind: an invalid code in group 10 of 201 groups, a bad second symbol of a pair, a body that ends inside a long code, a short entry with no length |
| errors_abort | 2 | a run that passes the level 1 limit with 80 groups still to come, then a clean block |
| errors_overflow | 5 | four level 1 blocks whose bytes reach exactly 100,000 and pass the limit by one rank, followed after 0 or 5 more ranks by an invalid short code or a symbol beyond the alphabet, so each ends with `STATUS` 0x04 alone, then a clean block of text |
| long_limits | 4 | six tables a block whose longest codes cover 9 to 20 bits twice, every group holding its table's longest codes |
| errors_pairs | 3 | two level 1 blocks whose bytes come mostly from one run, with 80 periods of a rank, a rank and a run digit whose codes let a lane decode two symbols an entry, the second rank even before RUNB and odd before RUNA, so that every beat of a rank and a run digit must add up the digit's own share: the first block passes the limit by one rank and ends with `STATUS` 0x04, the second ends at exactly 100,000 bytes, then a clean block of text |
| aligned_codes | 5 | groups of exactly 192 bits from self-synchronizing 2-bit and 4-bit codes, for the speculation run, whose `MARGIN` of 192 on block 4 starts group 1's lane level with lane 0, so the lane holds group 0's end ahead of its pointer and must compare it after each entry |
| replay_store | 4 | for the late_guess run (`MARGIN` 0), group 1 of each block starts at bit 256 and replays late into the 16-symbol store: a rejoin at the store's last place on the first of a pair, a full store that ends on the first of a pair, a rejoin on the second of a pair, and a start 124 bits late |
| replay_behind | 2 | for the late_guess run (`MARGIN` 0), every group but the last is 192 bits and holds a run of 700 to 1,500 bytes, so every guess is 64 bits late and the packer holds the merge behind the lanes: a lane misses on its next group while the merge has not finished the older group that it replayed into the store, and the next group's lane misses before the merge has read that group's stored symbols |
| long_end | 1 | for the codes run (`MARGIN` 32), three groups from tables of seven 3-bit and 64 9-bit codes, groups 0 and 1 of exactly 192 bits: the lane of group 2, guessed 32 bits early, never meets the true parse and stops on an escape inside end-of-block whose code runs past the last word, and it must replay from group 1's end |
| long_unused | 1 | for the codes run (`MARGIN` 32), 12 groups from three tables that each leave the top code of their longest length unused: the lane of group 1, guessed 32 bits early, meets a long code above every limit of its table in group 0's bits and stops there, and it must replay from group 0's end |
| long_body | 3 | 899,981 random bytes, whose body of 7,181,216 bits wraps bit positions and `words_written`, then 32 groups of 50 codes of 20 bits (1,000 bits each) and a short text block |

The expected `STATUS` bits of each block are in blocks.hex and in its case.txt. The cycle model's figures in case.txt (cycles, symbols per cycle, table-load cycles and first-byte cycles per block) are estimates to compare against, not limits. The case.txt of long_end and long_unused lists where the lane of each group guessed with the block's first group stops, decoding from its guess with the reference tables. The case.txt of replay_store also gives the cycle model's outcome for group 1 of each block under `CONTROL.late_guess`, that of replay_behind the misses that the cycle model finds behind a replayed group, and that of long_body the guesses that pass 2^22 bits and the largest running mean. The cycle model has changed since most cases were written, so a full rebuild rewrites the cycle model's lines in case.txt of every case except replay_behind, aligned_codes, long_end, long_unused, errors_overflow and errors_pairs, and nothing else.

## Files

Every `.hex` file is read with `$readmemh`. It holds one value a line, in lower-case hex, with no comment and no address marker.

| file | one line holds | digits |
|---|---|---|
| tbl.hex | one table beat: `tbl_kind` in the first digit, then the 64-bit payload | 17 |
| cmp.hex | one body word: `cmp_last` (0 or 1) in the first digit, then the 64-bit word | 17 |
| out.hex | eight expected output bytes, byte 0 in the two rightmost digits | 16 |
| blocks.hex | one block: bits 23:0 its byte count, bits 29:24 its expected `STATUS` bits | 8 |
| counts.hex | four lines: table beats, body words, output bytes, blocks | 8 |
| symbols.hex | one symbol of the stream that the merge must produce | 3 |
| case.txt | a plain-text summary of the case and its figures | |

The bytes of all blocks are concatenated in out.hex, so a block's bytes do not start on a new line. Use the byte counts in blocks.hex to find the block boundaries. The last line is padded with 00.

A clean block's symbols in symbols.hex end with its end-of-block symbol, although the merge does not send end-of-block as a symbol. A block that ends in an error lists its symbols up to the last good one, then the line `3ff`, which no 9-bit symbol can take. For `run_overflow`, the last good symbol is the last one whose bytes were all sent, and the merge may send further symbols of the block before the run counter stops it. Extra `SELECT` beats and reserved beat kinds set `STATUS.protocol` and do not end the block, so such a block's symbols end with end-of-block and its `3ff` line is absent.

`STATUS.protocol` is listed under the block whose table beats held the extra or reserved beat. The loader can take such a beat while the block before it still decodes, so the bit can rise before that earlier block ends. Check it once the block itself has ended.

## Table beats

Each block sends one `PARAMS` beat, 32 `LIST` beats, 12 `LIMIT` beats for each table in use (table by table, lengths 9 to 20), the `ENTRY` beats and then its `SELECT` beats. The `ENTRY` beats are in row order. For each index from 0 to 255 they carry pages 0 to T-1, where T is the table count, and then pages 6 and 7, so a block has 256 (T + 2) entry beats. Pages of tables that are not in use are never sent, and they keep whatever an earlier block wrote. Pages 6 and 7 are sent in full, with zero in every slot that holds no long code.

The long codes of table t take slots from `base_t` in canonical order (by length, then by symbol). Table 0 starts at slot 0, and each table's region is rounded up to a multiple of four slots.

## Body words

Each block's body starts in a new word, with its first bit in bit 63. The bits after the last body bit of the last word are 0, and no expected result depends on them. Every error is met before the padding, and the body without end-of-block (errors_decode, block 6) fills its last word exactly, so its decode needs a bit after the last word. The extra body words of errors_stream block 4 hold the pattern 5a5a5a5a5a5a5a5a with the word number XORed into it.
