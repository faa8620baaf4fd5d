import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_ref = os.path.join(kit, "libs.ref")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# READ THE ROUTED DEF
# The kit's layer map puts pin shapes on datatype 2 and their names on
# datatype 25 of each metal. Cells come from the kit's GDS, never from
# their LEF abstracts.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_ref, "sg13g2_sram", "lef", sram + ".lef"),
]
config.macro_layout_files = [
    os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_ref, "sg13g2_sram", "gds", sram + ".gds"),
]
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)

# CHECKS
top = layout.top_cell()
if top is None or top.name != "link_slice":
    sys.exit("gds: the DEF gives no top cell link_slice")
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("RM_IHPSG13_2P_BITKIT"):
        missing.append(child.name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:10]))
for metal in (8, 10, 30, 50, 67, 126):
    pins = layout.find_layer(metal, 2)
    if pins is not None and not top.shapes(pins).is_empty():
        break
else:
    sys.exit("gds: no pin shapes on datatype 2")

layout.write(gds_file)
print(f"gds: {gds_file}, {len(list(top.each_child_cell()))} cells under {top.name}")
