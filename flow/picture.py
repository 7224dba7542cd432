# ============================================================================
#  picture.py   Floorplan picture with clock trunks for the README
# ============================================================================

import os
import re
import statistics
import sys

import klayout.db as kdb
import klayout.lay as lay
import openroad
from openroad import Design, Tech

env = os.environ
flow_dir = env["FLOW_DIR"]
openroad.set_thread_count(int(env["THREADS"]))


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Database
# ----------------------------------------------------------------------------
# The final layout is drawn where it exists, otherwise the clock-tree stage.
if env.get("PICTURE_DB"):
    candidates = [env["PICTURE_DB"]]
else:
    candidates = [os.path.join(flow_dir, name) for name in ("6_final.odb", "5_cts.odb")]
database = next((path for path in candidates if os.path.isfile(path)), None)
if database is None:
    fail(f"no database among {' '.join(candidates)}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return int(round(value * dbu))


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
#  Macros and cell density
# ----------------------------------------------------------------------------
# Density is the standard-cell area of a bin over its area outside the
# macros. Taps, fill and decaps are left out, because after finishing they
# cover every free site.
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        macros.append(inst)
    elif kind not in ("CORE_SPACER", "CORE_WELLTAP") and not kind.startswith("ENDCAP"):
        cells.append(inst)
if not macros or not cells:
    fail(f"{database} holds {len(macros)} macros and {len(cells)} standard cells")

bin_size = um(float(env["PICTURE_BIN"]))
columns = -(-core.dx() // bin_size)
rows = -(-core.dy() // bin_size)
cell_area = [[0] * columns for _ in range(rows)]
for inst in cells:
    x, y = center(inst.getBBox())
    column = min(max((x - core.xMin()) // bin_size, 0), columns - 1)
    row = min(max((y - core.yMin()) // bin_size, 0), rows - 1)
    cell_area[row][column] += inst.getMaster().getWidth() * inst.getMaster().getHeight()


def overlap(one, two):
    width = min(one[2], two[2]) - max(one[0], two[0])
    height = min(one[3], two[3]) - max(one[1], two[1])
    return max(width, 0) * max(height, 0)


macro_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
               for box in (inst.getBBox() for inst in macros)]
density_bins = []
for row in range(rows):
    for column in range(columns):
        x0 = core.xMin() + column * bin_size
        y0 = core.yMin() + row * bin_size
        area = (x0, y0, min(x0 + bin_size, core.xMax()), min(y0 + bin_size, core.yMax()))
        free = (area[2] - area[0]) * (area[3] - area[1]) - sum(overlap(area, box) for box in macro_boxes)
        if free > 0.25 * bin_size * bin_size and cell_area[row][column] > 0:
            density_bins.append((area, cell_area[row][column] / free))

# ----------------------------------------------------------------------------
#  Pass-through band
# ----------------------------------------------------------------------------
# The floorplan leaves a band between the bank rows for the pass-through.
# It is found as the gap between the macros just south and just north of
# the median height of the two stages' cells. The tile map spans that
# height and is skipped.
stage_cells = [inst for inst in cells
               if inst.getName().startswith(("u_axi_stage_west.", "u_axi_stage_east."))]
if not stage_cells:
    fail("no cells of u_axi_stage_west or u_axi_stage_east")
band_y = statistics.median(center(inst.getBBox())[1] for inst in stage_cells)
south = [box[3] for box in macro_boxes if box[3] <= band_y]
north = [box[1] for box in macro_boxes if box[1] >= band_y]
if not south or not north:
    fail(f"no macro row on both sides of the pass-through at y {band_y / dbu:.1f} um")
band = (die.xMin(), max(south), die.xMax(), min(north))

# ----------------------------------------------------------------------------
#  Clock trunks
# ----------------------------------------------------------------------------
# Trunk cells are the root, H-tree and tap buffers of each tree. A line runs
# from each to the cell that drives it. Buffers that repair inserted on a
# trunk net are passed over, so that every line joins two trunk cells.
trunk_name = re.compile(r"clock_(\w+?)_(root|trunk|htree\d*|tap)_\d+")
trunk = {}
for inst in block.getInsts():
    match = trunk_name.fullmatch(inst.getName())
    if match:
        trunk[inst.getName()] = (match.group(1), match.group(2))
roots = {label: name for name, (label, kind) in trunk.items() if kind == "root"}
if not roots:
    fail(f"{database} has no clock tree root named clock_<net>_root_<n>")


def inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def input_ports(net):
    return [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]


def is_buffer(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs(inst)) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential()


def driver(iterm):
    while True:
        net = iterm.getNet()
        for bterm in input_ports(net):
            return center(bterm.getBBox())
        sources = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if not sources:
            return None
        if sources[0].getName() in trunk or not is_buffer(sources[0]):
            return center(sources[0].getBBox())
        iterm = inputs(sources[0])[0]


trunk_lines = {label: [] for label in roots}
trunk_cells = {label: [] for label in roots}
for name, (label, kind) in trunk.items():
    inst = block.findInst(name)
    point = center(inst.getBBox())
    source = driver(inputs(inst)[0])
    if source is None:
        fail(f"clock cell {name} has an undriven input")
    trunk_cells[label].append((point, kind))
    trunk_lines[label].append((source, point))


# Clock ports of a domain are the ports that reach its root through gates
# alone. A port that reaches every root is a test input, and of those only
# the shift clock is drawn.
def ports_behind(inst, seen):
    found = set()
    for iterm in inputs(inst):
        net = iterm.getNet()
        found.update(bterm.getName() for bterm in input_ports(net))
        for source in net.getITerms():
            upstream = source.getInst()
            if source.isOutputSignal() and upstream.getName() not in seen and \
                    not upstream.getMaster().isSequential() and not upstream.getMaster().isBlock():
                seen.add(upstream.getName())
                found |= ports_behind(upstream, seen)
    return found


reach = {label: ports_behind(block.findInst(name), set()) for label, name in roots.items()}
domain_ports = {label: sorted(port for port in ports
                              if not any(port in reach[other] for other in reach if other != label))
                for label, ports in reach.items()}
shift_clock = env["SHIFT_CLOCK"]
if any(not ports for ports in domain_ports.values()):
    fail(f"a clock tree has no port of its own: {domain_ports}")
if not all(shift_clock in ports for ports in reach.values()):
    fail(f"{shift_clock} does not reach every clock root")
labels = sorted(roots)
for label in labels:
    kinds = [kind for _, kind in trunk_cells[label]]
    print(f"picture: {label} from {' '.join(domain_ports[label])}, "
          f"{len(kinds) - kinds.count('tap') - 1} H-tree nodes, {kinds.count('tap')} taps")

# ----------------------------------------------------------------------------
#  Styles
# ----------------------------------------------------------------------------
# Layers are listed from bottom to top. Dither 0 is a solid fill and 5 a
# light hatch.
density_levels = [0.2, 0.4, 0.6, 0.8]
density_colors = [0xe3ebf6, 0xc3d3ea, 0x98b3da, 0x6a8fc4, 0x3d68a8]
domain_colors = [0xd62728, 0x1f9e3a, 0xf08a00, 0x9b30c0]
styles = [(f"density_{level}", color, 0) for level, color in enumerate(density_colors)]
styles += [
    ("band",        0xd8a800, 5),
    ("stage",       0x8a6d00, 0),
    ("macro",       0x7a7a7a, 0),
    ("macro_edge",  0x303030, 0),
    ("core",        0x808080, 0),
    ("die",         0x000000, 0),
]
for index, label in enumerate(labels):
    styles.append((f"clock_{label}", domain_colors[index % len(domain_colors)], 0))
styles += [
    ("port_shift",  0x909090, 0),
    ("port_edge",   0x000000, 0),
    ("text",        0x000000, 0),
]

picture = kdb.Layout()
picture.dbu = 1.0 / dbu
canvas = picture.create_cell("picture")
layer = {name: picture.layer(number, 0) for number, (name, _, _) in enumerate(styles)}
font = kdb.TextGenerator.default_generator()


def add_box(name, x0, y0, x1, y1):
    canvas.shapes(layer[name]).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))


def add_square(name, x, y, half):
    add_box(name, x - half, y - half, x + half, y + half)


def add_frame(name, x0, y0, x1, y1, width):
    outer = kdb.Region(kdb.Box(int(x0), int(y0), int(x1), int(y1)))
    canvas.shapes(layer[name]).insert(outer - outer.sized(-int(width)))


def add_line(name, start, end, width):
    half = int(width) // 2
    canvas.shapes(layer[name]).insert(kdb.Path([kdb.Point(*start), kdb.Point(*end)], int(width), half, half))


def add_port(name, x, y):
    add_square(name, x, y, port_size)
    add_frame("port_edge", x - port_size, y - port_size, x + port_size, y + port_size, um(0.3))


# The font's capitals are 0.7 um tall at scale 1.
def add_text(x, y, words, scale):
    canvas.shapes(layer["text"]).insert(font.text(words, 1.0 / dbu, scale).moved(int(x), int(y)))


# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------
for area, density in density_bins:
    add_box(f"density_{sum(density > limit for limit in density_levels)}", *area)
add_box("band", *band)
stage_size = um(0.35)
for inst in stage_cells:
    add_square("stage", *center(inst.getBBox()), stage_size)
for box in macro_boxes:
    add_box("macro", *box)
    add_frame("macro_edge", *box, um(0.5))
add_frame("core", core.xMin(), core.yMin(), core.xMax(), core.yMax(), um(0.3))
add_frame("die", die.xMin(), die.yMin(), die.xMax(), die.yMax(), um(0.6))

# clock entry and trunks
# An entry line joins each clock port to the gate that drives its root,
# over any gates between them (the pixel clock mux).
port_size = um(1.6)
node_sizes = {"root": um(1.6), "tap": um(0.8)}
trunk_width = um(0.7)
for label in labels:
    mux = driver(inputs(block.findInst(roots[label]))[0])
    for port in domain_ports[label]:
        add_line(f"clock_{label}", center(block.findBTerm(port).getBBox()), mux, um(0.35))
    for start, end in trunk_lines[label]:
        add_line(f"clock_{label}", start, end, trunk_width)
    for point, kind in trunk_cells[label]:
        add_square(f"clock_{label}", *point, node_sizes.get(kind, um(1.2)))
add_port("port_shift", *center(block.findBTerm(shift_clock).getBBox()))
for label in labels:
    for port in domain_ports[label]:
        add_port(f"clock_{label}", *center(block.findBTerm(port).getBBox()))

# ----------------------------------------------------------------------------
#  Legend
# ----------------------------------------------------------------------------
# Two columns of four entries below the die, then the source line
row_pitch = um(8.0)
swatch = um(5.0)
half = swatch // 2
slots = iter(range(8))


def legend_entry(words):
    column, row = divmod(next(slots), 4)
    x = die.xMin() + column * (die.dx() // 2)
    y = die.yMin() - um(5.0) - (row + 1) * row_pitch
    add_text(x + swatch + um(2.5), y, words, 6.0)
    return x, y


x, y = legend_entry(f"MACRO ({len(macros)})")
add_box("macro", x, y, x + swatch, y + swatch)
add_frame("macro_edge", x, y, x + swatch, y + swatch, um(0.5))

x, y = legend_entry(f"CELLS, {bin_size / dbu:g} UM BINS")
slice_width = swatch // len(density_colors)
for level in range(len(density_colors)):
    add_box(f"density_{level}", x + level * slice_width, y, x + (level + 1) * slice_width, y + swatch)

x, y = legend_entry("PASS-THROUGH")
add_box("band", x, y, x + swatch, y + swatch)
add_square("stage", x + half, y + half, stage_size)

x, y = legend_entry(f"{shift_clock} PORT")
add_port("port_shift", x + half, y + half)

for label in labels:
    x, y = legend_entry(" / ".join(domain_ports[label]))
    add_line(f"clock_{label}", (x - half, y + half), (x + swatch, y + half), trunk_width)
    add_port(f"clock_{label}", x + half, y + half)

add_text(die.xMin(), die.yMin() - um(5.0) - 5 * row_pitch,
         f"{block.getName()}  {die.dx() / dbu:.2f} X {die.dy() / dbu:.2f} UM  {os.path.basename(database)}",
         5.0)

# ----------------------------------------------------------------------------
#  Image
# ----------------------------------------------------------------------------
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
for number, (name, color, dither) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

image = env["PICTURE"]
extent = canvas.bbox().enlarged(um(3.0), um(3.0))
width = int(env["PICTURE_WIDTH"])
height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(image, width, height, 0, 3, 0, extent.to_dtype(picture.dbu), False)
print(f"picture: {image} {width} x {height} from {database}")
