import os
import sys

import pya

# inputs come as klayout -rd variables: tech, map, lefs, def_file, gds_files, top, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = map
# the LEF paths are given whole, since the technology's own are taken relative to the DEF's folder
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the DEF are emptied and filled from the cells' own GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") or cell.name == top and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
result.write(out)
print(f"wrote {out} with {result.cells()} cells")
sys.exit(1 if errors else 0)
