import sys

import klayout.db as db

# two 10 um TopMetal1 straps 3 um apart over 200 um, one pair 6 um apart,
# and a TopMetal2 shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("crowded")
topmetal1 = layout.layer(126, 0)
topmetal2 = layout.layer(134, 0)
for left in (0.0, 13.0, 60.0, 76.0):
    top.shapes(topmetal1).insert(db.DBox(left, 0.0, left + 10.0, 200.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 220.0, 100.0, 224.0))
layout.write(sys.argv[1])
