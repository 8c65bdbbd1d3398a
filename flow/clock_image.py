# --------------------------------------------------------------------
# clock_image.py
# Clock tree picture over the floorplan, drawn by KLayout
# --------------------------------------------------------------------

import pya

# Kinds from the bottom of the drawing up, with their line widths in um
styles = [
    ("cell",    0xe6e6e6, 0,  "cells"),
    ("sram",    0xf4e2c4, 0,  "SRAMs"),
    ("subtree", 0xb8b8b8, 0,  "sub-tree nets"),
    ("shift3",  0xd07000, 4,  "shift clock 3"),
    ("shift2",  0x20a040, 4,  "shift clock 2"),
    ("shift1",  0xb030b0, 4,  "shift clock 1"),
    ("shift0",  0x2060e0, 4,  "shift clock 0"),
    ("trunk",   0xd01010, 7,  "clk_core trunk"),
    ("root",    0x000000, 0,  "sub-tree roots"),
    ("port",    0xd01010, 0,  ""),
    ("die",     0x000000, 0,  ""),
]
widths = {kind: line_width for kind, color, line_width, name in styles}
width = int(globals().get("width", 1600))
marker = 12.0

# --------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------

# Routed wires are widened to the line width of their kind, so that the
# trunks stand out from the sub-trees at the picture's scale.
drawn = {kind: [] for kind, color, line_width, name in styles}
with open(shapes) as lines:
    for line in lines:
        fields = line.split()
        shape, kind = fields[:2]
        values = [float(value) for value in fields[2:]]
        if shape == "box":
            box = pya.DBox(*values)
            if widths[kind] > 0:
                box = box.enlarged(widths[kind] / 2, widths[kind] / 2)
            drawn[kind].append(box)
        elif shape == "line":
            x0, y0, x1, y1 = values
            drawn[kind].append(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], widths[kind]))
        else:
            x, y = values
            size = marker if kind == "root" else 1.5 * marker
            drawn[kind].append(pya.DBox(x - size, y - size, x + size, y + size))

die = drawn["die"][0]

# --------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------

# A row of swatches under the die, from the top of the drawing down
entries = [(kind, name) for kind, color, line_width, name in reversed(styles) if name]
port = drawn["port"][0]
texts = [pya.DText("clk_core", pya.DTrans(port.left, port.top + marker))]
texts[0].halign = pya.HAlign.HAlignRight
swatch = die.height() / 45
step = die.width() / len(entries)
for number, (kind, name) in enumerate(entries):
    x = die.left + number * step
    y = die.bottom - 2.2 * swatch
    drawn[kind].append(pya.DBox(x, y, x + swatch, y + swatch))
    texts.append(pya.DText(name, pya.DTrans(x + 1.4 * swatch, y + swatch / 2)))

# --------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("jerboa_fa")
for number, (kind, color, line_width, name) in enumerate(styles):
    target = top.shapes(layout.layer(number + 1, 0))
    for shape in drawn[kind]:
        target.insert(shape)
text_layer = layout.layer(100, 0)
for text in texts:
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# The text layer's frame is white, which hides the mark at each text's
# origin.
for number, (kind, color, line_width, name) in enumerate(styles + [("text", 0xffffff, 0, "")]):
    layer = pya.LayerPropertiesNode()
    layer.source = "%d/0@%d" % (100 if kind == "text" else number + 1, index + 1)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 1 if kind == "die" else 0
    layer.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
extent = top.dbbox()
view.save_image(png, width, int(width * extent.height() / extent.width()))
