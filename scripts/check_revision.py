"""ID revision set by the wiring of the revision cells"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--table", required=True, help="interface document with the ID fields table")
parser.add_argument("--scope", default="u_regs.u_revision.", help="instance path of the revision cells")
parser.add_argument("--release", help="release whose REVISION the table's meaning names (default: the Value column)")
parser.add_argument("--pair-gap", type=float, default=0.216, help="largest x offset of a pair's cells in um (4 sites)")
args = parser.parse_args()


def fail(message):
    print(f"revision: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Read REVISION from the ID fields table
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines):
        if line.strip() == "ID fields" and number + 1 < len(lines) and set(lines[number + 1].strip()) == {"-"}:
            break
    else:
        fail(f"no section 'ID fields' in {path}")
    borders = [index for index in range(number + 2, len(lines)) if re.fullmatch(r"\s*=+(\s+=+)+\s*", lines[index])]
    if len(borders) < 3:
        fail(f"no table under 'ID fields' in {path}")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][start:end + 1].strip() for start, end in columns]
    if header[:3] != ["Bits", "Field", "Value"]:
        fail(f"the ID fields table in {path} has the columns {header}, not Bits, Field, Value")
    body = lines[borders[1] + 1:borders[2]]
    for index, line in enumerate(body):
        cells = [line[start:end + 1].strip() for start, end in columns]
        if cells[1] != "REVISION":
            continue
        bits = re.fullmatch(r"(\d+):(\d+)", cells[0])
        value = re.fullmatch(r"0x([0-9A-Fa-f_]+)", cells[2])
        if not bits or not value:
            fail(f"cannot read the REVISION row of {path}: {line.strip()}")
        high, low = int(bits.group(1)), int(bits.group(2))
        if not args.release:
            return high, low, int(value.group(1).replace("_", ""), 16)

        # Take the release's value from the meaning, as in "0x02 is releases 1.1, 2.0 and 2.1"
        meaning = cells[3] if len(cells) > 3 else ""
        for follow in body[index + 1:]:
            more = [follow[start:end + 1].strip() for start, end in columns]
            if more[0] or more[1]:
                break
            meaning += " " + (more[3] if len(more) > 3 else "")
        for code, releases in re.findall(r"0x([0-9A-Fa-f]+) is releases? (\d+\.\d+(?:(?:, | and )\d+\.\d+)*)", meaning):
            if args.release in re.findall(r"\d+\.\d+", releases):
                return high, low, int(code, 16)
        fail(f"the REVISION row of {path} names no value for release {args.release}: {meaning}")
    fail(f"no REVISION row in the ID fields table of {path}")


high, low, expected = read_table(args.table)
width = high - low + 1
print(f"revision: the ID fields table gives REVISION bits {high}:{low} = 0x{expected:0{(width + 3) // 4}x}"
      + (f" for release {args.release}" if args.release else ""))

# Find the tie cells of the revision pairs and the nets on their outputs
cells = {}
places = {}
units = None
loads = {}
section = None
in_net = False
in_wiring = False
net_pins = []
print(f"revision: reading {args.def_file}")
try:
    channel = open(args.def_file)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
with channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-" and len(words) > 2:
                name = unescape(words[1])
                master = words[2]
                if name.startswith(args.scope) and master.startswith(("TIEHI", "TIELO")):
                    cells[name] = master
                    placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                    if placed:
                        places[name] = (placed.group(1), int(placed.group(2)), int(placed.group(3)))
            continue

        # Collect the pins of a net up to its first property; its wiring follows
        if words[0] == "-":
            in_net = True
            in_wiring = False
            net_name = unescape(words[1])
            net_pins = []
            words = words[2:]
        if in_net and not in_wiring:
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    in_wiring = True
                    break
                if word == "(" and index + 2 < len(words):
                    net_pins.append((unescape(words[index + 1]), words[index + 2]))
        if in_net and line.rstrip().endswith(";"):
            in_net = False
            drivers = [instance for instance, pin in net_pins if instance in cells]
            for instance in drivers:
                others = [f"{other}/{pin}" for other, pin in net_pins if other != instance]
                loads.setdefault(instance, []).append((net_name, others))

if not cells:
    fail(f"no TIEHI or TIELO cell under {args.scope} in {args.def_file}")
print(f"revision: {len(cells)} tie cells under {args.scope}")

# Pair the cells by bit
pairs = {}
for name, master in cells.items():
    match = re.match(re.escape(args.scope) + r"[^.]*\[(\d+)\]", name)
    if not match:
        fail(f"{name} ({master}) names no bit")
    kind = "high" if master.startswith("TIEHI") else "low"
    bit = int(match.group(1))
    if kind in pairs.setdefault(bit, {}):
        fail(f"bit {bit} has two tie-{kind} cells, {pairs[bit][kind]} and {name}")
    pairs[bit][kind] = name

# Read each bit's value from the cell that drives loads
failures = []
wired = 0
for bit in range(low, high + 1):
    pair = pairs.get(bit, {})
    missing = [kind for kind in ("high", "low") if kind not in pair]
    if missing:
        failures.append(f"bit {bit} has no tie-{' or tie-'.join(missing)} cell")
        continue
    driving = {}
    for kind in ("high", "low"):
        nets = [(net, others) for net, others in loads.get(pair[kind], []) if others]
        if nets:
            driving[kind] = nets
    if len(driving) != 1:
        state = "both" if driving else "neither"
        failures.append(f"bit {bit}: {state} of {pair['high']} and {pair['low']} drive loads")
        continue
    # Check that the pair stands side by side in one row, fixed
    place_high = places.get(pair["high"])
    place_low = places.get(pair["low"])
    if not place_high or not place_low or units is None:
        failures.append(f"bit {bit}: no placement of {pair['high']} or {pair['low']} in the DEF")
        continue
    gap = abs(place_high[1] - place_low[1]) / units
    if place_high[0] != "FIXED" or place_low[0] != "FIXED" or place_high[2] != place_low[2] or gap > args.pair_gap:
        failures.append(f"bit {bit}: the pair is not side by side and fixed ({place_high}, {place_low})")
        continue
    kind, nets = next(iter(driving.items()))
    value = 1 if kind == "high" else 0
    wired |= value << (bit - low)
    net, others = nets[0]
    print(f"revision: bit {bit} = {value}, {pair[kind]} drives net {net} with {len(others)} loads ({others[0]}), "
          f"pair fixed at {place_high[1] / units:.3f} {place_high[2] / units:.3f} um")

extra = sorted(bit for bit in pairs if bit < low or bit > high)
if extra:
    failures.append(f"pairs outside bits {high}:{low}: {extra}")
if failures:
    for failure in failures:
        print(f"revision: FAIL {failure}")
    sys.exit(1)

digits = (width + 3) // 4
if wired != expected:
    fail(f"the wiring gives REVISION 0x{wired:0{digits}x}, the ID fields table 0x{expected:0{digits}x}")
print(f"revision: the wiring gives REVISION 0x{wired:0{digits}x}, as the table")
print("revision: pass")
