# ============================================================================
#  open_gds.py   Stream of the block in KLayout
# ============================================================================

# Run as: klayout -zz -r open_gds.py -rd gds=BLOCK.gds -rd top=NAME
#         -rd tech=TECH.lyt -rd die="WIDTH HEIGHT"

import re
import sys

import pya

TOLERANCE = 0.005


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def fail(message):
    print(f"open_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Layer names from the technology's LEF/DEF map
# ----------------------------------------------------------------------------
with open(tech) as handle:
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
layer_numbers = {name: (int(number), int(datatype)) for name, number, datatype in pairs}
routing = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
missing = [name for name in routing + ["M4.PIN", "M5.PIN", "M9.PIN", "DIEAREA"]
           if name not in layer_numbers]
if missing:
    fail(f"no layer map entry for {' '.join(missing)} in {tech}")

layout = pya.Layout()
layout.read(gds)

# ----------------------------------------------------------------------------
#  Top cell and outline
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected [{top}]")
cell = layout.cell(top)
box = cell.dbbox()
width, height = (float(value) for value in die.split())
if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or \
   abs(box.width() - width) > TOLERANCE or abs(box.height() - height) > TOLERANCE:
    fail(f"bounding box {box}, expected the die 0 0 {width} {height}")


def layer_index(name):
    number, datatype = layer_numbers[name]
    return layout.find_layer(number, datatype)


outline = layer_index("DIEAREA")
if outline is None or cell.shapes(outline).is_empty():
    fail("no die area shape")
die_area = pya.Region(cell.shapes(outline)).bbox()
if die_area != cell.bbox():
    fail(f"die area {die_area} differs from the bounding box {cell.bbox()}")

# ----------------------------------------------------------------------------
#  Layers and pins
# ----------------------------------------------------------------------------
used = [index for index in layout.layer_indexes()
        if not cell.begin_shapes_rec(index).at_end()]
empty = [name for name in routing
         if layer_index(name) is None or cell.begin_shapes_rec(layer_index(name)).at_end()]
if empty:
    fail(f"no shapes on {' '.join(empty)}")


def pin_shapes(name):
    index = layer_index(name)
    return 0 if index is None else cell.shapes(index).size()


signal_pins = sum(pin_shapes(f"M{index}.PIN") for index in range(1, 9))
supply_pins = pin_shapes("M9.PIN")
black_boxes = sorted(other.name for other in layout.each_cell()
                     if other.cell_index() != cell.cell_index() and other.is_empty())

print(f"RESULT {box.width():.3f} {box.height():.3f} {len(used)} {signal_pins} {supply_pins} "
      f"{len(black_boxes)} {','.join(black_boxes)}")
