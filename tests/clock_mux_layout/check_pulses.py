#!/usr/bin/env python3
# ============================================================================
#  check_pulses.py   Pulse widths and insertion at clock mux nodes
# ============================================================================
"""Judge an edge record of tb_mux_layout.sv against the clock mux rules.

Every complete high or low pulse at a node must last at least the high
phase of the fastest clock that can reach it. Where the node's clock is
settled (test mode, or the pixel mux three falling edges of each clock past
a switch), every node edge must follow one edge of the selected clock
within MARGIN, and every edge of that clock must reach the node. The delays
so found must lie within the layout's own arrival times, which shows that
the SDF was applied. A clock node of the layout that the record does not
describe, or that the layout lacks, fails. Times in the record are integer
femtoseconds.
"""

import argparse
import bisect
import sys

# Longest delay from a clock port to a node, in fs. An insertion beyond it
# fails as an edge that follows no clock edge.
MARGIN = 1500000

# Icarus rounds each cell delay to 10 fs and the layout's arrival times are
# printed to 1 fs, so a few tens of fs separate them on a clean run.
TOLERANCE_PS = 1.0


def ps(time):
    return f"{time / 1000:.2f}"


def parse_record(path):
    record = {"clocks": {}, "nodes": {}, "levels": {}, "edges": {}, "selects": {},
              "start": None, "end": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "seed":
                continue
            kind = fields[0]
            if kind == "clock":
                record["clocks"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "node":
                record["nodes"][fields[1]] = fields[2:]
            elif kind in ("start", "end"):
                record[kind] = int(fields[1])
            elif kind in ("level", "edge", "select"):
                entry = (int(fields[2]), fields[3])
                if kind == "level":
                    record["levels"][fields[1]] = entry
                else:
                    record[kind + "s"].setdefault(fields[1], []).append(entry)
            else:
                raise ValueError(f"{path}:{number}: unknown record '{kind}'")
    if record["start"] is None or record["end"] is None:
        raise ValueError(f"{path}: start or end missing, run incomplete")
    for edges in record["edges"].values():
        edges.sort()
    return record


def parse_paths(path):
    """Arrival times, node names and nodes missing from the layout."""
    arrivals = {}
    nodes = []
    missing = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "arrival":
                node, clock, edge = fields[1:4]
                arrivals[(node, clock, edge)] = (float(fields[4]), float(fields[5]))
            elif fields and fields[0] == "node":
                nodes.append(fields[1])
            elif fields and fields[0] == "missing":
                missing[fields[1]] = " ".join(fields[2:])
    if not arrivals:
        raise ValueError(f"{path}: no arrival times")
    return arrivals, nodes, missing


# ----------------------------------------------------------------------------
#  Selected clock over time
# ----------------------------------------------------------------------------
def intervals(record, name):
    """(from, to, value) for each stretch of one select."""
    steps = record["selects"].get(name, [])
    return [(time, steps[i + 1][0] if i + 1 < len(steps) else record["end"], value)
            for i, (time, value) in enumerate(steps)]


def nth_fall_after(record, clock, time, count):
    if time is None:
        return None
    falls = [t for t, v in record["edges"].get(clock, []) if v == "0" and t > time]
    return falls[count - 1] if len(falls) >= count else None


def pixel_windows(record):
    """Stretches in which the pixel mux has finished its handover: the old
    side drains and the new side fills, each within three falling edges of
    its own clock."""
    windows = []
    for index, (begin, end, value) in enumerate(intervals(record, "pix_sel_lo")):
        chosen, other = ("pix_lo", "pix_hi") if value == "1" else ("pix_hi", "pix_lo")
        if index == 0:
            settled = begin
        else:
            settled = nth_fall_after(record, chosen, nth_fall_after(record, other, begin, 3), 3)
        if settled is not None and settled < end:
            windows.append((settled, end, chosen))
    return windows


def node_windows(record, node, sources):
    """Stretches in which one source clock alone reaches the node."""
    pixel = pixel_windows(record) if "pix_hi" in sources else []
    if "scan_clk" not in sources:
        return pixel
    functional = [clock for clock in sources if clock != "scan_clk"]
    windows = []
    for begin, end, mode in intervals(record, "test_mode"):
        if mode == "1":
            windows.append((begin, end, "scan_clk"))
        elif node.startswith("pixel"):
            for pixel_begin, pixel_end, clock in pixel:
                low, high = max(begin, pixel_begin), min(end, pixel_end)
                if low < high:
                    windows.append((low, high, clock))
        else:
            windows.append((begin, end, functional[0]))
    return windows


# ----------------------------------------------------------------------------
#  Checks of one node
# ----------------------------------------------------------------------------
def switching_pulses(record, node, sources):
    """Shortest high and low pulse that is not wholly inside a settled
    stretch, so overlaps a select change or its handover."""
    windows = node_windows(record, node, sources)
    trace = record["edges"].get(node, [])
    shortest = {"1": None, "0": None}
    for (begin, value), (end, _) in zip(trace, trace[1:]):
        if value not in shortest:
            continue
        if any(low + MARGIN <= begin and end <= high for low, high, _ in windows):
            continue
        if shortest[value] is None or end - begin < shortest[value]:
            shortest[value] = end - begin
    return shortest


def pulse_check(record, node, sources, failures):
    limit = min(record["clocks"][clock][0] for clock in sources)
    trace = record["edges"].get(node, [])
    shortest = {"1": None, "0": None}
    pulses = 0

    level = record["levels"].get(node, (record["start"], "x"))[1]
    if level not in ("0", "1"):
        failures.append(f"{node}: '{level}' when recording starts")
    short = {"1": [], "0": []}
    for (begin, value), (end, _) in zip(trace, trace[1:]):
        if value not in ("0", "1"):
            failures.append(f"{node}: '{value}' at {ps(begin)} ps")
            continue
        width = end - begin
        pulses += 1
        if shortest[value] is None or width < shortest[value]:
            shortest[value] = width
        if width < limit:
            short[value].append((width, begin, end))
    for value, phase in (("1", "high"), ("0", "low")):
        if short[value]:
            width, begin, end = min(short[value])
            failures.append(f"{node}: {len(short[value])} {phase} pulses shorter than "
                            f"{ps(limit)} ps, the shortest {ps(width)} ps from {ps(begin)} "
                            f"to {ps(end)} ps")
    if trace and trace[-1][1] not in ("0", "1"):
        failures.append(f"{node}: '{trace[-1][1]}' at {ps(trace[-1][0])} ps")
    if pulses == 0:
        failures.append(f"{node}: no pulse recorded")
    return limit, pulses, shortest


def follow_check(record, node, sources, failures):
    """Delays from the selected clock's edges to the node's, and the node's
    pulses, by source clock, within settled stretches."""
    trace = record["edges"].get(node, [])
    times = [time for time, _ in trace]
    found = {}
    for begin, end, clock in node_windows(record, node, sources):
        clock_edges = [e for e in record["edges"].get(clock, []) if begin <= e[0] <= end]
        clock_times = [time for time, _ in clock_edges]
        matched = set()
        entry = found.setdefault(clock, {"rise": [], "fall": [], "high": [], "low": []})
        inside = trace[bisect.bisect_left(times, begin + MARGIN):bisect.bisect_right(times, end)]
        for time, value in inside:
            index = bisect.bisect_right(clock_times, time) - 1
            while index >= 0 and clock_edges[index][1] != value:
                index -= 1
            if index < 0 or time - clock_times[index] > MARGIN or clock_times[index] in matched:
                failures.append(f"{node}: edge to {value} at {ps(time)} ps follows no edge "
                                f"of {clock}")
                continue
            matched.add(clock_times[index])
            entry["rise" if value == "1" else "fall"].append(time - clock_times[index])
        for time, value in clock_edges:
            if begin + MARGIN <= time <= end - MARGIN and time not in matched:
                failures.append(f"{node}: {clock} edge at {ps(time)} ps does not reach it")
        for (start, value), (stop, _) in zip(inside, inside[1:]):
            entry["high" if value == "1" else "low"].append(stop - start)
    return found


def arrival_check(node, clock, delays, high, arrivals, failures):
    """The simulated insertion lies within the layout's arrival times."""
    result = {}
    for edge, offset in (("rise", 0.0), ("fall", high / 1000)):
        window = arrivals.get((node, clock, edge))
        values = delays[edge]
        if not values:
            failures.append(f"{node}: no {edge} edge of {clock} in a settled stretch")
            continue
        low, high_delay = min(values) / 1000, max(values) / 1000
        result[edge] = (low, high_delay)
        if window is None:
            failures.append(f"{node}: the layout gives no {edge} arrival of {clock}")
            continue
        lower, upper = window[0] - offset, window[1] - offset
        if low < lower - TOLERANCE_PS or high_delay > upper + TOLERANCE_PS:
            failures.append(f"{node}: {clock} {edge} insertion {low:.2f} to {high_delay:.2f} ps, "
                            f"the layout gives {lower:.2f} to {upper:.2f} ps")
        result[edge + " layout"] = (lower, upper)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", help="edge record from tb_mux_layout")
    parser.add_argument("--paths", required=True, help="clock nodes and arrivals of the layout")
    parser.add_argument("--corner", default="", help="corner name for the report")
    parser.add_argument("--min-switches", action="append", default=[], metavar="SELECT=N",
                        help="fail unless SELECT changed at least N times")
    args = parser.parse_args()

    try:
        record = parse_record(args.record)
        arrivals, layout_nodes, missing = parse_paths(args.paths)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    if not record["nodes"]:
        print(f"FAIL {args.record}: no node described")
        return 1

    failures = []
    for item in args.min_switches:
        name, count = item.split("=")
        seen = sum(1 for time, _ in record["selects"].get(name, []) if time > record["start"])
        if seen < int(count):
            failures.append(f"{name}: {seen} changes, {count} needed")

    corner = f" at {args.corner}" if args.corner else ""
    print(f"Shortest pulses{corner}, against the fastest clock's high phase")
    print(f"{'node':<16} {'limit ps':>9} {'high ps':>9} {'low ps':>9} {'pulses':>7} "
          f"{'switch high':>12} {'switch low':>11}  state")
    details = []
    for node, sources in record["nodes"].items():
        before = len(failures)
        limit, pulses, shortest = pulse_check(record, node, sources, failures)
        for clock, delays in follow_check(record, node, sources, failures).items():
            insertion = arrival_check(node, clock, delays, record["clocks"][clock][0],
                                      arrivals, failures)
            details.append((node, clock, delays, insertion))
        switching = switching_pulses(record, node, sources)
        figures = [ps(value) if value is not None else "none"
                   for value in (limit, shortest["1"], shortest["0"])]
        switch = [ps(value) if value is not None else "none"
                  for value in (switching["1"], switching["0"])]
        state = "met" if len(failures) == before else "FAILED"
        print(f"{node:<16} {figures[0]:>9} {figures[1]:>9} {figures[2]:>9} {pulses:>7} "
              f"{switch[0]:>12} {switch[1]:>11}  {state}")

    # A node of the layout that the record does not describe would go unjudged.
    unjudged = {node: "a clock node of the layout with no record"
                for node in layout_nodes if node not in record["nodes"]}
    unjudged.update({node: f"not measured, {reason}" for node, reason in missing.items()})
    for node, reason in unjudged.items():
        failures.append(f"{node}: {reason}")
        print(f"{node:<16} {'none':>9} {'none':>9} {'none':>9} {0:>7} {'none':>12} "
              f"{'none':>11}  FAILED")

    print()
    print("Insertion and pulse widths by clock in settled stretches")
    print(f"{'node':<16} {'clock':<9} {'rise ps':>8} {'fall ps':>8} {'layout rise ps':>16} "
          f"{'layout fall ps':>16} {'high ps':>9} {'low ps':>9} {'phase ps':>9}")
    for node, clock, delays, insertion in details:
        def span(key):
            if key not in insertion:
                return "none"
            low, high = insertion[key]
            return f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f}-{high:.2f}"
        high = ps(min(delays["high"])) if delays["high"] else "none"
        low = ps(min(delays["low"])) if delays["low"] else "none"
        print(f"{node:<16} {clock:<9} {span('rise'):>8} {span('fall'):>8} "
              f"{span('rise layout'):>16} {span('fall layout'):>16} {high:>9} {low:>9} "
              f"{ps(record['clocks'][clock][0]):>9}")

    print()
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL ... {len(failures) - 30} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
