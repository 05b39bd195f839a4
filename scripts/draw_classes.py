"""Picture of each path class's worst path on a layout

Reads a DEF (placed or routed), the cell and macro LEFs for their sizes, and
the cells file that report_classes writes (class, then the instances of its
worst setup path from endpoint to startpoint, and the launch clock's tree
buffers behind it). Draws the die, the macros and, for each class in its own
colour, the data path's cells joined in path order, with a legend; the clock
tree's buffers (clkbuf_*) are left out. Writes a PNG.
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
parser.add_argument("--cells", required=True, help="the classes' cells file that report_classes wrote")
parser.add_argument("--title", default="", help="a line drawn above the die")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
places = {}
macros = []
pattern = r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orientation in re.findall(pattern, text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (int(x) / units, int(y) / units, width, height)
    places[name.replace("\\", "")] = box
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append(box)
print(f"classes picture: read {args.def_file}, {len(places)} cells, {len(macros)} macros")

classes = {}
for line in open(args.cells):
    fields = line.split()
    if len(fields) == 2 and not fields[1].startswith("clkbuf_"):
        classes.setdefault(fields[0], []).append(fields[1])
if not classes:
    raise SystemExit(f"classes picture: no class in {args.cells}")

colours = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x000080, 0x008080]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("classes")
frame = layout.layer(1, 0)
top.shapes(frame).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]), db.DPoint(die[2], die[3]),
                                   db.DPoint(die[2], die[1]), db.DPoint(die[0], die[1])], 0.8))
for x, y, width, height in macros:
    top.shapes(frame).insert(db.DPath([db.DPoint(x, y), db.DPoint(x, y + height), db.DPoint(x + width, y + height),
                                       db.DPoint(x + width, y), db.DPoint(x, y)], 0.5))
legend_y = die[3] + 4
for index, (name, cells) in enumerate(classes.items()):
    layer = layout.layer(10 + index, 0)
    found = [places[cell] for cell in cells if cell in places]
    missing = len(cells) - len(found)
    if missing:
        print(f"classes picture: {missing} cells of {name} not in the DEF")
    points = []
    for x, y, width, height in found:
        top.shapes(layer).insert(db.DBox(x - 0.6, y - 0.6, x + width + 0.6, y + height + 0.6))
        points.append(db.DPoint(x + width / 2, y + height / 2))
    if len(points) > 1:
        top.shapes(layer).insert(db.DPath(points, 0.5))
    column, row = index % 3, index // 3
    legend = db.DText(name, db.DTrans(db.DVector(die[0] + 8 + column * (die[2] - die[0]) / 3, legend_y + 8 * row + 5)))
    legend.size = 4.0
    top.shapes(layer).insert(legend)
    top.shapes(layer).insert(db.DBox(die[0] + 2 + column * (die[2] - die[0]) / 3, legend_y + 8 * row + 3,
                                     die[0] + 6 + column * (die[2] - die[0]) / 3, legend_y + 8 * row + 7))
if args.title:
    title = db.DText(args.title, db.DTrans(db.DVector(die[0] + 2, legend_y + 8 * ((len(classes) + 2) // 3) + 5)))
    title.size = 4.0
    top.shapes(frame).insert(title)

view = lay.LayoutView()
cellview = view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
props = lay.LayerPropertiesNode()
props.source = f"1/0@{cellview + 1}"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
for index in range(len(classes)):
    props = lay.LayerPropertiesNode()
    props.source = f"{10 + index}/0@{cellview + 1}"
    props.fill_color = colours[index % len(colours)]
    props.frame_color = colours[index % len(colours)]
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"classes picture: wrote {args.out} ({args.width} x {height})")
