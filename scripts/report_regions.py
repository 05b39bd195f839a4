"""Central region and channels of a placed layout"""
import argparse
import collections
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
parser.add_argument("--core-margin", type=float, default=2.16)
parser.add_argument("--bin", type=float, default=10.8, help="bin edge in um")
parser.add_argument("--guide", help="route guides of a global route, for the congestion map")
parser.add_argument("--tech-lef", help="technology LEF, for the layers' pitches")
parser.add_argument("--congestion-png")
parser.add_argument("--png", help="picture of the cells by unit")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Read the cell and macro sizes
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Read the components and the nets
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pattern = r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
cells = {}
macros = {}
for name, master, x, y, orientation in re.findall(pattern, section):
    if master not in sizes:
        raise SystemExit(f"regions: no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    place = (int(x) / units, int(y) / units, width, height, master)
    if master.startswith(("fakeram", "fakeregfile")):
        macros[name] = place
    elif not master.startswith(("FILLER", "DECAP")):
        cells[name] = place
if not cells or not macros:
    raise SystemExit(f"regions: no placed cells or macros in {args.def_file}")
nets = []
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if section:
    for body in section.group(1).split(";"):
        members = [name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if name != "PIN"]
        if 2 <= len(members) <= 32:
            nets.append(members)
print(f"regions: read {args.def_file}, {len(cells)} cells, {len(macros)} macros, {len(nets)} nets of 2 to 32 pins")

# Find the bank columns and the central region
banks = {name: place for name, place in macros.items() if place[4] == "fakeram7_256x256"}
columns = sorted({round(place[0], 3) for place in banks.values()})
if len(columns) != 4:
    raise SystemExit(f"regions: {len(columns)} bank columns, expected 4")
bank_width, bank_height = sizes["fakeram7_256x256"]
lower_top = min(place[1] for place in banks.values()) + bank_height
upper_bottom = max(place[1] for place in banks.values())
core = (die[0] + args.core_margin, die[1] + args.core_margin, die[2] - args.core_margin, die[3] - args.core_margin)
central = (columns[1] + bank_width + args.halo, core[1], columns[2] - args.halo, core[3])
regions = collections.OrderedDict([
    ("central", central),
    ("west channel", (columns[0] + bank_width, core[1], columns[1], core[3])),
    ("east channel", (columns[2] + bank_width, core[1], columns[3], core[3])),
    ("west gap", (columns[0], lower_top, columns[1] + bank_width, upper_bottom)),
    ("east gap", (columns[2], lower_top, columns[3] + bank_width, upper_bottom)),
])


def region_of(x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "edges"


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# Name each cell's unit, and give unnamed cells the unit of their neighbours
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
FACTOR = re.compile(r"^u_twiddle\.g_lane\[(\d+)\]\.")
READ_OUT = re.compile(r"^u_strip\.(xbar_out_q|tag_(bank|valid)_q)\[(\d+)\]")


def unit_of(name):
    found = LANE.match(name)
    if found:
        return f"lane {found.group(1)}"
    found = FACTOR.match(name)
    if found:
        return f"factor {found.group(1)}"
    if name.startswith("u_strip.xbar_out_q["):
        return "crossbar lane side"
    if name.startswith("u_strip.stream_rd_q") or name.startswith("u_strip.stream_valid_q"):
        return "crossbar stream side"
    if name.startswith("u_strip."):
        return "strip bank side"
    for prefix, unit in (("u_twiddle.", "twiddle"), ("u_stream.", "stream"), ("u_seq.", "sequencer"),
                         ("u_regs.", "registers"), ("u_link.", "sequencer"), ("u_passthru.", "pass-through"),
                         ("spare_", "spares"), ("clkbuf", "clock tree"), ("clkload", "clock tree"),
                         ("scan_en_tree", "signal trees"), ("scan_mode_tree", "signal trees"), ("TAP", "taps"),
                         ("PHY_", "taps"), ("u_core_reset", "sequencer"), ("u_fabric_reset", "registers")):
        if name.startswith(prefix):
            return unit
    return None


unit = {name: unit_of(name) for name in cells}
neighbours = collections.defaultdict(list)
for members in nets:
    for member in members:
        if member in cells and unit[member] is None:
            neighbours[member].extend(other for other in members if other != member and other in cells)
for _ in range(6):
    found = {}
    for name, others in neighbours.items():
        if unit[name] is not None:
            continue
        votes = collections.Counter(unit[other] for other in others if unit[other] not in (None, "clock tree", "signal trees"))
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
left = sum(1 for value in unit.values() if value is None)
for name in cells:
    if unit[name] is None:
        unit[name] = "unassigned"
print(f"regions: {left} cells left without a unit after propagation")

# Count cell area by unit and region
area = collections.defaultdict(lambda: collections.Counter())
count = collections.defaultdict(lambda: collections.Counter())
for name, (x, y, width, height, master) in cells.items():
    where = region_of(x + width / 2, y + height / 2)
    area[unit[name]][where] += width * height
    count[unit[name]][where] += 1

# Room and content of the central region
blocked = [(x - args.halo, y - args.halo, x + w + args.halo, y + h + args.halo) for x, y, w, h, master in macros.values()]
central_area = (central[2] - central[0]) * (central[3] - central[1])
macro_blocked = sum(overlap(central, box) for box in blocked)
room = central_area - macro_blocked
content = sum(area[name]["central"] for name in area)
print(f"regions: central region {central[2] - central[0]:.1f} x {central[3] - central[1]:.1f} um "
      f"({central[0]:.2f} to {central[2]:.2f}), {central_area:.0f} um2, {macro_blocked:.0f} um2 under macros and halos, "
      f"{room:.0f} um2 of room")
print(f"regions: central region holds {content:.0f} um2 of cells, {100 * content / room:.1f}% of its room")
for name in ("west channel", "east channel"):
    x0, y0, x1, y1 = regions[name]
    held = sum(area[unit_name][name] for unit_name in area)
    print(f"regions: {name} {x1 - x0:.2f} um wide, {held:.0f} um2 of cells, {100 * held / ((x1 - x0) * (y1 - y0)):.1f}% of its area")

# Bin density in the central region
bins = []
columns_of_bins = int((central[2] - central[0]) // args.bin)
rows_of_bins = int((central[3] - central[1]) // args.bin)
grid = collections.Counter()
for name, (x, y, width, height, master) in cells.items():
    cx, cy = x + width / 2, y + height / 2
    if region_of(cx, cy) != "central":
        continue
    column = int((cx - central[0]) // args.bin)
    row = int((cy - central[1]) // args.bin)
    if column < columns_of_bins and row < rows_of_bins:
        grid[(column, row)] += width * height
for column in range(columns_of_bins):
    for row in range(rows_of_bins):
        box = (central[0] + column * args.bin, central[1] + row * args.bin,
               central[0] + (column + 1) * args.bin, central[1] + (row + 1) * args.bin)
        free = args.bin * args.bin - sum(overlap(box, other) for other in blocked)
        if free > 0.5 * args.bin * args.bin:
            bins.append(grid[(column, row)] / free)
bins.sort()
if not bins:
    raise SystemExit("regions: no free bin in the central region")
print(f"regions: central bins of {args.bin} um: {len(bins)} with room, mean {100 * sum(bins) / len(bins):.1f}%, "
      f"95th percentile {100 * bins[int(0.95 * (len(bins) - 1))]:.1f}%, highest {100 * bins[-1]:.1f}%, "
      f"{sum(1 for value in bins if value > 0.8)} over 80%")

# Cells of each unit by region
places = list(regions) + ["edges"]
print("regions: cell area in um2 (cells) by unit and region")
print("regions: " + f"{'unit':22s}" + "".join(f"{place:>18s}" for place in places))
for name in sorted(area, key=lambda item: -sum(area[item].values())):
    print("regions: " + f"{name:22s}" + "".join(f"{area[name][place]:>10.0f} ({count[name][place]:>5d})" for place in places))
lane_side = [name for name in area if name.startswith(("lane ", "factor ")) or name == "crossbar lane side"]
pushed = sum(count[name][place] for name in lane_side for place in ("west channel", "east channel", "west gap", "east gap"))
pushed_area = sum(area[name][place] for name in lane_side for place in ("west channel", "east channel", "west gap", "east gap"))
print(f"regions: lane-side cells (lanes, factor generators, crossbar lane side) in the channels and gaps: {pushed} cells, {pushed_area:.0f} um2")

# Congestion map from the route guides
# Each guide box that runs along its layer's direction for more than one gcell
# is a wire; its gcells count against the tracks of that direction on M2 to
# M7, from the technology LEF's pitches. Boxes of one gcell are via landings
# and are left out.
if args.guide:
    import klayout.db as db
    import klayout.lay as lay
    tech = open(args.tech_lef).read()
    pitch = {}
    for layer, body in re.findall(r"^LAYER (M[2-7])\n(.*?)^END \1", tech, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        pitch[layer] = (direction, float(re.search(r"PITCH ([\d.]+)", body).group(1)))
    if len(pitch) != 6:
        raise SystemExit(f"regions: {len(pitch)} of the layers M2 to M7 found in {args.tech_lef}")
    demand = collections.Counter()
    gcell = None
    guide = open(args.guide).read()
    boxes = re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$", guide, re.M)
    if not boxes:
        raise SystemExit(f"regions: no guide in {args.guide}")
    gcell = min(min(int(x1) - int(x0), int(y1) - int(y0)) for x0, y0, x1, y1, layer in boxes[:1000]) / units
    for x0, y0, x1, y1, layer in boxes:
        if layer not in pitch:
            continue
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        direction = pitch[layer][0]
        along = x1 - x0 if direction == "HORIZONTAL" else y1 - y0
        if along < 1.5 * gcell:
            continue
        for column in range(int(round(x0 / gcell)), int(round(x1 / gcell))):
            for row in range(int(round(y0 / gcell)), int(round(y1 / gcell))):
                demand[(direction, column, row)] += 1
    capacity = {direction: sum(gcell / step for d, step in pitch.values() if d == direction) for direction in ("HORIZONTAL", "VERTICAL")}
    ratio = {}
    for (direction, column, row), value in demand.items():
        key = (column, row)
        ratio[key] = max(ratio.get(key, 0.0), value / capacity[direction])
    values = sorted(ratio.values())
    print(f"regions: congestion map, gcell {gcell:.2f} um, wires per gcell over the tracks of their direction on M2 to M7: "
          f"mean {100 * sum(values) / len(values):.1f}%, 99th percentile {100 * values[int(0.99 * (len(values) - 1))]:.1f}%, highest {100 * values[-1]:.1f}%")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    steps = (0.3, 0.5, 0.7, 0.85, 1.0)
    layers = [layout.layer(index + 1, 0) for index in range(len(steps) + 1)]
    for (column, row), value in ratio.items():
        level = sum(1 for step in steps if value > step)
        if level:
            top.shapes(layers[level - 1]).insert(db.DBox(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell))
    for x, y, width, height, master in macros.values():
        top.shapes(layers[-1]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x, y + height), db.DPoint(x + width, y + height),
                                                db.DPoint(x + width, y), db.DPoint(x, y)], 0.5))
    top.shapes(layers[-1]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]), db.DPoint(die[2], die[3]),
                                            db.DPoint(die[2], die[1]), db.DPoint(die[0], die[1])], 0.8))
    view = lay.LayoutView()
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for index, color in enumerate((0xd9ecd9, 0xa6d8a6, 0xf4e27a, 0xf29b4b, 0xd62728, 0x000000)):
        props = lay.LayerPropertiesNode()
        props.source = f"{index + 1}/0@{cellview + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.congestion_png, args.width, height)
    print(f"regions: wrote {args.congestion_png}, gcells over 30, 50, 70, 85 and 100% of their tracks from light to dark")

# Picture of the cells by unit
if args.png:
    import klayout.db as db
    import klayout.lay as lay
    colours = collections.OrderedDict([
        ("lane 0", 0x1f77b4), ("lane 1", 0xff7f0e), ("lane 2", 0x2ca02c), ("lane 3", 0x9467bd),
        ("factor 0", 0x9ecae1), ("factor 1", 0xfdd0a2), ("factor 2", 0xa1d99b), ("factor 3", 0xdadaeb),
        ("crossbar lane side", 0xd62728), ("strip bank side", 0x8c564b), ("stream", 0xe377c2),
        ("twiddle", 0x17becf), ("spares", 0x000000), ("other", 0xc7c7c7)])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("regions")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(list(colours) + ["frame", "labels"])}
    for name, (x, y, width, height, master) in cells.items():
        group = unit[name] if unit[name] in colours else "other"
        top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))
    for name, (x, y, width, height, master) in macros.items():
        top.shapes(layers["frame"]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x, y + height), db.DPoint(x + width, y + height),
                                                     db.DPoint(x + width, y), db.DPoint(x, y)], 0.5))
    top.shapes(layers["frame"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]), db.DPoint(die[2], die[3]),
                                                 db.DPoint(die[2], die[1]), db.DPoint(die[0], die[1])], 0.8))
    legend_y = die[3] + 4
    for index, name in enumerate(colours):
        left = die[0] + 2 + (index % 7) * (die[2] - die[0]) / 7
        y = legend_y + 7 * (index // 7)
        top.shapes(layers[name]).insert(db.DBox(left, y - 1.5, left + 3, y + 1.5))
        text = db.DText(name, db.DTrans(db.DVector(left + 5, y)))
        text.size = 3.5
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["labels"]).insert(text)
    if args.title:
        text = db.DText(args.title, db.DTrans(db.DVector(die[0] + 2, legend_y + 16)))
        text.size = 4.0
        top.shapes(layers["labels"]).insert(text)
    view = lay.LayoutView()
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    for index, name in enumerate(list(colours) + ["frame", "labels"]):
        props = lay.LayerPropertiesNode()
        props.source = f"{index + 1}/0@{cellview + 1}"
        colour = colours.get(name, 0x000000)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"regions: wrote {args.png} ({args.width} x {height})")
