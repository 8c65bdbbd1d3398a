# --------------------------------------------------------------------
# image.py
# Layout picture of the design, drawn by KLayout
# --------------------------------------------------------------------

import pya

# Kinds from the bottom of the drawing up, since KLayout draws the last
# layer of its list over the others. The straps are dotted, so that the
# cells and SRAMs show through them.
styles = [
    ("other",     0x808080, "solid",  "unlabelled cells"),
    ("south",     0xc86010, "solid",  "south strip cells"),
    ("east",      0x8030a8, "solid",  "east strip cells"),
    ("slice",     0x2050c0, "solid",  "chip slice cells"),
    ("sram",      0xf0c890, "solid",  "SRAMs"),
    ("keepout",   0x804010, "hollow", "SRAM keep-outs"),
    ("Metal5",    0xe03030, "dotted", "Metal5 straps"),
    ("TopMetal1", 0x10a090, "dotted", "TopMetal1 straps"),
    ("die",       0x000000, "hollow", ""),
]
cell_kinds = {"other", "south", "east", "slice"}
width = int(globals().get("width", 800))

# --------------------------------------------------------------------
# Boxes and cell density
# --------------------------------------------------------------------

# Cells are shaded by bins four rows square, in the colour of the unit
# that holds most of the bin's labelled cell area, and darker the more
# of the bin they fill.
bin_size = 15.12
levels = 4
shapes = {}
bins = {}
with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind not in cell_kinds:
            shapes.setdefault((kind, levels), []).append(box)
            continue
        centre = box.center()
        areas = bins.setdefault((int(centre.x // bin_size), int(centre.y // bin_size)), {})
        areas[kind] = areas.get(kind, 0.0) + box.area()

for (column, row), areas in bins.items():
    labelled = {kind: area for kind, area in areas.items() if kind != "other"}
    kind = max(labelled, key=labelled.get) if labelled else "other"
    density = min(1.0, sum(areas.values()) / bin_size ** 2)
    level = max(1, min(levels, int(density * levels + 0.999)))
    box = pya.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
    shapes.setdefault((kind, level), []).append(box)

die = shapes[("die", levels)][0]

# --------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------

# A row of swatches under the die
entries = [(kind, name) for kind, color, pattern, name in styles if name and (kind, levels) in shapes]
texts = []
if globals().get("legend", "") == "1":
    swatch = die.height() / 45
    step = die.width() / len(entries)
    for number, (kind, name) in enumerate(entries):
        x = die.left + number * step
        y = die.bottom - 2.2 * swatch
        shapes.setdefault((kind, levels), []).append(pya.DBox(x, y, x + swatch, y + swatch))
        texts.append(pya.DText(name, pya.DTrans(x + 1.4 * swatch, y + swatch / 2)))

# --------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------

def shade(color, level):
    mix = 0.25 + 0.75 * level / levels
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(255 - (255 - channel) * mix) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("jerboa_fa")
order = []
for kind, color, pattern, name in styles:
    for level in range(1, levels + 1):
        if (kind, level) in shapes:
            number = len(order) + 1
            order.append((number, shade(color, level), pattern))
            target = top.shapes(layout.layer(number, 0))
            for box in shapes[(kind, level)]:
                target.insert(box)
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

# KLayout's stipples 0, 1 and 2 are solid, hollow and dotted. The text
# layer's frame is white, which hides the mark at each text's origin.
stipples = {"solid": 0, "hollow": 1, "dotted": 2}
for number, color, pattern in order + [(100, 0xffffff, "solid")]:
    layer = pya.LayerPropertiesNode()
    layer.source = "%d/0@%d" % (number, index + 1)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = stipples[pattern]
    layer.transparent = pattern == "dotted"
    layer.width = 2 if pattern == "hollow" else 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
extent = top.dbbox()
view.save_image(png, width, int(width * extent.height() / extent.width()))
