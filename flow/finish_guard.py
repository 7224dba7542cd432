#!/usr/bin/env python3
# ============================================================================
#  finish_guard.py   Threshold swaps of the finish stage under a hold check
# ============================================================================
# The swaps that follow the hold stage (flow/finish_swaps.tcl) repair setup
# in the main mode at SS and shorten hold paths in every mode. In run 013
# they took two shift paths at FF from +5.1 ps to -1.6 and -0.2 ps. So each
# set of swaps is read for hold in every mode and corner, one session each
# (flow/hold_check.tcl), and the data-path cells of every path below the
# margin are kept as they are in the next set, until no reading is below 0.
# A miss on paths whose cells are all kept already, or one still left after
# the last round, ends the stage with an error.
#
# With --check the database is only read, and any reading below 0 is an
# error: the finish stage reads its final database so.
#
# Usage:
#   finish_guard.py --input NAME --output NAME --modes "M ..." --corners "C ..."
#                   --margin PS --rounds N --jobs N --openroad CMD --check-openroad CMD
#   finish_guard.py --check --input NAME --modes ... --corners ... --margin PS
#                   --jobs N --check-openroad CMD

import argparse
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FLOW_SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class GuardError(Exception):
    pass


def flow_path(name):
    return os.path.join(os.environ["FLOW_DIR"], name)


def run_session(command, script, env_add, log):
    env = dict(os.environ)
    env.update(env_add)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(command) + [os.path.join(FLOW_SCRIPTS, script)],
                                 stdout=handle, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise GuardError(f"{script} ({' '.join(f'{k}={v}' for k, v in env_add.items())}) "
                         f"ended with status {status}, log {log}:\n{''.join(tail)}")


def read_report(path):
    """Returns (worst, [(endpoint, slack, [cells])]) from a hold_check.tcl report."""
    if not os.path.exists(path):
        raise GuardError(f"no hold report {path}")
    worst = None
    short = None
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "worst" and len(words) == 2:
                    worst = float(words[1])
                elif words[0] == "short" and len(words) == 2:
                    short = int(words[1])
                elif words[0] == "path" and len(words) >= 4:
                    paths.append((words[1], float(words[2]), words[3:]))
                else:
                    raise ValueError
            except ValueError:
                raise GuardError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if worst is None or short is None:
        raise GuardError(f"{path}: no worst or short line")
    if short > 0 and not paths:
        raise GuardError(f"{path}: {short} endpoints below the margin but no path")
    return worst, paths


def check_all(args, name, label):
    """Reads NAME in every mode and corner; returns {(mode, corner): (worst, paths)}."""
    os.makedirs(flow_path("reports/hold_check"), exist_ok=True)
    readings = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    if not readings:
        raise GuardError("no mode or corner to read")

    def one(reading):
        mode, corner = reading
        report = flow_path(f"reports/hold_check/{name}_{mode}_{corner}.txt")
        if os.path.exists(report):
            os.remove(report)
        run_session(args.check_openroad, "hold_check.tcl",
                    {"HOLD_CHECK_INPUT": name, "HOLD_CHECK_MODE": mode,
                     "HOLD_CHECK_CORNER": corner, "HOLD_CHECK_MARGIN_PS": str(args.margin),
                     "HOLD_CHECK_PATHS": "4", "HOLD_CHECK_MAX_ENDPOINTS": "5000",
                     "HOLD_CHECK_REPORT": report},
                    flow_path(f"logs/hold_check_{label}_{mode}_{corner}.log"))
        return reading, read_report(report)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(one, readings))
    for (mode, corner), (worst, paths) in sorted(results.items()):
        endpoints = len({path[0] for path in paths})
        print(f"finish guard {label}: {name} {mode} {corner}: hold {worst:.2f} ps, "
              f"{endpoints} endpoints below {args.margin} ps", flush=True)
    return results


def guard(args):
    keep = set()
    keep_file = flow_path(f"reports/{args.output}_keep.txt")
    for round_number in range(1, args.rounds + 1):
        with open(keep_file, "w") as handle:
            handle.writelines(f"{name}\n" for name in sorted(keep))
        run_session(args.openroad, "finish_swaps.tcl",
                    {"FINISH_INPUT": args.input, "FINISH_OUTPUT": args.output,
                     "FINISH_KEEP": keep_file},
                    flow_path(f"logs/finish_swaps_{round_number}.log"))
        with open(flow_path(f"logs/finish_swaps_{round_number}.log")) as handle:
            for line in handle:
                if line.startswith(("vt swap", "clock mux cells", "finish swaps")):
                    print(f"finish guard round {round_number}: {line.rstrip()}", flush=True)
        results = check_all(args, args.output, f"round{round_number}")
        missed = {reading: value for reading, value in results.items() if value[0] < 0.0}
        if not missed:
            print(f"finish guard: round {round_number} meets hold in every reading, "
                  f"{len(keep)} cells kept", flush=True)
            return
        short_cells = {cell for worst, paths in results.values()
                       for endpoint, slack, cells in paths for cell in cells}
        new = short_cells - keep
        if not new:
            names = ", ".join(f"{mode} {corner} {value[0]:.2f} ps"
                              for (mode, corner), value in sorted(missed.items()))
            raise GuardError(f"hold below 0 ({names}) on paths whose cells are all kept "
                             "already, so not from the swaps")
        keep |= new
        print(f"finish guard: round {round_number} misses hold, {len(new)} more cells kept "
              f"({len(keep)} in all)", flush=True)
    raise GuardError(f"hold still below 0 after {args.rounds} rounds")


def check(args):
    results = check_all(args, args.input, "final")
    missed = [f"{mode} {corner} {value[0]:.2f} ps"
              for (mode, corner), value in sorted(results.items()) if value[0] < 0.0]
    if missed:
        raise GuardError(f"{args.input}: hold below 0 in {', '.join(missed)}")
    print(f"finish guard: {args.input} meets hold in every reading", flush=True)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--openroad")
    parser.add_argument("--check-openroad", required=True)
    args = parser.parse_args(argv)
    if args.jobs < 1 or args.rounds < 1:
        parser.error("--jobs and --rounds count from 1")
    if "FLOW_DIR" not in os.environ:
        parser.error("FLOW_DIR is not set")
    try:
        if args.check:
            check(args)
        else:
            if not args.output or not args.openroad:
                parser.error("--output and --openroad are needed without --check")
            guard(args)
    except GuardError as error:
        print(f"finish guard: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
