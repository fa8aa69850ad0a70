#!/usr/bin/env python3
# Abstract view check

import re
import sys

SIDES = [("west", r"^(cmp|tbl)_"), ("east", r"^out_"), ("south", r"^(ring_|clk$|rst_n$|scan_)")]
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYER = "M9"


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = []
    if x0 <= 0:
        touching.append("west")
    if x1 >= width:
        touching.append("east")
    if y0 <= 0:
        touching.append("south")
    if y1 >= height:
        touching.append("north")
    return touching


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/check_lef.py ABSTRACT.lef")
        return 2
    path = sys.argv[1]
    print(f"check_lef: reading {path}")
    with open(path) as handle:
        text = handle.read()
    failures = []

    # Read the outline
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        print(f"CHECK LEF FAIL: {path} has no SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    print(f"check_lef: outline {width} x {height} um, {width / height:.3f}:1")
    if abs(width - 2 * height) > 0.01:
        failures.append(f"outline {width} x {height} is not twice as wide as tall")

    # Check each pin's side and layer
    counts = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, _ in shapes}
        if use in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                failures.append(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            print(f"check_lef: {name} has {len(shapes)} shapes on {SUPPLY_LAYER}")
            continue
        if not layers <= SIGNAL_LAYERS:
            failures.append(f"pin {name} on {sorted(layers - SIGNAL_LAYERS)}, outside M1 to M7")
        sides = {side for _, box in shapes for side in side_of(box, width, height)}
        expected = next((side for side, pattern in SIDES if re.search(pattern, name)), None)
        if expected is None:
            failures.append(f"pin {name} has no side in the plan")
        elif sides != {expected}:
            failures.append(f"pin {name} on {sorted(sides) or 'no edge'}, expected {expected}")
        key = f"{'/'.join(sorted(sides)) or 'inside'} on {'/'.join(sorted(layers))}"
        counts[key] = counts.get(key, 0) + 1
    for key, count in sorted(counts.items()):
        print(f"check_lef: {count:4d} pins {key}")

    # Check the obstructions
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    covered = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    covered.add(layer)
                elif layer == SUPPLY_LAYER:
                    covered.add(layer)
    print(f"check_lef: obstructed over the whole outline: {' '.join(sorted(covered, key=lambda name: (len(name), name)))}")
    if not SIGNAL_LAYERS <= covered:
        failures.append(f"no full obstruction on {sorted(SIGNAL_LAYERS - covered)}")
    if SUPPLY_LAYER in covered:
        failures.append(f"{SUPPLY_LAYER} is obstructed, which hides the supply pins")
    if covered - SIGNAL_LAYERS - {"M8"}:
        failures.append(f"obstructions on {sorted(covered - SIGNAL_LAYERS - {'M8'})}")

    for failure in failures:
        print(f"check_lef: {failure}")
    print("CHECK LEF PASS" if not failures else f"CHECK LEF FAIL: {len(failures)} problems")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
