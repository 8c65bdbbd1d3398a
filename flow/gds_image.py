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

# The signal metals as drawn (datatype 0) and the cell outlines, without
# the metal fill (datatype 22), the grid's TopMetal1 and the cells' inner
# layers, which would hide the routing. IHP numbers Metal2 to Metal5 as
# 10, 30, 50 and 67, and the outline as 189.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

view.zoom_fit()
view.save_image(png, 900, 600)
