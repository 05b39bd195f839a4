"""Power estimate of the four-lane derivative"""

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off output folder of the release that the estimate starts from")
parser.add_argument("--limits", required=True, help="limits file of the derivative, for its macros' full-load figures and its goals")
parser.add_argument("--lanes", type=int, default=4, help="lane count of the derivative")
parser.add_argument("--workload-ns", type=float, default=82000.0, help="the derivative's workload time")
parser.add_argument("--measured", help="sign-off output folder of a derivative's layout, to set beside the estimate")
parser.add_argument("--out", help="reStructuredText file; the tables are printed otherwise")
args = parser.parse_args()


def fail(message):
    print(f"power_estimate: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"power_estimate: {message}", file=sys.stderr)


MACROS = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64"]
KINDS = ["macro", "clock", "sequential", "combinational"]
KIND_FIGURES = {"macro": "macro_power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
                "combinational": "combinational_power_mw"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}

# Units, in the order matched: label, copies per lane (else one copy), and
# whether their data switches with the work done or on every cycle
UNITS = [
    ("lanes", True, "work"),
    ("factor generators", True, "work"),
    ("crossbar lane side", True, "work"),
    ("strip banks and stations", False, "work"),
    ("twiddle unit", False, "work"),
    ("stream unit", False, "work"),
    ("pass-through", False, "cycles"),
    ("sequencer and registers", False, "cycles"),
    ("scan trees and spares", False, "cycles"),
]
UNIT_NAMES = [label for label, _, _ in UNITS]
CHARGE = {label: charge for label, _, charge in UNITS}


def named_unit(name, lanes):
    if re.match(r"g_lane\[\d+\]\.", name):
        return "lanes"
    if re.match(r"u_twiddle\.g_lane\[\d+\]\.u_facgen\.", name):
        return "factor generators"
    # The lane side of the crossbar: the lane destinations' output stations
    # and the read tags of the lane sources (three bank bits a source)
    match = re.match(r"u_strip\.(xbar_out_q|tag_valid_q|tag_bank_q)\[(\d+)\](?:\[(\d+)\])?", name)
    if match:
        group, first, second = match.group(1), int(match.group(2)), match.group(3)
        if group == "xbar_out_q":
            source = first
        elif second is None:
            return "strip banks and stations"
        else:
            source = int(second) // 3 if group == "tag_bank_q" else int(second)
        return "crossbar lane side" if source < lanes else "strip banks and stations"
    for prefix, unit in (("u_strip.", "strip banks and stations"), ("u_twiddle.", "twiddle unit"), ("u_stream.", "stream unit"),
                         ("u_passthru.", "pass-through"), ("u_seq.", "sequencer and registers"), ("u_link.", "sequencer and registers"),
                         ("u_regs.", "sequencer and registers"), ("u_core_reset.", "sequencer and registers"),
                         ("u_fabric_reset.", "sequencer and registers"), ("spare_", "scan trees and spares"),
                         ("scan_en_tree", "scan trees and spares"), ("scan_mode_tree", "scan trees and spares")):
        if name.startswith(prefix):
            return unit
    return None


def port_unit(port):
    for prefix, unit in (("axi_", "stream unit"), ("pt_", "pass-through"), ("scan_", "scan trees and spares")):
        if port.startswith(prefix):
            return unit
    return "sequencer and registers"


def kind_of(name, cell):
    if cell in MACROS:
        return "macro"
    if name.startswith("clkbuf_") or cell.startswith("ICG"):
        return "clock"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "sequential"
    return "combinational"


class Instance:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "kind", "shares", "gated")


# Read the instance table and hold it to the report's figures
def read_power(folder):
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
    for key in list(KIND_FIGURES.values()) + ["power_mw", "leakage_power_mw", "workload_ns", "workload_energy_nj"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")

    note(f"reading {table_path}")
    instances = {}
    with table_path.open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{table_path}:1: unexpected header {header!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table_path}:{number}: {len(fields)} fields, 6 expected")
            if fields[1].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            instance = Instance()
            instance.name, instance.cell = fields[0], fields[1]
            try:
                instance.internal, instance.switching, instance.leakage = (float(field) * 1e3 for field in fields[2:5])
            except ValueError:
                fail(f"{table_path}:{number}: a power is not a number")
            instance.kind = kind_of(instance.name, instance.cell)
            instance.shares = None
            instance.gated = False
            instances[instance.name] = instance
    if not instances:
        fail(f"{table_path} lists no instance")

    sums = collections.Counter()
    for instance in instances.values():
        sums[instance.kind] += instance.internal + instance.switching + instance.leakage
    full_load = figures["macro_power_mw"] - sums["macro"]
    for kind in KINDS:
        expected = figures[KIND_FIGURES[kind]] - (full_load if kind == "macro" else 0.0)
        if abs(sums[kind] - expected) > 0.01:
            fail(f"{table_path}: {kind} power adds up to {sums[kind]:.3f} mW, the report gives {expected:.3f} mW")
    leakage = sum(instance.leakage for instance in instances.values())
    if abs(leakage - figures["leakage_power_mw"]) > 0.01:
        fail(f"{table_path}: leakage adds up to {leakage:.3f} mW, the report gives {figures['leakage_power_mw']:.3f} mW")
    macro_count = collections.Counter(instance.cell for instance in instances.values() if instance.kind == "macro")
    note(f"{len(instances)} instances, {full_load:.3f} mW of full-load macro figures beyond the table")
    return {"folder": folder, "figures": figures, "instances": instances, "full_load": full_load, "macro_count": macro_count}


# Read the final netlist: each instance's pins and nets
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(),]*?)\s*\)")


def read_netlist(path, instances):
    if not path.is_file():
        fail(f"no file {path}, which the units of the unnamed cells need")
    note(f"reading {path}")
    text = path.read_text()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    seen = 0
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        if name not in instances:
            continue
        seen += 1
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if not net or net.startswith(("1'b", "0'b")):
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
                    inputs[name].append((pin, net))
    if seen < 0.99 * len(instances):
        fail(f"{path} holds {seen} of the table's {len(instances)} instances")
    return ports, drivers, loads, inputs


# Give every instance its shares of the units
# A named cell has its own unit. An unnamed cell takes the mean of its loads'
# shares, so a leaf clock buffer is shared out over the registers that it
# clocks and a logic cell over the registers and ports that it feeds.
def share_units(instances, netlist, lanes):
    ports, drivers, loads, _ = netlist
    outputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        outputs[driver].append(net)
    for instance in instances.values():
        unit = named_unit(instance.name, lanes)
        if unit is not None:
            instance.shares = {unit: 1.0}

    def load_shares(name, trail):
        shares = collections.Counter()
        count = 0
        for net in outputs.get(name, []):
            if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                shares[port_unit(net)] += 1.0
                count += 1
            for load, _ in loads.get(net, []):
                target = instances[load]
                if target.shares is None:
                    if load in trail:
                        continue
                    resolve(load, trail)
                if target.shares:
                    for unit, share in target.shares.items():
                        shares[unit] += share
                    count += 1
        return {unit: share / count for unit, share in shares.items()} if count else {}

    def resolve(start, trail):
        # Walk depth first without recursion, since logic cones run deep
        stack = [start]
        while stack:
            name = stack[-1]
            instance = instances[name]
            if instance.shares is not None:
                stack.pop()
                continue
            trail.add(name)
            pending = [load for net in outputs.get(name, []) for load, _ in loads.get(net, [])
                       if instances[load].shares is None and load not in trail]
            if pending:
                stack.extend(pending)
                continue
            instance.shares = load_shares(name, trail)
            trail.discard(name)
            stack.pop()

    for name, instance in instances.items():
        if instance.shares is None:
            resolve(name, set())
    unplaced = [instance for instance in instances.values() if not instance.shares]
    for instance in unplaced:
        instance.shares = {"sequencer and registers": 1.0}
    if unplaced:
        note(f"{len(unplaced)} cells reach no register, macro or port and count as control")


# Mark the registers whose clock comes through a clock gate
def mark_gated(instances, netlist):
    _, drivers, _, inputs = netlist
    memo = {}

    def through_gate(net):
        trail = []
        result = False
        while net in drivers:
            if net in memo:
                result = memo[net]
                break
            trail.append(net)
            driver = instances[drivers[net]]
            if driver.cell.startswith("ICG"):
                result = True
                break
            upstream = [pin_net for pin, pin_net in inputs.get(driver.name, []) if pin == "A"]
            if not upstream:
                break
            net = upstream[0]
        for visited in trail:
            memo[visited] = result
        return result

    for instance in instances.values():
        if instance.kind == "sequential":
            clocks = [net for pin, net in inputs.get(instance.name, []) if pin == "CLK"]
            instance.gated = bool(clocks) and through_gate(clocks[0])


# Split each cell's power into the parts charged per cycle and per unit of work
# A register on an ungated clock pays its clock pin's floor on every edge,
# the least that an ungated register of its cell draws; the rest of its
# internal power follows its data. Clock cells pay on every edge, logic and
# the macros' table figures (the Liberty energy of their enabled edges)
# follow the work. Leakage is kept apart.
def split_parts(release):
    instances = release["instances"]
    floors = {}
    for instance in instances.values():
        if (instance.kind == "sequential" and not instance.gated
                and sum(share for unit, share in instance.shares.items() if CHARGE[unit] == "work") > 0.5):
            floors[instance.cell] = min(floors.get(instance.cell, instance.internal), instance.internal)
    parts = collections.defaultdict(float)
    for instance in instances.values():
        dynamic = instance.internal + instance.switching
        if instance.kind == "clock":
            cycles, work = dynamic, 0.0
        elif instance.kind == "sequential":
            floor = floors.get(instance.cell, 0.0)
            cycles = min(floor, instance.internal) if not instance.gated or instance.internal >= floor else 0.0
            work = dynamic - cycles
        else:
            cycles, work = 0.0, dynamic
        for unit, share in instance.shares.items():
            parts[(unit, instance.kind, "cycles")] += share * cycles
            parts[(unit, instance.kind, "work")] += share * work
            parts[(unit, instance.kind, "leakage")] += share * instance.leakage
    release["parts"] = parts
    release["floors"] = floors


# Lane count of a release, from its lane instances
def lane_count(instances):
    lanes = {int(match.group(1)) for name in instances for match in [re.match(r"g_lane\[(\d+)\]\.", name)] if match}
    if not lanes:
        fail("no lane instance g_lane[N] in the table")
    return max(lanes) + 1


def read_limits(path):
    try:
        limits = tomllib.loads(pathlib.Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    try:
        macro_mw = limits["power"]["macro_mw"]
    except KeyError:
        fail(f"no power.macro_mw in {path}")
    goals = {goal["figure"]: goal["max"] for goal in limits.get("goal", []) if "max" in goal}
    for figure in ("power_mw", "workload_energy_nj"):
        if figure not in goals:
            fail(f"no goal {figure} in {path}")
    return macro_mw, goals


base = read_power(args.folder)
base_lanes = lane_count(base["instances"])
netlist = read_netlist(base["folder"] / "layout" / "final.v", base["instances"])
share_units(base["instances"], netlist, base_lanes)
mark_gated(base["instances"], netlist)
split_parts(base)
macro_mw, goals = read_limits(args.limits)

base_ns = base["figures"]["workload_ns"]
new_ns = args.workload_ns
if new_ns <= 0:
    parser.error("the workload time must be positive")
time_ratio = new_ns / base_ns
copies = {label: (args.lanes / base_lanes if per_lane else 1.0) for label, per_lane, _ in UNITS}
note(f"{base_lanes} lanes to {args.lanes}, workload {base_ns:.1f} ns to {new_ns:.1f} ns ({100 * time_ratio:.1f}%)")

# Scale each part to the derivative
# Per-cycle parts and leakage grow with the copies of their unit. Work parts
# keep their energy, since the same blocks are transformed, so their power
# rises as the time falls; a unit whose data moves on every cycle (the
# pass-through, control) keeps its power instead.
estimate = collections.defaultdict(float)
for (unit, kind, part), value in base["parts"].items():
    if part == "work" and CHARGE[unit] == "work":
        estimate[(unit, kind, part)] = value / time_ratio
    else:
        estimate[(unit, kind, part)] = value * copies[unit]
new_full_load = sum(count * macro_mw.get(cell, 0.0) for cell, count in base["macro_count"].items())
if any(cell not in macro_mw for cell in base["macro_count"]):
    fail(f"{args.limits} gives no full-load figure for every macro")


def total(parts, kind=None, unit=None, part=None):
    return sum(value for (u, k, p), value in parts.items()
               if (kind is None or k == kind) and (unit is None or u == unit) and (part is None or p == part))


def by_kind(parts, full_load):
    rows = {kind: total(parts, kind=kind) - total(parts, kind=kind, part="leakage") for kind in KINDS}
    rows["macro"] += full_load
    rows["leakage"] = total(parts, part="leakage")
    rows["total"] = sum(rows.values())
    return rows


base_kinds = by_kind(base["parts"], base["full_load"])
new_kinds = by_kind(estimate, new_full_load)
if abs(base_kinds["total"] - base["figures"]["power_mw"]) > 0.01:
    fail(f"the parts add up to {base_kinds['total']:.3f} mW, the report gives {base['figures']['power_mw']:.3f} mW")

measured = None
if args.measured:
    measured = read_power(args.measured)
    measured_lanes = lane_count(measured["instances"])
    if measured_lanes != args.lanes:
        fail(f"{args.measured} has {measured_lanes} lanes, the estimate is for {args.lanes}")
    measured_kinds = {kind: measured["figures"][KIND_FIGURES[kind]] - sum(
        instance.leakage for instance in measured["instances"].values() if instance.kind == kind) for kind in KINDS}
    measured_kinds["leakage"] = measured["figures"]["leakage_power_mw"]
    measured_kinds["total"] = measured["figures"]["power_mw"]
    measured_ns = measured["figures"]["workload_ns"]


# Write a simple reStructuredText table
def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("   " + "  ".join(cells).rstrip())
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.1f}"


def nj(power, ns):
    return f"{power * ns / 1e3:,.0f}"


output = []
labels = {"macro": "macros", "clock": "clock network", "sequential": "sequential", "combinational": "combinational",
          "leakage": "leakage", "total": "``power_mw``"}
header = ["kind", "3.0 mW", "3.0 per cycle", "3.0 with work", "estimate mW", "estimate nJ"]
if measured:
    header += ["measured mW", "measured nJ"]
rows = []
for kind in KINDS + ["leakage", "total"]:
    if kind in KINDS:
        cycles = total(base["parts"], kind=kind, part="cycles") + (base["full_load"] if kind == "macro" else 0.0)
        work = total(base["parts"], kind=kind, part="work")
    elif kind == "leakage":
        cycles, work = base_kinds["leakage"], 0.0
    else:
        cycles = total(base["parts"], part="cycles") + base["full_load"] + base_kinds["leakage"]
        work = total(base["parts"], part="work")
    row = [labels[kind], mw(base_kinds[kind]), mw(cycles), mw(work), mw(new_kinds[kind]), nj(new_kinds[kind], new_ns)]
    if measured:
        row += [mw(measured_kinds[kind]), nj(measured_kinds[kind], measured_ns)]
    rows.append(row)
output.append(table(f"Workload power by kind at TT, release 3.0 ({base['folder']}) and the estimate at {args.lanes} lanes "
                    f"over {new_ns:,.0f} ns", header, rows))

rows = []
for label in UNIT_NAMES:
    base_power = total(base["parts"], unit=label)
    rows.append([label, f"{copies[label]:g}", CHARGE[label], mw(total(base["parts"], unit=label, part="cycles")),
                 mw(total(base["parts"], unit=label, part="work")), mw(total(base["parts"], unit=label, part="leakage")),
                 mw(base_power), mw(total(estimate, unit=label))])
rows.append(["macros' full-load figures", "1", "cycles", mw(base["full_load"]), "", "", mw(base["full_load"]), mw(new_full_load)])
output.append(table(f"Power by unit without the macros' full-load figures except in their own row (mW)",
                    ["unit", "copies", "data", "3.0 per cycle", "3.0 with work", "3.0 leakage", "3.0 total", "estimate"], rows))

rows = [["``power_mw``", f"{base['figures']['power_mw']:.1f}", mw(new_kinds["total"]), f"{goals['power_mw']:g}"],
        ["``workload_energy_nj``", f"{base['figures']['workload_energy_nj']:,.0f}", nj(new_kinds["total"], new_ns),
         f"{goals['workload_energy_nj']:,.0f}"],
        ["``workload_ns``", f"{base_ns:,.1f}", f"{new_ns:,.1f}", ""]]
if measured:
    header = ["figure", "3.0", "estimate", "measured", "goal"]
    rows[0].insert(3, f"{measured['figures']['power_mw']:.1f}")
    rows[1].insert(3, f"{measured['figures']['workload_energy_nj']:,.0f}")
    rows[2].insert(3, f"{measured_ns:,.1f}")
else:
    header = ["figure", "3.0", "estimate", "goal"]
output.append(table(f"Estimate against the goals of {args.limits}", header, rows))

fixed = sum(value for (unit, kind, part), value in estimate.items() if not (part == "work" and CHARGE[unit] == "work")) + new_full_load
moving = sum(value for (unit, kind, part), value in base["parts"].items() if part == "work" and CHARGE[unit] == "work")
output.append(f"At a workload time of T ns the estimate is {fixed:.1f} + {moving:.1f} x {base_ns:,.1f} / T mW, "
              f"or {fixed:.1f} T / 1000 + {moving * base_ns / 1e3:,.0f} nJ.\n")

floors = ", ".join(f"{cell.split('_')[0]} {1e3 * floor:.3f} uW" for cell, floor in sorted(base["floors"].items()))
note(f"register clock floors: {floors}")
gated = sum(1 for instance in base["instances"].values() if instance.gated)
note(f"{gated} registers behind a clock gate")

text = "\n".join(output)
if args.out:
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    note(f"wrote {args.out}")
print(text)
over = [figure for figure, value in (("power_mw", new_kinds["total"]), ("workload_energy_nj", new_kinds["total"] * new_ns / 1e3))
        if value > goals[figure]]
if over:
    note(f"the estimate is over the goal of {', '.join(over)}")
