# ============================================================================
#  render.py   Picture of a placed layout in KLayout batch mode
# ============================================================================

# Run as: klayout -zz -r render.py -rd boxes=BOXES.txt -rd image=PICTURE.png
# The box file holds one "KIND x0 y0 x1 y1" line (database units) for the
# die, each macro, cell, blockage and port.

import pya

styles = [
    ("DIE", 0x000000, 1),
    ("CELL", 0x7090d0, 0),
    ("FLOP", 0x20a040, 0),
    ("BLOCKAGE", 0xe0c000, 2),
    ("MACRO", 0xc05020, 0),
    ("PORT", 0x000000, 0),
]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, (name, _, _) in enumerate(styles)}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "PORT":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        canvas.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
for number, (name, color, dither) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = canvas.bbox()
height = 1600
width = max(200, int(height * box.width() / max(box.height(), 1)))
view.save_image(image, width, height)
print(f"image {image} {width} x {height}")
