#!/usr/bin/env python3
# ============================================================================
#  edges.py   Table of the pass-through edges' slack from the timing sessions
# ============================================================================
# Usage: edges.py WORK CORNER ...  Reads the EDGE lines that open_timing.tcl
# prints into WORK/timing_CORNER.log; an edge or check missing at any corner,
# or a line that does not read, fails.

import sys

EDGES = ["west_inputs", "west_ready", "east_outputs", "east_ready"]


def main():
    work, corners = sys.argv[1], sys.argv[2:]
    if not corners:
        print("edges: no corners given")
        return 1
    found = {}
    modes = set()
    for corner in corners:
        try:
            lines = open(f"{work}/timing_{corner}.log", errors="replace").read().splitlines()
        except OSError as error:
            print(f"edges: {error}")
            return 1
        for line in lines:
            words = line.split()
            if words[:1] != ["EDGE"]:
                continue
            try:
                mode, edge, side, slack = words[1], words[2], words[3], float(words[4])
            except (IndexError, ValueError):
                print(f"edges: unread line in timing_{corner}.log: {line.strip()}")
                return 1
            if len(words) != 5 or edge not in EDGES or side not in ("max", "min"):
                print(f"edges: unread line in timing_{corner}.log: {line.strip()}")
                return 1
            modes.add(mode)
            found[(edge, side, corner)] = slack
    missing = [(e, s, c) for e in EDGES for s in ("max", "min") for c in corners
               if (e, s, c) not in found]
    if missing or len(modes) != 1:
        first = " ".join(missing[0]) if missing else "several modes"
        print(f"edges: {len(missing)} of {8 * len(corners)} edge checks have no slack ({first})")
        return 1
    print(f"Pass-through edges in {modes.pop()}: worst slack in ps with the hand-off netlist, SPEF and SDC")
    print(f"{'edge':14s} {'check':6s}" + "".join(f" {c:>9s}" for c in corners))
    for edge in EDGES:
        for side, check in (("max", "setup"), ("min", "hold")):
            print(f"{edge:14s} {check:6s}" + "".join(f" {found[(edge, side, c)]:9.1f}" for c in corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
