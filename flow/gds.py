import os
import sys

import pya

design = globals()["design"]
lefs = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_gds = globals()["gds"].split()

# the LEF files are named by their full paths, since relative ones count from the DEF's folder, and a
# DEF read without its LEF loses vias and macros with a warning only
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {design}")

# cell views from LEF give way to the cells' own layouts
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL")}
for cell in layout.each_cell():
    if cell.name in abstracts:
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
missing = sorted(cell.name for cell in merged.each_cell() if cell.name in abstracts and cell.is_empty())
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# pins
# The decks count only drawn metal, so the pin shapes of each metal (datatype 16) are copied to its
# drawing layer (datatype 20) in the top cell.
merged_top = merged.cell(design)
for number in range(68, 73):
    pin = merged.find_layer(number, 16)
    if pin is not None:
        drawing = merged.layer(number, 20)
        merged_top.shapes(drawing).insert(merged_top.shapes(pin))

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if not vias:
    sys.exit("gds: the layout holds no vias")
merged.write(globals()["out"])
print(f"gds: {design} with {len(abstracts)} cell and macro layouts, {vias} via cells, written to {globals()['out']}")
