"""Routed layout picture"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--top", required=True)
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--area", type=float, nargs=4, help="a window to draw in place of the die (x0 y0 x1 y1, um)")
parser.add_argument("--mark", help="draw the cells whose instance names match this expression, filled")
parser.add_argument("--mark-size", type=float, default=0.0, help="draw each marked cell at least this wide and high (um), about its centre")
parser.add_argument("--nets", help="a file whose lines start with net names: draw only the wiring of these nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF with the platform's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
if args.nets:
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
layout = db.Layout()
layout.dbu = options.lefdef_config.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)
print(f"picture: read {args.def_file}")

# Find the macros and their boxes in the DEF
macro_sizes = {}
cell_sizes = {}
for path in args.lef[1:]:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        cell_sizes[name] = (float(width), float(height))
        if not name.startswith(("fakeram", "fakeregfile")):
            continue
        macro_sizes[name] = (float(width), float(height))
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
macros = []
marked = []
pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orientation in re.findall(pattern, text):
    if args.mark and re.search(args.mark, name.replace("\\", "")) and master in cell_sizes:
        width, height = cell_sizes[master]
        marked.append((float(x) / units, float(y) / units, width, height))
    if master not in macro_sizes:
        continue
    width, height = macro_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((name.replace("\\", ""), float(x) / units, float(y) / units, width, height))
print(f"picture: {len(macros)} macros")
if args.mark:
    if not marked:
        raise SystemExit(f"picture: no cell matches {args.mark}")
    print(f"picture: {len(marked)} cells marked")

# Draw each macro's outline and a short name on a layer of their own
outline = layout.layer(1000, 0)
label = layout.layer(1000, 1)
for name, x, y, width, height in macros:
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                         db.DPoint(box.right, box.bottom), box.p1], 0.6))
    short = re.sub(r".*g_(bank|buffer)\[(\d+)\].*", lambda m: ("B" if m.group(1) == "bank" else "R") + m.group(2), name)
    short = {"u_twiddle.u_forward.u_ram": "W fwd", "u_twiddle.u_inverse.u_ram": "W inv"}.get(short, short)
    size = 5.0 if width > 20 else 3.0
    text_shape = db.DText(short, db.DTrans(db.DVector(x + width / 2, y + height / 2)))
    text_shape.size = size
    text_shape.halign = db.HAlign.HAlignCenter
    text_shape.valign = db.VAlign.VAlignCenter
    top.shapes(label).insert(text_shape)

# Fill the marked cells on a layer of their own
mark = layout.layer(1001, 0)
for x, y, width, height in marked:
    grow_x = max(0.0, args.mark_size - width) / 2
    grow_y = max(0.0, args.mark_size - height) / 2
    top.shapes(mark).insert(db.DBox(x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y))

# Keep the top's own wiring on M2 to M7, without the cells, and the supply mesh above M7
colours = {
    (20, 0): ("M2", 0x7f9fcf), (30, 0): ("M3", 0x9bbb59),
    (40, 0): ("M4", 0xf79646), (50, 0): ("M5", 0x8064a2), (60, 0): ("M6", 0x4bacc6),
    (70, 0): ("M7", 0xc0504d),
}
picture = db.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(args.top)
kept = None
if args.nets:
    kept = {line.split()[0] for line in open(args.nets) if line.strip()}
    print(f"picture: wiring of {len(kept)} nets")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in colours and kept is not None:
        target = picture_top.shapes(picture.layer(info))
        for shape in top.shapes(index).each():
            if shape.property("net") in kept:
                target.insert(shape)
    elif (info.layer, info.datatype) in colours or info.layer in (1000, 1001):
        picture_top.shapes(picture.layer(info)).insert(top.shapes(index))

view = lay.LayoutView()
cellview = view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
for (layer, datatype), (name, colour) in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{cellview + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
for source, width in ((f"1000/0@{cellview + 1}", 2), (f"1000/1@{cellview + 1}", 1)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = 0x000000
    props.frame_color = 0x000000
    props.width = width
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"1001/0@{cellview + 1}"
props.fill_color = 0xff0000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
if args.area:
    view.zoom_box(db.DBox(*args.area))

# Save the picture at the aspect ratio of the die or the window
frame = db.DBox(*args.area) if args.area else top.dbbox()
height = int(args.width * frame.height() / frame.width())
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out} ({args.width} x {height})")
