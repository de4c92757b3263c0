import os

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
source = os.environ["GDS_FROM"]

# LEF AND DEF
# Macros become empty cells of their own name, which the cell GDS fills in.
# The SRAM has no GDS, so it stays an empty cell.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)] + os.environ.get("GDS_LEFS", "").split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(level_dir, source + ".def"), options)

# CELL GDS
for vt in ("L", "SL"):
    layout.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# A hardened block's own GDS fills its empty cell.
for path in os.environ.get("GDS_BLOCKS", "").split():
    layout.read(path)

top = layout.cell(level)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level]
print("gds: %d cells, empty: %s" % (layout.cells(), " ".join(sorted(empty))))
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)
layout.write(os.path.join(level_dir, "final.gds"))
