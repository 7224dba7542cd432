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
import itertools
import re
import sys

ESCAPED = re.compile(r"\\(\S+)")
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
SLOT = re.compile(r"\(([^()]*)\)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
CODES = {".": "__", "[": "_", "]": "_", "$": "_S_"}

# Side inputs of a test mux cell (AO22: Y = A1 A2 + B1 B2) while a clock
# passes it. The functional clock enters at A1 with scan_clk held low, and
# scan_clk at B1 with the functional clock stopped low, as the integration
# notes prescribe around a test mode change. The select arcs keep their
# unconditional delay, since a select changes only while both clocks are low
# and the output stays low.
#
# The clock gate of a gated leaf has ENA forced high by the testbench. SE
# then has no effect on GCLK, so a condition on it must come out the same
# for either value of SE, or the run stops.
CLOCK_STATES = {
    ("test_mux", "A1"): {"A2": 1, "B1": 0, "B2": 0},
    ("test_mux", "B1"): {"A1": 0, "A2": 0, "B2": 1},
    ("clock_gate", "CLK"): {"ENA": 1},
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


def cell_kind(instance, gates):
    if re.fullmatch(r"u_\w+_test_mux\.u_mux", instance):
        return "test_mux"
    if instance in gates:
        return "clock_gate"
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
    gates = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "node":
                nodes[fields[1]] = fields[2]
            elif fields and fields[0] == "cone":
                cone[fields[1]] = fields[2:]
            elif fields and fields[0] == "gate":
                gates[fields[1]] = fields[2]
    if not nodes or not cone:
        raise PrepareError(f"{path}: no clock node or no fan-in cone")
    for node in nodes:
        if node.endswith("_gated_leaf") and node not in gates:
            raise PrepareError(f"{path}: no clock gate named for {node}")
    return nodes, cone, gates


def write_probes(paths, target):
    nodes, _, gates = read_paths(paths)
    lines = []
    for node, pin in nodes.items():
        instance, port = pin.rsplit("/", 1)
        lines.append(f"`define PROBE_{node.upper()} dut.{plain_name(instance)}.{port}\n")

    # enables of the gated leaves' clock gates, forced at time zero
    forces = [f"force dut.{plain_name(gate)}.ENA = 1'b1;" for gate in gates.values()]
    lines.append("`define FORCE_CLOCK_GATES" + "".join(f" \\\n  {force}" for force in forces) + "\n")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"probes: {len(nodes)} clock nodes, {len(forces)} clock gate enables forced")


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
    """The chosen value of each (min:typ:max) triple in an SDF entry, None
    for an empty () that leaves a transition to another entry."""
    chosen = []
    for slot in SLOT.findall(text):
        if slot == "":
            chosen.append(None)
            continue
        triple = slot.split(":")
        if len(triple) != 3 or not re.fullmatch(r"-?[0-9.]+", triple[index]):
            raise PrepareError(f"no min:typ:max delay in '{text.strip()}'")
        chosen.append(f"({triple[index]}:{triple[index]}:{triple[index]})")
    if not any(chosen):
        raise PrepareError(f"no delay in '{text.strip()}'")
    return chosen


def delay_text(slots, where):
    if None in slots:
        raise PrepareError(f"{where}: a transition with no delay")
    return " ".join(slots)


def condition_holds(expression, state):
    """Whether a COND expression holds in the given pin state. Pins that the
    state leaves open take both values, and the result must not change."""
    python = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    open_pins = sorted(set(IDENTIFIER.findall(expression)) - set(state))
    results = set()
    for values in itertools.product((0, 1), repeat=len(open_pins)):
        try:
            results.add(bool(eval(python, {"__builtins__": {}},
                                  {**state, **dict(zip(open_pins, values))})))
        except SyntaxError:
            raise PrepareError(f"condition '{expression}' not understood")
    if len(results) != 1:
        raise PrepareError(f"condition '{expression}' depends on {', '.join(open_pins)}, "
                           f"which the clock state leaves open")
    return results.pop()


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
    nodes, cone, gates = read_paths(paths)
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
    mux_arcs = 0
    for block in blocks:
        celltype, instance, iopaths, conditions, interconnects = cell_entries(block, index)

        if not instance:
            lines = []
            for driver, load, delays in interconnects:
                if split_path(load) in wanted_inputs:
                    found_inputs.add(split_path(load))
                    lines.append(f"    (INTERCONNECT {sdf_path(driver)} {sdf_path(load)} "
                                 f"{delay_text(delays, load)})\n")
            output += [" (CELL\n", f'  (CELLTYPE "{celltype}")\n', "  (INSTANCE)\n",
                       "  (DELAY\n", "   (ABSOLUTE\n"] + lines + ["   )\n", "  )\n", " )\n"]
            continue
        if instance not in cone:
            continue

        # An empty () in the holding entry keeps the unconditional delay of
        # that transition (the clock gate's CLK rise).
        kind = cell_kind(instance, gates.values())
        holding = {}
        for expression, arc, delays in conditions:
            state = CLOCK_STATES.get((kind, arc[0]))
            if state is not None and condition_holds(expression, state):
                if arc in holding:
                    raise PrepareError(f"{instance}: two conditions hold for {arc[0]} -> {arc[1]}")
                base = iopaths.get(arc, [None] * len(delays))
                holding[arc] = [new if new is not None else old
                                for new, old in zip(delays, base)]
            elif state is None and kind is None and arc[0] in cone[instance]:
                raise PrepareError(f"{instance}: conditional delay from {arc[0]} "
                                   f"has no state to resolve it")
        for _, arc, _ in conditions:
            if CLOCK_STATES.get((kind, arc[0])) is not None and arc not in holding:
                raise PrepareError(f"{instance}: no condition holds for {arc[0]} -> {arc[1]}")
        iopaths.update(holding)
        resolved += len(holding)
        if kind == "test_mux":
            mux_arcs += len(holding)
        if not iopaths:
            raise PrepareError(f"{instance}: no delay in the SDF")
        found_cells.add(instance)
        model = THRESHOLD.sub(r"\1_R", celltype)
        output += [" (CELL\n", f'  (CELLTYPE "{model}")\n',
                   f"  (INSTANCE {plain_name(instance)})\n", "  (DELAY\n", "   (ABSOLUTE\n"]
        output += [f"    (IOPATH {arc[0]} {arc[1]} {delay_text(delays, instance)})\n"
                   for arc, delays in iopaths.items()]
        output += ["   )\n", "  )\n", " )\n"]
    output.append(")\n")

    missing = sorted(set(cone) - found_cells)
    if missing:
        raise PrepareError(f"no SDF delay for {len(missing)} cone cells, {missing[0]} first")
    missing = sorted(wanted_inputs - found_inputs)
    if missing:
        raise PrepareError(f"no SDF wire delay into {len(missing)} pins, "
                           f"{'/'.join(missing[0])} first")
    tests = sum(1 for name in cone if cell_kind(name, gates.values()) == "test_mux")
    if mux_arcs != 2 * tests:
        raise PrepareError(f"{mux_arcs} conditional test mux arcs resolved, {2 * tests} expected")
    missing = sorted(set(gates.values()) - found_cells)
    if missing:
        raise PrepareError(f"clock gate {missing[0]} not annotated")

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
