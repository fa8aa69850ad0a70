# Taree reference model

import argparse
import sys
from dataclasses import dataclass, field

GROUP_SIZE = 50
RUNA = 0
RUNB = 1
PEEK_BITS = 8
LONG_BITS = 20
MAX_CODE_LENGTH = 20
SLOT_COUNT = 2048
LIST_BEATS = 32
SELECTORS_PER_BEAT = 21
WORD_BITS = 64

# table port beat kinds
PARAMS = 0
LIST = 1
LIMIT = 2
ENTRY = 3
SELECT = 4

# STATUS bits
INVALID_CODE = 0x01
BAD_SYMBOL = 0x02
RUN_OVERFLOW = 0x04
NO_END = 0x08
NO_SELECTOR = 0x10
PROTOCOL = 0x20

STATUS_NAMES = {
    INVALID_CODE: "invalid_code",
    BAD_SYMBOL: "bad_symbol",
    RUN_OVERFLOW: "run_overflow",
    NO_END: "no_end",
    NO_SELECTOR: "no_selector",
    PROTOCOL: "protocol",
}

BZIP2_BLOCK_MAGIC = 0x314159265359
BZIP2_END_MAGIC = 0x177245385090


def status_text(status):
    names = [name for bit, name in STATUS_NAMES.items() if status & bit]
    return ", ".join(names) if names else "clean"


@dataclass
class Block:
    """One block as the header unit and the body port see it."""

    alphabet: int
    level: int
    lengths: list
    selectors: list
    list_start: bytes
    body: str
    orig_ptr: int = None
    crc: int = None
    selector_count: int = None
    entry_overrides: dict = field(default_factory=dict)
    extra_select_beats: int = 0
    reserved_beats: list = field(default_factory=list)
    extra_body_words: int = 0

    @property
    def table_count(self):
        return len(self.lengths)

    @property
    def params_selector_count(self):
        if self.selector_count is None:
            return len(self.selectors)
        return self.selector_count


@dataclass
class Symbol:
    value: int
    length: int
    kind: str
    end: int
    group: int


@dataclass
class BlockResult:
    symbols: list
    data: bytes
    status: int
    error_bit: int
    good_symbols: int
    symbol_end: int


# Canonical codes

def canonical_codes(lengths):
    """Assign canonical codes in order of length, then symbol."""
    codes = {}
    first = [0] * (MAX_CODE_LENGTH + 2)
    count = [0] * (MAX_CODE_LENGTH + 2)
    for length in lengths:
        if length:
            count[length] += 1
    next_code = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        first[length] = next_code
        next_code = (next_code + count[length]) << 1
    assigned = list(first)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = (assigned[length], length)
            assigned[length] += 1
    return codes, first, count


def check_lengths(lengths):
    kraft = sum(1 << (MAX_CODE_LENGTH - length) for length in lengths if length)
    if kraft > 1 << MAX_CODE_LENGTH:
        raise ValueError("code lengths are over-subscribed")
    if any(length < 0 or length > MAX_CODE_LENGTH for length in lengths):
        raise ValueError("code length out of range")


def long_symbols(lengths):
    """Long codes of one table in canonical order."""
    order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length > PEEK_BITS)
    return [symbol for length, symbol in order]


def table_bases(all_lengths):
    bases = []
    base = 0
    for lengths in all_lengths:
        bases.append(base)
        base += (len(long_symbols(lengths)) + 3) // 4 * 4
    if base > SLOT_COUNT:
        raise ValueError("long codes need more than 2048 slots")
    return bases


# Table entries and limits

def short_entries(lengths):
    """The 256 short-code entries of one table."""
    alphabet = len(lengths)
    end_of_block = alphabet - 1
    codes, first, count = canonical_codes(lengths)
    leading = [None] * 256
    escape = [False] * 256
    for symbol, (code, length) in codes.items():
        if length <= PEEK_BITS:
            low = code << (PEEK_BITS - length)
            for index in range(low, low + (1 << (PEEK_BITS - length))):
                leading[index] = (symbol, length)
        else:
            escape[code >> (length - PEEK_BITS)] = True

    entries = []
    for index in range(256):
        if leading[index] is None:
            entries.append(3 if escape[index] else 0)
            continue
        symbol0, length0 = leading[index]
        entry = 1 | symbol0 << 2 | length0 << 11
        spare = PEEK_BITS - length0
        if symbol0 != end_of_block and spare > 0:
            rest = (index << length0) & 0xFF
            if leading[rest] is not None and leading[rest][1] <= spare:
                symbol1, length1 = leading[rest]
                entry |= symbol1 << 15 | length1 << 24
        entries.append(entry)
    return entries


def limit_values(lengths, base):
    """(length, limit, offset) for lengths 9 to 20 of one table."""
    codes, first, count = canonical_codes(lengths)
    values = []
    shorter = 0
    for length in range(PEEK_BITS + 1, MAX_CODE_LENGTH + 1):
        limit = (first[length] + count[length]) << (MAX_CODE_LENGTH - length)
        offset = (base + shorter - first[length]) % SLOT_COUNT
        values.append((length, limit, offset))
        shorter += count[length]
    return values


def long_slot_entries(all_lengths):
    """Pages 6 and 7 as 512 entries, four 9-bit symbols to an entry."""
    slots = [0] * SLOT_COUNT
    for base, lengths in zip(table_bases(all_lengths), all_lengths):
        for position, symbol in enumerate(long_symbols(lengths)):
            slots[base + position] = symbol
    entries = []
    for entry_number in range(512):
        entry = 0
        for field_number in range(4):
            entry |= slots[entry_number * 4 + field_number] << (9 * field_number)
        entries.append(entry)
    return entries


# Table port beats

def params_payload(alphabet, selector_count, level, table_count):
    return alphabet | selector_count << 9 | level << 24 | table_count << 28


def table_beats(block):
    """Every table beat of one block, as (kind, payload)."""
    for lengths in block.lengths:
        if len(lengths) != block.alphabet:
            raise ValueError("a table does not cover the alphabet")
        check_lengths(lengths)
    beats = [(PARAMS, params_payload(block.alphabet, block.params_selector_count, block.level, block.table_count))]

    # list start
    for beat in range(LIST_BEATS):
        payload = 0
        for byte in range(8):
            payload |= block.list_start[beat * 8 + byte] << (8 * byte)
        beats.append((LIST, payload))

    # limits
    bases = table_bases(block.lengths)
    for table, lengths in enumerate(block.lengths):
        for length, limit, offset in limit_values(lengths, bases[table]):
            beats.append((LIMIT, table | length << 3 | limit << 8 | offset << 29))

    # entries in row order, pages 6 and 7 always sent
    pages = [short_entries(lengths) for lengths in block.lengths]
    slots = long_slot_entries(block.lengths)
    pages.append(slots[:256])
    pages.append(slots[256:])
    page_numbers = list(range(block.table_count)) + [6, 7]
    for index in range(256):
        for page_slot, page in enumerate(page_numbers):
            entry = pages[page_slot][index]
            entry = block.entry_overrides.get((page, index), entry)
            beats.append((ENTRY, entry | index << 39 | page << 47))

    # selectors
    selector_count = block.params_selector_count
    selectors = list(block.selectors[:selector_count])
    selectors += [0] * (selector_count - len(selectors))
    beat_count = (selector_count + SELECTORS_PER_BEAT - 1) // SELECTORS_PER_BEAT
    for beat in range(beat_count + block.extra_select_beats):
        payload = 0
        for position in range(SELECTORS_PER_BEAT):
            number = beat * SELECTORS_PER_BEAT + position
            if number < len(selectors):
                payload |= selectors[number] << (3 * position)
        beats.append((SELECT, payload))

    # reserved kinds, for protocol tests
    for position, kind, payload in sorted(block.reserved_beats, reverse=True):
        beats.insert(position, (kind, payload))
    return beats


def body_words(block):
    """Body words of one block, as (last, word)."""
    bits = block.body
    padded = bits + "0" * (-len(bits) % WORD_BITS)
    words = [int(padded[start:start + WORD_BITS], 2) for start in range(0, len(padded), WORD_BITS)]
    words += [0x5A5A5A5A5A5A5A5A ^ number for number in range(block.extra_body_words)]
    return [(int(number == len(words) - 1), word) for number, word in enumerate(words)]


# Table port parser

@dataclass
class BlockState:
    alphabet: int = 0
    selector_count: int = 0
    level: int = 0
    table_count: int = 0
    list_start: bytes = b""
    limits: dict = field(default_factory=dict)
    selectors: list = field(default_factory=list)
    select_beats: int = 0
    protocol: bool = False
    beat_count: int = 0
    entry_beats: int = 0


class TableMemory:
    """The lane table as the loader leaves it, kept from block to block."""

    def __init__(self):
        self.entries = [[0] * 256 for page in range(8)]
        self.limits = {}

    def long_symbol(self, slot):
        entry = self.entries[6 + (slot >> 10)][(slot >> 2) & 0xFF]
        return (entry >> (9 * (slot & 3))) & 0x1FF


def parse_table_stream(beats):
    """Split the table port stream into per-block states, as the loader does."""
    memory = TableMemory()
    states = []
    state = None

    def close():
        if state is not None:
            states.append((state, snapshot(memory)))

    for kind, payload in beats:
        if kind > SELECT:
            if state is not None:
                state.protocol = True
            continue
        if kind == PARAMS:
            close()
            state = BlockState()
            state.alphabet = payload & 0x1FF
            state.selector_count = (payload >> 9) & 0x7FFF
            state.level = (payload >> 24) & 0xF
            state.table_count = (payload >> 28) & 0x7
            state.list_start = bytearray()
            state.beat_count = 1
            continue
        if state is None:
            raise ValueError("table stream does not start with PARAMS")
        state.beat_count += 1
        if kind == LIST:
            state.list_start += payload.to_bytes(8, "little")
        elif kind == LIMIT:
            table = payload & 0x7
            length = (payload >> 3) & 0x1F
            limit = (payload >> 8) & 0x1FFFFF
            offset = (payload >> 29) & 0x7FF
            memory.limits[(table, length)] = (limit, offset)
        elif kind == ENTRY:
            entry = payload & ((1 << 39) - 1)
            index = (payload >> 39) & 0xFF
            page = (payload >> 47) & 0x7
            memory.entries[page][index] = entry
            state.entry_beats += 1
        elif kind == SELECT:
            needed = (state.selector_count + SELECTORS_PER_BEAT - 1) // SELECTORS_PER_BEAT
            if state.select_beats >= needed:
                state.protocol = True
                continue
            state.select_beats += 1
            for position in range(SELECTORS_PER_BEAT):
                if len(state.selectors) < state.selector_count:
                    state.selectors.append((payload >> (3 * position)) & 0x7)
    close()
    return states


def snapshot(memory):
    copy = TableMemory()
    copy.entries = [list(page) for page in memory.entries]
    copy.limits = dict(memory.limits)
    return copy


# Hardware decode

def decode_lanes(state, memory, word_bits):
    """Decode a body the way a confirmed lane does, from the table memory alone.

    Returns the symbols up to end-of-block or the error, the error bit and
    the bit position after the last good symbol.
    """
    total = len(word_bits)
    padded = word_bits + "0" * LONG_BITS
    end_of_block = state.alphabet - 1
    symbols = []
    position = 0
    group = 0
    in_group = 0
    table = 0

    def emit(value, length, kind):
        nonlocal in_group, group
        symbols.append(Symbol(value, length, kind, position + length, group))
        in_group += 1
        if in_group == GROUP_SIZE:
            in_group = 0
            group += 1

    while True:
        if in_group == 0:
            if group >= state.selector_count:
                return symbols, NO_SELECTOR, position
            table = state.selectors[group]
        if position >= total:
            return symbols, NO_END, position

        # look up the 8-bit peek
        peek = int(padded[position:position + PEEK_BITS], 2)
        entry = memory.entries[table][peek]
        if not entry & 1:
            return symbols, INVALID_CODE, position

        # escape: limit compare and slot lookup
        if entry & 2:
            window = int(padded[position:position + LONG_BITS], 2)
            length = None
            for candidate in range(PEEK_BITS + 1, MAX_CODE_LENGTH + 1):
                limit, offset = memory.limits.get((table, candidate), (0, 0))
                if limit > window:
                    length = candidate
                    break
            if length is None:
                return symbols, INVALID_CODE, position
            if position + length > total:
                return symbols, NO_END, position
            slot = ((window >> (LONG_BITS - length)) + offset) % SLOT_COUNT
            value = memory.long_symbol(slot)
            if value >= state.alphabet:
                return symbols, BAD_SYMBOL, position
            emit(value, length, "long")
            position += length
            if value == end_of_block:
                return symbols, 0, position
            continue

        # short entry, one or two symbols
        value0 = (entry >> 2) & 0x1FF
        length0 = (entry >> 11) & 0xF
        value1 = (entry >> 15) & 0x1FF
        length1 = (entry >> 24) & 0xF
        if length0 == 0:
            return symbols, INVALID_CODE, position
        if position + length0 > total:
            return symbols, NO_END, position
        if value0 >= state.alphabet:
            return symbols, BAD_SYMBOL, position
        group_ends = in_group == GROUP_SIZE - 1
        emit(value0, length0, "split" if group_ends and length1 else "short")
        position += length0
        if value0 == end_of_block:
            return symbols, 0, position
        if length1 == 0 or group_ends or position + length1 > total:
            continue
        if value1 >= state.alphabet:
            return symbols, BAD_SYMBOL, position
        emit(value1, length1, "pair")
        position += length1
        if value1 == end_of_block:
            return symbols, 0, position


def decode_canonical(lengths, selectors, bits, alphabet, limit_symbols=None, start=0):
    """Plain canonical decode, one bit at a time, straight from the code lengths.

    Returns the symbols and the bit position after the last one.
    """
    tables = []
    for table_lengths in lengths:
        codes, first, count = canonical_codes(table_lengths)
        tables.append({(length, code): symbol for symbol, (code, length) in codes.items()})
    symbols = []
    position = start
    while True:
        if limit_symbols is not None and len(symbols) >= limit_symbols:
            return symbols, position
        group = len(symbols) // GROUP_SIZE
        if group >= len(selectors):
            return symbols, position
        table = tables[selectors[group]]
        code = 0
        length = 0
        while True:
            if position >= len(bits) or length >= MAX_CODE_LENGTH:
                return symbols, position
            code = code << 1 | (bits[position] == "1")
            position += 1
            length += 1
            if (length, code) in table:
                break
        symbol = table[(length, code)]
        symbols.append(symbol)
        if symbol == alphabet - 1:
            return symbols, position


# Run counter, move-to-front list and packer

def decode_back_end(symbols, list_start, alphabet, level):
    """Turn symbols into bytes. Returns the bytes, the error and the good symbol count."""
    limit = level * 100000
    order = bytearray(list_start)
    data = bytearray()
    digit = 0
    for number, symbol in enumerate(symbols):
        if symbol in (RUNA, RUNB):
            share = (1 << digit) if symbol == RUNA else (2 << digit)
            digit += 1
            if len(data) + share > limit:
                return bytes(data), RUN_OVERFLOW, number
            data += bytes([order[0]]) * share
            continue
        digit = 0
        if symbol == alphabet - 1:
            return bytes(data), 0, number + 1
        rank = symbol - 1
        byte = order[rank]
        if len(data) + 1 > limit:
            return bytes(data), RUN_OVERFLOW, number
        del order[rank]
        order.insert(0, byte)
        data.append(byte)
    return bytes(data), 0, len(symbols)


def run_block(state, memory, word_bits):
    symbols, error_bit, symbol_end = decode_lanes(state, memory, word_bits)
    values = [symbol.value for symbol in symbols]
    data, back_error, good = decode_back_end(values, state.list_start, state.alphabet, state.level)
    if back_error:
        error_bit = back_error
        symbols = symbols[:good]
        symbol_end = symbols[-1].end if symbols else 0
    status = error_bit | (PROTOCOL if state.protocol else 0)
    return BlockResult(symbols, data, status, error_bit, len(symbols), symbol_end)


def split_words(words):
    """Group (last, word) pairs into block bodies, as bit strings."""
    bodies = []
    current = []
    for last, word in words:
        current.append(format(word, "064b"))
        if last:
            bodies.append("".join(current))
            current = []
    if current:
        raise ValueError("body stream ends without cmp_last")
    return bodies


def run_streams(beats, words):
    """Run the model on a whole table stream and body stream."""
    states = parse_table_stream(beats)
    bodies = split_words(words)
    if len(states) != len(bodies):
        raise ValueError(f"{len(states)} table blocks against {len(bodies)} bodies")
    return [run_block(state, memory, body) for (state, memory), body in zip(states, bodies)]


# bzip2 stream parser

class BitReader:
    def __init__(self, data):
        self.bits = bin(int.from_bytes(b"\x01" + data, "big"))[3:]
        self.position = 0

    def read(self, count):
        value = int(self.bits[self.position:self.position + count], 2)
        self.position += count
        return value

    def bit(self):
        value = self.bits[self.position] == "1"
        self.position += 1
        return value


def parse_bzip2(data):
    """Split a bzip2 stream into blocks."""
    if data[:3] != b"BZh" or not b"1"[0] <= data[3] <= b"9"[0]:
        raise ValueError("not a bzip2 stream")
    level = data[3] - b"0"[0]
    reader = BitReader(data[4:])
    blocks = []
    while True:
        magic = reader.read(48)
        if magic == BZIP2_END_MAGIC:
            break
        if magic != BZIP2_BLOCK_MAGIC:
            raise ValueError("bad block magic")
        crc = reader.read(32)
        if reader.bit():
            raise ValueError("randomised blocks are not supported")
        orig_ptr = reader.read(24)

        # in-use bitmap
        used_ranges = reader.read(16)
        used = []
        for high in range(16):
            if used_ranges >> (15 - high) & 1:
                low_bits = reader.read(16)
                for low in range(16):
                    if low_bits >> (15 - low) & 1:
                        used.append(high * 16 + low)
        alphabet = len(used) + 2

        # selectors, undoing their move-to-front coding
        table_count = reader.read(3)
        selector_count = reader.read(15)
        order = list(range(table_count))
        selectors = []
        for number in range(selector_count):
            rank = 0
            while reader.bit():
                rank += 1
            table = order.pop(rank)
            order.insert(0, table)
            selectors.append(table)

        # code lengths
        lengths = []
        for table in range(table_count):
            current = reader.read(5)
            table_lengths = []
            for symbol in range(alphabet):
                while reader.bit():
                    current += -1 if reader.bit() else 1
                if not 1 <= current <= MAX_CODE_LENGTH:
                    raise ValueError("code length out of range")
                table_lengths.append(current)
            lengths.append(table_lengths)

        # body up to the end of end-of-block
        start = reader.position
        symbols, end = decode_canonical(lengths, selectors, reader.bits, alphabet, start=start)
        if not symbols or symbols[-1] != alphabet - 1:
            raise ValueError("block body has no end-of-block")
        reader.position = end
        list_start = bytes(used) + bytes(256 - len(used))
        blocks.append(Block(alphabet, level, lengths, selectors, list_start,
                            reader.bits[start:end], orig_ptr=orig_ptr, crc=crc))
    return blocks


# Inverse transform and first run-length step

def inverse_bwt(data, orig_ptr):
    counts = [0] * 256
    for byte in data:
        counts[byte] += 1
    starts = []
    total = 0
    for count in counts:
        starts.append(total)
        total += count
    links = [0] * len(data)
    for position, byte in enumerate(data):
        links[starts[byte]] = position
        starts[byte] += 1
    output = bytearray()
    pointer = links[orig_ptr] if data else 0
    for step in range(len(data)):
        output.append(data[pointer])
        pointer = links[pointer]
    return bytes(output)


def undo_initial_runs(data):
    """Undo the first run-length step: four equal bytes are followed by a count."""
    output = bytearray()
    run_byte = None
    run_length = 0
    position = 0
    while position < len(data):
        byte = data[position]
        position += 1
        output.append(byte)
        if byte == run_byte:
            run_length += 1
        else:
            run_byte = byte
            run_length = 1
        if run_length == 4:
            output += bytes([byte]) * data[position]
            position += 1
            run_byte = None
            run_length = 0
    return bytes(output)


def block_crc(data):
    table = CRC_TABLE
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ table[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def _crc_table():
    table = []
    for value in range(256):
        crc = value << 24
        for step in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else crc << 1
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


# Self-check of a real stream

def check_stream(original, compressed, log=print):
    """Run every block of a bzip2 stream through both decoders and back to the input."""
    blocks = parse_bzip2(compressed)
    recovered = bytearray()
    for number, block in enumerate(blocks):
        beats = table_beats(block)
        words = body_words(block)
        result = run_streams(beats, words)[0]
        if result.status:
            raise AssertionError(f"block {number}: model reports {status_text(result.status)}")
        canonical, end = decode_canonical(block.lengths, block.selectors, block.body, block.alphabet)
        if [symbol.value for symbol in result.symbols] != canonical:
            raise AssertionError(f"block {number}: table decode and canonical decode differ")
        text = undo_initial_runs(inverse_bwt(result.data, block.orig_ptr))
        if block_crc(text) != block.crc:
            raise AssertionError(f"block {number}: CRC mismatch")
        recovered += text
        log(f"  block {number}: {len(result.symbols)} symbols, {len(result.data)} bytes, "
            f"{len(text)} input bytes, CRC {block.crc:08x} matches")
    if bytes(recovered) != original:
        raise AssertionError("recovered data differs from the original")
    return blocks


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def check_case(directory, log=print):
    """Run the model on a case's table and body files and compare with its expected files."""
    tbl = read_hex(f"{directory}/tbl.hex")
    cmp = read_hex(f"{directory}/cmp.hex")
    beats = [(value >> 64, value & (2**64 - 1)) for value in tbl]
    words = [(value >> 64, value & (2**64 - 1)) for value in cmp]
    results = run_streams(beats, words)

    expected_blocks = read_hex(f"{directory}/blocks.hex")
    counts = read_hex(f"{directory}/counts.hex")
    out_words = read_hex(f"{directory}/out.hex")
    expected_data = b"".join(word.to_bytes(8, "little") for word in out_words)
    expected_symbols = read_hex(f"{directory}/symbols.hex")

    data = b"".join(result.data for result in results)
    symbols = []
    for result in results:
        symbols += [symbol.value for symbol in result.symbols]
        if result.error_bit:
            symbols.append(0x3FF)
    blocks = [len(result.data) | result.status << 24 for result in results]
    failures = []
    if blocks != expected_blocks:
        failures.append("blocks.hex")
    if counts != [len(beats), len(words), len(data), len(results)]:
        failures.append("counts.hex")
    if expected_data[:len(data)] != data or any(expected_data[len(data):]):
        failures.append("out.hex")
    if symbols != expected_symbols:
        failures.append("symbols.hex")
    for number, result in enumerate(results):
        log(f"  block {number}: {len(result.data)} bytes, {len(result.symbols)} symbols, {status_text(result.status)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Taree reference model")
    parser.add_argument("--bzip2", help="check every block of a bzip2 file against the data it decompresses to")
    parser.add_argument("--case", action="append", default=[], help="check a case directory")
    arguments = parser.parse_args()
    failed = 0
    passed = 0
    if arguments.bzip2:
        import bz2
        with open(arguments.bzip2, "rb") as handle:
            compressed = handle.read()
        print(f"checking {arguments.bzip2}")
        check_stream(bz2.decompress(compressed), compressed)
        passed += 1
    for directory in arguments.case:
        print(f"checking {directory}")
        failures = check_case(directory)
        if failures:
            print(f"FAIL {directory}: {', '.join(failures)} differ")
            failed += 1
        else:
            print(f"PASS {directory}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
