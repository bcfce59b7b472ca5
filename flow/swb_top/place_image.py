import sys

import klayout.db as db
import klayout.lay as lay

# Each line of the box file is: kind x0 y0 x1 y1, in microns.
COLORS = {
    "die": 0x808080,
    "partition": 0x4060c0,
    "tap": 0x606060,
    "cell": 0x40c040,
    "flop": 0xe0a020,
    "crossbar_flop": 0xe040e0,
    "clock_gate": 0xff3030,
    "pin": 0xffffff,
}

box_file, png_file = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("swb_top")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(COLORS, 1)}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = properties.source.split()[0]
    outline = kind in ("die", "partition")
    properties.fill_color = COLORS[kind]
    properties.frame_color = COLORS[kind]
    properties.dither_pattern = 1 if outline else 0
    properties.width = 2 if outline else 0
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 930)
