# Deliberate test bug: one M8 strap across the middle of the final GDS.
# Run with KLayout's Python.
import os
import sys

import klayout.db as db

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final.gds"
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
box = top.dbbox()
middle = box.center().y
top.shapes(layout.layer(80, 0)).insert(db.DBox(box.left, middle - 0.32, box.right, middle + 0.32))  # M8
layout.write(path + ".tmp.gds")
os.replace(path + ".tmp.gds", path)
print(f"{path}: M8 strap added to {top.name} at y = {middle:.3f} um")
