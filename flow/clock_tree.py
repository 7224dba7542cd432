# ============================================================================
#  clock_tree.py   Clock trees built from the floorplan
# ============================================================================

import math
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

env = os.environ
flow_dir = env["FLOW_DIR"]
openroad.set_thread_count(int(env["THREADS"]))

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(flow_dir, "4_place.odb"))
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no cell {name}")
    return found


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------------
#  Settings
# ----------------------------------------------------------------------------
# Each domain is named by its test mux, which global placement has fixed
# beside the domain's clock port.
domains = [entry.split(":") for entry in env["TREE_DOMAINS"].split()]
leaf_sinks = int(env["TREE_LEAF_SINKS"])
leaf_span = float(env["TREE_LEAF_SPAN"]) * dbu
fanout = int(env["TREE_FANOUT"])
leaf_cell = master(env["TREE_LEAF_CELL"])
tap_cell = master(env["TREE_TAP_CELL"])
htree_cell = master(env["TREE_HTREE_CELL"])
root_cell = master(env["TREE_ROOT_CELL"])
gate_cell = master(env["TREE_GATE_CELL"])
root_buffer_cell = master(env["TREE_ROOT_BUFFER_CELL"])
repeat_cell = master(env["TREE_REPEAT_CELL"])
repeat_step = float(env["TREE_REPEAT_UM"]) * dbu
inverter_cell = master(env["TREE_INVERTER_CELL"])
tap_inverter_cell = master(env["TREE_TAP_INVERTER_CELL"])

# Tree levels built as inverters, by domain: "core_clk:root,htree1". Two
# inverters on every path turn the stages between them to the other clock
# edge, so that their rise and fall delays offset those of the rest.
inverted_levels = {}
for entry in env["TREE_INVERT"].split():
    name, _, levels = entry.partition(":")
    inverted_levels[name] = set(levels.split(","))

core = block.getCoreArea()


# ----------------------------------------------------------------------------
#  Clustering
# ----------------------------------------------------------------------------
# Items are (x, y, payload). A set is halved at the median of its longer
# side until no part holds more than the limit, which keeps parts compact
# and of nearly equal size.
def bisect(items, limit, span=None):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(items) <= limit and (span is None or len(items) == 1 or width + height <= span):
        return [items]
    axis = 0 if width >= height else 1
    ordered = sorted(items, key=lambda item: (item[axis], item[1 - axis]))
    parts = max(2, (len(items) + limit - 1) // limit)
    cut = len(items) * (parts // 2) // parts
    return bisect(ordered[:cut], limit, span) + bisect(ordered[cut:], limit, span)


# ----------------------------------------------------------------------------
#  Tree cells
# ----------------------------------------------------------------------------
counter = {"cell": 0}


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    net.setSigType("CLOCK")
    return net


def place(inst, point):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(int(point[0] - width / 2), core.xMin()), core.xMax() - width)
    y = min(max(int(point[1] - height / 2), core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def new_buffer(cell, prefix, point, input_net):
    counter["cell"] += 1
    name = f"{prefix}_{counter['cell']}"
    inst = odb.dbInst_create(block, cell, name)
    place(inst, point)
    inst.findITerm("A").connect(input_net)
    output = new_net(f"{name}_out")
    inst.findITerm("Y").connect(output)
    return inst, output


def inverting(cell):
    return cell.getName().startswith(("INV", "CKINV"))


def leaves_of(sinks, prefix):
    # one leaf buffer for each cluster of sinks, its input left open
    nodes = []
    for part in bisect(sinks, leaf_sinks, leaf_span):
        point = centroid(part)
        counter["cell"] += 1
        name = f"{prefix}_leaf_{counter['cell']}"
        inst = odb.dbInst_create(block, leaf_cell, name)
        place(inst, point)
        output = new_net(f"{name}_out")
        inst.findITerm("Y").connect(output)
        for _, _, iterm in part:
            iterm.disconnect()
            iterm.connect(output)
        nodes.append((point[0], point[1], inst.findITerm("A")))
    return nodes


def drive(nodes, cell, prefix, point=None):
    # one driver for a group of input pins, by default at their centroid
    counter["cell"] += 1
    name = f"{prefix}_{counter['cell']}"
    inst = odb.dbInst_create(block, cell, name)
    place(inst, point or centroid(nodes))
    output = new_net(f"{name}_out")
    inst.findITerm("Y").connect(output)
    for _, _, iterm in nodes:
        iterm.connect(output)
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0, inst.findITerm("A"))


# Inverting cells from a tree cell's input down to the leaf drivers' inputs,
# the same on every path
def tree_inversions(inst):
    counts = set()
    output = inst.findITerm("Y").getNet()
    for iterm in output.getITerms():
        if not iterm.isInputSignal():
            continue
        child = iterm.getInst()
        if child.getName().startswith("clock_") and "_leaf_" not in child.getName():
            counts.add(tree_inversions(child))
        else:
            counts.add(0)
    if len(counts) != 1:
        fail(f"paths below {inst.getName()} invert the clock unequally")
    return counts.pop() + inverting(inst.getMaster())


# ----------------------------------------------------------------------------
#  Domains
# ----------------------------------------------------------------------------
report = []
for mux_prefix, *_ in domains:
    mux = block.findInst(f"{mux_prefix}.u_mux")
    if mux is None:
        fail(f"no test mux {mux_prefix}.u_mux")
    root_net = mux.findITerm("Y").getNet()
    label = re.sub(r"\W", "_", root_net.getName())

    free = []
    gates = []
    for iterm in list(root_net.getITerms()):
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell_name = inst.getMaster().getName()
        if cell_name.startswith("ICG"):
            gates.append(inst)
        elif inst.getMaster().isSequential() or inst.getMaster().isBlock():
            x, y = pin_point(iterm)
            free.append((x, y, iterm))
        else:
            fail(f"{root_net.getName()} reaches {inst.getName()} ({cell_name})")

    # leaf drivers: a buffer for each cluster of free registers, and a clock
    # gate, cloned where needed, for each cluster of gated registers
    level = leaves_of(free, f"clock_{label}")
    free_leaves = len(level)
    clones = 0
    for gate in gates:
        gclk = gate.findITerm("GCLK").getNet()
        sinks = []
        for iterm in list(gclk.getITerms()):
            if iterm.isInputSignal():
                x, y = pin_point(iterm)
                sinks.append((x, y, iterm))
        gate_name = gate.getName()
        gate.findITerm("CLK").disconnect()
        enable = gate.findITerm("ENA").getNet()
        test = gate.findITerm("SE").getNet()
        gate.swapMaster(gate_cell)
        for index, part in enumerate(bisect(sinks, leaf_sinks, leaf_span)):
            if index == 0:
                inst = gate
                output = gclk
            else:
                clones += 1
                inst = odb.dbInst_create(block, gate_cell, f"{gate_name}_clone{index}")
                inst.findITerm("ENA").connect(enable)
                inst.findITerm("SE").connect(test)
                output = new_net(f"{gclk.getName()}_clone{index}")
                inst.findITerm("GCLK").connect(output)
            point = centroid(part)
            place(inst, point)
            for _, _, iterm in part:
                iterm.disconnect()
                iterm.connect(output)
            level.append((point[0], point[1], inst.findITerm("CLK")))

    # H-tree over the leaf drivers: every box is halved across its longer
    # side, or quartered where it is nearly square, until there are enough
    # taps, and each leaf driver hangs on the nearest tap
    xs = [node[0] for node in level]
    ys = [node[1] for node in level]
    wanted = max(1, math.ceil(len(level) / fanout))
    root_box = {"area": (min(xs), min(ys), max(xs), max(ys)), "children": []}
    boxes = [root_box]
    top_levels = 0
    while len(boxes) < wanted:
        top_levels += 1
        next_boxes = []
        for entry in boxes:
            x0, y0, x1, y1 = entry["area"]
            xm, ym = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            width, height = x1 - x0, y1 - y0
            if height > 1.5 * width:
                parts = [(x0, y0, x1, ym), (x0, ym, x1, y1)]
            elif width > 1.5 * height:
                parts = [(x0, y0, xm, y1), (xm, y0, x1, y1)]
            else:
                parts = [(x0, y0, xm, ym), (xm, y0, x1, ym), (x0, ym, xm, y1), (xm, ym, x1, y1)]
            entry["children"] = [{"area": part, "children": []} for part in parts]
            next_boxes.extend(entry["children"])
        boxes = next_boxes
    for entry in boxes:
        entry["nodes"] = []
    for node in level:
        def distance(entry):
            x0, y0, x1, y1 = entry["area"]
            return abs((x0 + x1) / 2.0 - node[0]) + abs((y0 + y1) / 2.0 - node[1])
        min(boxes, key=distance)["nodes"].append(node)

    inverted = inverted_levels.get(label)
    unknown = (inverted or set()) - {"root", "trunk", "tap"} - {f"htree{depth}" for depth in range(top_levels + 1)}
    if unknown:
        fail(f"{label}: no tree level {sorted(unknown)[0]} to invert")

    def level_cell(name, cell):
        if inverted is None or name not in inverted:
            return cell
        return tap_inverter_cell if name == "tap" else inverter_cell

    def build(entry, depth):
        x0, y0, x1, y1 = entry["area"]
        point = ((x0 + x1) / 2.0, (y0 + y1) / 2.0)
        if not entry["children"]:
            # a tap over more leaf drivers than the fanout is split into
            # several taps at the same level, each at its own drivers
            return [drive(part, level_cell("tap", tap_cell), f"clock_{label}_tap")
                    for part in bisect(entry["nodes"], fanout)] if entry["nodes"] else []
        inputs = [pin for child in entry["children"] for pin in build(child, depth + 1)]
        if not inputs:
            return []
        return [drive(inputs, level_cell(f"htree{depth}", htree_cell), f"clock_{label}_htree{depth}", point)]

    level = build(root_box, 0)
    if len(level) != 1:
        level = [drive(level, htree_cell, f"clock_{label}_htree", centroid(level))]
    taps = boxes

    # Repeaters split the trunk from the root beside the mux to the top
    # node into equal parts no longer than TREE_REPEAT_UM, so that the top
    # node sees a slew like the rest of the tree. With inverting cells they
    # come in pairs, which keeps the polarity.
    mux_box = mux.getBBox()
    mux_point = ((mux_box.xMin() + mux_box.xMax()) / 2.0, (mux_box.yMin() + mux_box.yMax()) / 2.0)
    top_point = level[0][:2]
    trunk_length = abs(top_point[0] - mux_point[0]) + abs(top_point[1] - mux_point[1])
    repeaters = 0
    if repeat_step > 0:
        repeaters = max(0, math.ceil(trunk_length / repeat_step) - 1)
        if inverting(repeat_cell) and repeaters % 2:
            repeaters += 1
    # "trunk" in TREE_INVERT makes the repeater nearest the root an inverter
    if inverted is not None and "trunk" in inverted and repeaters == 0:
        fail(f"{label}: no trunk repeater to invert")
    head = level[0]
    for index in range(repeaters, 0, -1):
        fraction = index / (repeaters + 1)
        point = (mux_point[0] + fraction * (top_point[0] - mux_point[0]),
                 mux_point[1] + fraction * (top_point[1] - mux_point[1]))
        cell = level_cell("trunk", repeat_cell) if index == 1 else repeat_cell
        head = drive([head], cell, f"clock_{label}_trunk", point)

    # The root is the root cell where the tree below it inverts an even
    # number of times, and the root buffer cell otherwise, so that every
    # register and clock gate sees the clock's own polarity.
    below = tree_inversions(head[2].getInst())
    root_master = root_cell
    if inverted is not None:
        root_master = level_cell("root", root_buffer_cell)
    elif (below + inverting(root_cell)) % 2:
        root_master = root_buffer_cell
    if (below + inverting(root_master)) % 2:
        fail(f"{root_net.getName()}: the tree inverts the clock")

    # root beside the mux, whose trunk reaches the top node
    for iterm in list(root_net.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
    root, trunk = new_buffer(root_master, f"clock_{label}_root", mux_point, root_net)
    head[2].connect(trunk)
    report.append(f"{root_net.getName()}: {len(free)} free sinks in {free_leaves} leaves, "
                  f"{len(gates)} gates with {clones} clones, {len(taps)} taps over {top_levels} levels, top node at "
                  f"({top_point[0] / dbu:.1f}, {top_point[1] / dbu:.1f}) um, trunk {trunk_length / dbu:.1f} um "
                  f"with {repeaters} repeaters, root {root_master.getName()}, {below} inversions below it")

for line in report:
    print(f"clock tree {line}")

# ----------------------------------------------------------------------------
#  Legal placement
# ----------------------------------------------------------------------------
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.writeDb(os.path.join(flow_dir, "5_0_tree.odb"))
