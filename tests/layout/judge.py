#!/usr/bin/env python3
# ============================================================================
#  judge.py   Layout figures against the compositor's targets
# ============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

# ============================================================================
#  Targets
# ============================================================================
# Bounds in ps and percent. A bound of None is reported without a verdict.
TARGETS = {
    "clock skew":             {"core": 80.0, "bus": 80.0, "pixel": 80.0},
    "insertion delay":        {"core": 350.0, "pixel": 420.0},
    "Gray line-count spread": 888.8,
    "SLVT share":             32.0,
    "utilization":            None,
}

PIXEL_CLOCKS = {"func120": "pix_hi", "func60": "pix_lo"}
DOMAIN_CLOCKS = {"core": "clk_core", "bus": "hclk"}
GRAY_BITS = 12
MODES = ["func120", "func60"]
CORNERS = ["slow", "typical", "fast"]


class Malformed(Exception):
    pass


# ============================================================================
#  Reading
# ============================================================================
def number(record, *keys):
    value = record
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Malformed(f"no {'.'.join(keys)}")
        value = value[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Malformed(f"{'.'.join(keys)} is not a finite number")
    return float(value)


def load(path, mode, corner):
    try:
        record = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Malformed(f"unreadable: {error}") from None
    if not isinstance(record, dict):
        raise Malformed("not a JSON object")
    if record.get("mode") != mode or record.get("corner") != corner:
        raise Malformed(f"holds mode {record.get('mode')} and corner {record.get('corner')}")
    if record.get("pixel_clock") != PIXEL_CLOCKS[mode]:
        raise Malformed(f"pixel clock {record.get('pixel_clock')}, expected {PIXEL_CLOCKS[mode]}")
    for key in ("database", "parasitics"):
        if not isinstance(record.get(key), str):
            raise Malformed(f"no {key}")

    clocks = dict(DOMAIN_CLOCKS, pixel=PIXEL_CLOCKS[mode])
    for clock in clocks.values():
        sinks = number(record, "clocks", clock, "flops") + number(record, "clocks", clock, "macro_pins")
        if sinks < 1:
            raise Malformed(f"clock {clock} has no registers")
        for side in ("late", "early"):
            low = number(record, "clocks", clock, side, "min")
            high = number(record, "clocks", clock, side, "max")
            mean = number(record, "clocks", clock, side, "mean")
            if not low <= mean <= high:
                raise Malformed(f"clock {clock} {side} arrivals out of order")

    left_out = record.get("left_out")
    if not isinstance(left_out, list) or not all(
            isinstance(item, dict) and isinstance(item.get("pin"), str)
            and isinstance(item.get("clocks"), list)
            and all(isinstance(clock, str) for clock in item["clocks"]) for item in left_out):
        raise Malformed("left_out is not a list of pins and clocks")

    gray = record.get("gray")
    if not isinstance(gray, list):
        raise Malformed("no gray bits")
    bits = [bit.get("bit") if isinstance(bit, dict) else None for bit in gray]
    if not all(type(bit) is int for bit in bits) or sorted(bits) != list(range(GRAY_BITS)):
        raise Malformed(f"gray does not hold bits 0 to {GRAY_BITS - 1}")
    for bit in gray:
        for key in ("data_late", "data_early", "capture_late", "capture_early"):
            number(bit, key)

    for key in ("standard", "slvt", "fill", "decap", "tap", "macro"):
        if number(record, "cells", key) < 0:
            raise Malformed(f"negative cell count {key}")
    if number(record, "cells", "standard") < 1:
        raise Malformed("no standard cells")
    if number(record, "cells", "slvt") > number(record, "cells", "standard"):
        raise Malformed("more SLVT cells than standard cells")
    for key in ("standard", "macro", "core"):
        number(record, "area_um2", key)
    if number(record, "area_um2", "core") <= 0:
        raise Malformed("no core area")
    return record


# ============================================================================
#  Figures
# ============================================================================
def timing_rows(record, mode, corner):
    rows = []
    clocks = dict(DOMAIN_CLOCKS, pixel=PIXEL_CLOCKS[mode])

    for domain, bound in TARGETS["clock skew"].items():
        clock = clocks[domain]
        late = record["clocks"][clock]["late"]
        rows.append((f"clock skew {clock}", mode, corner, late["max"] - late["min"], bound))

    for domain, bound in TARGETS["insertion delay"].items():
        clock = clocks[domain]
        late = record["clocks"][clock]["late"]
        rows.append((f"insertion delay {clock}", mode, corner, late["max"], bound))
        rows.append((f"insertion mean {clock}", mode, corner, late["mean"], None))

    # Late against the earliest capture, early against the latest, as in
    # setup and hold.
    late = [bit["data_late"] - bit["capture_early"] for bit in record["gray"]]
    early = [bit["data_early"] - bit["capture_late"] for bit in record["gray"]]
    rows.append(("Gray line-count spread", mode, corner, max(late) - min(early),
                 TARGETS["Gray line-count spread"]))
    return rows


def layout_rows(records):
    cells = {json.dumps(record["cells"], sort_keys=True) for record in records}
    areas = {json.dumps(record["area_um2"], sort_keys=True) for record in records}
    if len(cells) > 1 or len(areas) > 1:
        raise Malformed("cell counts or areas differ between sessions")
    cells = records[0]["cells"]
    area = records[0]["area_um2"]
    share = 100.0 * cells["slvt"] / cells["standard"]
    utilization = 100.0 * (area["standard"] + area["macro"]) / area["core"]
    return [
        ("SLVT share %", "all", "all", share, TARGETS["SLVT share"]),
        ("utilization %", "all", "all", utilization, TARGETS["utilization"]),
    ]


def verdict(value, bound):
    if bound is None:
        return "INFO"
    return "PASS" if value <= bound else "FAIL"


# ============================================================================
#  Report
# ============================================================================
def report_lines(rows, problems, records):
    lines = [f"{'figure':<28} {'mode':<8} {'corner':<8} {'value':>10} {'bound':>8}  result"]
    for figure, mode, corner, value, bound in rows:
        bound_text = "-" if bound is None else f"{bound:.1f}"
        lines.append(f"{figure:<28} {mode:<8} {corner:<8} {value:>10.1f} {bound_text:>8}  "
                     f"{verdict(value, bound)}")
    for name, problem in problems:
        lines.append(f"{name:<46} {problem}")
    lines.append("")

    if records:
        first = records[0]
        lines.append(f"Database {first['database']}")
        lines.append(f"Parasitics {first['parasitics']}")
        lines.append("Times in ps. Skew and insertion are taken from the late clock arrivals at "
                     "the flops and macro clock pins of each clock.")
        lines.append("Insertion is judged on the latest arrival, and the mean is listed for information.")
        lines.append("The Gray spread is the latest bit (data late less capture clock early) less the "
                     "earliest (data early less capture clock late).")
        left_out = sorted({f"{item['pin']} ({', '.join(item['clocks'])})"
                           for record in records for item in record["left_out"]})
        lines.append("Left out of the clock figures (pixel mux synchronizers): "
                     + (", ".join(left_out) if left_out else "none"))
        cells = first["cells"]
        lines.append(f"SLVT share counts {cells['standard']} standard cells and leaves out "
                     f"{cells['fill']} fill, {cells['decap']} decap and {cells['tap']} tap cells "
                     f"and {cells['macro']} macros.")
        lines.append("Utilization is standard cells (without fill, decap and taps) plus macros "
                     "over the core area.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge layout figures against the targets.")
    parser.add_argument("directory", type=Path, help="folder of the MODE_CORNER.json files")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=sorted(PIXEL_CLOCKS))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    rows = []
    problems = []
    records = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = arguments.directory / f"{mode}_{corner}.json"
            if not path.is_file():
                problems.append((path.name, "MISSING"))
                continue
            try:
                record = load(path, mode, corner)
                rows.extend(timing_rows(record, mode, corner))
            except Malformed as error:
                problems.append((path.name, f"MALFORMED ({error})"))
                continue
            records.append(record)

    if records:
        sources = {(record["database"], record["parasitics"]) for record in records}
        if len(sources) > 1:
            problems.append(("all files", "MALFORMED (taken from different layouts)"))
        try:
            rows.extend(layout_rows(records))
        except Malformed as error:
            problems.append(("all files", f"MALFORMED ({error})"))

    lines = report_lines(rows, problems, records)
    failed = [row for row in rows if verdict(row[3], row[4]) == "FAIL"]
    if problems or not records:
        lines.append(f"LAYOUT CHECKS FAIL: {len(problems)} files missing or malformed, "
                     f"{len(failed)} figures over their bound")
    elif failed:
        lines.append(f"LAYOUT CHECKS FAIL: {len(failed)} figures over their bound")
    else:
        lines.append("LAYOUT CHECKS PASS")

    text = "\n".join(lines) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if problems or failed or not records else 0


if __name__ == "__main__":
    sys.exit(main())
