"""Layout picture of a GDS: a PNG of the chosen metal layers, for run records.

Usage: klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd png=FILE
       [-rd layers=60,70] [-rd width=900] [-rd height=700]

The layers are GDS layer numbers of the kit's stream map (M1 19, M2 20, M3 30,
M4 40, M5 50, M6 60, M7 70, M8 80, M9 90); datatype 0 is drawn. The picture
shows the whole top cell with its hierarchy flattened for display.
"""
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    sys.exit("gds_image.py: give -rd gds=FILE -rd png=FILE")
wanted = [int(n) for n in str(globals().get("layers", "60,70")).split(",")]
width = int(globals().get("width", "900"))
height = int(globals().get("height", "700"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
cellview = view.cellview(0)
layout = cellview.layout()
colors = [0x3060ff, 0xff4040, 0x20c020, 0xe0a020, 0xc040e0, 0x20c0c0]
found = 0
for index, number in enumerate(wanted):
    layer_index = layout.find_layer(number, 0)
    if layer_index is None:
        continue
    found += 1
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors[index % len(colors)]
    properties.frame_color = colors[index % len(colors)]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
if found == 0:
    sys.exit(f"gds_image.py: none of layers {wanted} in {gds}")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, width, height)
print(f"gds_image.py: {png} from {gds}, layers {wanted}")
