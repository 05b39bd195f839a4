"""Mask list of a metal-only change"""

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="GDS of the last release")
parser.add_argument("--new", required=True, help="GDS of this release")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--labels", nargs="+", default=["old", "new"], help="release names of the two files")
parser.add_argument("--out", required=True, help="mask list (CSV)")
parser.add_argument("--allow", nargs="+", required=True, help="layers that the change may touch, by name or as layer/datatype")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=40.0, help="tile edge of the XOR, um")
parser.add_argument("--xor-all", action="store_true", help="XOR every layer, also those equal cell by cell")
args = parser.parse_args()
start = time.time()


def say(message):
    print(f"masks: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def seconds():
    return f"{time.time() - start:.1f} s"


labels = " ".join(args.labels).split()
if len(labels) != 2:
    fail(f"--labels takes two release names, not {args.labels}")
old_label, new_label = labels


# Read the technology and its layer properties
def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")


technology_root = read_xml(args.tech)
technology = db.Technology()
technology.load(args.tech)
layout_options = technology.load_layout_options
lefdef = layout_options.lefdef_config
via_prefix = lefdef.via_cellname_prefix
name_property = lefdef.instance_property_name
properties_name = technology_root.findtext("layer-properties_file")
if not properties_name:
    fail(f"{args.tech} names no layer properties file")
properties_path = os.path.join(os.path.dirname(os.path.abspath(args.tech)), properties_name)
properties_root = read_xml(properties_path)

# Name the layers
# Take the LEF/DEF layer map's names first, because the stream wrote the
# routing layers through that map, then the connectivity symbols, then the
# display names of the layer properties.
layer_names = {}
layer_map = lefdef.layer_map
for line in layer_map.to_string().splitlines():
    match = re.fullmatch(r"(\S+) : (\d+)/(\d+)", line.strip())
    if match:
        layer_names.setdefault((int(match[2]), int(match[3])), match[1])
for symbol in technology_root.iter("symbols"):
    match = re.fullmatch(r"(\w+)='(\d+)/(\d+)'", (symbol.text or "").strip())
    if match:
        layer_names.setdefault((int(match[2]), int(match[3])), match[1])
for entry in properties_root.iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
    name = re.sub(r"\s+drawing$", "", name)
    if source and name:
        layer_names.setdefault((int(source[1]), int(source[2])), name)
if not layer_names:
    fail(f"no layer names in {args.tech} or {properties_path}")
say(f"{len(layer_names)} layer names from {args.tech} and {properties_path}")


def number(key):
    return f"{key[0]}/{key[1]}"


def layer_name(key):
    return layer_names.get(key, number(key))


# Resolve the allowed layers
allowed = set()
for word in args.allow:
    match = re.fullmatch(r"(\d+)/(\d+)", word)
    keys = [(int(match[1]), int(match[2]))] if match else [key for key, name in layer_names.items() if name == word]
    if not keys:
        fail(f"--allow names {word}, which is no layer of {args.tech}")
    allowed.update(keys)
say(f"allowed to change: {', '.join(f'{layer_name(key)} ({number(key)})' for key in sorted(allowed))}")


# Read both layouts
def read_layout(path, label):
    if not os.path.isfile(path):
        fail(f"no file {path} ({label})")
    layout = db.Layout()
    try:
        layout.read(path, layout_options)
    except RuntimeError as error:
        fail(f"cannot read {path} ({label}): {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {path} ({label})")
    say(f"read {label} {path}: {layout.cells()} cells, {top.child_instances()} instances in {args.top} ({seconds()})")
    return layout, top


old, old_top = read_layout(args.old, old_label)
new, new_top = read_layout(args.new, new_label)
if abs(old.dbu - new.dbu) > 1e-12:
    fail(f"database units differ: {old.dbu} um in {old_label}, {new.dbu} um in {new_label}")
dbu = old.dbu


# Count every layer's shapes as the flattened top holds them
def count_shapes(layout, top):
    occurrences = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = occurrences[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            occurrences[instance.cell_index] += count * instance.size()
    shapes = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in occurrences.items():
            shapes[key] += count * layout.cell(index).shapes(layer).size()
    return shapes


old_shapes = count_shapes(old, old_top)
new_shapes = count_shapes(new, new_top)
old_layers = {key for key, count in old_shapes.items() if count}
new_layers = {key for key, count in new_shapes.items() if count}
keys = sorted(old_layers | new_layers)
empty = sorted((set(old_shapes) | set(new_shapes)) - set(keys))
say(f"{len(old_layers)} layers in {old_label}, {len(new_layers)} in {new_label} ({seconds()})")
if empty:
    say(f"layers without shapes under {args.top} in either file, not listed: {', '.join(number(key) for key in empty)}")

# Compare both trees cell by cell
# A layer that differs in no cell, and has no differing instance of a cell
# that draws on it, is equal in the flattened top as well, because shapes and
# instances are compared exactly in each cell. Only the other layers are XORed.
current = {"cell": None, "layer": None}
instance_differences = {old_label: [], new_label: []}
cells_only = {old_label: [], new_label: []}
shape_differences = collections.Counter()
layers_only = []


def instance_event(label, layout):
    def record(array, property_id):
        cell = layout.cell(array.cell_index).name
        instance_differences[label].append((current["cell"], cell, array.cell_index, db.Trans(array.trans)))
    return record


def shape_event(*unused):
    shape_differences[(current["cell"], current["layer"])] += 1


diff = db.LayoutDiff()
diff.on_begin_cell = lambda cell_a, cell_b: current.update(cell=(cell_a or cell_b).name)
diff.on_begin_layer = lambda info, index_a, index_b: current.update(layer=(info.layer, info.datatype))
diff.on_cell_in_a_only = lambda cell: cells_only[old_label].append(cell.name)
diff.on_cell_in_b_only = lambda cell: cells_only[new_label].append(cell.name)
diff.on_instance_in_a_only = instance_event(old_label, old)
diff.on_instance_in_b_only = instance_event(new_label, new)
diff.on_layer_in_a_only = lambda info: layers_only.append(info)
diff.on_layer_in_b_only = lambda info: layers_only.append(info)
for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
    setattr(diff, f"on_{kind}_in_a_only", shape_event)
    setattr(diff, f"on_{kind}_in_b_only", shape_event)
# Leave out the Silent flag, which also stops the events of the single
# shapes and instances.
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails)
same = diff.compare(old_top, new_top, flags)
recorded = shape_differences or any(instance_differences.values()) or any(cells_only.values()) or layers_only
if not same and not recorded:
    fail("the cell by cell comparison found a difference that it did not report")
say(f"compared {old_label} and {new_label} cell by cell: {sum(shape_differences.values())} shapes and "
    f"{sum(len(entries) for entries in instance_differences.values())} instances differ ({seconds()})")


# Tell via cells from library cells
# The DEF reader names the via cells that it generates with its via prefix
# (VIA_). A metal-only change may add or move them, but every other child is a
# standard cell or macro and must stay as it is.
def is_via(name):
    return name.startswith(via_prefix)


def drawn_layers(layout, index):
    cell = layout.cell(index)
    drawn = set()
    for layer in layout.layer_indexes():
        if not cell.bbox(layer).empty():
            info = layout.get_info(layer)
            drawn.add((info.layer, info.datatype))
    return drawn


# List a few names for the last line
def some(names, count=3):
    names = list(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


problems = []
suspects = set(old_layers ^ new_layers)

# Check the child cells
child_names = {old.cell(index).name for index in old_top.called_cells()}
library_names = {name for name in child_names if not is_via(name)}
for label in (old_label, new_label):
    library_only = sorted(name for name in cells_only[label] if not is_via(name))
    if library_only:
        problems.append((f"library cells differ ({some(library_only)})",
                         f"cells only in {label}: {some(library_only, 10)}"))
changed_cells = {cell for cell, key in shape_differences if cell != args.top}
for label in (old_label, new_label):
    changed_cells.update(parent for parent, *rest in instance_differences[label] if parent != args.top)
changed_library = sorted(name for name in changed_cells if not is_via(name))
if changed_library:
    problems.append((f"library cells differ ({some(changed_library)})",
                     f"content differs in {some(changed_library, 10)}"))
for name in changed_cells:
    for layout in (old, new):
        if layout.cell(name):
            suspects.update(drawn_layers(layout, layout.cell(name).cell_index()))
suspects.update(key for cell, key in shape_differences if cell == args.top)
say(f"{len(child_names)} child cells in {old_label}: {len(library_names)} library cells "
    f"({len(library_names) - len(changed_library)} equal), {len(child_names) - len(library_names)} via cells, "
    f"{len(cells_only[new_label])} cells new in {new_label}")

# Check the placed instances
# A moved cell shows as one instance in each file, so pair them by instance
# name to report a move or a change of master instead of two entries.
placed = {}
for label, layout, top in ((old_label, old, old_top), (new_label, new, new_top)):
    placed[label] = []
    for parent, cell, index, trans in instance_differences[label]:
        suspects.update(drawn_layers(layout, index))
        if parent == args.top and not is_via(cell):
            placed[label].append((cell, index, trans))

    # Look up the instance names that the stream kept as properties
    names = {}
    wanted = {(index, str(trans)) for cell, index, trans in placed[label][:20]}
    if wanted:
        for instance in top.each_inst():
            if (instance.cell_index, str(instance.trans)) in wanted:
                names[(instance.cell_index, str(instance.trans))] = str(instance.property(name_property) or "")
    placed[label] = [(names.get((index, str(trans)), ""), cell, str(trans.to_dtype(dbu)))
                     for cell, index, trans in placed[label]]
placed_total = sum(1 for instance in old_top.each_inst() if not is_via(instance.cell.name))
placed_changes = []
new_by_name = {name: (cell, trans) for name, cell, trans in placed[new_label] if name}
for name, cell, trans in placed[old_label]:
    if name and name in new_by_name:
        new_cell, new_trans = new_by_name.pop(name)
        if new_cell != cell:
            placed_changes.append(f"{name} changed from {cell} to {new_cell}")
        else:
            placed_changes.append(f"{name} ({cell}) moved from {trans} to {new_trans}")
    else:
        placed_changes.append(f"{name or 'unnamed'} ({cell}) at {trans} only in {old_label}")
for name, cell, trans in placed[new_label]:
    if not name or name in new_by_name:
        placed_changes.append(f"{name or 'unnamed'} ({cell}) at {trans} only in {new_label}")
for change in placed_changes[:5]:
    say(f"placed instance {change}")
if placed_changes:
    problems.append((f"a metal-only change moves no cell (placed instances differing: {len(placed_changes)})",
                     f"placed instance {placed_changes[0]}"))
via_changes = sum(1 for label in placed for parent, cell, *rest in instance_differences[label] if is_via(cell))
say(f"{placed_total} placed instances in {old_label}, {placed_total - len(placed[old_label])} equal in {new_label}, "
    f"{via_changes} via instances differ")


# XOR one layer of the flattened tops
def xor(key):
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(args.tile, args.tile)
    for name, layout, top in (("before", old, old_top), ("after", new, new_top)):
        layer = layout.find_layer(db.LayerInfo(*key))
        if layer is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(layer))
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, before ^ after)")
    processor.execute(f"XOR {number(key)}")
    return result


# Compare the texts of one layer flat, by string and position
def flat_texts(layout, top, key):
    texts = collections.Counter()
    layer = layout.find_layer(db.LayerInfo(*key))
    if layer is not None:
        for text in db.Texts(top.begin_shapes_rec(layer)).each():
            texts[(text.string, text.trans.disp.x, text.trans.disp.y)] += 1
    return texts


# Compare the layers
rows = []
if args.xor_all:
    suspects.update(keys)
screened = [key for key in keys if key not in suspects]
say(f"{len(screened)} layers equal cell by cell, {len(keys) - len(screened)} to XOR with {args.threads} threads")
for key in keys:
    area = 0.0
    labels_differing = 0
    if key in suspects:
        began = time.time()
        result = xor(key)
        area = result.area() * dbu * dbu
        old_texts = flat_texts(old, old_top, key)
        new_texts = flat_texts(new, new_top, key)
        labels_differing = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())
        where = f" within {result.bbox().to_dtype(dbu)}" if not result.is_empty() else ""
        say(f"{layer_name(key)} ({number(key)}): XOR {area:.6f} um2{where}, {labels_differing} labels differ "
            f"({time.time() - began:.1f} s)")
    changed = area > 0 or labels_differing > 0
    rows.append((key, area, labels_differing, changed))

# Check the changed layers
for label, present, other in ((old_label, old_layers, new_layers), (new_label, new_layers, old_layers)):
    only = sorted(present - other)
    if only:
        problems.append((f"layers only in {label} ({some(layer_name(key) for key in only)})",
                         ", ".join(f"{layer_name(key)} ({number(key)})" for key in only)))
changed_keys = [key for key, area, labels_differing, changed in rows if changed]
outside = [key for key in changed_keys if key not in allowed]
if outside:
    problems.append((f"layers outside the allowed list changed ({some(layer_name(key) for key in outside)})",
                     ", ".join(f"{layer_name(key)} ({number(key)})" for key in outside)))

# Write the mask list
try:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        stream.write(f"# {old_label}: {args.old}, {new_label}: {args.new}, top cell {args.top}\n")
        writer = csv.writer(stream)
        writer.writerow(["layer", "gds", f"shapes {old_label}", f"shapes {new_label}", "xor area um2",
                         "labels differing", "changed"])
        for key, area, labels_differing, changed in rows:
            writer.writerow([layer_name(key), number(key), old_shapes[key], new_shapes[key], f"{area:.6f}",
                             labels_differing, "yes" if changed else "no"])
except OSError as error:
    fail(f"cannot write {args.out}: {error}")
say(f"wrote {args.out}")

# Report
changed_names = ", ".join(layer_name(key) for key in changed_keys) or "none"
say(f"{len(keys)} layers, {len(changed_keys)} changed ({changed_names}), placed instances differing: "
    f"{len(placed_changes)}, library cells differing: {len(changed_library)} ({seconds()})")
for summary, detail in problems:
    say(f"error: {detail}")
if problems:
    fail(", ".join(summary for summary, detail in problems))
say("pass")
