#!/usr/bin/env python3
# ============================================================================
#  prepare.py   Netlist, SDF and probes for the Icarus layout simulation
# ============================================================================
"""Adapt the routed netlist and its SDF to Icarus Verilog and the kit models.

Icarus cannot follow an escaped name with a dot through an SDF path, reads
no COND and no TIMINGCHECK, and takes about 50 ms to place one SDF entry in
a netlist of this size. The kit has RVT models only. So escaped names
become plain ones in both files, every cell is mapped to its RVT model (the
delays stay those of the placed cell), and only the fan-in cones of the
measured pins are annotated. A conditional delay in a cone is resolved for
the state in which the clock passes the cell, and one that cannot be
resolved stops the run.
"""

import argparse
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CODES = {".": "__", "[": "_", "]": "_", "$": "_S_"}

# Side inputs of a test mux cell (AO22: Y = A1 A2 + B1 B2) while a clock
# passes it. The functional clock enters at A1 with scan_clk held low, and
# scan_clk at B1 with the functional clock stopped low, as the integration
# notes prescribe around a test mode change. The select arcs keep their
# unconditional delay, since a select changes only while both clocks are low
# and the output stays low.
CLOCK_STATES = {
    ("test_mux", "A1"): {"A2": 1, "B1": 0, "B2": 0},
    ("test_mux", "B1"): {"A1": 0, "A2": 0, "B2": 1},
}


class PrepareError(Exception):
    pass


def plain_name(raw):
    name = "".join(CODES.get(char, char) for char in raw)
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        raise PrepareError(f"no plain name for '{raw}'")
    return name


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def cell_kind(instance):
    if re.fullmatch(r"u_\w+_test_mux\.u_mux", instance):
        return "test_mux"
    return None


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
def prepare_netlist(source, target):
    with open(source) as handle:
        text = handle.read()

    escaped = set(ESCAPED.findall(text))
    renamed = {raw: plain_name(raw) for raw in escaped}
    if len(set(renamed.values())) != len(renamed):
        raise PrepareError("two escaped names map to one plain name")
    plain = set(IDENTIFIER.findall(ESCAPED.sub(" ", text)))
    clashes = sorted(set(renamed.values()) & plain)
    if clashes:
        raise PrepareError(f"plain name {clashes[0]} exists already")

    text = ESCAPED.sub(lambda match: renamed[match.group(1)], text)
    text, swaps = THRESHOLD.subn(r"\1_R", text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"netlist: {len(renamed)} escaped names made plain, "
          f"{swaps} LVT and SLVT cells mapped to RVT models")


# ----------------------------------------------------------------------------
#  Clock nodes and cones from the layout
# ----------------------------------------------------------------------------
def read_paths(path):
    nodes = {}
    cone = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "node":
                nodes[fields[1]] = fields[2]
            elif fields and fields[0] == "cone":
                cone[fields[1]] = fields[2:]
    if not nodes or not cone:
        raise PrepareError(f"{path}: no clock node or no fan-in cone")
    return nodes, cone


def write_probes(paths, target):
    nodes, _ = read_paths(paths)
    with open(target, "w") as handle:
        for node, pin in nodes.items():
            instance, port = pin.rsplit("/", 1)
            handle.write(f"`define PROBE_{node.upper()} dut.{plain_name(instance)}.{port}\n")
    print(f"probes: {len(nodes)} clock nodes")


# ----------------------------------------------------------------------------
#  SDF
# ----------------------------------------------------------------------------
def split_path(text):
    """Instance and pin of an SDF port path; a block port has no instance."""
    if "/" not in text:
        return "", text
    instance, pin = text.rsplit("/", 1)
    return unescape(instance), pin


def sdf_path(text):
    instance, pin = split_path(text)
    return f"{plain_name(instance)}/{pin}" if instance else pin


def pick(text, index):
    """The chosen value of each (min:typ:max) triple in an SDF entry."""
    chosen = []
    for triple in TRIPLE.findall(text):
        if triple[index] == "":
            raise PrepareError(f"empty delay in '{text.strip()}'")
        chosen.append(f"({triple[index]}:{triple[index]}:{triple[index]})")
    if not chosen:
        raise PrepareError(f"no delay in '{text.strip()}'")
    return " ".join(chosen)


def condition_holds(expression, state):
    python = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    try:
        return bool(eval(python, {"__builtins__": {}}, dict(state)))
    except NameError as error:
        raise PrepareError(f"condition '{expression}' names a pin with no state: {error}")


def read_blocks(lines):
    """Header lines and the CELL blocks of an SDF written by OpenSTA."""
    header = []
    blocks = []
    number = 0
    while number < len(lines) and lines[number].strip() != "(CELL":
        header.append(lines[number])
        number += 1
    while number < len(lines) and lines[number].strip() == "(CELL":
        depth = 0
        block = []
        while True:
            line = lines[number]
            depth += line.count("(") - line.count(")")
            block.append(line.strip())
            number += 1
            if depth == 0:
                break
        blocks.append(block)
    return header, blocks


def cell_entries(block, index):
    """Cell type, instance, IOPATHs and conditional IOPATHs of one block."""
    celltype = re.fullmatch(r'\(CELLTYPE "(\S+)"\)', block[1]).group(1)
    instance = unescape(re.fullmatch(r"\(INSTANCE\s*(\S*)\)", block[2]).group(1))
    iopaths = {}
    conditions = []
    interconnects = []
    number = 3
    while number < len(block):
        line = block[number]
        number += 1
        if line.startswith("(TIMINGCHECK"):
            break
        if line.startswith("(INTERCONNECT"):
            fields = line.split(None, 3)
            interconnects.append((fields[1], fields[2], pick(fields[3], index)))
        elif line.startswith("(IOPATH"):
            fields = line.split(None, 3)
            iopaths[(fields[1], fields[2])] = pick(fields[3], index)
        elif line.startswith("(COND"):
            fields = block[number].split(None, 3)
            number += 1
            conditions.append((line[len("(COND"):].strip(), (fields[1], fields[2]),
                               pick(fields[3], index)))
    return celltype, instance, iopaths, conditions, interconnects


def prepare_sdf(source, target, paths, value):
    nodes, cone = read_paths(paths)
    index = {"min": 0, "max": 2}[value]
    with open(source) as handle:
        header, blocks = read_blocks(handle.readlines())
    if not blocks:
        raise PrepareError(f"{source}: no CELL")

    # Icarus reads every SDF figure in the time unit of the scope it lands
    # in and ignores the header. The kit models and the testbench count in
    # nanoseconds, so the picosecond figures run 1000 times slow, and the
    # header is set to say so. Header triples with no typical value are
    # rejected, so they get one.
    output = []
    for line in header:
        stripped = line.strip()
        if stripped.startswith("(TIMESCALE"):
            line = line.replace(stripped, "(TIMESCALE 1ns)")
        elif stripped.startswith(("(VOLTAGE", "(TEMPERATURE")):
            figure = re.search(r"([-0-9.]+)::([-0-9.]+)", stripped).group(1 + index // 2)
            line = line.replace(stripped, f"{stripped.split()[0]} {figure}:{figure}:{figure})")
        output.append(line)

    wanted_inputs = {(name, pin) for name, pins in cone.items() for pin in pins}
    wanted_inputs |= {split_path(pin) for name, pin in nodes.items() if name.endswith("_leaf")}
    found_inputs = set()
    found_cells = set()
    resolved = 0
    for block in blocks:
        celltype, instance, iopaths, conditions, interconnects = cell_entries(block, index)

        if not instance:
            lines = []
            for driver, load, delays in interconnects:
                if split_path(load) in wanted_inputs:
                    found_inputs.add(split_path(load))
                    lines.append(f"    (INTERCONNECT {sdf_path(driver)} {sdf_path(load)} {delays})\n")
            output += [" (CELL\n", f'  (CELLTYPE "{celltype}")\n', "  (INSTANCE)\n",
                       "  (DELAY\n", "   (ABSOLUTE\n"] + lines + ["   )\n", "  )\n", " )\n"]
            continue
        if instance not in cone:
            continue

        kind = cell_kind(instance)
        for expression, arc, delays in conditions:
            state = CLOCK_STATES.get((kind, arc[0]))
            if state is not None and condition_holds(expression, state):
                iopaths[arc] = delays
                resolved += 1
            elif state is None and kind is None and arc[0] in cone[instance]:
                raise PrepareError(f"{instance}: conditional delay from {arc[0]} "
                                   f"has no state to resolve it")
        if not iopaths:
            raise PrepareError(f"{instance}: no delay in the SDF")
        found_cells.add(instance)
        model = THRESHOLD.sub(r"\1_R", celltype)
        output += [" (CELL\n", f'  (CELLTYPE "{model}")\n',
                   f"  (INSTANCE {plain_name(instance)})\n", "  (DELAY\n", "   (ABSOLUTE\n"]
        output += [f"    (IOPATH {arc[0]} {arc[1]} {delays})\n" for arc, delays in iopaths.items()]
        output += ["   )\n", "  )\n", " )\n"]
    output.append(")\n")

    missing = sorted(set(cone) - found_cells)
    if missing:
        raise PrepareError(f"no SDF delay for {len(missing)} cone cells, {missing[0]} first")
    missing = sorted(wanted_inputs - found_inputs)
    if missing:
        raise PrepareError(f"no SDF wire delay into {len(missing)} pins, "
                           f"{'/'.join(missing[0])} first")
    tests = sum(1 for name in cone if cell_kind(name) == "test_mux")
    if resolved != 2 * tests:
        raise PrepareError(f"{resolved} conditional clock arcs resolved, {2 * tests} expected")

    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"sdf: {len(found_cells)} cells and {len(found_inputs)} wire delays of the "
          f"fan-in cones annotated, {resolved} conditional clock arcs resolved, "
          f"{value} of each triple")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    sdf = commands.add_parser("sdf")
    sdf.add_argument("source")
    sdf.add_argument("target")
    sdf.add_argument("--paths", required=True)
    sdf.add_argument("--value", choices=["min", "max"], required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("paths")
    probes.add_argument("target")
    args = parser.parse_args()

    try:
        if args.command == "netlist":
            prepare_netlist(args.source, args.target)
        elif args.command == "sdf":
            prepare_sdf(args.source, args.target, args.paths, args.value)
        else:
            write_probes(args.paths, args.target)
    except (OSError, PrepareError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
