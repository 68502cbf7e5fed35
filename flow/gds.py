"""Streams a level's final DEF to GDS with the layouts of its cells and partitions."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
args = parser.parse_args()

# LEF paths are given in full, since KLayout counts relative ones from the DEF's folder
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell views from the LEF are emptied. Partitions come in first, whole, and
# the kit's cells then fill only what is still empty, so that no cell gets
# its shapes twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in args.blocks:
    layout.read(name)
for name in args.cells:
    source = db.Layout()
    source.read(name)
    for cell in layout.each_cell():
        if not cell.is_empty() or cell.cell_index() == top_index:
            continue
        if not source.has_cell(cell.name):
            continue
        original = source.cell(cell.name)
        for index in source.layer_indexes():
            cell.shapes(layout.layer(source.get_info(index))).insert(original.shapes(index))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(layout.cell(args.top))

# The kit's fakeram macros have no layout, so they stay empty
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(args.out_file)
print(f"GDS {args.out_file}: {result.cells()} cells")
