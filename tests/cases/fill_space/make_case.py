#!/usr/bin/env python3
"""A GDS whose fill breaks the kit's fill rules three ways, for check_fill_space.py."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("fill_case")
metal2 = layout.layer(10, 22)
metal3 = layout.layer(30, 22)
top_metal1 = layout.layer(126, 22)

# Two pieces of one cut shape 0.045 um apart, and a clear pair 0.42 um apart
cell.shapes(metal2).insert(db.DBox(0, 0, 2.715, 5))
cell.shapes(metal2).insert(db.DBox(2.76, 0.435, 4.635, 5))
cell.shapes(metal2).insert(db.DBox(10, 0, 12, 5))
cell.shapes(metal2).insert(db.DBox(12.42, 0, 14, 5))

# A sliver under the least width
cell.shapes(metal3).insert(db.DBox(0, 0, 0.8, 5))

# TopMetal1 fill 2 um apart, against 3 um
cell.shapes(top_metal1).insert(db.DBox(0, 0, 10, 10))
cell.shapes(top_metal1).insert(db.DBox(12, 0, 22, 10))
layout.write(sys.argv[1])
