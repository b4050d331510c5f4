# merges the routed DEF with the cells' and SRAMs' GDS into the block's GDS
# klayout -zz -rd design=TOP -rd def_file=IN.def -rd out=OUT.gds -r flow/gds.py
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

# the SRAMs' GDS holds a few placeholder cells with nothing drawn
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", name + ".lef") for name in macros]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the abstracts give way to the drawn cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram, "gds", name + ".gds") for name in macros]:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"ERROR: {cell.name} has no drawn cell")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

merged.write(out)
print(f"gds: {out}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
