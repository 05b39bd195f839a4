"""Power plan tables from sign-off output"""

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off output folders: the last release's, then this release's")
parser.add_argument("--labels", nargs="+", default=["2.2", "3.0"])
parser.add_argument("--limits", nargs="+", default=[], help="limits file of each folder, for the macros' full-load figures")
parser.add_argument("--duty", help="log of the duty monitor's workload run, for the first folder")
parser.add_argument("--out", help="reStructuredText file; the tables are printed otherwise")
args = parser.parse_args()

if len(args.folders) > 2:
    parser.error("at most two folders")
labels = args.labels[: len(args.folders)]
if len(labels) < len(args.folders) or len(set(labels)) < len(labels):
    parser.error("one label for each folder")
if args.limits and len(args.limits) != len(args.folders):
    parser.error("one limits file for each folder")


def fail(message):
    print(f"power_plan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_plan: {message}", file=sys.stderr)


# Figures that the tables need from report.json
KIND_FIGURES = [
    ("power_mw", "total (mW)"),
    ("macro_power_mw", "macros (mW)"),
    ("clock_power_mw", "clock network (mW)"),
    ("sequential_power_mw", "sequential (mW)"),
    ("combinational_power_mw", "combinational (mW)"),
    ("leakage_power_mw", "leakage (mW)"),
    ("internal_power_mw", "internal (mW)"),
    ("switching_power_mw", "switching (mW)"),
]
MACROS = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64"]

# Instance classes, matched in this order by cell and by name
CLASSES = [
    ("fill and tap", r"(FILLER|TAPCELL|DECAP)\w*", r".*"),
    ("spare cells", r".*", r"spare_[gh]\d+_\w+"),
    ("clock gates", r"ICG\w*", r".*"),
    ("clock-tree buffers", r"(BUF|INV|CKINV)\w*", r"clk(buf|inv|load)_\S+"),
    ("registers", r"(SDF|DFF|DHL|DLL)\w*", r".*"),
    ("tie cells", r"TIE(HI|LO)\w*", r".*"),
    ("hold and timing-repair buffers", r"(BUF|INV|CKINV)\w*", r"(hold|rebuffer|fanout|load_slew|port_buffer|split|wire|max_length|max_cap|hold_branch)\d+"),
    ("scan-enable and scan-mode trees", r"BUF\w*", r"scan_(en|mode)_tree_\w+"),
    ("combinational", r"\w+_ASAP7_75t_(L|SL|R)", r"(_\d+_|remap\d+)"),
]
CLASS_ORDER = [f"macro {cell}" for cell in MACROS] + [name for name, _, _ in CLASSES]

UNITS = ["u_strip", "u_stream", "u_twiddle", "g_lane[*]", "u_seq", "u_regs", "u_link", "u_passthru"]
REST = "the rest"

# Register groups: label, the registers' name pattern
GROUPS = [
    ("u_strip.bank_out_q", r"u_strip\.(g_out\[\d+\]\.)?bank_out_q"),
    ("u_strip.bank_wdata_q", r"u_strip\.bank_wdata_q"),
    ("u_strip.xbar_wr_data_q", r"u_strip\.xbar_wr_data_q"),
    ("u_strip.xbar_in_q", r"u_strip\.xbar_in_q"),
    ("u_strip.xbar_out_q", r"u_strip\.xbar_out_q"),
    ("u_strip.stream_rd_q", r"u_strip\.stream_rd_q"),
    ("u_stream.u_axi_write.wbeat_q", r"u_stream\.u_axi_write\.wbeat_q"),
    ("u_stream.u_axi_write.head_data_q", r"u_stream\.u_axi_write\.head_data_q"),
    ("u_stream.u_axi_read.rdata_q", r"u_stream\.u_axi_read\.rdata_q"),
    ("u_stream.st_req_wdata", r"u_stream\.st_req_wdata"),
    ("g_lane[*].u_lane.operand_q", r"g_lane\[\d+\]\.u_lane\.operand_q"),
    ("g_lane[*].u_lane.x_word", r"g_lane\[\d+\]\.u_lane\.x_word"),
    ("g_lane[*].u_lane.y_word", r"g_lane\[\d+\]\.u_lane\.y_word"),
    ("g_lane[*].u_lane.pass_delay_q", r"g_lane\[\d+\]\.u_lane\.pass_delay_q"),
    ("g_lane[*].u_lane.hold_b", r"g_lane\[\d+\]\.u_lane\.hold_b"),
    ("g_lane[*].u_lane.out_a", r"g_lane\[\d+\]\.u_lane\.out_a"),
    ("g_lane[*].u_lane.out_b", r"g_lane\[\d+\]\.u_lane\.out_b"),
    ("u_passthru.west_* (stage 1)", r"u_passthru\.west_[a-z]+"),
    ("u_passthru.pt_out_* (stage 2)", r"u_passthru\.pt_out_[a-z]+"),
]


def register_pattern(prefix):
    return re.compile(prefix + r"(\[\d+\])*\$\w+")


GROUP_PATTERNS = [(label, register_pattern(prefix)) for label, prefix in GROUPS]


class Instance:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total", "kind")


def classify(name, cell):
    if cell in MACROS:
        return f"macro {cell}"
    for kind, cell_pattern, name_pattern in CLASSES:
        if re.fullmatch(cell_pattern, cell) and re.fullmatch(name_pattern, name):
            return kind
    return None


def unit_of(name):
    if "." not in name:
        return REST
    head = re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return head if head in UNITS else REST


# Read one sign-off output folder
def read_folder(folder, limits):
    folder = pathlib.Path(folder)
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"no file {path}")

    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{report_path} has no figures ({error})")
    for key in [key for key, _ in KIND_FIGURES] + ["workload_ns", "workload_energy_nj"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")

    # Parse every line of the instance table
    note(f"reading {table_path}")
    instances = []
    with table_path.open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{table_path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table_path}:{number}: {len(fields)} fields, 6 expected: {line.strip()!r}")
            instance = Instance()
            instance.name, instance.cell = fields[0], fields[1]
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{table_path}:{number}: a power is not a number: {line.strip()!r}")
            instance.internal, instance.switching, instance.leakage, instance.total = values
            if abs(instance.internal + instance.switching + instance.leakage - instance.total) > 1e-9 + 1e-6 * abs(instance.total):
                fail(f"{table_path}:{number}: total is not the sum of its parts: {line.strip()!r}")
            instance.kind = classify(instance.name, instance.cell)
            if instance.kind is None:
                fail(f"{table_path}:{number}: {instance.name} ({instance.cell}) matches no instance class")
            instances.append(instance)
    if not instances:
        fail(f"{table_path} lists no instance")

    # Hold the table to the report's figures
    sums = {part: sum(getattr(instance, part) for instance in instances) for part in ("internal", "switching", "leakage", "total")}
    for part in ("internal", "switching", "leakage"):
        if abs(sums[part] - figures[f"{part}_power_mw"]) > 0.01:
            fail(f"{table_path}: {part} power adds up to {sums[part]:.3f} mW, the report says {figures[f'{part}_power_mw']:.3f} mW")
    table_macros = sum(instance.total for instance in instances if instance.kind.startswith("macro "))
    full_load = figures["macro_power_mw"] - table_macros
    if abs(sums["total"] + full_load - figures["power_mw"]) > 0.01:
        fail(f"{table_path}: the table and the macros' full-load figures give {sums['total'] + full_load:.3f} mW, the report says {figures['power_mw']:.3f} mW")
    if limits:
        try:
            macro_mw = tomllib.loads(pathlib.Path(limits).read_text())["power"]["macro_mw"]
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"no power.macro_mw in {limits} ({error})")
        counts = collections.Counter(instance.cell for instance in instances if instance.kind.startswith("macro "))
        expected = sum(count * macro_mw.get(cell, 0.0) for cell, count in counts.items())
        if abs(expected - full_load) > 0.01:
            fail(f"{folder}: the macros carry {full_load:.3f} mW beyond the table, {limits} gives {expected:.3f} mW")

    # Find every register group
    groups = {}
    for label, pattern in GROUP_PATTERNS:
        members = [instance for instance in instances if instance.kind == "registers" and pattern.fullmatch(instance.name)]
        if not members:
            fail(f"{folder}: register group {label} matches no register")
        groups[label] = members

    note(f"{len(instances)} instances, {sums['total']:.3f} mW in the table and {full_load:.3f} mW of full-load macro figures")
    return {"folder": str(folder), "figures": figures, "instances": instances, "groups": groups, "full_load": full_load}


releases = [read_folder(folder, args.limits[index] if args.limits else None) for index, folder in enumerate(args.folders)]
pair = len(releases) == 2


# Write a simple reStructuredText table
def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("   " + "  ".join(cells).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def difference(old, new):
    change = new - old
    return f"{0.0 if abs(change) < 0.0005 else change:+.3f}"


def sources():
    if pair:
        return f"{labels[0]} from {releases[0]['folder']}, {labels[1]} from {releases[1]['folder']}"
    return f"{labels[0]} from {releases[0]['folder']}"


def summed(instances):
    return len(instances), sum(instance.total for instance in instances)


# Rows of a table that sums instances by a key, in one folder or side by side
def grouped_rows(keys, select):
    rows = []
    for key in keys:
        figures = [summed(select(release, key)) for release in releases]
        if pair:
            (old_count, old_power), (new_count, new_power) = figures
            rows.append([key, old_count, new_count, mw(old_power), mw(new_power), difference(old_power, new_power)])
        else:
            count, power = figures[0]
            members = select(releases[0], key)
            rows.append([key, count, mw(sum(i.internal for i in members)), mw(sum(i.switching for i in members)),
                         mw(sum(i.leakage for i in members)), mw(power)])
    return rows


def grouped_header(first):
    if pair:
        return [first, f"count {labels[0]}", f"count {labels[1]}", f"mW {labels[0]}", f"mW {labels[1]}", "change mW"]
    return [first, "count", "internal mW", "switching mW", "leakage mW", "total mW"]


output = []

# Power by kind
rows = []
for key, name in KIND_FIGURES:
    values = [release["figures"][key] for release in releases]
    rows.append([name, *map(mw, values)] + ([difference(*values)] if pair else []))
values = [release["full_load"] for release in releases]
rows.append(["macros' full-load figures (mW)", *map(mw, values)] + ([difference(*values)] if pair else []))
values = [release["figures"]["workload_ns"] for release in releases]
rows.append(["workload (ns)", *[f"{value:.1f}" for value in values]] + ([f"{values[1] - values[0]:+.1f}"] if pair else []))
values = [release["figures"]["workload_energy_nj"] for release in releases]
rows.append(["workload energy (nJ)", *[f"{value:.1f}" for value in values]] + ([f"{values[1] - values[0]:+.1f}"] if pair else []))
header = ["kind", *labels] + (["change"] if pair else [])
output.append(table(f"Power by kind ({sources()})", header, rows))

# Power by unit
for release in releases:
    release["by_unit"] = collections.defaultdict(list)
    release["by_class"] = collections.defaultdict(list)
    for instance in release["instances"]:
        release["by_unit"][unit_of(instance.name)].append(instance)
        release["by_class"][instance.kind].append(instance)
output.append(table(f"Power by unit, from the instance table ({sources()})", grouped_header("unit"),
                    grouped_rows(UNITS + [REST], lambda release, key: release["by_unit"].get(key, []))))

# Power by instance class
output.append(table(f"Power by instance class, from the instance table ({sources()})", grouped_header("class"),
                    grouped_rows(CLASS_ORDER, lambda release, key: release["by_class"].get(key, []))))

# Each macro
for release in releases:
    release["macros"] = {instance.name: instance for cell in MACROS for instance in release["by_class"].get(f"macro {cell}", [])}
names = sorted({name for release in releases for name in release["macros"]})
rows = []
for name in names:
    if not all(name in release["macros"] for release in releases):
        fail(f"macro {name} is missing from one folder")
    macros = [release["macros"][name] for release in releases]
    if pair:
        rows.append([name, macros[0].cell, mw(macros[0].total), mw(macros[1].total), difference(macros[0].total, macros[1].total)])
    else:
        macro = macros[0]
        rows.append([name, macro.cell, mw(macro.internal), mw(macro.switching), mw(macro.leakage), mw(macro.total)])
if pair:
    header = ["macro", "cell", f"mW {labels[0]}", f"mW {labels[1]}", "change mW"]
else:
    header = ["macro", "cell", "internal mW", "switching mW", "leakage mW", "total mW"]
output.append(table(f"Power of each macro, without its full-load figure ({sources()})", header, rows))

# Register groups
output.append(table(f"Power of the register groups ({sources()})", grouped_header("register group"),
                    grouped_rows([label for label, _ in GROUPS], lambda release, key: release["groups"][key])))


# Duty of the memories and register groups in the workload run
DUTY_LINE = re.compile(r"duty: (memory|group|gate) (\S+) (enabled|loads) (\d+) edges (\d+) share ([\d.]+)%( pin (\d+))?")


def read_duty(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    duty = {"memory": {}, "group": {}, "gate": {}}
    passed = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if re.match(r"duty: (memory|group|gate) ", line):
            match = DUTY_LINE.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed duty line {line.strip()!r}")
            kind, name, _, count, edges, _, _, pin = match.groups()
            duty[kind][name] = {"count": int(count), "edges": int(edges), "pin": int(pin) if pin else None}
        elif line.startswith("DUTY PASS"):
            passed = True
    if not passed:
        fail(f"{path} has no DUTY PASS line")
    edges = {entry["edges"] for kind in duty.values() for entry in kind.values()}
    if len(edges) != 1 or not duty["memory"] or not duty["group"]:
        fail(f"{path} does not give one edge count for its memories and groups")
    duty["edges"] = edges.pop()
    return duty


def share(entry):
    return entry["count"] / entry["edges"]


if args.duty:
    duty = read_duty(args.duty)
    edges = duty["edges"]
    note(f"{args.duty}: {edges} edges, {len(duty['memory'])} memory pins, {len(duty['group'])} register groups")

    rows = []
    for kind in ("memory", "group", "gate"):
        for name, entry in duty[kind].items():
            rows.append([name, entry["count"], f"{100 * share(entry):.2f}", "" if entry["pin"] is None else entry["pin"]])
    output.append(table(f"Duty in the workload run over {edges} edges ({args.duty})",
                        ["memory pin, register group or gate", "edges enabled or loaded", "share %", "edges at the pin"], rows))

    # Memory gates: each clock pin's internal power over the edges without its enable
    # A row buffer's two clock pins carry the same energy an edge and both see
    # every edge in an ungated layout, so each takes half of its internal power.
    release = releases[0]
    macros = release["macros"]
    levers = collections.OrderedDict()
    for pin_name, entry in duty["memory"].items():
        name, pin = pin_name.split("/")
        if name not in macros:
            fail(f"{args.duty}: memory {name} is not in {release['folder']}")
        macro = macros[name]
        pins = 2 if macro.cell == "fakeregfile_128x64" else 1
        lever = {"fakeram7_256x256": "strip banks (clk)", "fakeram7_64x256": f"{name.split('.')[1].removeprefix('u_')} table (clk)",
                 "fakeregfile_128x64": f"row buffers ({pin})"}[macro.cell]
        internal = macro.internal / pins
        levers.setdefault(lever, []).append((internal, share(entry)))
    rows = []
    memory_saving = 0.0
    for lever, pins in levers.items():
        internal = sum(power for power, _ in pins)
        saving = sum(power * (1 - enabled) for power, enabled in pins)
        memory_saving += saving
        rows.append([lever, len(pins), mw(internal), f"{100 * sum(enabled for _, enabled in pins) / len(pins):.2f}", mw(saving)])
    rows.append(["memory gates", sum(len(pins) for pins in levers.values()), "", "", mw(memory_saving)])
    power_mw = release["figures"]["power_mw"]
    rows.append([f"power less the memory gates ({mw(power_mw)} mW)", "", "", "", mw(power_mw - memory_saving)])
    output.append(table(f"Memory clock gates, expected saving ({labels[0]} from {release['folder']}, duty from {args.duty})",
                        ["memory clock pins", "pins", "internal mW", "mean share enabled %", "saving mW"], rows))

    # Read the clock nets of the final netlist
    netlist_path = pathlib.Path(release["folder"]) / "layout" / "final.v"
    if not netlist_path.is_file():
        fail(f"no file {netlist_path}, which the leaf buffers' estimate needs")
    note(f"reading the clock nets of {netlist_path}")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
    power = {instance.name: instance for instance in release["instances"]}
    drivers = {}
    register_clock = {}
    loads = collections.Counter()
    for match in statement.finditer(netlist_path.read_text()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        if name not in power:
            continue
        kind = power[name].kind
        if kind in ("clock-tree buffers", "clock gates"):
            output_pin = "GCLK" if kind == "clock gates" else "Y"
            if output_pin not in pins:
                fail(f"{netlist_path}: clock cell {name} has no pin {output_pin}")
            drivers[pins[output_pin]] = name
        if "CLK" in pins:
            loads[pins["CLK"]] += 1
            if kind == "registers":
                register_clock[name] = pins["CLK"]
        for pin in ("clk", "wclk", "rclk"):
            if pin in pins and kind.startswith("macro "):
                loads[pins[pin]] += 1
    note(f"{len(drivers)} clock nets, {len(register_clock)} registers on them")

    # Share each leaf buffer's power among the clock pins that it drives
    def leaf_share(instance):
        net = register_clock.get(instance.name)
        if net is None:
            fail(f"{netlist_path}: register {instance.name} has no clock pin")
        driver = drivers.get(net)
        if driver is None or power[driver].kind != "clock-tree buffers":
            return 0.0
        return power[driver].total / loads[net]

    # Register groups: the registers' clock power and their leaf buffers' share over the edges they would not load
    # Synthesis flattens the write queue's packed slots into one index, slot 1
    # in the low bits, so a slot's registers are found by their index range.
    packed_slots = {"u_stream.u_axi_write.wbeat_q": 289}
    registers = release["by_class"]["registers"]

    def members_of(key):
        base = key.removesuffix("+beat")
        slot = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if slot and slot.group(1) in packed_slots:
            width = packed_slots[slot.group(1)]
            low = (int(slot.group(2)) - 1) * width
            pattern = register_pattern(re.escape(slot.group(1)))
            index = re.compile(re.escape(slot.group(1)) + r"\[(\d+)\]\$\w+")
            return [instance for instance in registers if pattern.fullmatch(instance.name)
                    and low <= int(index.fullmatch(instance.name).group(1)) < low + width]
        pattern = register_pattern(re.escape(base))
        return [instance for instance in registers if pattern.fullmatch(instance.name)]

    totals = collections.OrderedDict()
    for key, entry in duty["group"].items():
        members = members_of(key)
        if not members:
            fail(f"{args.duty}: register group {key} matches no register in {release['folder']}")
        dynamic = sum(instance.internal + instance.switching for instance in members)
        leaves = sum(leaf_share(instance) for instance in members)
        idle = 1 - share(entry)
        group = re.sub(r"\[\d+\]", "", key.removesuffix("+beat"))
        group += " (slots holding a beat)" if key.endswith("+beat") else ""
        total = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
        for position, value in enumerate([len(members), dynamic, leaves, share(entry), dynamic * idle, leaves * idle, 1]):
            total[position] += value
    rows = []
    for group, (count, dynamic, leaves, loaded, dynamic_saving, leaf_saving, parts) in totals.items():
        rows.append([group, count, mw(dynamic), mw(leaves), f"{100 * loaded / parts:.2f}", mw(dynamic_saving), mw(leaf_saving),
                     mw(dynamic_saving + leaf_saving)])
    output.append(table(f"Register groups, expected saving behind a gate on their load enable ({labels[0]} from {release['folder']}, duty from {args.duty})",
                        ["register group", "registers", "registers mW", "leaf share mW", "mean share loaded %", "registers saving mW",
                         "leaf saving mW", "saving mW"], rows))

text = "\n".join(output)
if args.out:
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    note(f"wrote {args.out}")
else:
    print(text)
