# ==============================================================================
# gds.py    stream the final layout to GDS with KLayout
# ==============================================================================

# Run as: klayout -zz -rd def_file=FILE.def -rd gds_file=FILE.gds -r flow/gds.py

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["TOP"]

# ------------------------------------------------------------------------------
# Technology and layer map
# ------------------------------------------------------------------------------

# The platform's technology file names its LEF relative to the DEF, which
# loses the vias of a DEF written elsewhere, so every LEF is given in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_64x64.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The DEF brings each cell as its LEF abstract. Those are emptied and filled
# from the kit's GDS, so that the cells stay instances of the kit's layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for library in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", library))

# Only the top's own tree is written, without the rest of the libraries.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The SRAM has no layout in the platform, so it stays an empty reference.
black_boxes = re.compile(r"fakeregfile_.*")
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not black_boxes.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: {len(orphans)} cells are placed nowhere, such as {orphans[0]}")

result.write(gds_file)
print(f"gds: wrote {gds_file} with {result.cells()} cells")
