# ============================================================================
#  design_rules.py   Names, pin edges and scan rules shared by the flow
# ============================================================================

import fnmatch
import re

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
BANK       = "fakeram_256x128"
TILE_MAP   = "fakeram7_2048x39"
DIRTY_MAP  = "fakeram7_128x64"
LINE_BUF   = "fakeregfile_128x64"
MACROS     = (BANK, TILE_MAP, DIRTY_MAP, LINE_BUF)
MACRO_COUNT = {BANK: 8, TILE_MAP: 1, DIRTY_MAP: 1, LINE_BUF: 3}

# ----------------------------------------------------------------------------
#  Pin edges
# ----------------------------------------------------------------------------
# Each edge lists its pin groups in placement order: north and south run from
# west to east, west and east from north to south.
PIN_EDGES = {
    "north": ["seg_valid", "seg_ready", "seg_data*", "ahb_*", "irq", "hclk", "hresetn"],
    "west":  ["axiw_*", "clk_core", "core_rst_n"],
    "east":  ["axie_*"],
    "south": ["base_*", "comp_*", "pix_*", "scan_*", "test_mode"],
}

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
SCAN_TWIN = {f"DFFHQNx{drive}": f"SDFHx{drive}" for drive in (1, 2, 3)}
SCAN_EXCLUDE = ["u_pixel_mux.*", "*reset_sync*"]
SYNC_FIRST_STAGE = "*sync_meta*"
CHAINS = {"core": 12, "bus": 1, "pixel": 3}

# Clock roots of the domains, by the instance of their test mux
DOMAIN_ROOTS = {"core": "u_core_test_mux", "bus": "u_bus_test_mux", "pixel": "u_pixel_test_mux"}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_group(port):
    """Edge and group rank of a port, or None when no rule names it."""
    for edge, groups in PIN_EDGES.items():
        for rank, pattern in enumerate(groups):
            if fnmatch.fnmatchcase(port, pattern):
                return edge, rank
    return None


def base_master(name):
    match = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", name)
    return (match.group(1), match.group(2)) if match else (name, None)


def scan_excluded(inst_name):
    return any(fnmatch.fnmatchcase(inst_name, pattern) for pattern in SCAN_EXCLUDE)

# Scan ports of each domain's chains, in port index order
CHAIN_PORTS = {"core": range(0, 12), "bus": range(12, 13), "pixel": range(13, 16)}
