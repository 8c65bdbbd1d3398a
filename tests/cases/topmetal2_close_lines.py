# --------------------------------------------------------------------
# topmetal2_close_lines.py
# Writes a GDS that breaks TopMetal2 rule TM2.bR
# --------------------------------------------------------------------

import sys

import klayout.db as db

# Two TopMetal2 lines 6 um wide run side by side for 60 um, 3 um apart
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("jerboa_fa")
layer = layout.layer(134, 0)
top.shapes(layer).insert(db.Box(0, 0, 60000, 6000))
top.shapes(layer).insert(db.Box(0, 9000, 60000, 15000))
layout.write(sys.argv[1])
