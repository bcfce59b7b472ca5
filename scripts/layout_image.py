import os

import pya

lef_dir = os.environ["LEF_DIR"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in os.environ["LEF_FILES"].split()]
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()

# Cell outlines, macros and pins only, so the picture shows placement rather than the grid.
shown = ("OUTLINE", "M4.PIN", "M5.PIN", "M4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    visible = any(name.startswith(prefix) for prefix in shown)
    properties.visible = visible
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG_FILE"], int(os.environ.get("PNG_WIDTH", "640")), int(os.environ.get("PNG_HEIGHT", "1000")))
