#!/usr/bin/env python3
# ============================================================================
#  stage_table.py   Rise and fall delay of each stage on the measured paths
# ============================================================================
"""Table, for every measured node, the stages of its clock path with the
delays that the simulation annotates.

Each stage is a cell and the wire after it. R is the delay of the edge that
the clock's rising edge launches through the stage and F that of the edge
that its falling edge launches, taken from the annotated SDF (prepare.py
sdf), so that R - F summed over a path equals the node's measured rise
insertion less its fall insertion, less the port wire's share. A negative
sum lengthens the phase after the rising edge (the high phase at a
non-inverted node) and shortens the other. The input slews and the load
come from the layout's timing session (stage_paths.tcl).

Usage: stage_table.py STAGES ANNOTATED_SDF [--out TABLE]
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from prepare import PrepareError, plain_name, read_blocks  # noqa: E402

TRIPLE = re.compile(r"\(([-0-9.]+):[-0-9.]*:[-0-9.]*\)")
INVERTING = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)")


def instance_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else plain_name(name)


def pin_name(text):
    instance, pin = text.rsplit("/", 1)
    return f"{instance_name(instance)}/{pin}"


def read_sdf(path):
    """IOPATH (rise, fall) by (instance, input, output); INTERCONNECT by (driver, load)."""
    with open(path) as handle:
        _, blocks = read_blocks(handle.readlines())
    iopaths = {}
    wires = {}
    for block in blocks:
        instance = re.fullmatch(r"\(INSTANCE\s*(\S*)\)", block[2]).group(1)
        for line in block[3:]:
            fields = line.split(None, 3)
            if len(fields) < 4:
                continue
            values = [float(value) for value in TRIPLE.findall(fields[3])]
            if fields[0] in ("(IOPATH", "(INTERCONNECT") and len(values) < 2:
                raise PrepareError(f"{path}: no rise and fall delay in '{line}'")
            if fields[0] == "(IOPATH":
                iopaths[(instance, fields[1], fields[2])] = (values[0], values[1])
            elif fields[0] == "(INTERCONNECT":
                wires[(fields[1], fields[2])] = (values[0], values[1])
    if not iopaths:
        raise PrepareError(f"{path}: no IOPATH")
    return iopaths, wires


def read_stages(path):
    stages = []
    ports = {}
    missing = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "stage":
                if len(fields) != 12:
                    raise PrepareError(f"{path}: unread line '{line.strip()}'")
                stages.append({
                    "node": fields[1], "clock": fields[2], "step": int(fields[3]),
                    "instance": fields[4], "cell": fields[5], "input": fields[6],
                    "output": fields[7], "next": fields[8], "slew_rise": float(fields[9]),
                    "slew_fall": float(fields[10]), "load": float(fields[11])})
            elif fields and fields[0] == "port":
                ports[fields[1]] = (fields[3], fields[4])
            elif len(fields) > 3 and fields[0] == "missing":
                missing[fields[1]] = " ".join(fields[3:])
            elif fields:
                raise PrepareError(f"{path}: unread line '{line.strip()}'")
    if not stages:
        raise PrepareError(f"{path}: no stage")
    return stages, ports, missing


def table(stages, ports, missing, iopaths, wires):
    lines = [f"{'node':<16} {'step':>4} {'instance':<40} {'cell':<24} {'slew ^':>7} "
             f"{'slew v':>7} {'load fF':>7} {'R ps':>7} {'F ps':>7} {'R-F ps':>7}"]
    totals = {}
    for node in dict.fromkeys(stage["node"] for stage in stages):
        path = [stage for stage in stages if stage["node"] == node]
        port, first = ports.get(node, (None, None))
        if port is None:
            raise PrepareError(f"{node}: no port line")
        wire = wires.get((port, pin_name(first)))
        if wire is None:
            raise PrepareError(f"{node}: no SDF wire from {port} to {first}")
        rising = True                      # the clock's rising edge rises at the port
        total_r, total_f = wire
        for stage in path:
            instance = instance_name(stage["instance"])
            in_pin = stage["input"].rsplit("/", 1)[1]
            out_pin = stage["output"].rsplit("/", 1)[1]
            arc = iopaths.get((instance, in_pin, out_pin))
            if arc is None:
                raise PrepareError(f"{node}: no SDF delay {instance} {in_pin} -> {out_pin}")
            # a node on a cell output ends the path with no wire
            if stage["next"] == stage["output"]:
                wire = (0.0, 0.0)
            else:
                wire = wires.get((pin_name(stage["output"]), pin_name(stage["next"])))
            if wire is None:
                raise PrepareError(f"{node}: no SDF wire {stage['output']} -> {stage['next']}")
            slew = (stage["slew_rise"], stage["slew_fall"]) if rising else \
                (stage["slew_fall"], stage["slew_rise"])
            if INVERTING.match(stage["cell"]):
                rising = not rising
            # output transition of the rising clock edge: rise if rising
            r = (arc[0] if rising else arc[1]) + (wire[0] if rising else wire[1])
            f = (arc[1] if rising else arc[0]) + (wire[1] if rising else wire[0])
            total_r += r
            total_f += f
            lines.append(f"{node:<16} {stage['step']:>4} {stage['instance'][:40]:<40} "
                         f"{stage['cell'][:24]:<24} {slew[0]:7.2f} {slew[1]:7.2f} "
                         f"{stage['load']:7.2f} {r:7.2f} {f:7.2f} {r - f:7.2f}")
        polarity = "" if rising else ", inverted"
        lines.append(f"{node:<16} total from the port: R {total_r:.2f} ps, F {total_f:.2f} ps, "
                     f"R-F {total_r - total_f:.2f} ps{polarity}")
        totals[node] = (total_r, total_f, rising)
    for node, reason in missing.items():
        lines.append(f"{node:<16} not in the layout: {reason}")
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stages")
    parser.add_argument("sdf")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        stages, ports, missing = read_stages(args.stages)
        iopaths, wires = read_sdf(args.sdf)
        lines, _ = table(stages, ports, missing, iopaths, wires)
    except (OSError, PrepareError) as error:
        print(f"FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
