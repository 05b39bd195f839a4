"""Layout stream from the final DEF"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries' GDS")
parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = options.lefdef_config.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")
used = {layout.cell(index).name for index in top.called_cells()}
print(f"stream: read {args.def_file}, {len(used)} masters under {args.top}")

# Replace the cells' abstracts by their layouts
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
    print(f"stream: {path} read, {len(drawn)} masters drawn so far")

# Empty the black boxes, which have no layout of their own
boxes = set()
for name in args.black_box:
    cell = layout.cell(name)
    if cell is not None and name in used:
        cell.clear()
        boxes.add(name)
print(f"stream: black boxes left empty: {', '.join(sorted(boxes)) or 'none'}")

# Stop on a cell master that is still only an abstract
cells = {name for name in used if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))}
missing = sorted(cells - drawn)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cell masters, such as {', '.join(missing[:5])}")

# Drop cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

layout.write(args.out)
print(f"stream: wrote {args.out}")
