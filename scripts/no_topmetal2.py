# --------------------------------------------------------------------
# no_topmetal2.py
# TopMetal2 shapes and the TM2.bR spacing rule
# --------------------------------------------------------------------

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and
# they run side by side for more than 50 um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0

failures = []


def fail(text):
    print(f"FAIL  {text}")
    failures.append(text)


# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    fail(f"cannot read the GDS {sys.argv[1:]}")
    sys.exit(1)
gds = sys.argv[1]

# The layer number is taken from the kit's layer properties
properties = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"cannot read {properties}")
    sys.exit(1)
sources = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source:
        sources[name] = source.split("@")[0].strip()
if "TopMetal2.drawing" not in sources:
    fail(f"TopMetal2.drawing is not in {properties}")
    sys.exit(1)
layer_number, datatype = (int(value) for value in sources["TopMetal2.drawing"].split("/"))

layout = db.Layout()
layout.read(gds)
if layout.top_cells() == []:
    fail(f"{gds} has no top cell")
    sys.exit(1)
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
if top is None:
    fail(f"{gds} has {len(layout.top_cells())} top cells, expected one")
    sys.exit(1)
dbu = layout.dbu

print(f"GDS         {gds} (top cell {top.name})")
print(f"TopMetal2   {layer_number}/{datatype} from {properties}")

# --------------------------------------------------------------------
# Shapes on every TopMetal2 datatype
# --------------------------------------------------------------------

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != layer_number:
        continue
    count = db.Region(top.begin_shapes_rec(index)).count()
    labels = sum(1 for _ in top.begin_shapes_rec(index).each() if _.shape().is_text())
    print(f"  {info.layer}/{info.datatype:<3} {count} shapes, {labels} labels")
    found += count + labels

drawing = db.Region(top.begin_shapes_rec(layout.layer(layer_number, datatype)))
drawing.merge()

if found == 0:
    print("no TopMetal2 shape, so TM2.bR has nothing to judge")
    print("NO TOPMETAL2 PASSED")
    sys.exit(0)

fail(f"{found} TopMetal2 shapes; TopMetal2 belongs to the chip")

# --------------------------------------------------------------------
# TM2.bR
# --------------------------------------------------------------------

# Wide parts are those that survive a shrink by half the width. Each
# wide part is measured against all TopMetal2, as the kit's deck does.
# Shielding is off, because a wide part coincides with the line that it
# was cut from and would hide every neighbour.
half = int(round(WIDE / 2 / dbu))
wide = drawing.sized(-half).sized(half)
pairs = drawing.separation_check(
    wide, int(round(SPACE / dbu)), False, db.Region.Euclidian, None,
    int(round(RUN / dbu)) + 1, None, False)
print(f"TM2.bR      {wide.count()} wide parts, {pairs.count()} edge pairs under {SPACE} um")
for number, pair in enumerate(pairs.each()):
    if number == 20:
        fail(f"TM2.bR: {pairs.count() - 20} more")
        break
    box = pair.bbox()
    fail(f"TM2.bR: {pair.distance() * dbu:.3f} um at "
         f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

print(f"NO TOPMETAL2 FAILED: {len(failures)}")
sys.exit(1)
