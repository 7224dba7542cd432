#!/usr/bin/env python3
# ============================================================================
#  ungate.py   Turn clock-gated registers into enabled registers
# ============================================================================
# SBY clocks every register from one global clock, so a register behind a
# clock gate would load in every cycle. The gate's latch holds the enable
# through the low phase, so the register loads at the rising edge exactly
# when the enable was high in the cycle before, which is a $dffe.
import re
import sys

GATE_TYPE = "\\ICGx1_ASAP7_75t_R"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def fail(message):
    print(f"ungate: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(lines):
    """Yield (first line index, last line index, type, name) of each cell."""
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*cell (\S+) (\S+)\s*$", line)
        if match:
            start = index
            kind, name = match.groups()
        elif start is not None and line.strip() == "end":
            yield start, index, kind, name
            start = None


def connections(lines, first, last):
    result = {}
    for line in lines[first + 1:last]:
        match = re.match(r"\s*connect \\(\S+) (.+?)\s*$", line)
        if match:
            result[match.group(1)] = match.group(2)
    return result


def main():
    if len(sys.argv) != 4:
        fail("usage: ungate.py <in.il> <out.il> <clock>")
    source, target, clock = sys.argv[1], sys.argv[2], "\\" + sys.argv[3]
    lines = open(source).read().split("\n")

    # gates, by the net of their gated clock
    gates = {}
    drop = set()
    for first, last, kind, name in read_cells(lines):
        if kind != GATE_TYPE:
            continue
        ports = connections(lines, first, last)
        if ports.get("CLK") != clock:
            fail(f"gate {name} is not on {clock}")
        if ports.get("SE") != "1'0":
            fail(f"gate {name} has scan enable {ports.get('SE')}, expected 1'0")
        gates[ports["GCLK"]] = ports["ENA"]
        while first > 0 and lines[first - 1].lstrip().startswith("attribute "):
            first -= 1
        drop.update(range(first, last + 1))
    if not gates:
        fail("no clock gate found")

    # registers on a gated clock
    rewritten = 0
    edits = {}
    for first, last, kind, name in read_cells(lines):
        if kind not in FLOP_TYPES:
            continue
        ports = connections(lines, first, last)
        if ports.get("CLK") == clock:
            continue
        if ports.get("CLK") not in gates:
            fail(f"register {name} has clock {ports.get('CLK')}")
        if kind != "$dff":
            fail(f"register {name} on a gated clock is a {kind}, expected $dff")
        if any(re.match(r"\s*parameter \\CLK_POLARITY 0", line) for line in lines[first:last]):
            fail(f"register {name} on a gated clock takes the falling edge")
        indent = re.match(r"(\s*)", lines[first + 1]).group(1)
        block = [lines[first].replace("cell $dff ", "cell $dffe ", 1),
                 f"{indent}parameter \\EN_POLARITY 1"]
        for line in lines[first + 1:last]:
            if re.match(r"\s*connect \\CLK ", line):
                block.append(f"{indent}connect \\CLK {clock}")
                block.append(f"{indent}connect \\EN {gates[ports['CLK']]}")
            else:
                block.append(line)
        block.append(lines[last])
        edits[first] = (last, block)
        rewritten += 1

    output = []
    index = 0
    while index < len(lines):
        if index in edits:
            last, block = edits[index]
            output.extend(block)
            index = last + 1
        elif index in drop:
            index += 1
        else:
            output.append(lines[index])
            index += 1

    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"ungate: {len(gates)} clock gates, {rewritten} registers given enables")


if __name__ == "__main__":
    main()
