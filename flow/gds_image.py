# --------------------------------------------------------------------
# gds_image.py
# Picture of the routed GDS, drawn by KLayout
# --------------------------------------------------------------------

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# The signal metals and the SRAM outlines, without the fill, the grid's
# TopMetal1 and the cells' inner layers, which would hide the routing.
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "prBoundary"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.name.split(".")[0] if properties.name else ""
    properties.visible = name in shown and "filler" not in properties.name.lower() \
        and "fill" not in properties.name.lower()
    layer.next()

view.zoom_fit()
view.save_image(png, 900, 600)
