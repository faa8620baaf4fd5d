import os
import sys

import klayout.db as db

# The reader takes relative LEF and GDS paths from the DEF's folder.
def_file, slice_lef, slice_gds, gds_file = (os.path.abspath(path) for path in sys.argv[1:5])
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_ref = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"
slice_name = os.path.splitext(os.path.basename(slice_lef))[0]

# TOP FROM ITS DEF
# Standard cells and the SRAM come from the kit's GDS, the slice from its
# routed GDS. Pins go on the kit's pin datatypes through its layer map.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_ref, "sg13g2_sram", "lef", sram + ".lef"),
    slice_lef,
]
config.macro_layout_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_ref, "sg13g2_sram", "gds", sram + ".gds"),
    slice_gds,
]
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)

# SHARED CELLS
# The slice's GDS brings its own copies of the via cells, which the reader
# renames (VIA_Via1_XY$1). A copy that equals the top's cell layer by layer
# is replaced by it; any other would be a real conflict and stops the merge.
def same_layout(first, second):
    for layer in layout.layer_indexes():
        if (db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))).count() > 0:
            return False
    return True

for cell in list(layout.each_cell()):
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None or not same_layout(cell, original):
        continue
    # inst() would give a copy, so the live instance is changed through
    # child_inst(); otherwise delete_cell drops the slice's cells with it.
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())

# CHECKS
# Every cell under the top must have a layout, and the slice and the kit
# must share their cells rather than bring copies under new names.
top = layout.top_cell()
if top is None or top.name != "piautos_roc":
    sys.exit("gds: the DEF gives no top cell piautos_roc")
if len(layout.top_cells()) != 1:
    sys.exit("gds: more than one top cell: " + ", ".join(c.name for c in layout.top_cells()))
empty = []
renamed = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("RM_IHPSG13_2P_BITKIT"):
        empty.append(child.name)
for cell in layout.each_cell():
    if "$" in cell.name:
        renamed.append(cell.name)
if empty:
    sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:10]))
if renamed:
    sys.exit("gds: cells brought in twice: " + ", ".join(sorted(renamed)[:10]))
slice_cell = layout.cell(slice_name)
if slice_cell is None or slice_cell.bbox().empty():
    sys.exit("gds: the slice has no layout")
instances = sum(1 for instance in top.each_inst() if instance.cell.name == slice_name)
if instances != 4:
    sys.exit(f"gds: {instances} slices placed, not 4")

layout.write(gds_file)
print(f"gds: {gds_file}, {len(list(top.each_child_cell()))} cells under {top.name}, {instances} slices")
