"""Writes the bad case of the strict antenna check: one transistor gate,
0.13 x 2.0 um, whose only wire is a 10 x 10 um Metal1 plate joined by a
contact on its poly over field. No diffusion joins the net, so its Metal1
ratio is about 385 against the limit of 220.

python3 make_bad.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}


def box(name, x1, y1, x2, y2):
    top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))


box("Activ", 0.0, 0.0, 1.0, 2.0)
box("GatPoly", 0.45, -0.5, 0.58, 2.5)
box("GatPoly", 0.30, 2.5, 0.80, 3.0)
box("Cont", 0.46, 2.66, 0.62, 2.82)
box("Metal1", 0.30, 2.5, 10.30, 12.5)
layout.write(sys.argv[1])
