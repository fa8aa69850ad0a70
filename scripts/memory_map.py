#!/usr/bin/env python3
# Table memory map

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "doc", "memory_map.rst")

LANES = 4
ENTRY_BITS = 39
SHORT_PAGES = 6
SLOT_BITS = 9
SLOTS_PER_ENTRY = 4
LONG_ENTRIES_PER_TABLE = 65

# macro, word count and word width that the map relies on
BANK_A = ("fakeram7_256x256", 256, 256)
BANK_B = ("fakeram_256x64", 256, 64)
WINDOW = ("fakeregfile_128x64", 128, 64)
RESULT = ("fakeregfile_32x46", 32, 46)
REPLACED = ("fakeram7_2048x39", 2048, 39)

# page 7 is split at this entry bit
SPLIT = 22
BANK_A_PAGE7 = BANK_A[2] - SPLIT
BANK_B_PAGE7 = ENTRY_BITS


def fail(message):
    print(f"memory_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def lef_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lef")
    if not os.path.isdir(directory):
        fail(f"no LEF directory at {directory}")
    return directory


def read_macro(directory, shape):
    name, words, width = shape
    path = os.path.join(directory, name + ".lef")
    print(f"reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Find the macro and its outline
    block = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path}: no MACRO {name} ... END {name}")
    body = block.group(1)
    sizes = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if len(sizes) != 1:
        fail(f"{path}: expected one SIZE statement in {name}, found {len(sizes)}")
    try:
        macro_width, macro_height = (float(value) for value in sizes[0])
    except ValueError:
        fail(f"{path}: cannot parse SIZE {sizes[0]}")
    if macro_width <= 0 or macro_height <= 0:
        fail(f"{path}: SIZE {macro_width} BY {macro_height} is empty")

    # Check the word shape from the pin buses
    outputs = [int(bit) for bit in re.findall(r"^\s*PIN\s+(?:rd_out|rdata_out)\[(\d+)\]", body, re.M)]
    addresses = re.findall(r"^\s*PIN\s+(addr_in|raddr_in)\[(\d+)\]", body, re.M)
    if not outputs or not addresses:
        fail(f"{path}: no read data or read address pins in {name}")
    found_width = max(outputs) + 1
    found_words = 2 ** (max(int(bit) for _, bit in addresses) + 1)
    if (found_words, found_width) != (words, width):
        fail(f"{path}: {name} has {found_words} words of {found_width} bits, the map needs {words} of {width}")

    print(f"  {name}: {macro_width:.3f} x {macro_height:.3f} um, {words} x {width}")
    return {"name": name, "width": macro_width, "height": macro_height,
            "area": macro_width * macro_height, "words": words, "bits": width}


def locations():
    """Each page's pieces: (bank, macro bit of the lowest entry bit, lowest entry bit, width)."""
    pieces = {page: [("A", ENTRY_BITS * page, 0, ENTRY_BITS)] for page in range(SHORT_PAGES)}
    pieces[6] = [("B", 0, 0, ENTRY_BITS)]
    pieces[7] = [("A", BANK_A_PAGE7, 0, SPLIT), ("B", BANK_B_PAGE7, SPLIT, ENTRY_BITS - SPLIT)]
    return pieces


def write_locations(path, pieces):
    with open(path, "w") as handle:
        for page, parts in sorted(pieces.items()):
            for bank, macro_low, entry_low, width in parts:
                handle.write(f"{page} {bank} {macro_low} {entry_low} {width}\n")
    print(f"wrote {os.path.relpath(path, ROOT)}")


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            marker = "   * -" if position == 0 else "     -"
            lines.append(f"{marker} {cell}" if cell != "" else marker)
    lines.append("")
    return lines


def page7_bits(low, high):
    """Place entry bits high:low of a page 7 entry in the two banks."""
    places = []
    if low < SPLIT:
        top = min(high, SPLIT - 1)
        places.append(f"A ``[{BANK_A_PAGE7 + top}:{BANK_A_PAGE7 + low}]``")
    if high >= SPLIT:
        bottom = max(low, SPLIT)
        places.append(f"B ``[{high - SPLIT + BANK_B_PAGE7}:{bottom - SPLIT + BANK_B_PAGE7}]``")
    return " and ".join(places)


def placed(parts, bank):
    found = [part for part in parts if part[0] == bank]
    if not found:
        return ""
    _, macro_low, entry_low, width = found[0]
    place = f"``[{macro_low + width - 1}:{macro_low}]``"
    if width != ENTRY_BITS:
        place += f", entry bits ``[{entry_low + width - 1}:{entry_low}]``"
    return place


def render(macros, pieces):
    bank_a = macros["bank_a"]
    bank_b = macros["bank_b"]
    window = macros["window"]
    result = macros["result"]
    replaced = macros["replaced"]
    table_area = bank_a["area"] + bank_b["area"]
    lane_area = table_area + window["area"] + result["area"]
    growth = 100 * (table_area / replaced["area"] - 1)
    used_b = BANK_B_PAGE7 + ENTRY_BITS - SPLIT

    lines = [
        ".. Generated by scripts/memory_map.py from the macro LEF views of the ASAP7 kit. Run make memory-map after",
        "   a change, and do not edit this file by hand. make memory-map-check holds the RTL to this map.",
        "",
        "Memory map",
        "==========",
        "",
        "Each lane holds its own copy of the code table, 2048 entries of 39 bits at the logical address",
        "``{page[2:0], index[7:0]}``. The copy is stored in two single-port macros, bank A",
        f"({bank_a['name']}) and bank B ({bank_b['name']}). Both are addressed by ``index``, so the entry",
        "at page ``p``, index ``i`` is always in word ``i``, and one read returns all eight pages of a row.",
        "The page then selects the field. Bank A holds pages 0 to 5 and the low part of page 7, bank B",
        "page 6 and the high part of page 7. A row is written whole, because neither macro has a write mask.",
        "",
        "Entries",
        "-------",
        "",
    ]
    rows = []
    for page, parts in sorted(pieces.items()):
        contents = f"short codes of table {page}" if page < SHORT_PAGES else \
            f"long-code slots {1024 * (page - 6)} to {1024 * (page - 6) + 1023}"
        rows.append([str(page), contents, placed(parts, "A"), placed(parts, "B")])
    lines += table(["page", "contents", f"bank A word ``index``", f"bank B word ``index``"], rows, [8, 32, 30, 30])
    lines += [
        f"Bank A uses all {bank_a['bits']} bits of a word. Bank B uses {used_b} of its {bank_b['bits']}, and",
        f"``[{bank_b['bits'] - 1}:{used_b}]`` are written as 0 and never read.",
        "",
        "Long-code area",
        "--------------",
        "",
        "Pages 6 and 7 hold the symbols of codes of 9 to 20 bits for all tables together, four 9-bit slots",
        "to an entry. Slot ``s`` is field ``s[1:0]`` of the entry at page ``6 + s[10]``, index ``s[9:2]``.",
        "",
    ]
    rows = []
    for field in range(SLOTS_PER_ENTRY):
        low = SLOT_BITS * field
        high = low + SLOT_BITS - 1
        rows.append([str(field), f"``[{high}:{low}]``", f"B ``[{high}:{low}]``", page7_bits(low, high)])
    lines += table(["field", "entry bits", "page 6", "page 7"], rows, [10, 20, 24, 46])
    lines += [
        f"Entry bits ``[38:36]`` are 0. A table has at most 258 long codes, so it fills at most",
        f"{LONG_ENTRIES_PER_TABLE} entries when its first slot is on an entry boundary, and six tables take",
        f"{6 * LONG_ENTRIES_PER_TABLE} of the 512 entries of pages 6 and 7.",
        "",
        "Macro area",
        "----------",
        "",
        f"The table banks replace one {replaced['name']} a lane, whose size is the outline of its LEF view",
        "in the ASAP7 kit. Every area here is a LEF outline of the kit's abstract SRAM models, so all of",
        "them are estimates.",
        "",
    ]
    rows = []
    for label, macro in (("table bank A", bank_a), ("table bank B", bank_b),
                         ("window buffer", window), ("result buffer", result)):
        rows.append([label, macro["name"], f"{macro['width']:.2f} x {macro['height']:.2f}",
                     number(macro["area"]), number(LANES * macro["area"])])
    rows.append(["table banks", "", "", number(table_area), number(LANES * table_area)])
    rows.append(["replaced table", replaced["name"], f"{replaced['width']:.2f} x {replaced['height']:.2f}",
                 number(replaced["area"]), number(LANES * replaced["area"])])
    rows.append(["table growth", "", "", f"{growth:+.1f}%", f"{growth:+.1f}%"])
    rows.append(["all macros", "", "", number(lane_area), number(LANES * lane_area)])
    lines += table(["use", "macro", "size (um)", "per lane (um2)", f"{LANES} lanes (um2)"], rows,
                   [20, 26, 18, 18, 18])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the table memory map from the macro LEF outlines.")
    parser.add_argument("--output", default=OUTPUT, help="file to write (default doc/memory_map.rst)")
    parser.add_argument("--locations", help="also write each page's bank, macro bit, entry bit and width to this file")
    arguments = parser.parse_args()

    # Read the outlines
    directory = lef_directory()
    macros = {}
    for key, shape in (("bank_a", BANK_A), ("bank_b", BANK_B), ("window", WINDOW),
                       ("result", RESULT), ("replaced", REPLACED)):
        macros[key] = read_macro(directory, shape)

    # Check that the banks hold the row
    if BANK_A_PAGE7 != ENTRY_BITS * SHORT_PAGES:
        fail("bank A has no room for bits 21:0 of page 7")
    if BANK_B_PAGE7 + ENTRY_BITS - SPLIT > BANK_B[2]:
        fail("bank B has no room for bits 38:22 of page 7")

    # Write the page and the locations
    pieces = locations()
    text = render(macros, pieces)
    with open(arguments.output, "w") as handle:
        handle.write(text + "\n")
    if arguments.locations:
        write_locations(arguments.locations, pieces)
    table_area = macros["bank_a"]["area"] + macros["bank_b"]["area"]
    print(f"table banks {LANES * table_area:,.1f} um2 against {LANES * macros['replaced']['area']:,.1f} um2")
    print(f"wrote {os.path.relpath(arguments.output, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
