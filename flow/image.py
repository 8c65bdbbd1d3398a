# --------------------------------------------------------------------
# image.py
# Layout picture of the placed design, drawn by KLayout
# --------------------------------------------------------------------

import pya

colors = {
    "die": 0x000000,
    "strap": 0xd8d8d8,
    "sram": 0xe0a060,
    "slice": 0x3060c0,
    "band": 0x30a040,
    "east": 0x9040b0,
    "south": 0xb06020,
    "other": 0x707070,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("jerboa_fa")
layers = {}
for number, kind in enumerate(colors):
    layers[kind] = layout.layer(number + 1, 0)

with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# The die outline is drawn hollow, every other kind filled.
for kind, color in colors.items():
    layer = pya.LayerPropertiesNode()
    layer.source = "%d/0@%d" % (list(colors).index(kind) + 1, index + 1)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 540)
