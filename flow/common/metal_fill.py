import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("filled_gds")
parser.add_argument("fill_boxes")
parser.add_argument("--metals", nargs="+", required=True)
parser.add_argument("--activ", action="store_true")
parser.add_argument("--macro-lef", action="append", default=[])
parser.add_argument("--partition", action="append", default=[], help="NAME=FILLED_GDS")
parser.add_argument("--fill-gaps", nargs="+", default=[], metavar="METAL")
arguments = parser.parse_args()

# KIT RULES
# Every size and spacing comes from the kit's rule values, which its DRC
# and density decks read too.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
with open(os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")) as file:
    rules = json.load(file)["drc_rules"]

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None or top.bbox().empty():
    sys.exit(f"fill: {arguments.gds} has no cell {arguments.top} with shapes")
unit = layout.dbu
grid = round(0.005 / unit)
die = top.bbox()

def um(value):
    return round(value / unit)

def layer(number, datatype):
    return layout.layer(number, datatype)

def flat(number, datatype, skipped=()):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    for name in skipped:
        shapes.unselect_cells(name)
    region = db.Region(shapes)
    region.merged_semantics = True
    return region

# The long side of a metal's fill follows the layer's routing direction.
METALS = {
    "Metal1": (8, "MFil", "h"), "Metal2": (10, "MFil", "v"), "Metal3": (30, "MFil", "h"),
    "Metal4": (50, "MFil", "v"), "Metal5": (67, "MFil", "h"),
    "TopMetal1": (126, "TM1Fil", "v"), "TopMetal2": (134, "TM2Fil", "h"),
}
ACTIV, NWELL, PWELL_BLOCK, TRANS, NO_METAL_FILL = 1, 31, (46, 21), 26, 160
FILL, NO_FILL, SLIT, PIN = 22, 23, 24, 2

# MACRO OBSTRUCTIONS
# A macro keeps its own fill, and the sign-off trace counts fill inside a
# macro's obstruction as a short, so no fill goes over a macro on the
# layers that its LEF obstructs.
obstructed = {}
for path in arguments.macro_lef:
    macro = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["OBS"]:
                in_obstruction = True
            elif words[:1] == ["END"] and in_obstruction:
                in_obstruction = False
            elif in_obstruction and words[:1] == ["LAYER"]:
                obstructed.setdefault(macro, set()).add(words[1])

macro_outlines = {}
macro_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name in obstructed:
        macro_cells.add(name)
        for metal in obstructed[name]:
            macro_outlines.setdefault(metal, db.Region()).insert(instance.bbox())

# PARTITION FILL
# A partition's filled GDS brings its fill, which goes into the partition's
# cell here, so that the level holds the same partition as was checked.
for entry in arguments.partition:
    name, path = entry.split("=", 1)
    source = db.Layout()
    source.read(path)
    source_cell = source.cell(name)
    target = layout.cell(name)
    if source_cell is None or target is None:
        sys.exit(f"fill: no cell {name} in {path} or in {arguments.gds}")
    copied = 0
    for info in source.layer_infos():
        if info.datatype == FILL:
            shapes = source_cell.shapes(source.layer(info))
            target.shapes(layer(info.layer, FILL)).insert(shapes)
            copied += shapes.size()
    print(f"fill: {copied} fill shapes of {name} from {path}")

# FILL ONE LAYER
# Each pass places fill on one grid for the whole die, aligned to the kit's
# 5 nm grid, so that every two of its shapes keep the spacing between fill,
# and leaves the gaps, less that spacing, to the next pass: the kit's fill
# size, the same size on a grid shifted by half a pitch, and last squares of
# the smallest fill width.
def place(allowed, size_x, size_y, space, origin):
    scratch = layout.create_cell("fill_scratch")
    pattern = layout.create_cell("fill_pattern")
    box = db.Box(0, 0, size_x, size_y)
    remaining = db.Region()
    scratch.fill_region(allowed, pattern.cell_index(), box, db.Vector(size_x + space, 0), db.Vector(0, size_y + space),
                        origin, remaining, db.Vector(space, space), None)
    boxes = [box.transformed(trans) for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    return boxes, remaining

# The remaining parts of a pass hold only the free polygons in which it
# placed a shape. On the metals named by --fill-gaps every pass gets every
# free polygon, less the spacing round the fill placed so far, and the
# squares also go on the shifted grid, so that the narrow channels between
# routes are filled. The other metals keep the passes with which the slice
# was signed off.
def passes(allowed, sizes, space, origin, gaps=False):
    boxes = []
    for size_x, size_y, shift in sizes:
        offset = db.Vector(shift * (size_x + space) // 2 // grid * grid, shift * (size_y + space) // 2 // grid * grid)
        placed, remaining = place(allowed, size_x, size_y, space, origin + offset)
        allowed = allowed - db.Region(placed).sized(space) if gaps else remaining
        boxes += placed
    return boxes

# The smallest width of metal fill is stated only in the kit's full deck.
with open(os.path.join(kit, "tech", "drc", "rule_decks", "sg13g2_maximal.drc")) as file:
    smallest_fill = float(re.search(r'"Min\. Metal1:filler width = ([\d.]+)"', file.read())[1])

unknown = set(arguments.fill_gaps) - set(arguments.metals)
if unknown:
    sys.exit(f"fill: --fill-gaps names {' '.join(sorted(unknown))}, which is not filled")

fill_boxes = {}
for metal in arguments.metals:
    number, prefix, direction = METALS[metal]
    started = time.time()
    top_metal = prefix != "MFil"
    to_metal = rules[f"{prefix}_c"] if top_metal else rules["MFil_c"]
    to_trans = rules[f"{prefix}_d"] if top_metal else rules["MFil_d"]
    # Metal fill is spaced by the kit's smallest fill spacing (MFil.b), not
    # by its fill generator's 1.2 um, at which Metal2 and Metal3 stayed far
    # below the global density (run R36).
    space = rules[f"{prefix}_b"] if top_metal else rules["MFil_b"]
    size_x, size_y = rules[f"{prefix}_size_x"], rules[f"{prefix}_size_y"]
    if (direction == "h") != (size_x > size_y):
        size_x, size_y = size_y, size_x
    # One grid step over each minimum spacing, because a shape placed at
    # exactly the limit can be read as a violation after rounding.
    keep_metal = um(to_metal) + grid
    space = um(space) + grid
    # Shapes inside a macro that covers this layer are not read.
    skipped = [name for name in macro_cells if metal in obstructed[name]]
    blocked = (flat(number, 0, skipped) + flat(number, PIN, skipped)).sized(keep_metal)
    blocked += flat(TRANS, 0).sized(um(to_trans) + grid)
    blocked += flat(number, NO_FILL) + flat(number, SLIT) + flat(NO_METAL_FILL, 0)
    # The macro's own metal reaches its outline and is not read.
    blocked += macro_outlines.get(metal, db.Region()).sized(keep_metal)
    allowed = db.Region(die.enlarged(-keep_metal, -keep_metal)) - blocked
    origin = die.p1 + db.Vector(keep_metal, keep_metal)
    sizes = [(um(size_x), um(size_y), 0), (um(size_x), um(size_y), 1)]
    if not top_metal:
        sizes.append((um(smallest_fill), um(smallest_fill), 0))
        if metal in arguments.fill_gaps:
            sizes.append((um(smallest_fill), um(smallest_fill), 1))
    boxes = passes(allowed, sizes, space, origin, metal in arguments.fill_gaps)
    fill_boxes[metal] = boxes
    target = top.shapes(layer(number, FILL))
    for box in boxes:
        target.insert(box)
    area = sum(box.area() for box in boxes) * unit * unit
    print(f"fill: {metal} {len(boxes)} shapes, {area:.0f} um2, {area / (die.area() * unit * unit) * 100:.2f}% of the die, "
          f"{time.time() - started:.0f} s")

# ACTIV FILL
# Activ fill stays out of every cell and macro. Their outlines, widened by
# the larger of the spacings to diffusion, poly and contacts, stand in for
# those shapes, which are not read. Well edges are read, since wells reach
# beyond the outlines.
if arguments.activ:
    started = time.time()
    outlines = db.Region([instance.bbox() for instance in top.each_inst()])
    keep_cell = um(max(rules["AFil_c"], rules["AFil_c1"])) + grid
    wells = flat(NWELL, 0)
    well_band = um(rules["AFil_d"]) + grid
    pwell_block = db.Region(top.begin_shapes_rec(layer(*PWELL_BLOCK)))
    pwell_band = um(rules["AFil_i"]) + grid
    blocked = outlines.sized(keep_cell)
    blocked += wells.sized(well_band) - wells.sized(-well_band)
    blocked += pwell_block.sized(pwell_band) - pwell_block.sized(-pwell_band)
    blocked += flat(TRANS, 0).sized(um(rules["AFil_e"]) + grid) + flat(ACTIV, NO_FILL)
    allowed = db.Region(die.enlarged(-keep_cell, -keep_cell)) - blocked
    size = um(rules["AFil_size_x"])
    boxes = passes(allowed, [(size, um(rules["AFil_size_y"]), 0), (size, um(rules["AFil_size_y"]), 1)], um(rules["AFil_space"]) + grid,
                   die.p1 + db.Vector(keep_cell, keep_cell))
    target = top.shapes(layer(ACTIV, FILL))
    for box in boxes:
        target.insert(box)
    area = sum(box.area() for box in boxes) * unit * unit
    print(f"fill: Activ {len(boxes)} shapes, {area:.0f} um2, {area / (die.area() * unit * unit) * 100:.2f}% of the die, "
          f"{time.time() - started:.0f} s")

# OUTPUTS
# The metal fill is also written as boxes in database units, one a line,
# for the routed database and its DEF.
layout.write(arguments.filled_gds)
with open(arguments.fill_boxes, "w") as file:
    file.write(f"units {round(1 / unit)}\n")
    for metal, boxes in fill_boxes.items():
        for box in boxes:
            file.write(f"{metal} {box.left} {box.bottom} {box.right} {box.top}\n")
print(f"fill: {arguments.filled_gds}, {sum(len(boxes) for boxes in fill_boxes.values())} metal fill shapes")
