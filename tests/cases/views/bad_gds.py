"""Write the bad case of the GDS check: a stray top cell, an empty master, TopMetal2 and wrong labels."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("jarvis_glrt")
stray = layout.create_cell("stray")
empty_master = layout.create_cell("sg13g2_buf_1")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
top_metal2 = layout.layer(134, 0)
stray.shapes(metal1).insert(db.DBox(0, 0, 1, 1))

# Outline 100 x 45 um against a die of 100 x 40
top.shapes(metal1).insert(db.DBox(0, 0, 100, 45))
top.shapes(metal2).insert(db.DBox(50, 0, 50.2, 0.72))
top.shapes(top_metal2).insert(db.DBox(10, 10, 20, 20))
top.insert(db.DCellInstArray(empty_master.cell_index(), db.DTrans(db.DVector(30, 10))))

# Labels: clk and reg_req right, det_valid on Metal5, smp_valid, scan_out and VSS missing
labels = [("clk", 10, 50.1, 0.3), ("reg_req", 30, 0.3, 20.1), ("det_valid", 67, 40.1, 39.7),
          ("VDD", 126, 11, 20)]
for text, layer, x, y in labels:
    top.shapes(layout.layer(layer, 25)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

layout.write(sys.argv[1])
