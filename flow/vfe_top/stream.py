# vfe_top GDS stream

import re
import sys

import pya

# tech_file, def_file, out_file, block_gds and kit_gds come from klayout -rd.
design = "vfe_top"

# Read the routed DEF over the LEF views, then empty every cell but the top and the vias.
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the hardened blocks' own layouts with the cells that they hold.
for path in block_gds.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Fill each cell still empty from the kit. A block's GDS already holds the kit cells that it
# uses, so these are not read again, which would draw every shape twice.
kit = pya.Layout()
for path in kit_gds.split():
    kit.read(path)
filled = 0
for cell in layout.each_cell():
    if not cell.is_empty() or cell.cell_index() == top.cell_index():
        continue
    source = kit.cell(cell.name)
    if source is None:
        continue
    for index in kit.layer_indexes():
        cell.shapes(layout.layer(kit.get_info(index))).insert(source.shapes(index))
    filled += 1
print(f"stream: {filled} kit cells filled")

# The SRAMs have no layout in the kit and stay black boxes.
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if re.match(r"fake", cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1

# Write the top and what it instantiates.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
result.write(out_file)
print(f"stream: wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
