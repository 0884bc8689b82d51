# -----------------------------------------------------------------------------
# def2gds.py  Merge the routed DEF with the cell GDS
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the platform's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell bodies from the library GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no GDS")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
