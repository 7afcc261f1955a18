# ==============================================================================
# stream_gds.py : routed DEF merged with the kit's cell layouts
# ==============================================================================

import os
import sys

import pya

# LEF paths are made absolute, because KLayout counts them from the DEF's folder
# and a missing LEF costs the GDS its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cell shells from the LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split(","):
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)

# The RAMs are black boxes with no layout in the kit
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1

# Signal vias must have come through
via1 = final.find_layer(21, 0)
if via1 is None or final_top.begin_shapes_rec(via1).at_end():
    print("stream_gds: no V1 shapes, the LEF vias were not found")
    errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"stream_gds: wrote {out} with {final.cells()} cells")
