#!/usr/bin/env python3
# Standard cell simulation models
"""usage: cell_models.py NETLIST OUTPUT LIBERTY...

Writes zero-delay Verilog models of the standard cells that NETLIST uses, from their Liberty functions."""
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of every group of this kind at any depth, by brace matching."""
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty Boolean function to a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    return text


def cell_model(name, body):
    pins = []
    outputs = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        pins.append((pin, direction))
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output":
            outputs[pin] = function
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _ in pins))]
    for pin, direction in pins:
        lines.append("  %s %s;" % (direction, pin))

    # State of flops, latches and clock gates
    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    gate = attribute(body, "clock_gating_integrated_cell")
    state = None
    if flops:
        states, flop_body = flops[0]
        state, inverse = [part.strip() for part in states.split(",")]
        clock = attribute(flop_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(%s %s) %s <= %s;" % (edge, clock.lstrip("!"), state,
                                                    expression(attribute(flop_body, "next_state"))))
    elif latches:
        states, latch_body = latches[0]
        state, inverse = [part.strip() for part in states.split(",")]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always_latch if (%s) %s = %s;" % (expression(attribute(latch_body, "enable")), state,
                                                         expression(attribute(latch_body, "data_in"))))
    elif gate:
        # Liberty defines this gate type as a latch open while the clock is low, on the enable or the test enable.
        if gate != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate type %s" % (name, gate))
        lines.append("  reg IQ;")
        lines.append("  always_latch if (~CLK) IQ = ENA | SE;")

    for pin, function in outputs.items():
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    netlist, output, liberty_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Find the cells that the netlist instantiates
    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", handle.read(), re.MULTILINE))
    print("cell models: %d cell and module names in %s" % (len(used), netlist), flush=True)

    # Model each from the first library that has it
    models = {}
    for path in liberty_files:
        for name, body in groups(read_text(path), "cell"):
            if name in used and name not in models:
                models[name] = cell_model(name, body)
    standard = sorted(name for name in used if "ASAP7" in name)
    missing = [name for name in standard if name not in models]
    if missing:
        sys.exit("cell models: no Liberty cell for %s" % " ".join(missing))
    with open(output, "w") as handle:
        handle.write("// Standard cell models, written by scripts/cell_models.py\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in standard:
            handle.write(models[name] + "\n\n")
    print("cell models: %d models in %s" % (len(standard), output))


if __name__ == "__main__":
    main()
