# Crafted block encoder

import random

from taree_model import (
    GROUP_SIZE,
    MAX_CODE_LENGTH,
    Block,
    canonical_codes,
    check_lengths,
)


class Bits(str):
    """Raw body bits placed between symbols, for invalid codes."""


def complete_lengths(alphabet, fixed=None, generator=None, maximum=MAX_CODE_LENGTH):
    """Code lengths for a complete code in which the symbols of fixed keep their lengths."""
    fixed = dict(fixed or {})
    space = 1 << maximum
    used = sum(1 << (maximum - length) for length in fixed.values())
    free = [symbol for symbol in range(alphabet) if symbol not in fixed]
    remaining = space - used
    if remaining < len(free) or (remaining and not free):
        raise ValueError("no complete code with these lengths")

    # split the free space into one power of two per symbol
    pieces = [1 << bit for bit in range(maximum + 1) if remaining >> bit & 1]
    if len(pieces) > len(free):
        raise ValueError("no complete code with these lengths")
    while len(pieces) < len(free):
        pieces.sort()
        largest = pieces.pop()
        if largest == 1:
            raise ValueError("no complete code with these lengths")
        pieces += [largest // 2, largest // 2]
    pieces.sort(reverse=True)
    if generator is not None:
        generator.shuffle(free)
    lengths = [0] * alphabet
    for symbol, length in fixed.items():
        lengths[symbol] = length
    for symbol, piece in zip(free, pieces):
        lengths[symbol] = maximum - piece.bit_length() + 1
    check_lengths(lengths)
    return lengths


def random_lengths(alphabet, generator, maximum=MAX_CODE_LENGTH, skew=1.0):
    """A complete code from random symbol weights, limited to the maximum length."""
    weights = [generator.random() ** (1 + 4 * skew) + 1e-6 for symbol in range(alphabet)]
    while True:
        lengths = huffman_lengths(weights)
        if max(lengths) <= maximum:
            return lengths
        weights = [weight ** 0.7 for weight in weights]


def huffman_lengths(weights):
    import heapq
    heap = [(weight, symbol, [symbol]) for symbol, weight in enumerate(weights)]
    heapq.heapify(heap)
    lengths = [0] * len(weights)
    while len(heap) > 1:
        weight0, key0, symbols0 = heapq.heappop(heap)
        weight1, key1, symbols1 = heapq.heappop(heap)
        for symbol in symbols0 + symbols1:
            lengths[symbol] += 1
        heapq.heappush(heap, (weight0 + weight1, min(key0, key1), symbols0 + symbols1))
    return lengths


def encode_body(items, lengths, selectors):
    """Body bits for a sequence of symbols and raw bit strings."""
    codes = [canonical_codes(table_lengths)[0] for table_lengths in lengths]
    bits = []
    number = 0
    for item in items:
        if isinstance(item, Bits):
            bits.append(str(item))
            continue
        table = selectors[number // GROUP_SIZE]
        code, length = codes[table][item]
        bits.append(format(code, f"0{length}b"))
        number += 1
    return "".join(bits)


def group_count(items):
    symbols = sum(1 for item in items if not isinstance(item, Bits))
    return max(1, (symbols + GROUP_SIZE - 1) // GROUP_SIZE)


def craft_block(items, lengths, selectors=None, list_start=None, level=9, **options):
    """A block from its symbols, code lengths per table and selectors."""
    alphabet = len(lengths[0])
    if selectors is None:
        selectors = [0] * group_count(items)
    if list_start is None:
        used = alphabet - 2
        list_start = bytes(range(0x61, 0x61 + min(used, 26))) + bytes(range(0x30, 0x30 + max(0, used - 26)))
    list_start = bytes(list_start) + bytes(256 - len(list_start))
    body = encode_body(items, lengths, selectors)
    return Block(alphabet, level, [list(table) for table in lengths], list(selectors), list_start, body, **options)


def run_digits(length):
    """RUNA and RUNB digits for a run of the given length, lowest digit first."""
    digits = []
    while length > 0:
        if length & 1:
            digits.append(0)
            length -= 1
        else:
            digits.append(1)
            length -= 2
        length >>= 1
    return digits


def random_symbols(count, alphabet, generator, run_share=0.3, longest_run=40):
    """Legal symbols with runs and ranks, ending with end-of-block."""
    symbols = []
    while len(symbols) < count:
        if generator.random() < run_share and (not symbols or symbols[-1] > 1):
            symbols += run_digits(generator.randint(1, longest_run))
        else:
            symbols.append(generator.randint(2, alphabet - 2))
    symbols.append(alphabet - 1)
    return symbols


def matched_symbols(count, lengths, generator, longest_run=10):
    """Symbols drawn with the probabilities that the code lengths imply, ending with end-of-block."""
    end_of_block = len(lengths) - 1
    choices = list(range(end_of_block))
    weights = [2.0 ** -lengths[symbol] for symbol in choices]
    symbols = []
    digits = 0
    while len(symbols) < count:
        symbol = generator.choices(choices, weights=weights)[0]
        digits = digits + 1 if symbol <= 1 else 0
        if digits > longest_run:
            digits = 0
            continue
        symbols.append(symbol)
    symbols.append(end_of_block)
    return symbols


def make_generator(seed):
    return random.Random(seed)
