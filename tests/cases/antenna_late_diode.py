import sys

import klayout.db as db

# a gate on 40 um of Metal2 whose diode joins it only on Metal3, which the
# kit's antenna deck passes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("late_diode")


def box(layer, left, bottom, right, upper):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(left, bottom, right, upper))


ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = 1, 5, 6, 8, 10, 19, 29, 30

# gate, with its contact on field poly
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.4, -0.3, 0.53, 1.4)
box(CONT, 0.35, 1.0, 0.58, 1.23)
box(METAL1, 0.3, 0.95, 0.63, 1.28)
box(VIA1, 0.35, 1.0, 0.58, 1.23)
box(METAL2, 0.3, 0.95, 40.3, 1.4)

# n diffusion diode, stacked up to Metal2 and joined to the wire on Metal3
box(ACTIV, 39.0, 5.0, 41.0, 7.0)
box(CONT, 39.9, 5.9, 40.12, 6.12)
box(METAL1, 39.8, 5.8, 40.22, 6.22)
box(VIA1, 39.9, 5.9, 40.12, 6.12)
box(METAL2, 39.8, 5.8, 40.22, 6.22)
box(VIA2, 39.9, 5.9, 40.12, 6.12)
box(VIA2, 39.9, 1.0, 40.12, 1.22)
box(METAL3, 39.8, 0.9, 40.22, 6.22)

layout.write(sys.argv[1])
