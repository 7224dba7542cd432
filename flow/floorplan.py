# ============================================================================
#  floorplan.py   Outline, macros, pins, keep-outs and taps on OpenDB
# ============================================================================

import math
import os
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_rules as rules

env = os.environ
flow_dir = env["FLOW_DIR"]
openroad.set_thread_count(int(env["THREADS"]))

# ----------------------------------------------------------------------------
#  Libraries and netlist
# ----------------------------------------------------------------------------
tech = Tech()
for lib in env["SLOW_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(os.path.join(flow_dir, "1_synth.v"))
design.link(env["DESIGN_TOP"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Areas
# ----------------------------------------------------------------------------
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
cell_area = 0.0
macro_area = 0.0
macros = {name: [] for name in rules.MACROS}
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        if master.getName() not in macros:
            fail(f"macro {inst.getName()} of {master.getName()} has no floorplan rule")
        macros[master.getName()].append(inst)
        macro_area += area
        continue
    base, vt = rules.base_master(master.getName())
    twin = rules.SCAN_TWIN.get(base)
    if twin and not rules.scan_excluded(inst.getName()):
        twin_master = masters[f"{twin}_ASAP7_75t_{vt}"]
        area = um(twin_master.getWidth()) * um(twin_master.getHeight())
    cell_area += area

for name, count in rules.MACRO_COUNT.items():
    if len(macros[name]) != count:
        fail(f"expected {count} of {name}, found {len(macros[name])}")
    macros[name].sort(key=lambda inst: rules.natural_key(inst.getName()))

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
# The die is twice as tall as it is wide; the core sits a fixed margin inside
# it and holds the cells and macros at the target utilization.
utilization = float(env["FP_UTILIZATION"])
aspect = float(env["FP_ASPECT"])
margin = float(env["FP_MARGIN"])
site_width = 0.054
row_height = 0.270

core_area = (cell_area + macro_area) / utilization
# (w - 2m)(aspect w - 2m) = core area
a, b, c = aspect, -2.0 * margin * (1.0 + aspect), 4.0 * margin * margin - core_area
die_width = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
core_width = round((die_width - 2.0 * margin) / site_width) * site_width
core_height = round((aspect * die_width - 2.0 * margin) / row_height) * row_height
die_width = core_width + 2.0 * margin
die_height = core_height + 2.0 * margin

# Since RTL freeze the core keeps its frozen size, whatever the netlist's area.
if env.get("FP_CORE_SIZE"):
    core_width, core_height = (float(value) for value in env["FP_CORE_SIZE"].split())
    die_width = core_width + 2.0 * margin
    die_height = core_height + 2.0 * margin

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

core = block.getCoreArea()
core_x0, core_y0 = um(core.xMin()), um(core.yMin())
core_x1, core_y1 = um(core.xMax()), um(core.yMax())

# ----------------------------------------------------------------------------
#  Macro placement
# ----------------------------------------------------------------------------
# Macro origins are kept on the M4 track pitch, so that their left-edge pins
# fall on tracks, and on the site grid horizontally.
def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(x, site_width, core_x0)), to_dbu(snap(y, 0.048)))
    inst.setPlacementStatus("FIRM")


def size(name):
    master = masters[name]
    return um(master.getWidth()), um(master.getHeight())


bank_w, bank_h = size(rules.BANK)
map_w, map_h = size(rules.TILE_MAP)
dirty_w, dirty_h = size(rules.DIRTY_MAP)
line_w, line_h = size(rules.LINE_BUF)
channel = float(env["FP_BANK_CHANNEL"])
east_strip = float(env["FP_EAST_STRIP"])
min_gap = float(env["FP_MIN_GAP"])
pin_pitch = float(env["FP_PIN_PITCH"])

# Pass-through corridor between the bank rows, wide enough for its pins
axi_pins = max(sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(prefix))
               for prefix in ("axiw_", "axie_"))
corridor = max(float(env["FP_CORRIDOR"]), axi_pins * pin_pitch + 2.0)
corridor_y = core_y0 + float(env["FP_CORRIDOR_AT"]) * (core_y1 - core_y0)

# Coverage banks: two rows of two mirrored pairs, pins facing the channels
bank_x = []
x = core_x0
for pair in range(2):
    bank_x.append((x, "MY"))
    bank_x.append((x + bank_w + channel, "R0"))
    x += 2.0 * bank_w + channel
bank_right = x
north_y = corridor_y + corridor / 2.0
south_y = corridor_y - corridor / 2.0 - bank_h
for index, inst in enumerate(macros[rules.BANK]):
    x, orient = bank_x[index % 4]
    place(inst, x, north_y if index < 4 else south_y, orient)

# Tile map inside the east edge, pins west; dirty bitmap on top of it
map_x = core_x1 - east_strip - map_w
map_y = corridor_y - map_h / 2.0
place(macros[rules.TILE_MAP][0], map_x, map_y, "R0")
# The dirty bitmap's lowest pins sit at its bottom corner, so a gap keeps
# their wires clear of the map's top edge (an M4 spacing miss when abutted).
stack_gap = float(env["FP_STACK_GAP"])
place(macros[rules.DIRTY_MAP][0], map_x + map_w - dirty_w, map_y + map_h + stack_gap, "R0")
if map_x - bank_right < min_gap:
    fail(f"only {map_x - bank_right:.1f} um between the banks and the tile map")

# Line buffers on the south edge, below the bank block
line_span = 3.0 * line_w + 2.0 * channel
line_x = core_x0 + (bank_right - core_x0 - line_span) / 2.0
for index, inst in enumerate(macros[rules.LINE_BUF]):
    place(inst, line_x + index * (line_w + channel), core_y0, "R0")
if south_y - (core_y0 + line_h) < min_gap:
    fail(f"only {south_y - core_y0 - line_h:.1f} um between line buffers and banks")

# ----------------------------------------------------------------------------
#  Keep-outs
# ----------------------------------------------------------------------------
# A halo around each macro, wider at the sides, and a soft blockage
# beside the pins: global placement leaves it empty, so that the hold and
# repair buffers of the macro pins find room there later.
halo = float(env["FP_HALO"])
pin_halo = float(env["FP_PIN_HALO"])
strip = float(env["FP_PIN_STRIP"])
for name in rules.MACROS:
    for inst in macros[name]:
        # A halo box is stored normalized, so it cannot be wider on the left
        # (pin) edge alone: both sides take the pin-side width.
        odb.dbBox_create(inst, to_dbu(pin_halo), to_dbu(halo), to_dbu(pin_halo), to_dbu(halo))
        pins_east = inst.getOrient() == "MY"
        box = inst.getBBox()
        y0, y1 = box.yMin(), box.yMax()
        if pins_east:
            x0, x1 = box.xMax() + to_dbu(pin_halo), box.xMax() + to_dbu(pin_halo + strip)
        else:
            x0, x1 = box.xMin() - to_dbu(pin_halo + strip), box.xMin() - to_dbu(pin_halo)
        x0, x1 = max(x0, core.xMin()), min(x1, core.xMax())
        if x1 > x0:
            blockage = odb.dbBlockage_create(block, x0, y0, x1, y1)
            blockage.setSoft()

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------
# Pins stand on every other track of M4 (west, east) or M5 (north, south).
layer_h = tech.getTech().findLayer(env["FP_PIN_LAYER_H"])
layer_v = tech.getTech().findLayer(env["FP_PIN_LAYER_V"])
edges = {edge: [] for edge in rules.PIN_EDGES}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = rules.pin_group(bterm.getName())
    if group is None:
        fail(f"port {bterm.getName()} has no edge")
    edge, rank = group
    edges[edge].append((rank, rules.natural_key(bterm.getName()), bterm))


def track_positions(layer, vertical):
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if vertical else grid.getGridY()


def place_edge(edge, pins, center, span):
    """Spread the pins of one edge over span around center, in rule order."""
    pins.sort(key=lambda item: (item[0], item[1]))
    vertical = edge in ("north", "south")
    layer = layer_v if vertical else layer_h
    tracks = track_positions(layer, vertical)
    die = block.getDieArea()
    count = len(pins)
    step = max(pin_pitch, span / max(count, 1))
    first = center - step * (count - 1) / 2.0
    if edge in ("west", "east"):
        first = center + step * (count - 1) / 2.0
        step = -step
    used = set()
    width = layer.getWidth()
    depth = to_dbu(float(env["FP_PIN_DEPTH"]))
    for index, (_, _, bterm) in enumerate(pins):
        wanted = to_dbu(first + index * step)
        position = min(tracks, key=lambda track: abs(track - wanted))
        while position in used:
            position = tracks[tracks.index(position) + 1]
        used.add(position)
        if edge == "north":
            box = (position - width // 2, die.yMax() - depth, position + width // 2, die.yMax())
        elif edge == "south":
            box = (position - width // 2, die.yMin(), position + width // 2, die.yMin() + depth)
        elif edge == "west":
            box = (die.xMin(), position - width // 2, die.xMin() + depth, position + width // 2)
        else:
            box = (die.xMax() - depth, position - width // 2, die.xMax(), position + width // 2)
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")


die_width_um = um(block.getDieArea().dx())
place_edge("north", edges["north"], die_width_um / 2.0, 0.8 * die_width_um)
place_edge("south", edges["south"], die_width_um / 2.0, 0.8 * die_width_um)
place_edge("west", edges["west"], corridor_y, corridor - 2.0)
place_edge("east", edges["east"], corridor_y, corridor - 2.0)

# ----------------------------------------------------------------------------
#  Taps
# ----------------------------------------------------------------------------
tap = f"TAPCELL_ASAP7_75t_{env['FLOP_VT']}"
design.evalTclString(
    f"tapcell -distance {env['FP_TAP_DISTANCE']} -tapcell_master {tap} -endcap_master {tap}"
    f" -halo_width_x {halo} -halo_width_y {halo}")

# ----------------------------------------------------------------------------
#  Checks and report
# ----------------------------------------------------------------------------
placed = [inst for name in rules.MACROS for inst in macros[name]]
for inst in placed:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or \
       box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {inst.getName()} lies outside the core")
for first in range(len(placed)):
    for second in range(first + 1, len(placed)):
        one, two = placed[first].getBBox(), placed[second].getBBox()
        if one.xMin() < two.xMax() and two.xMin() < one.xMax() and \
           one.yMin() < two.yMax() and two.yMin() < one.yMax():
            fail(f"macros {placed[first].getName()} and {placed[second].getName()} overlap")

core_um2 = um(core.dx()) * um(core.dy())
lines = [
    "Floorplan report",
    "",
    f"die                {um(block.getDieArea().dx()):8.2f} x {um(block.getDieArea().dy()):8.2f} um",
    f"core               {um(core.dx()):8.2f} x {um(core.dy()):8.2f} um",
    f"core area          {core_um2:10.1f} um2",
    f"cells, scan flops  {cell_area:10.1f} um2",
    f"macros             {macro_area:10.1f} um2",
    f"utilization        {100.0 * (cell_area + macro_area) / core_um2:10.1f} %",
    f"pass-through band  {corridor:10.1f} um at y {corridor_y:.1f}",
    "",
    f"{'macro':36s} {'master':20s} {'x':>8s} {'y':>8s} orient",
]
for inst in placed:
    box = inst.getBBox()
    lines.append(f"{inst.getName():36s} {inst.getMaster().getName():20s} "
                 f"{um(box.xMin()):8.2f} {um(box.yMin()):8.2f} {inst.getOrient()}")
report = "\n".join(lines) + "\n"
with open(os.path.join(flow_dir, "reports", "floorplan.rpt"), "w") as handle:
    handle.write(report)
print(report)

design.writeDb(os.path.join(flow_dir, "2_floorplan.odb"))
