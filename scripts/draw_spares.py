"""Picture of the spare field over the layout"""

import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
parser.add_argument("--region", type=float, nargs=4, required=True, help="the fabric clock's register region (x0 y0 x1 y1, um)")
parser.add_argument("--reach", type=float, required=True, help="radius of the circle drawn around each cluster, um")
parser.add_argument("--title", default="", help="a line drawn above the die")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the cell sizes and the placed DEF
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
rows = []
for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
    rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
row_height = min((b[1] - a[1] for a, b in zip(rows, rows[1:]) if b[1] > a[1]), default=0.27)

macros = []
clusters = {}
pattern = r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orientation in re.findall(pattern, text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    name = name.replace("\\", "")
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append((name, x, y, width, height))
        continue
    found = re.match(r"spare_(([gh])\d{2,})_", name)
    if found:
        box = clusters.setdefault(found.group(1), [found.group(2), x, y, x + width, y + height])
        box[1:] = [min(box[1], x), min(box[2], y), max(box[3], x + width), max(box[4], y + height)]
if not clusters:
    raise SystemExit(f"spares picture: no spare cells (spare_*) in {args.def_file}")
print(f"spares picture: read {args.def_file}, {len(rows)} rows, {len(macros)} macros, {len(clusters)} clusters")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ("rows", "frame", "labels", "reach_clk", "reach_hclk", "region", "clk", "hclk"), 1)}


def outline(layer, x0, y0, x1, y1, width):
    points = [db.DPoint(x0, y0), db.DPoint(x0, y1), db.DPoint(x1, y1), db.DPoint(x1, y0), db.DPoint(x0, y0)]
    top.shapes(layers[layer]).insert(db.DPath(points, width))


def label(layer, words, x, y, size, centred=False):
    shape = db.DText(words, db.DTrans(db.DVector(x, y)))
    shape.size = size
    if centred:
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(shape)


# Draw the standard-cell rows, the die and the macros
region = db.Region()
for x, y, length in rows:
    region.insert(db.Box(int(x * 1000), int(y * 1000), int((x + length) * 1000), int((y + row_height) * 1000)))
top.shapes(layers["rows"]).insert(region.merged())
outline("frame", *die, 0.8)
for name, x, y, width, height in macros:
    outline("frame", x, y, x + width, y + height, 0.5)
    short = re.sub(r".*g_(bank|buffer)\[(\d+)\].*", lambda m: ("B" if m.group(1) == "bank" else "R") + m.group(2), name)
    short = {"u_twiddle.u_forward.u_ram": "W fwd", "u_twiddle.u_inverse.u_ram": "W inv"}.get(short, short)
    label("labels", short, x + width / 2, y + height / 2, 5.0 if width > 20 else 3.0, centred=True)

# Draw the register region, each cluster's reach circle and its marker
outline("region", *args.region, 0.6)
for cluster, (letter, x0, y0, x1, y1) in sorted(clusters.items()):
    domain = "hclk" if letter == "h" else "clk"
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    circle = [db.DPoint(x + args.reach * math.cos(step * math.pi / 48), y + args.reach * math.sin(step * math.pi / 48))
              for step in range(97)]
    top.shapes(layers[f"reach_{domain}"]).insert(db.DPath(circle, 0.2))
    top.shapes(layers[domain]).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))

# Write the legend and the title above the die
legend_y = die[3] + 5
counts = {letter: sum(1 for box in clusters.values() if box[0] == letter) for letter in "gh"}
entries = (("clk", f"clk cluster ({counts['g']})"), ("hclk", f"hclk cluster ({counts['h']})"),
           ("region", "hclk register region"), ("reach_clk", f"{args.reach:.0f} um reach"))
for index, (layer, words) in enumerate(entries):
    left = die[0] + 2 + index * (die[2] - die[0]) / 4
    if layer in ("clk", "hclk"):
        top.shapes(layers[layer]).insert(db.DBox(left, legend_y - 2, left + 4, legend_y + 2))
    elif layer == "region":
        outline(layer, left, legend_y - 2, left + 4, legend_y + 2, 0.6)
    else:
        top.shapes(layers[layer]).insert(db.DPath([db.DPoint(left + 2 + 2 * math.cos(step * math.pi / 8), legend_y + 2 * math.sin(step * math.pi / 8))
                                                   for step in range(17)], 0.3))
    label("labels", words, left + 6, legend_y, 4.0)
if args.title:
    label("labels", args.title, die[0] + 2, legend_y + 9, 4.0)

# Render, light layers first
styles = (("rows", 0xe8e8e8, 0xe8e8e8, 1), ("reach_clk", 0xb8d0ea, 0xb8d0ea, 1), ("reach_hclk", 0xf2b8b8, 0xf2b8b8, 1),
          ("frame", 0x000000, 0x000000, 2), ("labels", 0x000000, 0x000000, 1), ("region", 0xd62728, 0xd62728, 2),
          ("clk", 0x1f5fb4, 0x1f5fb4, 1), ("hclk", 0xd62728, 0xd62728, 1))
view = lay.LayoutView()
cellview = view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
for name, fill, frame, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name) + 1}/0@{cellview + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"spares picture: wrote {args.out} ({args.width} x {height})")
