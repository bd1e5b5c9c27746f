"""Write the case's GDS: a kit cell placed twice, upright at the origin and turned by 180 degrees at (300, 100)."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
macro = layout.create_cell("MACRO")
macro.shapes(layout.layer(8, 2)).insert(db.DBox(0, 0, 50, 50))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R180, db.DVector(300, 100))))
layout.write(sys.argv[1])
