#!/usr/bin/env python3
# ============================================================================
#  cell_models.py   Flop and clock gate models from Liberty
# ============================================================================
"""Write zero-delay Verilog models of the sequential cells that a netlist uses.

The kit's own sequential models are UDPs whose outputs change in the same
region as the clock nets. In a zero-delay gate-level run a flop on a deeper
clock branch then samples data that has already shifted, and Verilator also
takes about nine minutes to build them for this block. These models update
with nonblocking assignments instead. Only flip-flops (ff groups) and
latch-based clock gates are modelled, and any other sequential cell in the
netlist stops the script.
"""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def top_groups(body, kind):
    """(name, body) of every group of one kind at the top level of body."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    for match in pattern.finditer(body):
        if match.start() < position:
            continue
        depth += body.count("{", position, match.start()) - body.count("}", position, match.start())
        inner = group_body(body, match.start())
        if depth == 0:
            found.append((match.group(1).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text).strip()


# ----------------------------------------------------------------------------
#  Models
# ----------------------------------------------------------------------------
def clock_gate_model(name, pins):
    def role(flag):
        return next(pin for pin, body in pins if attribute(body, flag) == "true")

    clock = role("clock_gate_clock_pin")
    enable = role("clock_gate_enable_pin")
    test = role("clock_gate_test_pin")
    output = role("clock_gate_out_pin")
    return [
        f"module {name} ({output}, {enable}, {test}, {clock});",
        f"  output {output};",
        f"  input  {enable}, {test}, {clock};",
        "  reg    open_latch;",
        "",
        "  always_latch",
        f"    if (!{clock})",
        f"      open_latch = {enable} | {test};",
        "",
        f"  assign {output} = {clock} & open_latch;",
        "endmodule",
    ]


def flop_model(name, pins, flops):
    if len(flops) != 1:
        raise ValueError(f"{name}: {len(flops)} ff groups")
    states, body = flops[0]
    state = states.split(",")[0].strip()
    clocked_on = attribute(body, "clocked_on")
    next_state = attribute(body, "next_state")
    for other in ("clear", "preset"):
        if attribute(body, other) is not None:
            raise ValueError(f"{name}: ff with {other} is not modelled")
    match = re.fullmatch(r"(!?)\s*(\w+)", clocked_on or "")
    if match is None or next_state is None:
        raise ValueError(f"{name}: unsupported ff group")
    edge = "negedge" if match.group(1) else "posedge"
    inputs = [pin for pin, body in pins if attribute(body, "direction") == "input"]
    outputs = [(pin, attribute(body, "function")) for pin, body in pins
               if attribute(body, "direction") == "output"]
    lines = [
        f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});",
        f"  output {', '.join(pin for pin, _ in outputs)};",
        f"  input  {', '.join(inputs)};",
        f"  reg    {state};",
        "",
        f"  always @({edge} {match.group(2)})",
        f"    {state} <= {expression(next_state)};",
        "",
    ]
    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return lines


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", handle.read(), re.M))

    modules = []
    for path in args.liberty:
        text = read_text(path)
        library = group_body(text, text.index("library"))
        for name, body in top_groups(library, "cell"):
            if name not in used:
                continue
            pins = top_groups(body, "pin")
            flops = top_groups(body, "ff")
            if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
                modules.append(clock_gate_model(name, pins))
            elif flops:
                modules.append(flop_model(name, pins, flops))
            else:
                sys.exit(f"cell_models: {name} is sequential in a form that is not modelled")

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for lines in modules:
            handle.write("\n".join(lines) + "\n\n")
    print(f"cell_models: {len(modules)} cells written to {args.output}")


if __name__ == "__main__":
    main()
