"""Writes a copy of a GDS with one more M1 (19/0) shape in its top cell, a metal-1 change that the
layer comparison of the ECO must report."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(19, 0)).insert(db.Box(10000, 10000, 10072, 10500))
layout.write(sys.argv[2])
