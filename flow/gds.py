import re
import sys

import pya

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named here by absolute path, or the signal vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)

# cell outlines from the LEFs make way for the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"{merged.cells()} cells, {vias} via cells")
if errors:
    sys.exit(1)
stream = pya.SaveLayoutOptions()
stream.format = "GDS2"
merged.write(out, stream)
