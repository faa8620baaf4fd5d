import sys

import klayout.db as db


def line(cell, layer, x, y, width, length):
    cell.shapes(layer).insert(db.DBox(x, y, x + length, y + width))


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for x, y, width, length in lines:
        line(cell, layer, x, y, width, length)
    layout.write(path)


folder = sys.argv[1]

# Two 6 um lines, 60 um long, 4 um apart.
write(f"{folder}/bad.gds", [(0, 0, 6, 60), (0, 10, 6, 60)])

# Near misses that the rule allows: 5 um apart, a run of 50 um, and lines
# of exactly 5 um, each at the 4 um spacing otherwise.
write(f"{folder}/legal.gds", [
    (0, 0, 6, 60), (0, 11, 6, 60),
    (100, 0, 6, 50), (100, 10, 6, 50),
    (200, 0, 5, 60), (200, 9, 5, 60),
])
