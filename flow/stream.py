# GDS of tpe from the final DEF, with the kit's layer map, in KLayout
import os
import sys

import pya

tech_file = os.path.abspath(tech_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]
in_def = os.path.abspath(in_def)

# The layer map comes from the kit's technology file. Its LEF paths would
# count from the DEF's folder, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{in_def} has no cell {design}")

# Cells keep only their name from the LEF, and take their layout from the
# kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit and stay black boxes
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(out_gds)
print(f"wrote {out_gds}")
