# ============================================================================
#  check_floorplan.py   Floorplan, scan and layer rules on a placed database
# ============================================================================

# Run as: openroad -python check_floorplan.py [PLACED.odb]
# The scan database of the same run (3_scan.odb) gives the floorplan's
# utilization before repair.

import bisect
import collections
import fnmatch
import os
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_rules as rules

env = os.environ
flow_dir = env["FLOW_DIR"]
placed_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(flow_dir, "4_place.odb")
scan_path = os.path.join(os.path.dirname(placed_path), "3_scan.odb")
with open(env["LIMITS_FILE"], "rb") as handle:
    limits = tomllib.load(handle)

results = []


def check(name, passed, detail=""):
    results.append((name, bool(passed), detail))


def load(path):
    if not os.path.isfile(path):
        check(f"database {os.path.basename(path)} exists", False, path)
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() / dbu * master.getHeight() / dbu


def report_and_exit():
    failed = sum(1 for _, passed, _ in results if not passed)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


block = load(placed_path)
scan_block = load(scan_path)
if block is None or scan_block is None:
    report_and_exit()
dbu = block.getDbUnitsPerMicron()
die, core = block.getDieArea(), block.getCoreArea()


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
#  Flow settings
# ----------------------------------------------------------------------------
target_util = 100.0 * float(env["FP_UTILIZATION"])
check("setting FP_UTILIZATION is 53 %", abs(target_util - 53.0) < 1e-6, f"{target_util:.1f} %")
check("setting FP_ASPECT is 2", float(env["FP_ASPECT"]) == 2.0, env["FP_ASPECT"])
top_layer = limits["routing"]["top_layer"]
check("signal top layer setting is the limits' one",
      env["SIGNAL_LAYERS"].split("-")[-1] == top_layer, f"{env['SIGNAL_LAYERS']} against {top_layer}")

# ----------------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------------
aspect = die.dy() / die.dx()
check("outline twice as tall as wide", abs(aspect - 2.0) < 0.01,
      f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.3f}")
core_area = um(core.dx()) * um(core.dy())

scan_cells = sum(area(inst.getMaster(), dbu) for inst in scan_block.getInsts()
                 if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL"))
macro_area = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
start_util = 100.0 * (scan_cells + macro_area) / core_area
check("floorplan utilization at target (cells after scan and macros)",
      abs(start_util - target_util) <= 1.0, f"{start_util:.1f} % against {target_util:.0f} %")

placed_cells = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if not inst.getMaster().isBlock())
placed_util = 100.0 * (placed_cells + macro_area) / core_area
growth = float(env["PLACE_UTIL_GROWTH"])
check("placed utilization within the repair allowance", placed_util <= target_util + growth,
      f"{placed_util:.1f} % against {target_util + growth:.0f} %")

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
macros = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[inst.getMaster().getName()].append(inst)
for name, count in rules.MACRO_COUNT.items():
    macros[name].sort(key=lambda inst: rules.natural_key(inst.getName()))
    check(f"{count} x {name}", len(macros[name]) == count, f"{len(macros[name])} found")
placed_macros = [inst for name in rules.MACROS for inst in macros[name]]

for inst in placed_macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and \
        box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(f"macro {inst.getName()} inside the core and fixed", inside and fixed,
          f"at {um(box.xMin()):.2f} {um(box.yMin()):.2f} {inst.getPlacementStatus()}")
overlaps = []
for first in range(len(placed_macros)):
    for second in range(first + 1, len(placed_macros)):
        one, two = placed_macros[first].getBBox(), placed_macros[second].getBBox()
        if one.xMin() < two.xMax() and two.xMin() < one.xMax() and \
           one.yMin() < two.yMax() and two.yMin() < one.yMax():
            overlaps.append(f"{placed_macros[first].getName()} {placed_macros[second].getName()}")
check("macros do not overlap", not overlaps, "; ".join(overlaps))


def pin_edge_x(inst):
    """x of the edge that holds the macro's pins, and the side it faces."""
    box = inst.getBBox()
    return (box.xMax(), "east") if inst.getOrient() == "MY" else (box.xMin(), "west")


# Coverage banks: two rows of four, mirrored pairs facing shared channels
banks = macros[rules.BANK]
rows_y = sorted({inst.getBBox().yMin() for inst in banks})
check("coverage banks stand in two rows", len(rows_y) == 2,
      " ".join(f"{um(y):.2f}" for y in rows_y))
if len(rows_y) == 2:
    middle = (core.yMin() + core.yMax()) / 2.0
    lower_top = max(inst.getBBox().yMax() for inst in banks if inst.getBBox().yMin() == rows_y[0])
    check("bank rows lie either side of the middle of the core", lower_top <= middle <= rows_y[1],
          f"gap {um(lower_top):.1f} to {um(rows_y[1]):.1f} um, middle {um(middle):.1f}")
min_gap = float(env["FP_MIN_GAP"])
for row_y in rows_y:
    row = sorted((inst for inst in banks if inst.getBBox().yMin() == row_y),
                 key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in row]
    check(f"bank row at {um(row_y):.1f} um is two mirrored pairs", orients == ["MY", "R0", "MY", "R0"],
          " ".join(orients))
    if len(row) == 4:
        for pair in (row[0:2], row[2:4]):
            (left_x, left_side), (right_x, right_side) = pin_edge_x(pair[0]), pin_edge_x(pair[1])
            channel = um(right_x - left_x)
            check(f"banks {pair[0].getName()} and {pair[1].getName()} face a channel",
                  left_side == "east" and right_side == "west" and channel >= min_gap,
                  f"{channel:.1f} um")

# Tile map inside the east edge, pins west; dirty bitmap beside it
strip = float(env["FP_EAST_STRIP"])
for inst in macros[rules.TILE_MAP]:
    box = inst.getBBox()
    inset = um(core.xMax() - box.xMax())
    check("tile map pins face west", inst.getOrient() == "R0", inst.getOrient())
    check("tile map stands the east strip inside the east edge", abs(inset - strip) <= 1.0,
          f"{inset:.1f} um against {strip:.1f}")
    for dirty in macros[rules.DIRTY_MAP]:
        other = dirty.getBBox()
        distance = max(0, other.xMin() - box.xMax(), box.xMin() - other.xMax()) + \
            max(0, other.yMin() - box.yMax(), box.yMin() - other.yMax())
        check("dirty bitmap beside the tile map, pins west",
              um(distance) <= 5.0 and dirty.getOrient() == "R0",
              f"{um(distance):.1f} um, {dirty.getOrient()}")

# Line buffers in the south band
for inst in macros[rules.LINE_BUF]:
    box = inst.getBBox()
    check(f"line buffer {inst.getName()} in the south band",
          box.yMax() <= core.yMin() + 0.25 * core.dy(), f"top at {um(box.yMax()):.1f} um")

# ----------------------------------------------------------------------------
#  Keep-outs and taps
# ----------------------------------------------------------------------------
halo_min = int(round(float(env["FP_HALO"]) * dbu))
pin_halo_min = int(round(float(env["FP_PIN_HALO"]) * dbu))
halo_boxes = []
for inst in placed_macros:
    halo = inst.getTransformedHalo()
    ok = False
    if halo is not None:
        pin_side = halo.xMax() if inst.getOrient() == "MY" else halo.xMin()
        ok = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= halo_min and pin_side >= pin_halo_min
    check(f"macro {inst.getName()} has its halo, wider on the pin side", ok)
    if halo is not None:
        box = inst.getBBox()
        halo_boxes.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                           box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
blockages = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
check("soft blockages beside the macro pins", len(blockages) >= len(placed_macros),
      f"{len(blockages)} blockages")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
in_halo = []
for inst in cells:
    box = inst.getBBox()
    for x0, y0, x1, y1 in halo_boxes:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            in_halo.append(inst.getName())
            break
check("no cell inside a macro halo", not in_halo, " ".join(in_halo[:5]))

unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
check("every cell placed", not unplaced, " ".join(unplaced[:5]))

taps = collections.defaultdict(list)
for inst in cells:
    if inst.getMaster().getName().startswith("TAPCELL"):
        box = inst.getBBox()
        taps[box.yMin()].append((box.xMin() + box.xMax()) // 2)
for row in taps.values():
    row.sort()
reach = int(round(float(env["TAP_REACH"]) * dbu))
far = []
for inst in cells:
    if inst.getMaster().getName().startswith("TAPCELL"):
        continue
    box = inst.getBBox()
    row = taps.get(box.yMin(), [])
    x = (box.xMin() + box.xMax()) // 2
    position = bisect.bisect_left(row, x)
    nearest = min((abs(row[i] - x) for i in (position - 1, position) if 0 <= i < len(row)), default=None)
    if nearest is None or nearest > reach:
        far.append(inst.getName())
check(f"every cell within {env['TAP_REACH']} um of a tap in its row", not far,
      f"{len(far)} cells, such as {' '.join(far[:3])}" if far else "")

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
tech = block.getTech()
edge_layers = {"north": env["FP_PIN_LAYER_V"], "south": env["FP_PIN_LAYER_V"],
               "west": env["FP_PIN_LAYER_H"], "east": env["FP_PIN_LAYER_H"]}
wrong_side = []
order = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = rules.pin_group(bterm.getName())
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if group is None or len(boxes) != 1:
        wrong_side.append(f"{bterm.getName()} has no rule or {len(boxes)} shapes")
        continue
    edge, rank = group
    box = boxes[0]
    touches = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
               "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]
    if not touches or box.getTechLayer().getName() != edge_layers[edge]:
        wrong_side.append(f"{bterm.getName()} on {box.getTechLayer().getName()} off the {edge} edge")
    along = (box.xMin() + box.xMax()) // 2 if edge in ("north", "south") else -(box.yMin() + box.yMax()) // 2
    order[edge].append((along, rank, bterm.getName()))
check("every signal pin on its edge and layer", not wrong_side, "; ".join(wrong_side[:5]))
for edge, pins in order.items():
    ranks = [rank for _, rank, _ in sorted(pins)]
    check(f"{edge} pins in data-flow order", ranks == sorted(ranks))

supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                 if bterm.getSigType() in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check("supply pins on M9 straps", supply_layers == {"M9"}, " ".join(sorted(supply_layers)))

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------
top_level = tech.findLayer(top_layer).getRoutingLevel()
high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high.append(net.getName())
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high.append(net.getName())
                break
check(f"signal pins and wires on M1 to {top_layer}", not high, " ".join(high[:5]))

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------
by_domain = collections.Counter()
plain = []
for inst in cells:
    base, _ = rules.base_master(inst.getMaster().getName())
    if base.startswith("SDFH"):
        prop = odb.dbStringProperty_find(inst, "scan_domain")
        by_domain[prop.getValue() if prop else "none"] += 1
    elif base in rules.SCAN_TWIN and not rules.scan_excluded(inst.getName()):
        plain.append(inst.getName())
check("every flop outside clock muxes and reset synchronizers is a scan flop", not plain,
      " ".join(plain[:5]))
check("every scan flop has a domain", by_domain["none"] == 0, f"{by_domain['none']} without")
for domain in rules.CHAINS:
    check(f"scan flops in domain {domain}", by_domain[domain] >= rules.CHAINS[domain], f"{by_domain[domain]}")


def follow(net, seen):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    scan_inputs, scan_outputs, pending = [], [], [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        scan_outputs.extend(bterm.getName() for bterm in current.getBTerms()
                            if bterm.getName().startswith("scan_out"))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif rules.base_master(inst.getMaster().getName())[0].startswith(("BUF", "INV", "HB")):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return scan_inputs, scan_outputs


chained = collections.Counter()
chain_problems = []
for domain, ports in rules.CHAIN_PORTS.items():
    for index in ports:
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        flops, end_ports, seen = [], [], set()
        while net is not None:
            scan_inputs, end_ports = follow(net, seen)
            if len(scan_inputs) != 1:
                break
            flops.append(scan_inputs[0])
            net = scan_inputs[0].findITerm("QN").getNet()
        domains = {odb.dbStringProperty_find(inst, "scan_domain").getValue() for inst in flops}
        if end_ports != [f"scan_out[{index}]"] or not flops:
            chain_problems.append(f"chain {index} ends at {end_ports or 'nothing'} after {len(flops)} flops")
        elif domains != {domain}:
            chain_problems.append(f"chain {index} holds domains {sorted(domains)}")
        elif fnmatch.fnmatchcase(flops[-1].getName(), rules.SYNC_FIRST_STAGE):
            chain_problems.append(f"chain {index} ends on {flops[-1].getName()}")
        chained[domain] += len(flops)
check("16 chains from scan_in to scan_out, one domain each, none ending on a first stage",
      not chain_problems, "; ".join(chain_problems[:4]))
for domain in rules.CHAINS:
    check(f"every {domain} scan flop on a chain", chained[domain] == by_domain[domain],
          f"{chained[domain]} of {by_domain[domain]}")

report_and_exit()
