#!/usr/bin/env python3
# ============================================================================
#  check_pulses.py   Pulse width and selection check of clock mux records
# ============================================================================
"""Check a clock mux edge record written by tb_clock_mux.sv.

Every complete high or low pulse of a mux output must be at least as long as
the shortest high phase of the clocks that can reach it. Once a glitch-free
mux has had time to hand over (three falling edges of the old clock and then
three of the new one), and at once for a test mux, the output must
repeat the edges of the selected input exactly. Test mux selects may change
only while both of their inputs are low. Times are integer femtoseconds.
"""

import argparse
import sys


def parse(path):
    clocks = {}
    muxes = {}
    levels = {}
    edges = {}
    selects = {}
    start = None
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "seed":
                continue
            elif kind == "clock":
                clocks[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "mux":
                muxes[fields[1]] = (fields[2], fields[3:5])
            elif kind == "start":
                start = int(fields[1])
            elif kind == "end":
                end = int(fields[1])
            elif kind in ("level", "edge", "select"):
                name, time, value = fields[1], int(fields[2]), fields[3]
                if kind == "level":
                    levels[name] = (time, value)
                elif kind == "edge":
                    edges.setdefault(name, []).append((time, value))
                else:
                    selects.setdefault(name, []).append((time, value))
            else:
                raise ValueError(f"{path}:{number}: unknown record '{kind}'")
    if start is None or end is None:
        raise ValueError(f"{path}: start or end record missing, run incomplete")
    return clocks, muxes, levels, edges, selects, start, end


def shortest_high(name, clocks, muxes):
    if name in clocks:
        return clocks[name][0]
    return min(shortest_high(source, clocks, muxes) for source in muxes[name][1])


def value_at(name, time, levels, edges):
    value = levels.get(name, (None, "x"))[1]
    for edge_time, edge_value in edges.get(name, []):
        if edge_time > time:
            break
        value = edge_value
    return value


def nth_fall_after(falls, time, count):
    if time is None:
        return None
    later = [t for t in falls if t > time]
    return later[count - 1] if len(later) >= count else None


def ps(time):
    return f"{time / 1000:.1f} ps"


def check_mux(name, kind, sources, clocks, muxes, levels, edges, selects, start, end):
    errors = []
    limit = shortest_high(name, clocks, muxes)
    trace = edges.get(name, [])
    pulses = 0
    shortest = {"0": None, "1": None}

    level = levels.get(name, (start, "x"))
    if level[1] not in ("0", "1"):
        errors.append(f"{name}: output is '{level[1]}' when recording starts")

    # pulse widths
    for (t0, v0), (t1, _) in zip(trace, trace[1:]):
        if v0 not in ("0", "1"):
            errors.append(f"{name}: output is '{v0}' at {ps(t0)}")
            continue
        width = t1 - t0
        pulses += 1
        phase = "high" if v0 == "1" else "low"
        if shortest[v0] is None or width < shortest[v0]:
            shortest[v0] = width
        if width < limit:
            errors.append(f"{name}: {phase} pulse from {ps(t0)} to {ps(t1)} lasts "
                          f"{ps(width)}, shorter than {ps(limit)}")
    if trace and trace[-1][1] not in ("0", "1"):
        errors.append(f"{name}: output is '{trace[-1][1]}' at {ps(trace[-1][0])}")

    # selected input repeated exactly once settled
    falls = {source: [t for t, v in edges.get(source, []) if v == "0"] for source in sources}
    changes = selects.get(name, [])
    switches = sum(1 for time, _ in changes if time > start)
    windows = 0
    for index, (time, value) in enumerate(changes):
        stop = changes[index + 1][0] if index + 1 < len(changes) else end
        if value not in ("0", "1"):
            errors.append(f"{name}: select is '{value}' at {ps(time)}")
            continue
        if kind == "test" and time > start:
            for source in sources:
                if value_at(source, time, levels, edges) != "0":
                    errors.append(f"{name}: select changed at {ps(time)} while "
                                  f"{source} was not low")
        chosen = sources[int(value)]
        if kind == "glitchfree":
            # the old side drains and then the new side fills, each in at
            # most three falling edges of its own clock, however long the
            # clocks were stopped in between
            other = sources[1 - int(value)]
            low = nth_fall_after(falls[chosen], nth_fall_after(falls[other], time, 3), 3)
        else:
            low = time
        if low is None or low >= stop:
            continue
        windows += 1
        seen = [e for e in trace if low < e[0] < stop]
        wanted = [e for e in edges.get(chosen, []) if low < e[0] < stop]
        if seen != wanted:
            index = next((i for i, pair in enumerate(zip(seen, wanted)) if pair[0] != pair[1]),
                         min(len(seen), len(wanted)))
            got = ps(seen[index][0]) if index < len(seen) else "none"
            expected = ps(wanted[index][0]) if index < len(wanted) else "none"
            errors.append(f"{name}: from {ps(low)} to {ps(stop)} the output does not "
                          f"follow {chosen}, edge {index} is at {got} instead of {expected}")
    return errors, pulses, windows, switches, limit, shortest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", help="edge record from tb_clock_mux")
    parser.add_argument("--min-switches", action="append", default=[], metavar="MUX=N",
                        help="fail unless the select of MUX changed at least N times")
    args = parser.parse_args()

    try:
        clocks, muxes, levels, edges, selects, start, end = parse(args.record)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {args.record}: {error}")
        return 1
    if not muxes:
        print(f"FAIL {args.record}: no mux described")
        return 1

    failures = []
    for name, (kind, sources) in muxes.items():
        errors, pulses, windows, switches, limit, shortest = check_mux(
            name, kind, sources, clocks, muxes, levels, edges, selects, start, end)
        failures += errors
        low = ps(shortest["0"]) if shortest["0"] is not None else "none"
        high = ps(shortest["1"]) if shortest["1"] is not None else "none"
        print(f"{name}: {switches} switches, {pulses} pulses, shortest high {high}, "
              f"shortest low {low}, limit {ps(limit)}, {windows} settled windows checked")
        if pulses == 0:
            failures.append(f"{name}: no output pulse recorded")

    for item in args.min_switches:
        name, count = item.split("=")
        changes = sum(1 for time, _ in selects.get(name, []) if time > start)
        if changes < int(count):
            failures.append(f"{name}: only {changes} select switches, {count} needed")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
