import os
import re
import sys

import pya

# the platform's technology file gives the layer map, while its LEF paths would count from the DEF's
# folder, so the LEF list is given here in full
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["STREAM_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

top_name = os.environ["TOP"]
layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(top_name)

# cell views come from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["STREAM_GDS"].split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# the SRAM macros are abstracts without a layout, and nothing else may stay empty
abstract = re.compile(os.environ.get("STREAM_ABSTRACT", "^$"))
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not abstract.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {top_name}")
        errors += 1
final.write(os.environ["STREAM_GDS_OUT"])
print(f"stream: {final.cells()} cells written to {os.environ['STREAM_GDS_OUT']}, {errors} errors")
sys.exit(1 if errors else 0)
