"""A gate under 100 um of Metal1 with no diode: the bad input of the antenna
check's self-test."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("long_wire")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


# transistor: Activ crossed by GatPoly, the poly contacted off the active
box(1, 0, 0.0, 0.0, 1.0, 1.0)
box(5, 0, 0.435, -0.5, 0.565, 2.0)
box(5, 0, 0.3, 1.5, 0.7, 2.0)
box(6, 0, 0.41, 1.66, 0.59, 1.84)

# the antenna
box(8, 0, 0.25, 1.5, 100.25, 2.0)

layout.write(sys.argv[1])
