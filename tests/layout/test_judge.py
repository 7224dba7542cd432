# ============================================================================
#  test_judge.py   Verdicts of the layout judge on synthetic figures
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

JUDGE = Path(__file__).resolve().parent / "judge.py"
MODES = ["func120", "func60"]
CORNERS = ["slow", "typical", "fast"]
PIXEL_CLOCKS = {"func120": "pix_hi", "func60": "pix_lo"}


# ============================================================================
#  Synthetic figures
# ============================================================================
def arrivals(low, high, mean):
    return {"min": low, "max": high, "mean": mean, "min_pin": "a/CLK", "max_pin": "b/CLK"}


def good_record(mode, corner):
    pixel = PIXEL_CLOCKS[mode]
    return {
        "design": "ink_compositor",
        "mode": mode,
        "corner": corner,
        "database": "/layout/6_final.odb",
        "parasitics": "/layout/6_final.spef",
        "pixel_clock": pixel,
        "clocks": {
            "clk_core": {"flops": 900, "macro_pins": 13,
                         "late": arrivals(280.0, 340.0, 310.0), "early": arrivals(250.0, 300.0, 280.0)},
            "hclk": {"flops": 100, "macro_pins": 0,
                     "late": arrivals(150.0, 160.0, 155.0), "early": arrivals(140.0, 150.0, 145.0)},
            pixel: {"flops": 180, "macro_pins": 3,
                    "late": arrivals(350.0, 410.0, 380.0), "early": arrivals(320.0, 370.0, 350.0)},
        },
        "left_out": [{"pin": "u_pixel_mux.u_meta_a/CLK", "clocks": ["pix_hi"]}],
        "gray": [{"bit": bit, "data_late": 600.0 + bit, "data_early": 550.0 - bit,
                  "capture_late": 320.0, "capture_early": 300.0} for bit in range(12)],
        "cells": {"standard": 1000, "slvt": 300, "fill": 50, "decap": 40, "tap": 20, "macro": 13},
        "area_um2": {"standard": 500.0, "macro": 400.0, "tap": 5.0, "fill": 20.0, "decap": 30.0,
                     "core": 1600.0},
        "seconds": 60,
    }


def write_set(folder, change=None):
    for mode in MODES:
        for corner in CORNERS:
            record = good_record(mode, corner)
            if change and (mode, corner) == change[0]:
                change[1](record)
            (folder / f"{mode}_{corner}.json").write_text(json.dumps(record))


def judge(folder):
    report = folder / "layout_checks.rpt"
    result = subprocess.run([sys.executable, str(JUDGE), str(folder), "--report", str(report)],
                            capture_output=True, text=True)
    return result.returncode, report.read_text() if report.exists() else ""


def row(report, figure, mode, corner):
    for line in report.splitlines():
        words = line.split()
        if line.startswith(figure) and mode in words and corner in words:
            return words
    raise AssertionError(f"no row {figure} {mode} {corner} in\n{report}")


# ============================================================================
#  Good figures
# ============================================================================
def test_good_figures_pass(tmp_path):
    write_set(tmp_path)
    code, report = judge(tmp_path)
    assert code == 0, report
    assert "LAYOUT CHECKS PASS" in report
    assert "FAIL" not in report
    assert row(report, "clock skew clk_core", "func120", "slow")[-3:] == ["60.0", "80.0", "PASS"]
    assert row(report, "insertion delay pix_lo", "func60", "fast")[-3:] == ["410.0", "420.0", "PASS"]
    # latest bit 611 - 300, earliest 539 - 320
    assert row(report, "Gray line-count spread", "func60", "typical")[-3:] == ["92.0", "888.8", "PASS"]
    assert row(report, "SLVT share %", "all", "all")[-3:] == ["30.0", "32.0", "PASS"]
    assert row(report, "utilization %", "all", "all")[-3:] == ["56.2", "-", "INFO"]
    assert "u_pixel_mux.u_meta_a/CLK" in report


# ============================================================================
#  Figures over their bound
# ============================================================================
def wide_core_tree(record):
    record["clocks"]["clk_core"]["late"] = arrivals(250.0, 331.0, 300.0)


def late_pixel_tree(record):
    record["clocks"]["pix_hi"]["late"] = arrivals(350.0, 420.5, 380.0)


def gray_bit_late(record):
    record["gray"][7]["data_late"] = 1500.0


def slvt_heavy(record):
    record["cells"]["slvt"] = 321


@pytest.mark.parametrize("change, figure", [
    (wide_core_tree, "clock skew clk_core"),
    (late_pixel_tree, "insertion delay pix_hi"),
    (gray_bit_late, "Gray line-count spread"),
])
def test_timing_figure_over_bound_fails(tmp_path, change, figure):
    write_set(tmp_path, (("func120", "typical"), change))
    code, report = judge(tmp_path)
    assert code == 1, report
    assert row(report, figure, "func120", "typical")[-1] == "FAIL"
    assert row(report, figure, "func120", "slow")[-1] == "PASS"
    assert "LAYOUT CHECKS FAIL" in report


def test_slvt_over_bound_fails(tmp_path):
    for mode in MODES:
        for corner in CORNERS:
            record = good_record(mode, corner)
            slvt_heavy(record)
            (tmp_path / f"{mode}_{corner}.json").write_text(json.dumps(record))
    code, report = judge(tmp_path)
    assert code == 1, report
    assert row(report, "SLVT share %", "all", "all")[-3:] == ["32.1", "32.0", "FAIL"]


# ============================================================================
#  Missing and malformed files
# ============================================================================
def test_missing_file_fails(tmp_path):
    write_set(tmp_path)
    (tmp_path / "func60_fast.json").unlink()
    code, report = judge(tmp_path)
    assert code == 1, report
    assert "func60_fast.json" in report and "MISSING" in report
    assert "LAYOUT CHECKS FAIL" in report


def test_empty_folder_fails(tmp_path):
    code, report = judge(tmp_path)
    assert code == 1, report
    assert report.count("MISSING") == len(MODES) * len(CORNERS)


def test_truncated_file_fails(tmp_path):
    write_set(tmp_path)
    path = tmp_path / "func120_slow.json"
    path.write_text(path.read_text()[:200])
    code, report = judge(tmp_path)
    assert code == 1, report
    assert "func120_slow.json" in report and "MALFORMED" in report


def drop_hclk(record):
    del record["clocks"]["hclk"]


def text_skew(record):
    record["clocks"]["clk_core"]["late"]["max"] = "340"


def short_gray(record):
    del record["gray"][11]


def no_registers(record):
    record["clocks"]["pix_lo"]["flops"] = 0
    record["clocks"]["pix_lo"]["macro_pins"] = 0


def wrong_corner(record):
    record["corner"] = "slow"


def other_layout(record):
    record["database"] = "/elsewhere/6_final.odb"


def other_cells(record):
    record["cells"]["standard"] = 999


def bad_left_out(record):
    record["left_out"] = [{"pin": "u_pixel_mux.u_meta_b/CLK"}]


@pytest.mark.parametrize("change", [drop_hclk, text_skew, short_gray, no_registers, wrong_corner,
                                    other_layout, other_cells, bad_left_out])
def test_malformed_content_fails(tmp_path, change):
    write_set(tmp_path, (("func60", "fast"), change))
    code, report = judge(tmp_path)
    assert code == 1, report
    assert "MALFORMED" in report
    assert "LAYOUT CHECKS FAIL" in report
