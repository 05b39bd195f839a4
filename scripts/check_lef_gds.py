"""Abstract against layout"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--gds", required=True, help="the block's merged layout")
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file, whose layer map the stream used")
parser.add_argument("--top", required=True)
parser.add_argument("--supply", nargs="+", required=True, help="supply pin names")
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="largest offset of a pin shape edge, um")
args = parser.parse_args()
tolerance = args.tolerance


def fail(message):
    print(f"views: FAIL {message}")
    sys.exit(1)


# Split the abstract into words and statements
tokens = []
try:
    lines = open(args.lef).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
for number, line in enumerate(lines, 1):
    for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
        tokens.append((number, word))


# Return the next statement's line and words
# A block keyword stands without a ';', and END takes a name except where it
# closes a PORT or an OBS.
def next_statement(position, context):
    number, word = tokens[position]
    if word in ("PORT", "OBS") or (word in ("UNITS", "PROPERTYDEFINITIONS") and context == "library"):
        return number, [word], position + 1
    if word == "END" and context in ("port", "obstruction"):
        return number, [word], position + 1
    if (word, context) in (("MACRO", "library"), ("PIN", "macro")) or word == "END":
        if position + 1 == len(tokens):
            fail(f"{args.lef} line {number}: {word} without a name")
        return number, [word, tokens[position + 1][1]], position + 2
    end = position
    while end < len(tokens) and tokens[end][1] != ";":
        end += 1
    if end == len(tokens):
        fail(f"{args.lef} line {number}: statement '{word}' has no ';'")
    return number, [item for _, item in tokens[position:end]], end + 1


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read the abstract
print(f"views: reading {args.lef}")
macros = {}
stack = []
macro = pin = None
layer = None
position = 0
while position < len(tokens):
    line, words, position = next_statement(position, stack[-1] if stack else "library")
    where = f"{args.lef} line {line}"
    keyword = words[0]
    context = stack[-1] if stack else "library"
    if context == "library":
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if keyword == "UNITS":
            stack.append("units")
            continue
        if keyword == "PROPERTYDEFINITIONS":
            stack.append("properties")
            continue
        if keyword == "MACRO":
            macro = {"name": words[1], "pins": {}, "origin": (0.0, 0.0), "foreign": None, "size": None}
            macros[words[1]] = macro
            stack.append("macro")
            continue
        if words == ["END", "LIBRARY"]:
            stack.append("done")
            continue
    elif context == "units":
        if keyword == "DATABASE":
            continue
        if words == ["END", "UNITS"]:
            stack.pop()
            continue
    elif context == "properties":
        if words == ["END", "PROPERTYDEFINITIONS"]:
            stack.pop()
            continue
        if keyword in ("LIBRARY", "MACRO", "PIN", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "COMPONENTPIN"):
            continue
    elif context == "macro":
        if keyword in ("CLASS", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK"):
            continue
        if keyword == "FOREIGN" and len(words) >= 2:
            offset = tuple(number_of(word, where) for word in words[2:4]) if len(words) >= 4 else (0.0, 0.0)
            macro["foreign"] = (words[1], offset)
            continue
        if keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (number_of(words[1], where), number_of(words[2], where))
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number_of(words[1], where), number_of(words[3], where))
            continue
        if keyword == "PIN":
            if words[1] in macro["pins"]:
                fail(f"{where}: pin {words[1]} appears twice")
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            stack.append("pin")
            continue
        if keyword == "OBS":
            stack.append("obstruction")
            continue
        if words == ["END", macro["name"]]:
            stack.pop()
            continue
    elif context == "pin":
        if keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
            continue
        if keyword.startswith("ANTENNA") or keyword in ("DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                        "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"):
            continue
        if keyword == "PORT":
            layer = None
            stack.append("port")
            continue
        if words == ["END", pin["name"]]:
            stack.pop()
            continue
    elif context == "port":
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
            continue
        if keyword == "CLASS":
            continue
        if keyword == "RECT":
            values = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                fail(f"{where}: RECT without a layer or with {len(values)} coordinates")
            x0, y0, x1, y1 = (number_of(value, where) for value in values)
            pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            continue
        if words == ["END"]:
            stack.pop()
            continue
    elif context == "obstruction":
        if keyword in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            continue
        if words == ["END"]:
            stack.pop()
            continue
    fail(f"{where}: unparsed statement '{' '.join(words[:4])}' in {context}")
if stack != ["done"]:
    fail(f"{args.lef} ends inside {stack[-1] if stack else 'the library, without END LIBRARY'}")
if args.top not in macros:
    fail(f"no MACRO {args.top} in {args.lef}")
macro = macros[args.top]
if macro["size"] is None:
    fail(f"MACRO {args.top} has no SIZE")

# Take the abstract's outline and pins
# Both views must share their origin, so ORIGIN and the FOREIGN offset must be
# zero or absent.
foreign_name, foreign_offset = macro["foreign"] or (args.top, (0.0, 0.0))
if foreign_name != args.top:
    fail(f"LEF FOREIGN names {foreign_name}, not {args.top}")
if macro["origin"] != (0.0, 0.0) or foreign_offset != (0.0, 0.0):
    fail(f"LEF ORIGIN {macro['origin']} or FOREIGN offset {foreign_offset} is not at 0 0")
lef_outline = (0.0, 0.0, macro["size"][0], macro["size"][1])
lef_pins = macro["pins"]
for name, pin in lef_pins.items():
    if not pin["shapes"]:
        fail(f"LEF pin {name} has no RECT")
lef_supply = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
lef_signal = set(lef_pins) - lef_supply
shape_count = sum(len(pin["shapes"]) for pin in lef_pins.values())
print(f"views: LEF macro {args.top}, {len(lef_pins)} pins ({len(lef_signal)} signal, {len(lef_supply)} supply), {shape_count} pin shapes")

# Take the stream's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
layer_map = {}
for entry in options.lefdef_config.layer_map.to_string().splitlines():
    match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if match is None:
        fail(f"layer map entry '{entry}' of {args.tech} is not NAME : LAYER/DATATYPE")
    layer_map[match.group(1)] = (int(match.group(2)), int(match.group(3)))
outline_name = options.lefdef_config.cell_outline_layer
metals = [name for name in layer_map if f"{name}.PIN" in layer_map and f"{name}.LABEL" in layer_map]
if outline_name not in layer_map or not metals:
    fail(f"{args.tech} maps no {outline_name} layer or no pin and label layers")
print(f"views: layer map of {args.tech}: die box on {outline_name} {'/'.join(map(str, layer_map[outline_name]))}, "
      f"pins and labels on {', '.join(metals)}")

# Read the layout
print(f"views: reading {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
other_tops = [cell.name for cell in layout.top_cells() if cell.name != args.top]
if other_tops:
    fail(f"{args.gds} has other top cells: {', '.join(other_tops[:5])}")


def layer_index(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


def boxes_on(index, what):
    found = []
    if index is None:
        return found
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        polygon = shape.dpolygon
        if polygon is None or not polygon.is_box():
            fail(f"{what} shape {shape} is not a rectangle")
        box = polygon.bbox()
        found.append((box.left, box.bottom, box.right, box.top))
    return found


# Find the die box
die_boxes = boxes_on(layer_index(outline_name), outline_name)
if len(die_boxes) != 1:
    fail(f"{len(die_boxes)} shapes on {outline_name} in {args.top}, not one die box")
gds_outline = die_boxes[0]
extent = top.dbbox()
extent_box = (extent.left, extent.bottom, extent.right, extent.top)

# Collect the pin shapes and their labels
gds_shapes = []
labels = []
for metal in metals:
    for box in boxes_on(layer_index(f"{metal}.PIN"), f"{metal}.PIN"):
        gds_shapes.append({"layer": metal, "box": box, "names": []})
    index = layer_index(f"{metal}.LABEL")
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            text = shape.dtext
            labels.append((metal, text.string, text.x, text.y))
by_layer = Counter(shape["layer"] for shape in gds_shapes)
print(f"views: GDS top cell {args.top}, {len(gds_shapes)} pin shapes and {len(labels)} labels "
      f"({', '.join(f'{metal} {count}' for metal, count in sorted(by_layer.items()))})")


def place(box):
    return f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"


def inside(x, y, box):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


faults = []
for metal, name, x, y in labels:
    holders = [shape for shape in gds_shapes if shape["layer"] == metal and inside(x, y, shape["box"])]
    if not holders:
        faults.append(f"GDS label {name} on {metal} at ({x:.3f}, {y:.3f}) lies on no pin shape")
    for shape in holders:
        shape["names"].append(name)
for shape in gds_shapes:
    if len(set(shape["names"])) > 1:
        faults.append(f"GDS pin shape on {shape['layer']} at {place(shape['box'])} carries labels {', '.join(sorted(set(shape['names'])))}")


def offset(first, second):
    return max(abs(a - b) for a, b in zip(first, second))


def edge_of(box, die):
    edges = []
    if abs(box[0] - die[0]) <= tolerance:
        edges.append("west")
    if abs(box[2] - die[2]) <= tolerance:
        edges.append("east")
    if abs(box[1] - die[1]) <= tolerance:
        edges.append("south")
    if abs(box[3] - die[3]) <= tolerance:
        edges.append("north")
    return "+".join(edges) or "inside"


# Compare the outlines
outline_offset = offset(lef_outline, gds_outline)
print(f"views: outline LEF {place(lef_outline)} um, GDS die box {place(gds_outline)} um, offset {outline_offset:.4f} um")
if outline_offset > tolerance:
    faults.append(f"outline differs by {outline_offset:.4f} um between LEF and GDS")
spill = max(gds_outline[0] - extent_box[0], gds_outline[1] - extent_box[1], extent_box[2] - gds_outline[2], extent_box[3] - gds_outline[3])
print(f"views: GDS extent {place(extent_box)} um")
if spill > tolerance:
    faults.append(f"GDS layout reaches {spill:.4f} um outside its die box")

# Compare the signal pins
gds_named = {}
for shape in gds_shapes:
    for name in set(shape["names"]):
        gds_named.setdefault(name, []).append(shape)
gds_signal = set(gds_named) - set(args.supply)
only_lef = sorted(lef_signal - gds_signal)
only_gds = sorted(gds_signal - lef_signal)
for name in only_lef:
    faults.append(f"signal pin {name} is in the LEF and not in the GDS")
for name in only_gds:
    faults.append(f"signal pin {name} is in the GDS and not in the LEF")
same_layer = same_edge = same_place = 0
largest = 0.0
lef_layers = Counter()
gds_layers = Counter()
lef_edges = Counter()
gds_edges = Counter()
for name in sorted(lef_signal & gds_signal):
    lef_shapes = lef_pins[name]["shapes"]
    shapes = gds_named[name]
    lef_layer = "+".join(sorted({layer for layer, _ in lef_shapes}))
    gds_layer = "+".join(sorted({shape["layer"] for shape in shapes}))
    lef_edge = "+".join(sorted({edge_of(box, lef_outline) for _, box in lef_shapes}))
    gds_edge = "+".join(sorted({edge_of(shape["box"], gds_outline) for shape in shapes}))
    lef_layers[lef_layer] += 1
    gds_layers[gds_layer] += 1
    lef_edges[lef_edge] += 1
    gds_edges[gds_edge] += 1
    if lef_layer != gds_layer:
        faults.append(f"signal pin {name} is on {lef_layer} in the LEF and on {gds_layer} in the GDS")
        continue
    same_layer += 1
    if lef_edge != gds_edge:
        faults.append(f"signal pin {name} is on the {lef_edge} edge in the LEF and on the {gds_edge} edge in the GDS")
        continue
    same_edge += 1
    if lef_edge == "inside":
        faults.append(f"signal pin {name} touches no edge of the outline")
        continue
    if len(lef_shapes) != len(shapes):
        faults.append(f"signal pin {name} has {len(lef_shapes)} shapes in the LEF and {len(shapes)} in the GDS")
        continue
    worst = 0.0
    for layer, box in lef_shapes:
        nearest = min((offset(box, shape["box"]) for shape in shapes if shape["layer"] == layer), default=float("inf"))
        worst = max(worst, nearest)
    largest = max(largest, worst)
    if worst > tolerance:
        faults.append(f"signal pin {name} shape lies {worst:.4f} um from its LEF place")
        continue
    same_place += 1
common = len(lef_signal & gds_signal)
print(f"views: signal pins LEF {len(lef_signal)}, GDS {len(gds_signal)}, in both {common}, "
      f"only in the LEF {len(only_lef)}, only in the GDS {len(only_gds)}")
print(f"views: signal pins by layer LEF {', '.join(f'{key} {value}' for key, value in sorted(lef_layers.items()))}; "
      f"GDS {', '.join(f'{key} {value}' for key, value in sorted(gds_layers.items()))}")
print(f"views: signal pins by edge LEF {', '.join(f'{key} {value}' for key, value in sorted(lef_edges.items()))}; "
      f"GDS {', '.join(f'{key} {value}' for key, value in sorted(gds_edges.items()))}")
print(f"views: {same_layer} of {common} on the same layer, {same_edge} on the same edge, {same_place} within {tolerance} um "
      f"(largest offset {largest:.4f} um)")

# Compare the supply pins
# Only one stripe of each supply carries a label in the GDS, so every pin
# shape on the supply layer must match one of the abstract's supply shapes.
supply_shapes = [shape for shape in gds_shapes if shape["layer"] == args.supply_layer]
claimed = set()
for name in args.supply:
    if name not in lef_supply:
        faults.append(f"supply pin {name} is not a POWER or GROUND pin of the LEF")
        continue
    shapes = lef_pins[name]["shapes"]
    wrong_layer = sorted({layer for layer, _ in shapes if layer != args.supply_layer})
    if wrong_layer:
        faults.append(f"supply pin {name} has LEF shapes on {', '.join(wrong_layer)}")
    matched = 0
    for layer, box in shapes:
        match = next((index for index, shape in enumerate(supply_shapes)
                      if shape["layer"] == layer and offset(box, shape["box"]) <= tolerance), None)
        if match is None:
            continue
        matched += 1
        claimed.add(match)
        others = set(supply_shapes[match]["names"]) - {name}
        if others:
            faults.append(f"supply shape of {name} at {place(box)} is labelled {', '.join(sorted(others))} in the GDS")
    labelled = [shape for shape in gds_named.get(name, []) if shape["layer"] == args.supply_layer]
    print(f"views: supply pin {name} on {args.supply_layer}, {len(shapes)} LEF shapes, {matched} of them in the GDS, "
          f"labelled on {len(labelled)} of them in the GDS")
    if matched != len(shapes):
        faults.append(f"supply pin {name} has {len(shapes) - matched} LEF shapes missing from the GDS")
    if not labelled:
        faults.append(f"supply pin {name} has no label on {args.supply_layer} in the GDS")
unclaimed = [shape for index, shape in enumerate(supply_shapes) if index not in claimed]
for shape in unclaimed:
    names = ", ".join(sorted(set(shape["names"]))) or "no label"
    faults.append(f"GDS pin shape on {args.supply_layer} at {place(shape['box'])} ({names}) matches no supply shape of the LEF")
unlabelled = [shape for shape in gds_shapes if shape["layer"] != args.supply_layer and not shape["names"]]
for shape in unlabelled:
    faults.append(f"unlabelled GDS pin shape on {shape['layer']} at {place(shape['box'])}")

# Report
for fault in faults[:20]:
    print(f"views: {fault}")
if faults:
    fail(f"{len(faults)} differences between {args.lef} and {args.gds}")
print(f"views: pass, the LEF and the GDS agree on the outline, {common} signal pins (name, layer, edge and place "
      f"within {tolerance} um) and the {' and '.join(args.supply)} pins on {args.supply_layer}")
