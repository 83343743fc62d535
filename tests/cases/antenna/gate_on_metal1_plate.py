# One transistor gate whose poly reaches a 10 x 10 um Metal1 plate through a contact, with no diffusion
# on the net: a Metal1 antenna ratio near 385 against the kit's 200. Usage: python3 THIS OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


box(activ, 0.0, 0.0, 1.0, 2.0)
box(gatpoly, 0.40, -0.5, 0.53, 3.0)
box(gatpoly, 0.20, 3.0, 0.73, 3.5)
box(cont, 0.385, 3.17, 0.545, 3.33)
box(metal1, -5.0, 3.0, 5.0, 13.0)

layout.write(sys.argv[1])
