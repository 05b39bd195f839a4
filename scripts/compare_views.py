"""Release views against the last release's"""

import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="views folder of the last release")
parser.add_argument("--new", required=True, help="views folder of this release")
parser.add_argument("--labels", nargs=2, default=["1.0", "1.1"])
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of this release")
parser.add_argument("--pins", required=True, help="folder of the committed pin tables")
parser.add_argument("--scratch", required=True, help="folder for the regenerated pin tables")
parser.add_argument("--table", required=True, help="reStructuredText file for the timing arcs")
parser.add_argument("--top", default="gdynia_pa")
parser.add_argument("--ports", nargs="+", default=["ahb_*", "irq"])
parser.add_argument("--models", nargs="+", default=["func_ss", "func_tt", "func_ff", "shift_ss"])
parser.add_argument("--held", nargs="+", default=[], help="ports whose arcs must not move")
parser.add_argument("--held-tolerance", type=float, default=0.5, help="largest move of a held arc, ps")
args = parser.parse_args()
old_label, new_label = args.labels
failures = []


def fail(message):
    print(f"compare: FAIL {message}")
    sys.exit(1)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


# Read a LEF macro: outline, pins with their shapes in nm, obstructions
def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", read(path)).split()
    macro = {"size": None, "origin": (0, 0), "pins": {}}
    found = False
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    def nm(value):
        return round(float(value) * 1000)

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and tokens[index + 1] == args.top:
            found = True
            index += 2
            continue
        if not found:
            index += 1
            continue
        if word == "SIZE":
            words = statement()
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif word == "ORIGIN":
            words = statement()
            macro["origin"] = (nm(words[1]), nm(words[2]))
        elif word == "PIN":
            name = tokens[index + 1]
            index += 2
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("PORT", "END"):
                    index += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    points = [nm(value) for value in words[3 if words[1] == "MASK" else 1:]]
                    pin["shapes"].append((layer, words[0], tuple(points)))
            index += 2
            pin["shapes"].sort()
            macro["pins"][name] = pin
        elif word == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        elif word == "END" and tokens[index + 1] == args.top:
            break
        else:
            index += 1
    if not found or macro["size"] is None:
        fail(f"no macro {args.top} with a SIZE in {path}")
    return macro


# Compare the abstracts
old_lef = read_lef(pathlib.Path(args.old) / f"{args.top}.lef")
new_lef = read_lef(pathlib.Path(args.new) / f"{args.top}.lef")
lef_faults = []
if (old_lef["size"], old_lef["origin"]) != (new_lef["size"], new_lef["origin"]):
    lef_faults.append(f"outline {old_lef['size']} at {old_lef['origin']} nm against {new_lef['size']} at {new_lef['origin']} nm")
only_old = sorted(set(old_lef["pins"]) - set(new_lef["pins"]))
only_new = sorted(set(new_lef["pins"]) - set(old_lef["pins"]))
if only_old:
    lef_faults.append(f"{len(only_old)} pins only in {old_label}: {', '.join(only_old[:5])}")
if only_new:
    lef_faults.append(f"{len(only_new)} pins only in {new_label}: {', '.join(only_new[:5])}")
supply = 0
for name in sorted(set(old_lef["pins"]) & set(new_lef["pins"])):
    old_pin = old_lef["pins"][name]
    new_pin = new_lef["pins"][name]
    if old_pin["use"] in ("POWER", "GROUND"):
        supply += 1
    for key in ("direction", "use", "shapes"):
        if old_pin[key] != new_pin[key]:
            if key == "shapes":
                moved = sorted(set(old_pin["shapes"]) ^ set(new_pin["shapes"]))
                lef_faults.append(f"pin {name} shapes differ: {moved[:2]}")
            else:
                lef_faults.append(f"pin {name} {key} {old_pin[key]} against {new_pin[key]}")
shapes = sum(len(pin["shapes"]) for pin in old_lef["pins"].values())
print(f"compare: LEF outline {old_lef['size'][0] / 1000:.3f} x {old_lef['size'][1] / 1000:.3f} um, "
      f"{len(old_lef['pins'])} pins ({supply} supply) with {shapes} shapes in {old_label}, "
      f"{len(new_lef['pins'])} pins in {new_label}")
for fault in lef_faults[:20]:
    print(f"compare: LEF {fault}")
if lef_faults:
    failures.append(f"LEF ({len(lef_faults)} differences)")
else:
    print("compare: LEF pass, same outline and the same pins (name, direction, use, layer, shapes to 1 nm)")

# Regenerate the pin tables from the DEF and compare them with the committed ones
scratch = pathlib.Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)
for stale in scratch.glob("*.rst"):
    stale.unlink()
script = pathlib.Path(__file__).with_name("pin_tables.py")
run = subprocess.run([sys.executable, str(script), "--def", args.def_file, "--commit", "compare", "--out", str(scratch)],
                     capture_output=True, text=True)
print("\n".join(f"compare: {line}" for line in run.stdout.splitlines() if line.startswith("pins:")))
committed = sorted(pathlib.Path(args.pins).glob("*.rst"))
if run.returncode != 0:
    failures.append(f"pin tables (pin_tables.py exited {run.returncode}: {run.stderr.strip()[-200:]})")
elif not committed:
    failures.append(f"pin tables (no committed table in {args.pins})")
else:
    table_faults = []
    names = sorted({path.name for path in committed} | {path.name for path in scratch.glob("*.rst")})
    for name in names:
        old_path = pathlib.Path(args.pins) / name
        new_path = scratch / name
        if not old_path.exists() or not new_path.exists():
            table_faults.append(f"{name} only {'regenerated' if new_path.exists() else 'committed'}")
            continue
        old_lines = [line for line in old_path.read_text().splitlines() if not line.startswith("Generated by")]
        new_lines = [line for line in new_path.read_text().splitlines() if not line.startswith("Generated by")]
        changed = [(a, b) for a, b in zip(old_lines, new_lines) if a != b]
        if changed or len(old_lines) != len(new_lines):
            first = changed[0] if changed else ("", "")
            table_faults.append(f"{name}: {len(changed)} lines differ, first '{first[0].strip()}' against '{first[1].strip()}'")
    for fault in table_faults:
        print(f"compare: pin tables {fault}")
    if table_faults:
        failures.append(f"pin tables ({len(table_faults)} files differ)")
    else:
        print(f"compare: pin tables pass, {len(names)} tables regenerated from {args.def_file} equal the committed ones")


# Read a Liberty file into nested groups
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;|(\}))")
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = pattern.match(text, position)
        if match is None:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                fail(f"cannot read {path} near line {line}: {text[position:position + 60].strip()!r}")
            break
        position = match.end()
        name, arguments, kind, attribute, value, close = match.groups()
        if close:
            stack.pop()
            if not stack:
                fail(f"unbalanced braces in {path}")
        elif attribute:
            stack[-1]["attributes"][attribute] = value.strip('"')
        elif kind == "{":
            group = {"name": name, "args": arguments.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["attributes"].setdefault(name, []).append(arguments)
    if len(stack) != 1:
        fail(f"unclosed group in {path}")
    return root


def groups(parent, name):
    return [group for group in parent["groups"] if group["name"] == name]


# Find the worst value of each arc of the chosen pins
# An extracted model keeps the early clock-to-output in the arc with an
# sdf_cond and the late one in the arc without.
def arcs(path):
    library = groups(read_liberty(path), "library")
    cells = [cell for cell in groups(library[0], "cell") if cell["args"] == args.top] if library else []
    if len(cells) != 1:
        fail(f"no cell {args.top} in {path}")
    pins = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]
    found = {}
    for pin in pins:
        if not any(fnmatch.fnmatchcase(pin["args"], pattern) for pattern in args.ports):
            continue
        for timing in groups(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind == "rising_edge":
                kind = "clock-to-output early" if "sdf_cond" in timing["attributes"] else "clock-to-output late"
            early = kind.endswith("early") or kind.startswith("min_")
            values = []
            for table in timing["groups"]:
                if table["name"] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                for entry in table["attributes"].get("values", []):
                    values += [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", entry)]
            if not values:
                fail(f"arc {kind} of {pin['args']} in {path} has no values")
            key = (pin["args"], timing["attributes"].get("related_pin", ""), kind)
            worst = min(values) if early else max(values)
            found[key] = min(worst, found.get(key, worst)) if early else max(worst, found.get(key, worst))
    if not found:
        fail(f"no arc of {' '.join(args.ports)} in {path}")
    return found


def bit_key(key):
    match = re.match(r"(.*?)\[(\d+)\]$", key[0])
    return (match.group(1), int(match.group(2)), key[1:]) if match else (key[0], -1, key[1:])


# Compare the timing models' arcs at every corner and mode
rst = [
    f"Timing arcs of {', '.join('``' + port + '``' for port in args.ports)} in the timing models of {old_label}",
    f"(``{args.old}``) and {new_label} (``{args.new}``). Each figure is the worst entry of the arc's",
    "tables in ps: the largest for setup, hold and the late clock-to-output, the smallest for the early",
    "clock-to-output.",
    "",
]
changes = 0
held_moves = []
for model in args.models:
    name = f"{args.top}_{model}.lib"
    old_arcs = arcs(pathlib.Path(args.old) / name)
    new_arcs = arcs(pathlib.Path(args.new) / name)
    keys = sorted(set(old_arcs) | set(new_arcs), key=bit_key)
    rows = []
    changed = []
    by_kind = {}
    for key in keys:
        old_value = old_arcs.get(key)
        new_value = new_arcs.get(key)
        if old_value is None or new_value is None:
            difference = f"only in {old_label if new_value is None else new_label}"
        else:
            difference = f"{new_value - old_value:+.2f}"
        cells = [f"``{key[0]}``", key[2], key[1], "" if old_value is None else f"{old_value:.2f}",
                 "" if new_value is None else f"{new_value:.2f}", difference]
        rows.append(cells)
        if old_value != new_value:
            changed.append(cells)
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.held):
            if old_value is None or new_value is None or abs(new_value - old_value) > args.held_tolerance:
                failures.append(f"{model} {key[0]} {key[2]} from {key[1]} moved: {old_value} in {old_label}, "
                                f"{new_value} in {new_label}")
            elif abs(new_value - old_value) > 0.5:
                held_moves.append(f"{model} {key[0]} {key[2]} {new_value - old_value:+.2f}")
        largest = by_kind.setdefault(key[2], [None, None, 0.0])
        for column, value in ((0, old_value), (1, new_value)):
            if value is not None:
                early = key[2].endswith("early") or key[2].startswith("min_")
                best = largest[column]
                largest[column] = value if best is None else (min(best, value) if early else max(best, value))
        if old_value is not None and new_value is not None:
            largest[2] = max(largest[2], abs(new_value - old_value))
    changes += len(changed)
    print(f"compare: {model} {len(old_arcs)} arcs in {old_label}, {len(new_arcs)} in {new_label}, "
          f"{len(changed)} changed or in one release only")
    print(f"compare: {model:9} {'worst entry of':24} {old_label:>9} {new_label:>9} {'largest change':>15}")
    for kind, (old_worst, new_worst, change) in sorted(by_kind.items()):
        old_text = "-" if old_worst is None else f"{old_worst:.2f}"
        new_text = "-" if new_worst is None else f"{new_worst:.2f}"
        print(f"compare: {model:9} {kind:24} {old_text:>9} {new_text:>9} {change:15.2f}")
    for cells in changed:
        print(f"compare: {model:9} {cells[0].strip('`')} {cells[1]} from {cells[2]}: "
              f"{cells[3] or '-'} in {old_label}, {cells[4] or '-'} in {new_label} ({cells[5]})")

    # Write the corner's table
    header = ["Pin", "Arc", "Clock", old_label, new_label, "Difference"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    rst += [f".. table:: Timing arcs in the {model} models (ps)", "", "   " + rule,
            "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), "   " + rule]
    rst += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    rst += ["   " + rule, ""]
pathlib.Path(args.table).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.table).write_text("\n".join(rst))
print(f"compare: wrote {args.table}, {changes} arcs changed or in one release only")

if args.held:
    print(f"compare: held ports {' '.join(args.held)}: {len(held_moves)} arcs moved by more than 0.5 ps and "
          f"none by more than {args.held_tolerance} ps" if not failures else
          f"compare: held ports {' '.join(args.held)}: {len(failures)} arcs moved by more than {args.held_tolerance} ps")
    for move in held_moves:
        print(f"compare: held arc moved {move} ps")
if failures:
    fail(", ".join(failures))
print(f"compare: pass, the abstract and the pin tables of {new_label} equal {old_label}'s")
