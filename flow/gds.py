# ============================================================================
#  gds.py   Stream-out of the final layout and its picture
# ============================================================================

# Run as: klayout -zz -r gds.py -rd def_file=FINAL.def -rd gds=FINAL.gds
#         -rd image=PICTURE.png

import os
import re
import sys

import pya

top_name = os.environ["DESIGN_TOP"]
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = [re.compile(pattern) for pattern in os.environ["GDS_EMPTY_CELLS"].split()]

# ----------------------------------------------------------------------------
#  DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from another folder loses its vias with only a warning, so the LEFs
# are given here by absolute path.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: no cell {top_name} in {def_file}")
    sys.exit(1)

# ----------------------------------------------------------------------------
#  Cell layouts
# ----------------------------------------------------------------------------
# The cells keep only the abstract of their LEF until the kit's GDS fills
# them. Vias that the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
# The SRAM macros have no layout in the platform and stay empty black boxes.
errors = 0
black_boxes = 0
for cell in streamed.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
    if not cell.is_empty():
        continue
    if any(pattern.fullmatch(cell.name) for pattern in empty_allowed):
        black_boxes += 1
        print(f"gds: {cell.name} is a black box")
    else:
        print(f"gds: {cell.name} has no layout")
        errors += 1
if errors:
    print(f"gds: {errors} errors")
    sys.exit(1)

streamed.write(gds)
instances = sum(1 for _ in streamed_top.each_inst())
print(f"gds: {gds} with {instances} instances, {black_boxes} black-box masters")

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
index = view.load_layout(gds, False)
view.max_hier_levels = 1
view.clear_layers()
routing_layers = [(19, 0x9090a0), (20, 0x3060e0), (30, 0x20a040), (40, 0xe08020),
                  (50, 0xc03030), (60, 0x9040c0), (70, 0x20b0b0)]
for number, color in routing_layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = streamed_top.bbox()
height = 1600
width = max(200, int(height * box.width() / max(box.height(), 1)))
view.save_image(image, width, height)
print(f"image {image} {width} x {height}")
