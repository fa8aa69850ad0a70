#!/usr/bin/env python3
"""Hold a later database's logic to an earlier one's, from two dumps of scripts/dump_logic.tcl.

    check_stage_logic.py REFERENCE_DUMP NEW_DUMP

The stages after placement may add, remove and resize buffers, delay cells and inverter pairs, size logic cells, clone
clock gates and logic gates, swap equivalent input pins, rebuild the clock tree and reorder the scan chains. None of that changes the function in
the functional mode, where scan_en is 0. This check passes when, after each new instance that has the function and the
inputs of a reference instance is taken as its clone:
  - every reference logic instance is in the new database with the same cell function (drive strength and threshold
    voltage aside), and the same source on every input pin but its scan input SI, or the same sources on swapped pins
    where the cell's Liberty function gives the same output for every value of them;
  - every clock pin has the same clock signature: the same clock gates, by their original instance, and the same port,
    with the same inversions;
  - every output port has the same source;
  - no new logic instance is left that is not a clone.
It fails on anything else, on an unreadable line, and on an empty dump. The number of rewired scan inputs is printed.
"""
import os
import sys


def read_dump(path):
    instances, clocks, ports, functions = {}, {}, {}, {}
    if not os.path.isfile(path):
        raise SystemExit(f"check_logic: FAIL, no dump {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "inst" and len(fields) >= 3:
                pins = {}
                for field in fields[3:]:
                    pin, separator, source = field.partition("=")
                    if not separator:
                        raise SystemExit(f"check_logic: FAIL {path}:{number}: unreadable pin field {field!r}")
                    pins[pin] = source
                instances[fields[1]] = (fields[2], pins)
            elif kind == "clock" and len(fields) >= 4:
                clocks[(fields[1], fields[2])] = fields[3:]
            elif kind == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif kind == "function" and len(fields) == 4:
                functions.setdefault(fields[1], {})[fields[2]] = fields[3]
            else:
                raise SystemExit(f"check_logic: FAIL {path}:{number}: unreadable line {line.strip()!r}")
    if not instances or not clocks or not ports:
        raise SystemExit(f"check_logic: FAIL {path} has no instances, clocks or ports")
    return instances, clocks, ports, functions


def evaluate(expression, values):
    """Evaluate a Liberty function (! ' * + ^, parentheses, 0 and 1) for pin values; unknown names raise KeyError."""
    tokens = []
    index = 0
    while index < len(expression):
        char = expression[index]
        if char.isalnum() or char == "_":
            end = index
            while end < len(expression) and (expression[end].isalnum() or expression[end] == "_"):
                end += 1
            tokens.append(expression[index:end])
            index = end
        elif char in "!'*+^()&|":
            tokens.append(char)
            index += 1
        else:
            raise ValueError(f"unreadable function {expression!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&", "!", "(") or (peek() not in (None, "+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"unreadable function {expression!r}")
    return result


def same_function(outputs, ref_pins, new_pins):
    """True when every output gives the same value with the new pin sources as with the reference's, for every value
    of the sources."""
    sources = sorted(set(ref_pins.values()) | set(new_pins.values()))
    if not outputs or len(sources) > 12:
        return False
    for bits in range(1 << len(sources)):
        value = {source: bool(bits >> number & 1) for number, source in enumerate(sources)}
        for expression in outputs.values():
            try:
                ref = evaluate(expression, {pin: value[source] for pin, source in ref_pins.items()})
                new = evaluate(expression, {pin: value[source] for pin, source in new_pins.items()})
            except (KeyError, ValueError, IndexError, TypeError):
                return False
            if ref != new:
                return False
    return True


def source_alias(source, alias):
    """Rename the driver instance of a source by the alias map, keeping inversions and the pin."""
    tilde = len(source) - len(source.lstrip("~"))
    body = source[tilde:]
    if "/" in body:
        name, pin = body.rsplit("/", 1)
        body = f"{alias.get(name, name)}/{pin}"
    return "~" * tilde + body


def signature_alias(signature, alias):
    result = []
    for step in signature:
        tilde = len(step) - len(step.lstrip("~"))
        body = step[tilde:]
        if body.startswith("GATE:"):
            name = body[5:]
            body = "GATE:" + alias.get(name, name)
        elif body.startswith("LOGIC:"):
            body = "LOGIC:" + source_alias(body[6:], alias)
        result.append("~" * tilde + body)
    return result


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_stage_logic.py REFERENCE_DUMP NEW_DUMP")
    ref_instances, ref_clocks, ref_ports, functions = read_dump(sys.argv[1])
    new_instances, new_clocks, new_ports, new_functions = read_dump(sys.argv[2])
    for function, outputs in new_functions.items():
        functions.setdefault(function, outputs)
    failures = []

    # Take new instances as clones of reference instances with the same function, inputs and clock, until none is left
    alias = {}

    def clone_key(function, pins, clocks, name):
        inputs = tuple(sorted((pin, source_alias(source, alias)) for pin, source in pins.items() if pin != "SI"))
        clock = tuple(tuple(signature_alias(clocks[(name, pin)], alias)) for pin in sorted(pins)
                      if pins[pin] == "CLOCK" and (name, pin) in clocks)
        return function, inputs, clock

    pending = [name for name in new_instances if name not in ref_instances]
    while pending:
        index = {}
        for name, (function, pins) in ref_instances.items():
            index.setdefault(clone_key(function, pins, ref_clocks, name), name)
        found = []
        for name in pending:
            function, pins = new_instances[name]
            key = clone_key(function, pins, new_clocks, name)
            if key in index:
                alias[name] = index[key]
                found.append(name)
        if not found:
            break
        pending = [name for name in pending if name not in alias]
    for name in pending:
        failures.append(f"new instance {name} ({new_instances[name][0]}) is no clone of a reference instance")

    rewired = 0
    swapped = 0
    for name, (function, pins) in ref_instances.items():
        if name not in new_instances:
            failures.append(f"instance {name} ({function}) is missing")
            continue
        new_function, new_pins = new_instances[name]
        if new_function != function:
            failures.append(f"instance {name} is {new_function}, was {function}")
            continue
        if set(new_pins) != set(pins):
            failures.append(f"instance {name} has pins {sorted(new_pins)}, had {sorted(pins)}")
            continue
        logic_pins = {pin: source for pin, source in pins.items() if pin != "SI"}
        new_logic_pins = {pin: source_alias(new_pins[pin], alias) for pin in logic_pins}
        if "SI" in pins and source_alias(new_pins["SI"], alias) != pins["SI"]:
            rewired += 1
        if new_logic_pins == logic_pins:
            continue
        if sorted(new_logic_pins.values()) == sorted(logic_pins.values()) and "CLOCK" not in logic_pins.values() and \
                same_function(functions.get(function, {}), logic_pins, new_logic_pins):
            swapped += 1
            continue
        for pin in logic_pins:
            if new_logic_pins[pin] != logic_pins[pin]:
                failures.append(f"{name}/{pin} reads {new_logic_pins[pin]}, read {logic_pins[pin]}")

    for key, signature in ref_clocks.items():
        if key not in new_clocks:
            failures.append(f"clock pin {key[0]}/{key[1]} is missing")
            continue
        new_signature = signature_alias(new_clocks[key], alias)
        if new_signature != signature:
            failures.append(f"clock pin {key[0]}/{key[1]} is clocked by {' '.join(new_signature)}, "
                            f"was {' '.join(signature)}")
    for key in new_clocks:
        if key not in ref_clocks and key[0] not in alias:
            failures.append(f"new clock pin {key[0]}/{key[1]} belongs to no clone")

    for port, source in ref_ports.items():
        new_source = source_alias(new_ports.get(port, "MISSING"), alias)
        if new_source != source:
            failures.append(f"port {port} reads {new_source}, read {source}")
    if set(new_ports) != set(ref_ports):
        failures.append(f"output ports differ: {sorted(set(new_ports) ^ set(ref_ports))[:10]}")

    print(f"check_logic: {len(ref_instances)} reference and {len(new_instances)} new logic instances, "
          f"{len(alias)} clones, {rewired} scan inputs rewired, {swapped} cells with swapped equivalent pins, "
          f"{len(ref_clocks)} clock pins, {len(ref_ports)} ports")
    for failure in failures[:40]:
        print(f"check_logic: {failure}")
    if failures:
        print(f"check_logic: FAIL, {len(failures)} differences in logic")
        return 1
    print("check_logic: PASS, the new database has the reference's logic, scan inputs aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
