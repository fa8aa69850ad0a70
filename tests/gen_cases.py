#!/usr/bin/env python3
# Test case generator

import argparse
import bz2
import io
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import block_encoder as encoder
import cycle_model
import taree_model as model
from block_encoder import Bits

CASES_DIRECTORY = os.path.join(ROOT, "tests", "cases")
TEXT_SEED = 2718
BLOCK_LIMIT_9 = 899_981
SMALL_CASE_BYTES = 200_000
LARGE_CASES = {"workload", "long_body", "errors_overflow", "errors_pairs"}


# Text source

class TextSource:
    """English-like text from a made-up vocabulary with Zipf word frequencies and preferred successors."""

    ONSETS = ["", "b", "c", "d", "f", "g", "h", "l", "m", "n", "p", "r", "s", "t", "v", "w",
              "br", "ch", "cl", "dr", "fl", "gr", "pl", "pr", "sh", "sl", "st", "th", "tr", "wh"]
    VOWELS = ["a", "e", "i", "o", "u", "a", "e", "i", "o", "ea", "ou", "ai", "ee", "oo", "y"]
    CODAS = ["", "", "", "n", "r", "s", "t", "l", "nd", "ng", "st", "ck", "m", "rt", "nt", "th", "ss"]

    def __init__(self, seed, vocabulary=4000):
        self.random = random.Random(seed)
        words = set()
        while len(words) < vocabulary:
            syllables = self.random.choices([1, 2, 3, 4], weights=[30, 40, 22, 8])[0]
            word = "".join(self.random.choice(self.ONSETS) + self.random.choice(self.VOWELS)
                           + self.random.choice(self.CODAS) for step in range(syllables))
            words.add(word)
        self.words = sorted(words, key=lambda word: (len(word), word))
        self.random.shuffle(self.words)
        self.words.sort(key=len)
        weights = [1.0 / (rank + 2) ** 1.05 for rank in range(len(self.words))]
        total = 0.0
        self.cumulative = []
        for weight in weights:
            total += weight
            self.cumulative.append(total)
        self.followers = [self.random.choices(range(len(self.words)), cum_weights=self.cumulative, k=5)
                          for word in self.words]
        self.chapter = 0

    def next_word(self, previous):
        if previous is not None and self.random.random() < 0.45:
            return self.random.choice(self.followers[previous])
        return self.random.choices(range(len(self.words)), cum_weights=self.cumulative)[0]

    def sentence(self):
        count = self.random.randint(4, 22)
        parts = []
        previous = None
        for position in range(count):
            previous = self.next_word(previous)
            word = self.words[previous]
            if position == 0:
                word = word.capitalize()
            if self.random.random() < 0.02:
                word = str(self.random.randint(2, 2100))
            if position < count - 1 and self.random.random() < 0.08:
                word += ","
            parts.append(word)
        ending = self.random.choices([".", "?", "!"], weights=[85, 8, 7])[0]
        return " ".join(parts) + ending

    def paragraph(self, width=72):
        text = " ".join(self.sentence() for step in range(self.random.randint(2, 7)))
        lines = []
        line = ""
        for word in text.split(" "):
            if line and len(line) + 1 + len(word) > width:
                lines.append(line)
                line = word
            else:
                line = f"{line} {word}" if line else word
        lines.append(line)
        return "\n".join(lines)

    def heading(self):
        self.chapter += 1
        title = f"Chapter {self.chapter}: " + " ".join(
            self.words[self.next_word(None)].capitalize() for step in range(self.random.randint(1, 4)))
        return title + "\n" + "=" * len(title)

    def text(self, size):
        pieces = []
        length = 0
        while length < size:
            piece = self.heading() if self.random.random() < 0.03 else self.paragraph()
            if self.random.random() < 0.01:
                piece = "    " + piece.replace("\n", "\n    ")
            pieces.append(piece)
            length += len(piece) + 2
        return ("\n\n".join(pieces) + "\n").encode()[:size]


def initial_run_length(data):
    """Size of the data after the first run-length step."""
    length = 0
    position = 0
    while position < len(data):
        byte = data[position]
        run = 1
        while run < 255 and position + run < len(data) and data[position + run] == byte:
            run += 1
        length += run if run < 4 else 5
        position += run
    return length


# Case writer

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def kind_count(results, kind):
    return sum(1 for result in results for symbol in result.symbols if symbol.kind == kind)


def write_case(name, blocks, description, expected=None, log=print, notes=None):
    """Write a case from its blocks and check it with the model."""
    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)
    beats = []
    words = []
    for block in blocks:
        beats += model.table_beats(block)
        words += model.body_words(block)
    results = model.run_streams(beats, words)

    # check each block against the canonical decoder and the expected status
    for number, (block, result) in enumerate(zip(blocks, results)):
        values = [symbol.value for symbol in result.symbols]
        canonical, length = model.decode_canonical(block.lengths, block.selectors, block.body,
                                                   block.alphabet, limit_symbols=len(values))
        if canonical != values:
            raise AssertionError(f"{name} block {number}: table decode and canonical decode differ")
        if expected is not None and result.status != expected[number]:
            raise AssertionError(f"{name} block {number}: status {result.status:02x}, "
                                 f"expected {expected[number]:02x}")

    data = b"".join(result.data for result in results)
    symbols = []
    for result in results:
        symbols += [symbol.value for symbol in result.symbols]
        if result.error_bit:
            symbols.append(0x3FF)
    padded = data + bytes(-len(data) % 8)
    out_words = [int.from_bytes(padded[start:start + 8], "little") for start in range(0, len(padded), 8)]

    files = {
        "tbl.hex": hex_lines([kind << 64 | payload for kind, payload in beats], 17),
        "cmp.hex": hex_lines([last << 64 | word for last, word in words], 17),
        "out.hex": hex_lines(out_words, 16),
        "blocks.hex": hex_lines([len(result.data) | result.status << 24 for result in results], 8),
        "counts.hex": hex_lines([len(beats), len(words), len(data), len(results)], 8),
        "symbols.hex": hex_lines(symbols, 3),
    }

    # summary
    symbol_count = sum(len(result.symbols) for result in results)
    lines = [f"Case {name}", ""]
    lines += description
    lines += ["",
              f"blocks: {len(results)}",
              f"table beats: {len(beats)}",
              f"body words: {len(words)}",
              f"output bytes: {len(data)}",
              f"symbols: {symbol_count}",
              f"long codes: {kind_count(results, 'long')}",
              f"second symbols of a pair: {kind_count(results, 'pair')}",
              f"pairs split at a group end: {kind_count(results, 'split')}",
              ""]
    # cycle model figures
    simulation = cycle_model.predict(beats, words)
    lines += [f"predicted cycles: {simulation.cycles} (cycle model, MARGIN {cycle_model.DEFAULT_MARGIN}, replay store of {cycle_model.REPLAY_STORE})",
              f"predicted symbols per cycle: {simulation.symbols / simulation.cycles:.3f}",
              f"predicted table-load cycles: {simulation.load_cycles}",
              f"predicted replays: {simulation.replays} of {simulation.groups} groups, "
              f"{simulation.full_replays} of them decoded again in full",
              ""]

    lines.append("block  bytes     symbols   first code  first byte  status")
    for number, result in enumerate(results):
        first = result.symbols[0].length if result.symbols else 0
        lines.append(f"{number:<6} {len(result.data):<9} {len(result.symbols):<9} "
                     f"{first:<11} {simulation.first_byte[number]:<11} {model.status_text(result.status)}")
    lines += ["",
              "first code is the first symbol's code length in bits, and first byte the",
              "cycle model's count from the first accepted body word to the first output beat taken."]
    if notes:
        lines += [""] + notes(beats, words, results)
    files["case.txt"] = "\n".join(lines) + "\n"

    size = 0
    for file_name, text in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(text)
        size += len(text)
    log(f"  wrote {name}: {len(results)} blocks, {len(data)} bytes, {symbol_count} symbols, {size} bytes of files")
    if name not in LARGE_CASES and size > SMALL_CASE_BYTES:
        raise AssertionError(f"{name} takes {size} bytes of files")
    return results


def compress_and_check(text, log=print):
    """Compress at level 9 and run the model's self-check on every block."""
    compressed = bz2.compress(text, 9)
    blocks = model.check_stream(text, compressed, log=log)
    return blocks


# Cases

def case_short(log):
    source = TextSource(TEXT_SEED + 1)
    text = source.text(4000)
    blocks = compress_and_check(text, log)
    write_case("short", blocks, [
        "One small block of generated text, 4,000 bytes compressed at level 9,",
        "for quick debugging.",
    ], log=log)


def case_workload(log):
    source = TextSource(TEXT_SEED)
    text = source.text(1_850_000)

    # trim so that the first run-length step leaves two full blocks
    target = 2 * BLOCK_LIMIT_9 - 64
    low = 0
    high = len(text)
    while low < high:
        middle = (low + high + 1) // 2
        if initial_run_length(text[:middle]) <= target:
            low = middle
        else:
            high = middle - 1
    text = text[:low]
    log(f"  workload text: {len(text)} bytes, {initial_run_length(text)} after the first run-length step")
    blocks = compress_and_check(text, log)
    if len(blocks) != 2:
        raise AssertionError(f"workload has {len(blocks)} blocks")
    write_case("workload", blocks, [
        f"Sustained workload: {len(text)} bytes of generated text compressed at level 9,",
        "two full-size blocks of about 900 kB each after the first run-length step.",
    ], log=log)


CRAFTED_SEED = 3000
CRAFTED_ALPHABET = 30


def text_block(seed, size, log):
    """One small real block, self-checked."""
    text = TextSource(seed).text(size)
    blocks = compress_and_check(text, log)
    if len(blocks) != 1:
        raise AssertionError("a small text made more than one block")
    return blocks[0]


def random_table(generator, alphabet=CRAFTED_ALPHABET, maximum=12):
    return encoder.random_lengths(alphabet, generator, maximum=maximum)


def first_code_block(generator, first_symbol, length, tail=150, end_length=None):
    """A crafted block whose first symbol has the given code length in table 0."""
    fixed = {first_symbol: length}
    end_of_block = CRAFTED_ALPHABET - 1
    if end_length is not None:
        fixed[end_of_block] = end_length
    table0 = encoder.complete_lengths(CRAFTED_ALPHABET, fixed, generator)
    table1 = random_table(generator)
    symbols = [first_symbol]
    if tail:
        symbols += encoder.random_symbols(tail, CRAFTED_ALPHABET, generator)
    else:
        symbols.append(end_of_block)
    groups = encoder.group_count(symbols)
    selectors = [0] + [generator.randint(0, 1) for group in range(groups - 1)]
    return encoder.craft_block(symbols, [table0, table1], selectors)


def case_first_short(log):
    generator = encoder.make_generator(CRAFTED_SEED)
    blocks = [first_code_block(generator, 5, length) for length in range(1, 9)]
    write_case("first_short", blocks, [
        "Eight crafted blocks whose first symbol is a rank with a code of 1 to 8 bits,",
        "in that order, for the first-byte latency.",
        f"Seed {CRAFTED_SEED}.",
    ], log=log)


def case_first_long(log):
    generator = encoder.make_generator(CRAFTED_SEED + 1)
    blocks = [
        first_code_block(generator, 5, 9),
        first_code_block(generator, 5, 20),
        first_code_block(generator, 7, 3, tail=0, end_length=9),
        first_code_block(generator, 7, 5, tail=0, end_length=20),
    ]
    write_case("first_long", blocks, [
        "Crafted blocks for the first-byte latency with long codes. Blocks 0 and 1",
        "start with a rank of 9 and 20 bits. Blocks 2 and 3 hold one rank and then",
        "end-of-block as a long code of 9 and 20 bits, so each sends one byte.",
        f"Seed {CRAFTED_SEED + 1}.",
    ], log=log)


def case_first_run(log):
    generator = encoder.make_generator(CRAFTED_SEED + 2)
    blocks = []
    for head, lengths in (([0], {0: 2}), ([0, 0, 0, 0], {0: 3}), ([1, 0, 1], {1: 12, 0: 4})):
        table0 = encoder.complete_lengths(CRAFTED_ALPHABET, lengths, generator)
        table1 = random_table(generator)
        symbols = head + [6] + encoder.random_symbols(120, CRAFTED_ALPHABET, generator)
        groups = encoder.group_count(symbols)
        selectors = [0] + [generator.randint(0, 1) for group in range(groups - 1)]
        blocks.append(encoder.craft_block(symbols, [table0, table1], selectors))
    write_case("first_run", blocks, [
        "Crafted blocks that start with a run, for the first-byte latency:",
        "block 0 with one RUNA digit (1 byte), block 1 with four RUNA digits (15 bytes)",
        "and block 2 with RUNB, RUNA, RUNB (26 bytes), whose first digit is a 12-bit code.",
        f"Seed {CRAFTED_SEED + 2}.",
    ], log=log)


def case_back_to_back(log):
    generator = encoder.make_generator(CRAFTED_SEED + 3)
    blocks = [
        text_block(TEXT_SEED + 10, 180, log),
        text_block(TEXT_SEED + 11, 900, log),
        first_code_block(generator, 3, 4, tail=20),
        text_block(TEXT_SEED + 12, 60, log),
        text_block(TEXT_SEED + 13, 1500, log),
        text_block(TEXT_SEED + 14, 400, log),
    ]
    write_case("back_to_back", blocks, [
        "Six small blocks sent back to back: five of generated text compressed at",
        "level 9 and one crafted block. Use it with out_ready held low across the",
        "block boundaries, and measure the first-byte latency of every block.",
        f"Text seeds {TEXT_SEED + 10} to {TEXT_SEED + 14}, crafted seed {CRAFTED_SEED + 3}.",
    ], log=log)


def case_long_run(log):
    generator = encoder.make_generator(CRAFTED_SEED + 4)
    table0 = random_table(generator)
    table1 = random_table(generator)
    symbols = [4, 9, 2] + [0] * 16 + [CRAFTED_ALPHABET - 1]
    long_block = encoder.craft_block(symbols, [table0, table1])
    short_block = first_code_block(generator, 6, 3, tail=6)
    write_case("long_run", [long_block, short_block], [
        "A crafted block of three ranks that ends with a final run of 16 RUNA digits",
        "(65,535 bytes of one value) just before end-of-block, then a short crafted block.",
        f"Seed {CRAFTED_SEED + 4}.",
    ], log=log)


def incomplete_lengths(generator, hole_length, alphabet=CRAFTED_ALPHABET):
    """An incomplete code whose unused space is one code of the given length."""
    lengths = encoder.complete_lengths(alphabet + 1, {alphabet: hole_length}, generator, maximum=14)
    return lengths[:alphabet]


def fill_to_word(symbols, lengths, generator, reserve=0):
    """Append ranks until the body ends exactly on a word boundary, less the reserved bits."""
    codes = {symbol: length for symbol, length in enumerate(lengths) if 2 <= symbol <= len(lengths) - 2}
    bits = sum(lengths[symbol] for symbol in symbols) + reserve
    reachable = {0: []}
    target = -bits % 64
    while target not in reachable:
        grown = {}
        for total, chosen in reachable.items():
            for symbol, length in codes.items():
                if total + length <= target + 64 and total + length not in reachable:
                    grown.setdefault(total + length, chosen + [symbol])
        if not grown:
            raise AssertionError("cannot fill the body to a word boundary")
        reachable.update(grown)
        target = min((value for value in reachable if (bits + value) % 64 == 0), default=target)
    return symbols + reachable[target]


def case_errors_decode(log):
    generator = encoder.make_generator(CRAFTED_SEED + 5)
    table1 = random_table(generator)

    # invalid short code: the top eighth of the code space is unused
    table0 = incomplete_lengths(generator, 3)
    symbols = encoder.random_symbols(70, CRAFTED_ALPHABET, generator)[:-1]
    items = symbols + [Bits("11111111")] + encoder.random_symbols(10, CRAFTED_ALPHABET, generator)
    invalid_short = encoder.craft_block(items, [table0, table1], [0, 0])

    # invalid long code: the 8-bit peek escapes, and the 20 bits pass every limit
    table0 = incomplete_lengths(generator, 12)
    symbols = encoder.random_symbols(30, CRAFTED_ALPHABET, generator)[:-1]
    items = symbols + [Bits("1" * 20)] + encoder.random_symbols(10, CRAFTED_ALPHABET, generator)
    invalid_long = encoder.craft_block(items, [table0, table1], [0])

    # symbol beyond the alphabet from a crafted entry of an 8-bit code
    table0 = encoder.complete_lengths(CRAFTED_ALPHABET, {9: 8}, generator)
    codes = model.canonical_codes(table0)[0]
    bad_entry = 1 | (CRAFTED_ALPHABET + 3) << 2 | 8 << 11
    symbols = [symbol for symbol in encoder.random_symbols(60, CRAFTED_ALPHABET, generator) if symbol != 9]
    items = symbols[:55] + [9] + symbols[55:]
    bad_symbol = encoder.craft_block(items, [table0, table1], [0, 0],
                                     entry_overrides={(0, codes[9][0]): bad_entry})

    # body without end-of-block, cut at a word boundary
    table0 = random_table(generator)
    symbols = encoder.random_symbols(64, CRAFTED_ALPHABET, generator)[:-1]
    symbols = fill_to_word(symbols, table0, generator)
    if len(symbols) % model.GROUP_SIZE == 0:
        raise AssertionError("no_end block ends on a group boundary")
    selectors = [0] * (len(symbols) // model.GROUP_SIZE + 1)
    no_end = encoder.craft_block(symbols, [table0, table1], selectors)
    if len(no_end.body) % 64:
        raise AssertionError("no_end body does not fill its last word")

    blocks = [
        invalid_short, text_block(TEXT_SEED + 20, 300, log),
        invalid_long, text_block(TEXT_SEED + 21, 200, log),
        bad_symbol, text_block(TEXT_SEED + 22, 250, log),
        no_end, text_block(TEXT_SEED + 23, 150, log),
    ]
    expected = [model.INVALID_CODE, 0, model.INVALID_CODE, 0, model.BAD_SYMBOL, 0, model.NO_END, 0]
    write_case("errors_decode", blocks, [
        "Decode errors, each followed by a clean block of generated text:",
        "block 0 an invalid 8-bit peek (incomplete code), block 2 an escaped code above",
        "every limit, block 4 a symbol beyond the alphabet from a crafted entry,",
        "block 6 a body that ends on a word boundary without end-of-block.",
        f"Crafted seed {CRAFTED_SEED + 5}, text seeds {TEXT_SEED + 20} to {TEXT_SEED + 23}.",
    ], expected=expected, log=log)


def case_errors_stream(log):
    generator = encoder.make_generator(CRAFTED_SEED + 6)

    def crafted(count, **options):
        tables = [random_table(generator), random_table(generator)]
        symbols = encoder.random_symbols(count, CRAFTED_ALPHABET, generator)
        selectors = [generator.randint(0, 1) for group in range(encoder.group_count(symbols))]
        return encoder.craft_block(symbols, tables, selectors, **options)

    no_selector = crafted(80, selector_count=1)
    extra_select = crafted(120, extra_select_beats=1)
    extra_words = crafted(90, extra_body_words=3)
    reserved = crafted(100, reserved_beats=[(33, 5, 0x0123456789ABCDEF), (200, 7, 0)])
    blocks = [
        no_selector, text_block(TEXT_SEED + 30, 300, log),
        extra_select, text_block(TEXT_SEED + 31, 200, log),
        extra_words, text_block(TEXT_SEED + 32, 250, log),
        reserved, text_block(TEXT_SEED + 33, 150, log),
    ]
    expected = [model.NO_SELECTOR, 0, model.PROTOCOL, 0, 0, 0, model.PROTOCOL, 0]
    write_case("errors_stream", blocks, [
        "Stream errors, each followed by a clean block of generated text:",
        "block 0 needs a second group but has one selector, block 2 has one SELECT beat",
        "too many, block 4 has three body words after the word with end-of-block, and",
        "block 6 holds a beat of kind 5 after its LIST beats and one of kind 7 among",
        "its ENTRY beats. Blocks 2 and 6 decode in full and only set STATUS.protocol.",
        f"Crafted seed {CRAFTED_SEED + 6}, text seeds {TEXT_SEED + 30} to {TEXT_SEED + 33}.",
    ], expected=expected, log=log)


def case_errors_run(log):
    generator = encoder.make_generator(CRAFTED_SEED + 7)
    tables = [random_table(generator), random_table(generator)]

    # 1 + 34,464 bytes, then a RUNB share of 65,536 passes 100,000 by one
    run = encoder.run_digits(34464)
    if len(run) != 15:
        raise AssertionError("run digits")
    symbols = [4] + run + [1, 5, 6, 0, 7, CRAFTED_ALPHABET - 1]
    overflow = encoder.craft_block(symbols, tables, level=1)
    follower = encoder.craft_block([1, 0, 3, 8] + encoder.random_symbols(60, CRAFTED_ALPHABET, generator),
                                   tables, [0, 1], level=1)
    blocks = [overflow, follower, text_block(TEXT_SEED + 40, 300, log)]
    expected = [model.RUN_OVERFLOW, 0, 0]
    write_case("errors_run", blocks, [
        "Block 0 (level 1) sends one rank and a run of 34,464 bytes, and its next RUNB",
        "digit would add 65,536 bytes, one past the limit of 100,000, so that share is",
        "not sent. Block 1 (level 1) starts with a run, to show that the run digits",
        "start again, and block 2 is generated text.",
        f"Crafted seed {CRAFTED_SEED + 7}, text seed {TEXT_SEED + 40}.",
    ], expected=expected, log=log)


def case_random_text(log):
    generator = random.Random(TEXT_SEED + 50)
    sizes = [generator.randint(100, 3000) for block in range(4)]
    blocks = [text_block(TEXT_SEED + 51 + number, size, log) for number, size in enumerate(sizes)]
    write_case("random_text", blocks, [
        f"Four blocks of generated text of random sizes ({', '.join(str(size) for size in sizes)} bytes),",
        "compressed at level 9, for runs with random backpressure and resets.",
        f"Size seed {TEXT_SEED + 50}, text seeds {TEXT_SEED + 51} to {TEXT_SEED + 54}.",
    ], log=log)


def case_random_codes(log):
    generator = encoder.make_generator(CRAFTED_SEED + 8)
    blocks = []
    for table_count, alphabet in ((2, 40), (3, 258), (4, 120), (6, 70)):
        tables = [encoder.random_lengths(alphabet, generator, skew=generator.random())
                  for table in range(table_count - 1)]

        # one table with a few very short codes and the rest long, for pairs next to escapes
        short = generator.sample(range(alphabet - 1), 3)
        tables.insert(0, encoder.complete_lengths(alphabet, {short[0]: 1, short[1]: 3, short[2]: 3}, generator))
        symbols = encoder.matched_symbols(generator.randint(300, 900), tables[0], generator)
        selectors = [generator.randrange(table_count) for group in range(encoder.group_count(symbols))]
        used = sorted(generator.sample(range(256), alphabet - 2))
        blocks.append(encoder.craft_block(symbols, tables, selectors, list_start=bytes(used)))
    write_case("random_codes", blocks, [
        "Crafted blocks with random code tables of up to 20 bits, random selectors and",
        "2, 3, 4 and 6 tables, with alphabets of 40, 258, 120 and 70 symbols. Table 0",
        "of each block has codes of 1, 3 and 3 bits and long codes for the rest, and",
        "the symbols are drawn with table 0's code probabilities, so pairs, escapes",
        "and pairs split at group ends are frequent.",
        f"Seed {CRAFTED_SEED + 8}.",
    ], log=log)


def case_errors_late(log):
    generator = encoder.make_generator(CRAFTED_SEED + 9)
    table1 = random_table(generator)

    # invalid code in group 10 of a block of 200 groups, so that most SELECT beats and body words are dropped
    table0 = incomplete_lengths(generator, 4)
    symbols = encoder.random_symbols(10_000, CRAFTED_ALPHABET, generator, longest_run=6)[:-1]
    items = symbols[:520] + [Bits("1111")] + symbols[520:] + [CRAFTED_ALPHABET - 1]
    selectors = [generator.randint(0, 1) for group in range(encoder.group_count(items))]
    late_invalid = encoder.craft_block(items, [table0, table1], selectors, level=2)

    # a second symbol beyond the alphabet: the one pair of two 3-bit codes is given a bad second symbol
    table0 = encoder.complete_lengths(CRAFTED_ALPHABET, {4: 3, 5: 3, 6: 12}, generator)
    codes = model.canonical_codes(table0)[0]
    pair_index = codes[4][0] << 5 | codes[5][0] << 2
    overrides = {}
    for low in range(4):
        overrides[(0, pair_index | low)] = 1 | 4 << 2 | 3 << 11 | (CRAFTED_ALPHABET + 5) << 15 | 3 << 24
    symbols = [symbol for symbol in encoder.random_symbols(140, CRAFTED_ALPHABET, generator)[:-1]
               if symbol not in (4, 5)]
    items = symbols[:27] + [6, 4, 5] + symbols[27:] + [CRAFTED_ALPHABET - 1]
    bad_second = encoder.craft_block(items, [table0, table1], [0, 1, 0], level=3,
                                     entry_overrides=overrides)

    # a 14-bit code of which the body holds only the first 10 bits
    table0 = encoder.complete_lengths(CRAFTED_ALPHABET, {7: 14}, generator, maximum=14)
    code, length = model.canonical_codes(table0)[0][7]
    symbols = [symbol for symbol in encoder.random_symbols(70, CRAFTED_ALPHABET, generator)[:-1] if symbol != 7]
    symbols = fill_to_word(symbols, table0, generator, reserve=10)
    cut_bits = Bits(format(code, f"0{length}b")[:10])
    cut_long = encoder.craft_block(symbols + [cut_bits], [table0, table1], [0] * encoder.group_count(symbols + [0]),
                                   level=4)
    if len(cut_long.body) % 64:
        raise AssertionError("the cut long code does not end the last word")

    # a valid short entry with no code length, which the model takes as an invalid code
    table0 = encoder.complete_lengths(CRAFTED_ALPHABET, {8: 3, 9: 13}, generator)
    code = model.canonical_codes(table0)[0][8][0]
    overrides = {(0, code << 5 | low): 1 | 8 << 2 for low in range(32)}
    symbols = [symbol for symbol in encoder.random_symbols(90, CRAFTED_ALPHABET, generator)[:-1] if symbol != 8]
    items = symbols[:40] + [9, 8] + symbols[40:] + [CRAFTED_ALPHABET - 1]
    no_length = encoder.craft_block(items, [table0, table1], [0, 1], level=5, entry_overrides=overrides)

    blocks = [
        late_invalid, text_block(TEXT_SEED + 60, 220, log),
        bad_second, text_block(TEXT_SEED + 61, 180, log),
        cut_long, text_block(TEXT_SEED + 62, 260, log),
        no_length,
    ]
    expected = [model.INVALID_CODE, 0, model.BAD_SYMBOL, 0, model.NO_END, 0, model.INVALID_CODE]
    write_case("errors_late", blocks, [
        "Decode errors that leave work behind, each followed by a clean block of generated text:",
        "block 0 (level 2) meets an invalid code in group 10 of 201 groups, so most of its body",
        "and eight of its ten SELECT beats are dropped, block 2 (level 3) holds one pair whose",
        "second symbol is beyond the alphabet, block 4 (level 4) ends its last word inside",
        "a 14-bit code, and block 6 (level 5) meets a valid short entry whose first code",
        "length is 0, which the model takes as an invalid code.",
        f"Crafted seed {CRAFTED_SEED + 9}, text seeds {TEXT_SEED + 60} to {TEXT_SEED + 62}.",
    ], expected=expected, log=log)


def case_errors_abort(log):
    generator = encoder.make_generator(CRAFTED_SEED + 10)
    tables = [random_table(generator), random_table(generator)]

    # the run passes the level 1 limit while 80 groups still follow, so the front end is stopped mid-body
    run = encoder.run_digits(34464) + [1]
    tail = [symbol for symbol in encoder.random_symbols(4000, CRAFTED_ALPHABET, generator) if symbol > 1]
    symbols = [4] + run + tail
    selectors = [generator.randint(0, 1) for group in range(encoder.group_count(symbols))]
    overflow = encoder.craft_block(symbols, tables, selectors, level=1)
    blocks = [overflow, text_block(TEXT_SEED + 63, 240, log)]
    write_case("errors_abort", blocks, [
        "Block 0 (level 1) sends one rank and a run of 34,464 bytes, and its next RUNB digit",
        "passes the limit of 100,000 bytes while about 4,000 symbols and 80 groups follow,",
        "so the run counter stops the front end in mid-body. Block 1 is generated text.",
        f"Crafted seed {CRAFTED_SEED + 10}, text seed {TEXT_SEED + 63}.",
    ], expected=[model.RUN_OVERFLOW, 0], log=log)


# Ranks after the level 1 limit, before the front end's error
OVERFLOW_RANKS = (0, 5)
OVERFLOW_RUN = 99_990


def overflow_block(generator, variant, ranks):
    """A level 1 block that reaches 100,000 bytes, passes the limit with a rank, and then meets an error.

    The run keeps the packer busy for about 12,500 cycles while the ranks behind it fill the back end, so the merge
    runs up to its queue's 12 symbols ahead of the run counter and reaches the error before the overflow is found.
    """
    table1 = random_table(generator)
    if variant == "invalid":
        table0 = incomplete_lengths(generator, 3)
        bad = [Bits("11111111")]
        overrides = {}
    else:
        table0 = encoder.complete_lengths(CRAFTED_ALPHABET, {9: 8}, generator)
        code = model.canonical_codes(table0)[0][9][0]
        bad = [9]
        overrides = {(0, code): 1 | (CRAFTED_ALPHABET + 3) << 2 | 8 << 11}
    choices = [symbol for symbol in range(2, CRAFTED_ALPHABET - 1) if symbol != 9]
    run = encoder.run_digits(OVERFLOW_RUN)
    fill = [generator.choice(choices) for step in range(100_000 - 1 - OVERFLOW_RUN)]
    after = [generator.choice(choices) for step in range(1 + ranks)]
    tail = [symbol for symbol in encoder.random_symbols(40, CRAFTED_ALPHABET, generator) if symbol != 9]
    items = [generator.choice(choices)] + run + fill + after + bad + tail
    return encoder.craft_block(items, [table0, table1], [0] * encoder.group_count(items), level=1,
                               entry_overrides=overrides)


def case_errors_overflow(log):
    generator = encoder.make_generator(CRAFTED_SEED + 19)
    blocks = []
    for ranks in OVERFLOW_RANKS:
        for variant in ("invalid", "bad_symbol"):
            blocks.append(overflow_block(generator, variant, ranks))
    blocks.append(text_block(TEXT_SEED + 65, 280, log))
    write_case("errors_overflow", blocks, [
        "Four crafted blocks (level 1) whose bytes reach exactly 100,000 (a rank, a run of 99,990",
        "bytes and nine ranks), and then a rank, the 100,001st byte, which passes the limit.",
        "Blocks 0 and 1 follow it at once with a decode error, blocks 2 and 3 after five more",
        "ranks: an 8-bit peek of ones that the incomplete table 0 leaves invalid (blocks 0 and",
        "2), or the 8-bit code of symbol 9 whose crafted entry gives a symbol beyond the alphabet",
        "(blocks 1 and 3). The overflow comes first, so each block ends with run_overflow alone.",
        "Block 4 is generated text. While the packer expands the run, the ranks behind it fill",
        "the back end, and the merge reaches the error before the overflowing beat leaves the",
        "run counter, so STATUS must not take the error as well.",
        f"Crafted seed {CRAFTED_SEED + 19}, text seed {TEXT_SEED + 65}.",
    ], expected=[model.RUN_OVERFLOW] * 4 + [0], log=log)


# Periods of rank pairs in each errors_pairs block, before and after its run
PAIR_PERIODS = (40, 40)
PAIR_RANKS = range(2, 10)


def pair_periods(count, generator):
    """Periods of a rank, a rank and a run digit: an even symbol before RUNB or an odd one before RUNA.

    A symbol's low bit is not the run digit's, so a share that took it from the wrong symbol of a beat
    counts the pair as one byte short, whichever of the period's three phases the merge starts its beats on.
    """
    ranks = list(PAIR_RANKS)
    items = []
    size = 0
    for period in range(count):
        if period % 2 == 0:
            items += [generator.choice(ranks), generator.choice(ranks[0::2]), 1]
            size += 4
        else:
            items += [generator.choice(ranks), generator.choice(ranks[1::2]), 0]
            size += 3
    return items, size


def pair_table(generator):
    """Code lengths in which RUNA and RUNB take 3 bits and the ranks of the periods 4, so any two fit one peek."""
    fixed = {0: 3, 1: 3}
    fixed.update({symbol: 4 for symbol in PAIR_RANKS})
    return encoder.complete_lengths(CRAFTED_ALPHABET, fixed, generator)


def pairs_block(generator, overflow):
    """A level 1 block of 100,000 bytes, or 100,001 when it passes the limit, with rank and run pairs around a run.

    Every symbol of the periods has a code short enough that a lane decodes two of them from one entry, so the
    periods reach the run counter as beats of two symbols.
    """
    tables = [pair_table(generator), pair_table(generator)]
    ranks = list(range(2, CRAFTED_ALPHABET - 1))
    head, head_size = pair_periods(PAIR_PERIODS[0], generator)
    tail, tail_size = pair_periods(PAIR_PERIODS[1], generator)
    fill = [generator.choice(ranks) for step in range(9)]
    length = 100_000 - 1 - head_size - 1 - tail_size - len(fill)
    items = [generator.choice(ranks)] + head + [generator.choice(ranks)] + encoder.run_digits(length) + tail + fill
    if overflow:
        items += [generator.choice(ranks) for step in range(6)]
    items.append(CRAFTED_ALPHABET - 1)
    selectors = [generator.randint(0, 1) for group in range(encoder.group_count(items))]
    return encoder.craft_block(items, tables, selectors, level=1)


def case_errors_pairs(log):
    generator = encoder.make_generator(CRAFTED_SEED + 20)
    blocks = [pairs_block(generator, True), pairs_block(generator, False), text_block(TEXT_SEED + 66, 260, log)]
    results = write_case("errors_pairs", blocks, [
        "Two crafted blocks (level 1) whose bytes come mostly from one run, with 40 periods of a",
        "rank, a rank and a run digit before the run and 40 after it. In each period the second",
        "rank's symbol is even before RUNB (1 + 1 + 2 bytes) and odd before RUNA (1 + 1 + 1",
        "bytes), so a rank and a run digit in one merge beat add up to 3 or 2 bytes only when the",
        "run digit's own kind is used. Both tables give RUNA and RUNB 3-bit codes and symbols 2 to",
        "9, the ranks of the periods, 4-bit codes, so a lane decodes the periods two symbols an",
        "entry, and whichever symbol the entries start on, one entry in every two periods holds a",
        "rank and then a run digit. Block 0 reaches 100,000 bytes and then passes the limit with a",
        "rank, the 100,001st byte, and ends with run_overflow; block 1 ends at exactly 100,000",
        "bytes with end-of-block and no error. Block 2 is generated text.",
        f"Crafted seed {CRAFTED_SEED + 20}, text seed {TEXT_SEED + 66}.",
    ], expected=[model.RUN_OVERFLOW, 0, 0], log=log)
    if [len(result.data) for result in results[:2]] != [100_000, 100_000]:
        raise AssertionError("errors_pairs blocks do not send 100,000 bytes")


# Longest code of each table in each long_limits block, so that every length from 9 to 20
# is the longest of two tables and every table number has four different longest lengths.
LONGEST_CODES = [
    [14, 9, 17, 12, 20, 16],
    [15, 19, 10, 18, 13, 11],
    [20, 13, 11, 16, 9, 18],
    [10, 15, 14, 19, 17, 12],
]


def case_long_limits(log):
    generator = encoder.make_generator(CRAFTED_SEED + 11)
    list_start = list(range(256))
    generator.shuffle(list_start)
    blocks = []
    for number, (longest, alphabet) in enumerate(zip(LONGEST_CODES, (40, 90, 258, 60))):
        tables = []
        for length in longest:
            fixed = {generator.randrange(2, alphabet - 1): length}
            tables.append(encoder.complete_lengths(alphabet, fixed, generator, maximum=length))

        # every group carries the longest codes of its table, whose limit is the top of the code space
        selectors = list(range(6)) * 2
        generator.shuffle(selectors)
        symbols = []
        for selector in selectors:
            lengths = tables[selector]
            longest_symbols = [symbol for symbol in range(alphabet - 1) if lengths[symbol] == max(lengths)]
            group = longest_symbols + [generator.randrange(2, alphabet - 1)
                                       for step in range(50 - len(longest_symbols))]
            generator.shuffle(group)
            symbols += group
        symbols[-1] = alphabet - 1
        blocks.append(encoder.craft_block(symbols, tables, selectors, list_start=bytes(list_start),
                                          level=5 + number))
    write_case("long_limits", blocks, [
        "Four crafted blocks (levels 5 to 8) with six tables each, whose longest code lengths",
        "cover 9 to 20 twice. Every group holds the longest codes of its table, the codes whose",
        "limit is the top of the code space, and the list start is a random order of all",
        "256 bytes. Alphabets of 40, 90, 258 and 60 symbols.",
        f"Seed {CRAFTED_SEED + 11}.",
    ], log=log)


ALIGNED_GROUP_BITS = 192


def aligned_tables():
    """Two tables of 2-bit and 4-bit codes, with the 2-bit codes on different symbols."""
    tables = []
    for short in ((2, 3), (6, 7)):
        tables.append([2 if symbol in short else 4 for symbol in range(10)])
    return tables


def case_aligned_codes(log):
    generator = encoder.make_generator(CRAFTED_SEED + 12)
    tables = aligned_tables()

    # Use only the 4-bit codes whose third bit is 0. A parse that starts 2 bits into such a code
    # reads its last 2 bits as a 2-bit code, so a parse from any even offset meets every code end.
    usable = []
    for lengths in tables:
        codes = model.canonical_codes(lengths)[0]
        short = [symbol for symbol in range(9) if lengths[symbol] == 2]
        long = [symbol for symbol in range(9) if lengths[symbol] == 4 and not codes[symbol][0] & 2]
        usable.append((short, long))

    blocks = []
    for number, level in enumerate((2, 3, 4, 9, 5)):
        selectors = [generator.randint(0, 1) for group in range(16)]
        symbols = []
        digits = 0
        for selector in selectors:
            short, long = usable[selector]

            # four 2-bit and 46 4-bit codes make every group exactly 192 bits
            kinds = [short] * 4 + [long] * 46
            generator.shuffle(kinds)
            for choices in kinds:
                symbol = generator.choice(choices)
                if symbol <= 1 and digits >= 6:
                    symbol = generator.choice([choice for choice in choices if choice > 1])
                digits = digits + 1 if symbol <= 1 else 0
                symbols.append(symbol)
        symbols.append(9)
        block = encoder.craft_block(symbols, tables, selectors + [0], level=level)
        if len(block.body) != ALIGNED_GROUP_BITS * 16 + 4:
            raise AssertionError("aligned groups are not 192 bits long")
        blocks.append(block)
    write_case("aligned_codes", blocks, [
        "Five crafted blocks (levels 2, 3, 4, 9 and 5) of 16 groups and end-of-block, from two",
        "tables of 2-bit and 4-bit codes. Every group is exactly 192 bits long, the length",
        "that the scheduler assumes before it has measured four groups, so every guessed",
        "start lies MARGIN bits before the true start. Only 4-bit codes whose third bit is 0",
        "are used, so a parse from any even bit position meets every code end. With an even",
        "MARGIN below 128 every guessed group is confirmed without a replay. The speculation",
        "run sets MARGIN 0, 100, 48, 96 and 192 on the blocks in turn, so block 4 runs at 192.",
        "There the lane of group 1 starts at bit 0 and decodes level with lane 0, and group 0's",
        "end arrives while the lane is still short of it. The lane must compare the end after",
        "each entry that it retires, and it is confirmed at its 50th symbol.",
        f"Seed {CRAFTED_SEED + 12}.",
    ], log=log)


# Cycle model runs for the speculation cases

def model_run(beats, words, margin, late_guess, frozen=False):
    """Run the cycle model with a group trace, as the plan or with the frozen RTL's settings."""
    options = dict(guess="recent", replay_depth=8, packer_slots=2, packer_entries=1) if frozen else dict(guess="table")
    simulation = cycle_model.Simulation(cycle_model.plans_from_streams(beats, words), margin, late_guess, **options)
    simulation.trace = io.StringIO()
    simulation.run()
    return simulation


def trace_blocks(simulation):
    """Group events of the trace, as one list of (kind, group, cycle) per block."""
    blocks = []
    for line in simulation.trace.getvalue().splitlines():
        kind, group, cycle = line.split()
        if kind == "B":
            blocks.append([])
        blocks[-1].append((kind, int(group), int(cycle)))
    return blocks


def group_outcome(events, group):
    """What the cycle model did with one group: its hand-out, miss, confirmation or full store."""
    kinds = {kind: cycle for kind, number, cycle in events if number == group and kind in "AMCF"}
    if "F" in kinds:
        return f"handed out at cycle {kinds['A']}, miss at {kinds['M']}, store full at {kinds['F']}"
    if "M" in kinds:
        return f"handed out at cycle {kinds['A']}, miss at {kinds['M']}, rejoined at {kinds['C']}"
    return f"handed out at cycle {kinds['A']}, confirmed at {kinds['C']}"


def late_starts(simulation):
    return sum(1 for error in simulation.guess_errors if error > 0)


# Replay store

# The late_guess run sets CONTROL.late_guess and writes MARGIN 0, so group 1 of a block, which is handed out while
# group 0 decodes, is guessed at the reset mean plus 64 bits.
REPLAY_GUESS = cycle_model.DEFAULT_GROUP_BITS + cycle_model.LATE_GUESS_BITS
REPLAY_ALPHABET = 30
REPLAY_GROUPS = 10
FOUR_BIT_SYMBOLS = list(range(2, 16))
SIX_BIT_SYMBOLS = list(range(16, 20))

# group 0 length, group 1's codes, the replayed symbol that meets the lane's start (0 for none), and whether
# the 16th replayed symbol is the first or the second of a pair
REPLAY_BLOCKS = [
    (REPLAY_GUESS - 66, "six first", 16, "first"),
    (REPLAY_GUESS - 74, "six first", 0, "first"),
    (REPLAY_GUESS - 64, "four only", 16, "second"),
    (REPLAY_GUESS - 124, "mixed", 0, None),
]


def replay_table():
    """14 codes of 4 bits, 4 of 6 bits, and 7-bit and 8-bit codes that group 1 never uses."""
    lengths = []
    for symbol in range(REPLAY_ALPHABET):
        if symbol in FOUR_BIT_SYMBOLS:
            lengths.append(4)
        elif symbol in SIX_BIT_SYMBOLS:
            lengths.append(6)
        elif 20 <= symbol < 24:
            lengths.append(7)
        else:
            lengths.append(8)
    return lengths


def fit_group(lengths, choices, count, target, generator):
    """Symbols drawn from choices whose codes add up to exactly target bits."""
    shortest = min(lengths[symbol] for symbol in choices)
    longest = max(lengths[symbol] for symbol in choices)
    if not count * shortest <= target <= count * longest:
        raise AssertionError(f"no group of {count} codes takes {target} bits")
    weights = [2.0 ** -lengths[symbol] for symbol in choices]
    symbols = generator.choices(choices, weights=weights, k=count)
    while True:
        excess = sum(lengths[symbol] for symbol in symbols) - target
        if excess == 0:
            return symbols
        position = generator.randrange(count)
        current = lengths[symbols[position]]
        better = [symbol for symbol in choices if abs(excess - current + lengths[symbol]) < abs(excess)]
        if better:
            symbols[position] = generator.choice(better)


def scatter(symbols, extra, generator, first=0):
    """Put extra symbols at random places of the list, from place first on."""
    for symbol in extra:
        symbols.insert(generator.randint(first, len(symbols)), symbol)
    return symbols


def replay_block(generator, table0, table1, group0_bits, codes, level):
    group0 = fit_group(table0, list(range(2, REPLAY_ALPHABET - 1)), model.GROUP_SIZE, group0_bits, generator)

    # group 1: the opening that the replay decodes, then the rest of the group
    if codes == "mixed":
        fours = [generator.choice(FOUR_BIT_SYMBOLS) for step in range(47)]
        group1 = scatter(fours, generator.sample(SIX_BIT_SYMBOLS, 3), generator)
    elif codes == "six first":
        fours = [generator.choice(FOUR_BIT_SYMBOLS) for step in range(47)]
        group1 = [generator.choice(SIX_BIT_SYMBOLS)] + scatter(fours, generator.sample(SIX_BIT_SYMBOLS, 2),
                                                               generator, first=20)
    else:
        group1 = [generator.choice(FOUR_BIT_SYMBOLS) for step in range(model.GROUP_SIZE)]
    rest = encoder.matched_symbols((REPLAY_GROUPS - 2) * model.GROUP_SIZE - 1, table0, generator)
    selectors = [0, 1] + [0] * (REPLAY_GROUPS - 2)
    return encoder.craft_block(group0 + group1 + rest, [table0, table1], selectors, level=level)


def check_replay_block(number, block, group0_bits, rejoin, pair_role):
    """Check group 1's true parse against the replay that the block is built for."""
    result = model.run_streams(model.table_beats(block), model.body_words(block))[0]
    symbols = result.symbols
    if len(symbols) != REPLAY_GROUPS * model.GROUP_SIZE or result.status:
        raise AssertionError(f"replay_store block {number}: {len(symbols)} symbols, status {result.status}")
    if symbols[model.GROUP_SIZE - 1].end != group0_bits:
        raise AssertionError(f"replay_store block {number}: group 0 ends at {symbols[model.GROUP_SIZE - 1].end}")
    replayed = symbols[model.GROUP_SIZE:model.GROUP_SIZE + cycle_model.REPLAY_STORE]
    met = next((index + 1 for index, symbol in enumerate(replayed) if symbol.end == REPLAY_GUESS), 0)
    if met != rejoin or any(symbol.end > REPLAY_GUESS for symbol in replayed):
        raise AssertionError(f"replay_store block {number}: the replay meets the start at symbol {met}")
    last = replayed[-1]
    role = "second" if last.kind == "pair" else "first" if symbols[model.GROUP_SIZE + 16].kind == "pair" else None
    if pair_role and role != pair_role:
        raise AssertionError(f"replay_store block {number}: the 16th replayed symbol is the {role} of a pair")
    return last.end


def replay_notes(beats, words, results):
    """Cycle model figures for the replay_store case under CONTROL.late_guess."""
    settings = [
        ("plan, MARGIN 0 (late_guess run)", "--late-guess --margin 0", 0, False),
        ("plan, MARGIN 32", "--late-guess", 32, False),
        ("frozen RTL, MARGIN 0", "--late-guess --margin 0 --guess recent --replay-depth 8", 0, True),
    ]
    lines = ["Cycle model with CONTROL.late_guess, run as python3 model/cycle_model.py OPTIONS tests/cases/replay_store",
             "(the frozen RTL also takes --packer-slots 2 --packer-entries 1). Cycles count from the first table beat.",
             ""]
    for label, options, margin, frozen in settings:
        simulation = model_run(beats, words, margin, True, frozen)
        met = sum(count for outcome, count in simulation.outcomes.items() if outcome.endswith("store met the parse"))
        lines.append(f"{label} ({options}): {late_starts(simulation)} late starts in "
                     f"{len(simulation.guess_errors)} guessed groups, {simulation.replays} replays, {met} met the "
                     f"parse in the store, {simulation.full_replays} decoded again in full")
        for number, events in enumerate(trace_blocks(simulation)):
            lines.append(f"  block {number} group 1: {group_outcome(events, 1)}")
    return lines


def case_replay_store(log):
    generator = encoder.make_generator(CRAFTED_SEED + 13)
    table0 = encoder.complete_lengths(REPLAY_ALPHABET, {2: 2, 3: 3, 4: 3, 5: 3}, generator)
    table1 = replay_table()
    blocks = []
    summary = []
    for number, (group0_bits, codes, rejoin, pair_role) in enumerate(REPLAY_BLOCKS):
        block = replay_block(generator, table0, table1, group0_bits, codes, level=6 + number)
        last_end = check_replay_block(number, block, group0_bits, rejoin, pair_role)
        if rejoin:
            outcome = f"rejoins at replayed symbol {rejoin}, the {pair_role} of a pair"
        elif pair_role:
            outcome = f"store fills at bit {last_end}, its 16th symbol the {pair_role} of a pair"
        else:
            outcome = f"store fills at bit {last_end}, decoded again in full"
        summary.append(f"{number:<6} {REPLAY_GUESS:<8} {group0_bits:<11} {REPLAY_GUESS - group0_bits:<5} {outcome}")
        blocks.append(block)
    write_case("replay_store", blocks, [
        "Four crafted blocks (levels 6 to 9) of 10 groups and end-of-block, for the late_guess run",
        "(CONTROL.late_guess 1, MARGIN 0). Group 1 of each block is handed out while group 0",
        f"decodes, so its lane starts at bit {REPLAY_GUESS}, the 192-bit reset mean plus 64. Group 1 has",
        "table 1 of its own, with codes of 4 bits and a few of 6 bits, and every other group",
        "has table 0. Group 0 is fitted to the length that puts group 1's true start where",
        "the replay into the 16-symbol store needs it:",
        "",
        "block  guessed  true start  late  replay of group 1 (16-symbol store)",
    ] + summary + [
        "",
        "Block 0 opens group 1 with a 6-bit code and block 1 likewise, so their replays",
        "retire one symbol and then pairs. Under the review's MARGIN of 32 the same lane",
        "would start 32 bits earlier. Every block ends clean.",
        f"Seed {CRAFTED_SEED + 13}.",
    ], expected=[0] * len(blocks), log=log, notes=replay_notes)


# Replay behind a replayed group

# Every group of these blocks is 192 bits, the reset mean, so each guessed group starts exactly 64 bits late under
# the late_guess run, and every group holds a run of about a thousand bytes, which keeps the packer busy for more
# than 100 cycles. The merge then falls behind the lanes, and a lane misses on its next group while the merge has
# not finished the older group that it replayed into the store.
BEHIND_ALPHABET = 30
BEHIND_GROUPS = 20
BEHIND_HEAD_BITS = cycle_model.LATE_GUESS_BITS

# the replay's opening: its symbol count, its code lengths, and whether it ends exactly at the lane's start
BEHIND_HEADS = [
    (16, (4,), True),
    (11, (5, 6), True),
    (20, (3, 4), False),
]


def behind_table(generator, three, four, five, six):
    fixed = {symbol: 3 for symbol in three}
    fixed.update({symbol: 4 for symbol in four})
    fixed.update({symbol: 5 for symbol in five})
    fixed.update({symbol: 6 for symbol in six})
    return encoder.complete_lengths(BEHIND_ALPHABET, fixed, generator)


def lengths_of(table, bits):
    return [symbol for symbol in range(2, BEHIND_ALPHABET - 1) if table[symbol] in bits]


def behind_head(table, count, bits, exact, generator):
    """The group's first symbols, 64 bits for a head that meets the lane's start, else a few bits more."""
    target = BEHIND_HEAD_BITS if exact else BEHIND_HEAD_BITS + 6
    while True:
        head = fit_group(table, lengths_of(table, bits), count, target, generator)
        ends = [sum(table[symbol] for symbol in head[:index + 1]) for index in range(count)]
        if exact or BEHIND_HEAD_BITS not in ends:
            return head


def behind_group(table, number, generator, last=False):
    count, bits, exact = BEHIND_HEADS[number % len(BEHIND_HEADS)]
    head = behind_head(table, count, bits, exact, generator)
    run = encoder.run_digits(generator.randint(700, 1500))
    run_bits = sum(table[digit] for digit in run)
    rest = model.GROUP_SIZE - count - len(run) - (1 if last else 0)
    middle = generator.randint(2, rest - 2)
    tail_bits = cycle_model.DEFAULT_GROUP_BITS - BEHIND_HEAD_BITS - run_bits - (6 if not exact else 0)
    tail = fit_group(table, lengths_of(table, (3, 4, 5)), rest, tail_bits, generator)
    group = head + tail[:middle] + run + tail[middle:]
    if last:
        group.append(BEHIND_ALPHABET - 1)
    return group


def behind_block(generator, tables, level):
    symbols = []
    selectors = [number % 2 for number in range(BEHIND_GROUPS)]
    for number, table in enumerate(selectors):
        symbols += behind_group(tables[table], number, generator, last=number == BEHIND_GROUPS - 1)
    return encoder.craft_block(symbols, tables, selectors, level=level)


def check_behind_block(number, block):
    """Check that every group but the last is 192 bits and that its opening meets bit 64 as planned."""
    result = model.run_streams(model.table_beats(block), model.body_words(block))[0]
    symbols = result.symbols
    if len(symbols) != BEHIND_GROUPS * model.GROUP_SIZE or result.status:
        raise AssertionError(f"replay_behind block {number}: {len(symbols)} symbols, status {result.status}")
    for group in range(BEHIND_GROUPS - 1):
        start = symbols[group * model.GROUP_SIZE - 1].end if group else 0
        end = symbols[(group + 1) * model.GROUP_SIZE - 1].end
        if end - start != cycle_model.DEFAULT_GROUP_BITS:
            raise AssertionError(f"replay_behind block {number} group {group} takes {end - start} bits")
        count, bits, exact = BEHIND_HEADS[group % len(BEHIND_HEADS)]
        ends = [symbol.end - start for symbol in symbols[group * model.GROUP_SIZE:][:count]]
        if (BEHIND_HEAD_BITS in ends) != exact:
            raise AssertionError(f"replay_behind block {number} group {group}: opening ends {ends}")


def behind_groups(simulation):
    """Misses behind a replayed group that the merge has not finished, on its lane (group g + 4) or the next (g + 1)."""
    found = []
    for number, events in enumerate(trace_blocks(simulation)):
        first = {}
        for kind, group, cycle in events:
            first.setdefault((kind, group), cycle)
        for (kind, group), cycle in first.items():
            if kind != "M":
                continue
            for older, lane in ((group - cycle_model.LANES, "same"), (group - 1, "previous")):
                if older < 0 or ("M", older) not in first:
                    continue
                unread = first.get(("S", older), cycle + 1) > cycle
                merged = first.get(("S", older + 1), cycle + 1) > cycle
                if lane == "same" and merged or lane == "previous" and unread:
                    found.append((number, group, cycle, lane, unread))
    return sorted(found)


def behind_notes(beats, words, results):
    """Cycle model figures for the replay_behind case under CONTROL.late_guess."""
    simulation = model_run(beats, words, 0, True)
    found = behind_groups(simulation)
    own = [item for item in found if item[3] == "same"]
    lines = ["Cycle model with CONTROL.late_guess and MARGIN 0 (late_guess run), run as python3 model/cycle_model.py",
             "--late-guess --margin 0 tests/cases/replay_behind. Cycles count from the first table beat.",
             f"{late_starts(simulation)} late starts in {len(simulation.guess_errors)} guessed groups, "
             f"{simulation.replays} replays, {simulation.full_replays} decoded again in full.",
             f"{len(own)} misses on a lane whose older group was replayed and is not yet merged "
             f"({sum(1 for item in own if item[4])} before the merge reached it), and {len(found) - len(own)} misses",
             "on the next group's lane before the merge reached the replayed group's stored symbols:",
             "",
             "block  group  miss cycle  older replayed group"]
    for number, group, cycle, lane, unread in found:
        older = group - (cycle_model.LANES if lane == "same" else 1)
        where = "stored symbols not yet read" if unread else "in the merge, stored symbols read"
        lines.append(f"{number:<6} {group:<6} {cycle:<11} {older} on the {lane} lane, {where}")
    return lines


def case_replay_behind(log):
    generator = encoder.make_generator(CRAFTED_SEED + 16)
    tables = [
        behind_table(generator, [0, 2, 3], [1, 4, 5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]),
        behind_table(generator, [0, 5, 6], [1, 2, 3, 9, 10, 11], [4, 7, 8, 13], [12, 14, 15, 17]),
    ]
    blocks = []
    for number in range(2):
        block = behind_block(generator, tables, level=8 + number)
        check_behind_block(number, block)
        blocks.append(block)
    beats = []
    words = []
    for block in blocks:
        beats += model.table_beats(block)
        words += model.body_words(block)
    found = behind_groups(model_run(beats, words, 0, True))
    own = sum(1 for item in found if item[3] == "same")
    if own < BEHIND_GROUPS or own == len(found):
        raise AssertionError(f"replay_behind: the cycle model finds {own} misses behind the lane's own replayed group "
                             f"and {len(found) - own} behind the group before")
    write_case("replay_behind", blocks, [
        f"Two crafted blocks (levels 8 and 9) of {BEHIND_GROUPS} groups and end-of-block, for the late_guess run",
        "(CONTROL.late_guess 1, MARGIN 0). Every group but the last is 192 bits, the reset mean,",
        "so each guessed group starts exactly 64 bits late, and the groups alternate between",
        "two tables of codes of 3 to 6 bits. Each group holds a run of 700 to 1,500 bytes,",
        "so the packer holds the merge for more than 100 cycles a group and the lanes run ahead.",
        "The groups open, in turn, with 16 codes of 4 bits that end at the lane's start, 11 codes",
        "of 5 and 6 bits that end there, or 20 codes of 3 and 4 bits that pass it, so a replay",
        "rejoins at store place 16 or 11 or fills the store. The lane of group g then misses on",
        "group g + 4 before the merge has finished group g, and its replay must wait until the",
        "merge leaves that group, and the lane of group g + 1 misses before the merge has read",
        "group g's stored symbols.",
        "Every block ends clean.",
        f"Seed {CRAFTED_SEED + 16}.",
    ], expected=[0] * len(blocks), log=log, notes=behind_notes)


# Speculative stops on the long-code path

SPECULATIVE_SYMBOLS = cycle_model.SPECULATIVE_SYMBOLS


def speculative_stop(block, table, start):
    """Where a lane that is not confirmed stops, decoding the body from start with one table.

    Returns the stop (end-of-block, an error bit or the symbol limit), the bit position of the entry that stops
    the lane, the symbols decoded before it, and whether that entry is an escape whose long code has no length
    or needs bits past the body's last word.
    """
    state, memory = model.parse_table_stream(model.table_beats(block))[0]
    bits = model.split_words(model.body_words(block))[0]
    total = len(bits)
    padded = bits + "0" * model.LONG_BITS
    end_of_block = state.alphabet - 1
    position = start
    count = 0
    while True:
        if count >= SPECULATIVE_SYMBOLS:
            return "limit", position, count, False
        if position >= total:
            return "no_end", position, count, False
        entry = memory.entries[table][int(padded[position:position + model.PEEK_BITS], 2)]
        if not entry & 1:
            return "invalid_code", position, count, False

        # escape: the long code needs a length below a limit and room before the end of the last word
        if entry & 2:
            window = int(padded[position:position + model.LONG_BITS], 2)
            found = None
            for length in range(model.PEEK_BITS + 1, model.MAX_CODE_LENGTH + 1):
                limit, offset = memory.limits.get((table, length), (0, 0))
                if limit > window:
                    found = length, offset
                    break
            if found is None:
                return "invalid_code", position, count, True
            length, offset = found
            if position + length > total:
                return "no_end", position, count, True
            value = memory.long_symbol(((window >> (model.LONG_BITS - length)) + offset) % model.SLOT_COUNT)
            if value >= state.alphabet:
                return "bad_symbol", position, count, False
            if value == end_of_block:
                return "end_of_block", position, count, False
            position += length
            count += 1
            continue

        # short entry, with its second symbol where the limit and the body leave room
        value0 = (entry >> 2) & 0x1FF
        length0 = (entry >> 11) & 0xF
        value1 = (entry >> 15) & 0x1FF
        length1 = (entry >> 24) & 0xF
        if length0 == 0:
            return "invalid_code", position, count, False
        if position + length0 > total:
            return "no_end", position, count, False
        if value0 >= state.alphabet:
            return "bad_symbol", position, count, False
        if value0 == end_of_block:
            return "end_of_block", position, count, False
        if length1 and count + 1 < SPECULATIVE_SYMBOLS and position + length0 + length1 <= total:
            if value1 >= state.alphabet:
                return "bad_symbol", position + length0, count + 1, False
            if value1 == end_of_block:
                return "end_of_block", position + length0, count + 1, False
            position += length0 + length1
            count += 2
        else:
            position += length0
            count += 1


def first_guesses(block, margin=cycle_model.DEFAULT_MARGIN):
    """Starts of groups 1 to 3, handed out with the block's first group while every mean is 192 bits."""
    groups = len(block.selectors)
    return {group: max(0, group * cycle_model.DEFAULT_GROUP_BITS - margin) for group in range(1, min(groups, 4))}


def true_starts(block):
    symbols = model.run_streams(model.table_beats(block), model.body_words(block))[0].symbols
    return [0] + [symbols[group * model.GROUP_SIZE - 1].end
                  for group in range(1, (len(symbols) + model.GROUP_SIZE - 1) // model.GROUP_SIZE)]


def stop_lines(block, margin=cycle_model.DEFAULT_MARGIN):
    """One line for each guessed group's lane, from its guess to its stop."""
    starts = true_starts(block)
    lines = []
    for group, guess in first_guesses(block, margin).items():
        stop, position, count, escape = speculative_stop(block, block.selectors[group], guess)
        where = "in an escape entry" if escape else "in a short entry" if stop != "limit" else "at the limit"
        lines.append(f"{group:<6} {starts[group]:<11} {guess:<6} {stop:<13} {position:<9} {count:<8} {where}")
    return lines


LONG_END_ALPHABET = 71
LONG_END_GROUP_BITS = 192


def long_end_table(generator):
    """Seven 3-bit codes and 64 9-bit codes, end-of-block the last 9-bit code (all ones)."""
    short = generator.sample(range(2, LONG_END_ALPHABET - 1), 7)
    return encoder.complete_lengths(LONG_END_ALPHABET, {symbol: 3 for symbol in short}, generator)


def long_end_symbols(lengths, short_count, long_count, generator):
    short = [symbol for symbol in range(LONG_END_ALPHABET - 1) if lengths[symbol] == 3]
    long = [symbol for symbol in range(LONG_END_ALPHABET - 1) if lengths[symbol] == 9]
    symbols = [generator.choice(short) for step in range(short_count)]
    symbols += [generator.choice(long) for step in range(long_count)]
    generator.shuffle(symbols)
    return symbols


def long_end_block(generator, level):
    """Two groups of 192 bits and a last group whose end-of-block ends one bit before the last word's end."""
    tables = [long_end_table(generator), long_end_table(generator)]
    selectors = [generator.randint(0, 1) for group in range(3)]
    symbols = []
    for group in range(2):
        symbols += long_end_symbols(tables[selectors[group]], 43, 7, generator)
    longs = generator.randint(0, 5)
    symbols += long_end_symbols(tables[selectors[2]], 18 - 3 * longs, longs, generator)
    symbols.append(LONG_END_ALPHABET - 1)
    return encoder.craft_block(symbols, tables, selectors, level=level)


def case_long_end(log):
    generator = encoder.make_generator(CRAFTED_SEED + 17)
    attempts = 0
    while True:
        attempts += 1
        block = long_end_block(generator, level=7)
        starts = true_starts(block)
        if len(block.body) != 447 or starts[1:] != [LONG_END_GROUP_BITS, 2 * LONG_END_GROUP_BITS]:
            raise AssertionError(f"long_end groups start at {starts}, body {len(block.body)} bits")
        guesses = first_guesses(block)
        last = speculative_stop(block, block.selectors[2], guesses[2])
        second = speculative_stop(block, block.selectors[1], guesses[1])
        if last[0] == "no_end" and last[3] and not second[3]:
            break
    write_case("long_end", [block], [
        "One crafted block (level 7) of three groups for the codes run (MARGIN 32, CONTROL 0).",
        "Both tables have seven 3-bit codes and 64 9-bit codes, so end-of-block is the",
        "9-bit code of all ones. Groups 0 and 1 are exactly 192 bits, and group 2 ends",
        "with end-of-block at bit 447, one bit before the end of the last word. Group 2",
        f"is handed out with group 0, so its lane starts at bit {guesses[2]}, 32 bits before its",
        "true start. Every code boundary of the true parse lies on a multiple of 3, and",
        "the lane's parse from its guess on none, so it never meets the true parse. Near",
        "the end it peeks an escape inside end-of-block whose 9-bit code runs past the",
        "last word, and it stops there with the end of the body. Group 1's end then",
        "arrives, and the lane must replay from it and end the block with end-of-block.",
        "",
        "Each guessed group's lane, as the reference tables decode from its guess:",
        "",
        "group  true start  guess  stop          at bit    symbols  entry",
    ] + stop_lines(block) + [
        "",
        f"Seed {CRAFTED_SEED + 17}, block {attempts} of the draw.",
    ], expected=[0], log=log)


LONG_UNUSED_ALPHABET = 40
LONG_UNUSED_GROUPS = 12


def unused_top_table(generator, fixed, longest):
    """A code whose top code of the longest length is left unused."""
    fixed = dict(fixed)
    fixed[LONG_UNUSED_ALPHABET] = longest
    lengths = encoder.complete_lengths(LONG_UNUSED_ALPHABET + 1, fixed, generator, maximum=longest)
    return lengths[:LONG_UNUSED_ALPHABET]


def case_long_unused(log):
    generator = encoder.make_generator(CRAFTED_SEED + 18)
    end_of_block = LONG_UNUSED_ALPHABET - 1
    attempts = 0
    while True:
        attempts += 1

        # table 0 reaches 20 bits, and its highest used code, 19 ones and a 0, is a rank
        top = generator.randrange(2, end_of_block)
        rest = [symbol for symbol in range(2, end_of_block) if symbol != top]
        short = generator.sample(rest, 5)
        table0 = unused_top_table(generator, {short[0]: 2, short[1]: 3, short[2]: 3, short[3]: 4, short[4]: 4,
                                              end_of_block: 6, top: 20}, 20)
        if max(symbol for symbol in range(LONG_UNUSED_ALPHABET) if table0[symbol] == 20) != top:
            continue
        table1 = unused_top_table(generator, {generator.randrange(2, end_of_block): 2}, 12)
        table2 = unused_top_table(generator, {generator.randrange(2, end_of_block): 3}, 16)
        tables = [table0, table1, table2]

        # group 0 of 192 bits ends with the 20-bit code a few symbols before its end
        choices = [symbol for symbol in range(2, end_of_block) if table0[symbol] <= 5]
        head = fit_group(table0, choices, model.GROUP_SIZE - 1, LONG_END_GROUP_BITS - 20, generator)
        head.insert(model.GROUP_SIZE - 1 - generator.randint(0, 3), top)
        selectors = [0, 1] + [generator.randrange(3) for group in range(LONG_UNUSED_GROUPS - 2)]
        tail = []
        for group in range(1, LONG_UNUSED_GROUPS):
            tail += encoder.matched_symbols(model.GROUP_SIZE, tables[selectors[group]], generator)[:-1]
        block = encoder.craft_block(head + tail[:-1] + [end_of_block], tables, selectors, level=8)
        starts = true_starts(block)
        if starts[1] != LONG_END_GROUP_BITS or len(starts) != LONG_UNUSED_GROUPS:
            raise AssertionError(f"long_unused group 1 starts at {starts[1]}")
        stop = speculative_stop(block, selectors[1], first_guesses(block)[1])
        if stop[0] == "invalid_code" and stop[3]:
            break
    write_case("long_unused", [block], [
        f"One crafted block (level 8) of {LONG_UNUSED_GROUPS} groups and an alphabet of {LONG_UNUSED_ALPHABET}, for the codes run",
        "(MARGIN 32, CONTROL 0). Each of its three tables leaves the top code of its longest",
        "length unused, so the top of its long-code space lies above every limit: table 0 at",
        "20 bits, table 1 at 12 and table 2 at 16. The stream never uses those codes. Group 0",
        "has table 0 and is exactly 192 bits, and near its end it holds table 0's highest",
        "used code, 19 ones and a 0. Group 1 has table 1, and its lane starts at bit 160, 32",
        "bits before its true start. There its parse meets 12 or more ones, an escape whose",
        "long code lies above every limit of table 1, and the lane stops with an invalid code.",
        "Group 0's end then arrives, and the lane must replay from it.",
        "",
        "Each guessed group's lane, as the reference tables decode from its guess:",
        "",
        "group  true start  guess  stop          at bit    symbols  entry",
    ] + stop_lines(block) + [
        "",
        f"Seed {CRAFTED_SEED + 18}, block {attempts} of the draw.",
    ], expected=[0], log=log)


# Long body

POSITION_WRAP = 1 << 22
LONG_ALPHABET = 40
LONG_GROUPS = 32


def random_bytes_block(seed, log):
    """The largest run of random bytes that makes one level 9 block."""
    data = random.Random(seed).randbytes(BLOCK_LIMIT_9)
    size = len(data)
    while initial_run_length(data[:size]) > BLOCK_LIMIT_9:
        size -= initial_run_length(data[:size]) - BLOCK_LIMIT_9
    blocks = compress_and_check(data[:size], log)
    if len(blocks) != 1:
        raise AssertionError(f"{size} random bytes made {len(blocks)} blocks")
    return blocks[0], size


def replay_guesses(simulation, margin, late_guess):
    """Each guessed start of the model's run, from its trace, as the scheduler forms it.

    Returns one list per block of (group, known group, known start, sum of means, guess), with the running
    means of the specification, and checks the guesses against the model's own.
    """
    guesses = []
    errors = []
    for plan, events in zip(simulation.plans, trace_blocks(simulation)):
        starts = plan.group_starts
        selectors = plan.state.selectors
        means = {}
        known_at = {0: 0}
        last_known = 0
        block = []
        for kind, group, cycle in events:
            if kind == "N":
                length = starts[group + 1] - starts[group]
                mean = means.get(selectors[group], 16 * cycle_model.DEFAULT_GROUP_BITS)
                means[selectors[group]] = mean + (16 * min(length, 8191) - mean) // 8
                known_at[group + 1] = cycle + 1
                last_known = group + 1
            elif kind == "A" and group and not (group in known_at and known_at[group] <= cycle):
                forward = sum(means.get(selectors[between], 16 * cycle_model.DEFAULT_GROUP_BITS) // 16
                              for between in range(last_known, group))
                added = forward + (cycle_model.LATE_GUESS_BITS if late_guess else 0)
                base = starts[last_known]
                guess = base + added - margin if added > margin else base
                block.append((group, last_known, base, forward, guess))
                errors.append(guess - starts[group])
        guesses.append(block)
    if errors != simulation.guess_errors:
        raise AssertionError("the guesses rebuilt from the trace differ from the cycle model's")
    return guesses


def long_notes(beats, words, results):
    """Wrap and width figures of the long_body case under the codes run's settings."""
    margin = cycle_model.DEFAULT_MARGIN
    simulation = model_run(beats, words, margin, False)
    guesses = replay_guesses(simulation, margin, False)
    body_bits = [symbols[-1].end for symbols in (result.symbols for result in results)]
    block_words = model.split_words(words)
    lines = [f"Cycle model as in the codes run (MARGIN {margin}, no late_guess): {simulation.replays} replays of "
             f"{simulation.groups} groups, {simulation.full_replays} decoded again in full.", ""]
    lines.append("block  body bits  body words  groups  largest mean  largest sum  guesses past 2^22")
    paragraphs = []
    for number, (plan, block) in enumerate(zip(simulation.plans, guesses)):
        crossing = [group for group, known, base, forward, guess in block if base < POSITION_WRAP <= guess]
        largest_sum = max((forward for group, known, base, forward, guess in block), default=0)
        largest_mean = 0
        means = {}
        for group in range(plan.group_count - 1):
            length = plan.group_starts[group + 1] - plan.group_starts[group]
            mean = means.get(plan.state.selectors[group], 16 * cycle_model.DEFAULT_GROUP_BITS)
            means[plan.state.selectors[group]] = mean + (16 * length - mean) // 8
            largest_mean = max(largest_mean, means[plan.state.selectors[group]] // 16)
        lines.append(f"{number:<6} {body_bits[number]:<10} {len(block_words[number]) // 64:<11} "
                     f"{plan.group_count:<7} {largest_mean:<13} {largest_sum:<12} {len(crossing)}")

        # the group across the wrap, and the first guess that passes it
        if crossing:
            straddle = max(group for group in range(plan.group_count) if plan.group_starts[group] < POSITION_WRAP)
            first = next(item for item in block if item[0] == crossing[0])
            paragraphs += [
                f"In block {number}, group {straddle} starts at bit {plan.group_starts[straddle]} and ends at bit "
                f"{plan.group_starts[straddle + 1]}, across 2^22.",
                f"The guesses of groups {', '.join(str(group) for group in crossing)} add the means to a known "
                "start below 2^22 and pass it.",
                f"Group {first[0]} is guessed from the start of group {first[1]} at bit {first[2]}, plus "
                f"{first[3]} bits less {margin},",
                f"which gives {first[4]}, or {first[4] - POSITION_WRAP} after the wrap.", ""]
    lines += ["", "largest mean is the running mean in whole bits, and largest sum the largest sum of",
              "one to three means in a guess. Bit positions and words_written wrap at 2^22 bits",
              "(65,536 words).", ""] + paragraphs
    while lines[-1] == "":
        lines.pop()
    return lines


def case_long_body(log):
    random_block, size = random_bytes_block(CRAFTED_SEED + 14, log)
    if len(random_block.body) <= POSITION_WRAP:
        raise AssertionError("the random block's body does not pass 2^22 bits")

    # groups 2 to 33 hold only 20-bit codes of table 1, so each is the longest group possible
    generator = encoder.make_generator(CRAFTED_SEED + 15)
    longest = generator.sample(range(2, LONG_ALPHABET - 1), 8)
    table0 = random_table(generator, LONG_ALPHABET)
    table1 = encoder.complete_lengths(LONG_ALPHABET, {symbol: 20 for symbol in longest}, generator)
    head = [generator.randint(2, LONG_ALPHABET - 2) for step in range(2 * model.GROUP_SIZE)]
    body = [generator.choice(longest) for step in range(LONG_GROUPS * model.GROUP_SIZE)]
    tail = encoder.matched_symbols(6 * model.GROUP_SIZE - 1, table0, generator)
    selectors = [0, 0] + [1] * LONG_GROUPS + [0] * 6
    longest_groups = encoder.craft_block(head + body + tail, [table0, table1], selectors, level=9)
    symbols = model.run_streams(model.table_beats(longest_groups), model.body_words(longest_groups))[0].symbols
    for group in range(2, 2 + LONG_GROUPS):
        span = symbols[(group + 1) * model.GROUP_SIZE - 1].end - symbols[group * model.GROUP_SIZE - 1].end
        if span != 1000:
            raise AssertionError(f"long_body block 1 group {group} takes {span} bits")

    blocks = [random_block, longest_groups, text_block(TEXT_SEED + 64, 1500, log)]
    write_case("long_body", blocks, [
        f"Block 0 is {size:,} random bytes compressed at level 9, the most that the first",
        f"run-length step leaves in one block (900,000 make two). Its body of {len(random_block.body):,} bits passes",
        "2^22 bits, so bit positions and words_written wrap within it. Block 1 is crafted",
        "with two tables of 40 symbols, and table 1 has eight codes of 20 bits. Groups 2 to",
        f"{1 + LONG_GROUPS} have table 1 and hold only those codes, so each is 50 codes of 20 bits, 1,000 bits,",
        "the longest group possible, and the running mean of table 1 climbs towards 1,000.",
        "Block 2 is 1,500 bytes of generated text at level 9.",
        f"Random byte seed {CRAFTED_SEED + 14}, crafted seed {CRAFTED_SEED + 15}, text seed {TEXT_SEED + 64}.",
    ], expected=[0, 0, 0], log=log, notes=long_notes)


CASES = {
    "short": case_short,
    "workload": case_workload,
    "first_short": case_first_short,
    "first_long": case_first_long,
    "first_run": case_first_run,
    "back_to_back": case_back_to_back,
    "long_run": case_long_run,
    "errors_decode": case_errors_decode,
    "errors_stream": case_errors_stream,
    "errors_run": case_errors_run,
    "random_text": case_random_text,
    "random_codes": case_random_codes,
    "errors_late": case_errors_late,
    "errors_abort": case_errors_abort,
    "long_limits": case_long_limits,
    "aligned_codes": case_aligned_codes,
    "replay_store": case_replay_store,
    "long_body": case_long_body,
    "replay_behind": case_replay_behind,
    "long_end": case_long_end,
    "long_unused": case_long_unused,
    "errors_overflow": case_errors_overflow,
    "errors_pairs": case_errors_pairs,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        start = time.time()
        print(f"case {name}")
        CASES[name](print)
        print(f"  done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
