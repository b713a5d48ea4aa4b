import re
import sys

import pya

kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The DEF gives the cells as LEF outlines, which are emptied and then filled from the kit's GDS.
# Vias that the DEF defines keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# The SRAM views hold a few empty bit-cell placeholders, which are allowed.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed under {top}")
        errors += 1

streamed.write(output)
print(f"stream: {output}, {streamed.cells()} cells")
sys.exit(1 if errors else 0)
