# A top GDS with one rectangle added on M3, so the layer comparison must find
# M3 changed and every other layer the same.
import sys

import klayout.db as db

M3 = (30, 0)
RECTANGLE_UM = db.DBox(110.0, 50.0, 110.5, 50.5)

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("mdb_core")
layer = layout.find_layer(*M3)
if top is None or layer is None:
    sys.exit(f"{source}: no cell mdb_core or no layer {M3[0]}/{M3[1]}")

rectangle = RECTANGLE_UM.to_itype(layout.dbu)
existing = db.Region(top.begin_shapes_rec_touching(layer, rectangle))
added = db.Region(rectangle) - existing
top.shapes(layer).insert(rectangle)
layout.write(target)

print(f"{target}: M3 {M3[0]}/{M3[1]} rectangle {RECTANGLE_UM} um added, "
      f"{added.area() * layout.dbu ** 2:.4f} um2 of it outside the M3 already there")
