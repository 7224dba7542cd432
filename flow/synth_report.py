#!/usr/bin/env python3
# ============================================================================
#  synth_report.py   Cell, flop and area report of the netlist
# ============================================================================

import collections
import gzip
import os
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def liberty_areas(paths):
    areas = {}
    pattern = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for name, area in pattern.findall(handle.read()):
                areas[name] = float(area)
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"(?m)^MACRO\s+(\w+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    cell_areas = liberty_areas(os.environ["SYNTH_CELL_LIBS"].split())
    macro_areas = lef_sizes(os.environ["MACRO_LEFS"].split())
    scan_twin = {f"DFFHQNx{drive}": f"SDFHx{drive}" for drive in (1, 2, 3)}

    masters = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as handle:
        for master, _ in instance.findall(handle.read()):
            if master != "module":
                masters[master] += 1

    by_vt = collections.Counter()
    area_by_vt = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    cell_area = macro_area = scan_area = 0.0
    unknown = []
    for master, count in masters.items():
        if master in macro_areas:
            macros[master] += count
            macro_area += macro_areas[master] * count
            continue
        if master not in cell_areas:
            unknown.append(master)
            continue
        match = re.match(r"(\w+)_ASAP7_75t_(SL|L|R)$", master)
        base, vt = match.group(1), VT_NAMES[match.group(2)]
        area = cell_areas[master] * count
        by_vt[vt] += count
        area_by_vt[vt] += area
        cell_area += area
        if base.startswith(("DFF", "SDF")):
            flops[base] += count
        twin = scan_twin.get(base)
        if twin:
            scan_area += (cell_areas[master.replace(base, twin)] - cell_areas[master]) * count
    if unknown:
        sys.exit("synth_report: no area for " + " ".join(sorted(unknown)))

    cells = sum(by_vt.values())
    slvt_pct = 100.0 * by_vt["SLVT"] / cells if cells else 0.0
    limit = float(os.environ.get("SLVT_MAX_PCT", "32"))

    lines = ["Synthesis cell report", ""]
    lines.append(f"{'threshold':10s} {'cells':>8s} {'share %':>8s} {'area um2':>10s}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / cells if cells else 0.0
        lines.append(f"{vt:10s} {by_vt[vt]:8d} {share:8.1f} {area_by_vt[vt]:10.1f}")
    lines.append(f"{'total':10s} {cells:8d} {100.0:8.1f} {cell_area:10.1f}")
    lines.append("")
    lines.append(f"{'flop':20s} {'count':>8s}")
    for base, count in sorted(flops.items()):
        lines.append(f"{base:20s} {count:8d}")
    lines.append(f"{'all flops':20s} {sum(flops.values()):8d}")
    lines.append("")
    lines.append(f"{'macro':20s} {'count':>8s}")
    for master, count in sorted(macros.items()):
        lines.append(f"{master:20s} {count:8d}")
    lines.append("")
    lines.append(f"standard cell area          {cell_area:10.1f} um2")
    lines.append(f"scan flop increase, at most {scan_area:10.1f} um2")
    lines.append(f"macro area (LEF)            {macro_area:10.1f} um2")
    lines.append(f"SLVT share                  {slvt_pct:10.1f} % (limit {limit:.0f} %)")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    if slvt_pct > limit:
        sys.exit(f"synth_report: SLVT share {slvt_pct:.1f} % is over {limit:.0f} %")
    if any(base == "DFFHQx4" for base in flops):
        sys.exit("synth_report: DFFHQx4 has no scan twin")


if __name__ == "__main__":
    main()
