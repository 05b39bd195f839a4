"""Nets of release 2.1's register file by function"""

import argparse
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="release 2.1's finished netlist")
parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of every cell in the netlist")
parser.add_argument("--out", required=True, help="table of the nets found, one line a net")
parser.add_argument("--width", type=int, default=4096, help="random patterns")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def fail(message):
    print(f"find nets: FAIL {message}")
    sys.exit(1)


# Read the cells' functions
# Each combinational output becomes a Python expression over its input pins;
# a cell with a flip-flop, latch or no function gives a free value.
functions = {}
inputs_of = {}
for path in args.libs:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", body) is not None
        pins = {}
        pin_inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_position = pin_start
            while depth:
                brace = re.compile(r"[{}]").search(body, pin_position)
                depth += 1 if brace.group() == "{" else -1
                pin_position = brace.end()
            pin_body = body[pin_start:pin_position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "input":
                pin_inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                pins[pin.group(1)] = None if sequential or not function else function.group(1)
        functions[name] = pins
        inputs_of[name] = pin_inputs
print(f"find nets: {len(functions)} cells read from {len(args.libs)} libraries")


# Turn a Liberty function into a Python expression
def expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "ONES" else f"p['{m.group(1)}']", text)
    return compile(text.strip(), function, "eval")


compiled = {cell: {pin: (expression(f) if f else None) for pin, f in pins.items()} for cell, pins in functions.items()}


# Read the netlist
with open(args.netlist) as handle:
    netlist = handle.read()
module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", netlist, re.S)
if not module:
    fail(f"no module in {args.netlist}")
body = module.group(3)
ports = {}
for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
    for name in [n.strip() for n in names.split(",")]:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
if re.search(r"\bassign\b", body):
    fail("the netlist has assign statements, which this reader does not follow")

identifier = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instances = []
for match in re.finditer(r"\n\s*(\w+)\s+" + identifier + r"\s*\((.*?)\);", body, re.S):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "inout", "wire"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + identifier + r"?\s*\)", connections):
        if net:
            pins[pin] = net.lstrip("\\").strip()
    if pins:
        instances.append((cell, name.lstrip("\\").strip(), pins))
print(f"find nets: {len(instances)} instances, {len(ports)} port bits")
unknown = sorted({cell for cell, _, _ in instances if cell not in functions})
if unknown:
    fail(f"cells without Liberty: {' '.join(unknown[:5])}")


# Give every free net a random value
# Flip-flop, latch and macro outputs and input ports are free; tie cells and
# gates are evaluated in order of their inputs.
random.seed(args.seed)
ONES = (1 << args.width) - 1
value = {}
driver = {}
loads = {}
for port, direction in ports.items():
    if direction == "input":
        value[port] = random.getrandbits(args.width)
for cell, name, pins in instances:
    for pin, net in pins.items():
        if pin in functions[cell]:
            driver[net] = (name, cell, pin)
            if compiled[cell][pin] is None:
                value[net] = random.getrandbits(args.width)
        else:
            loads.setdefault(net, []).append((name, cell, pin))

# Nets without a driver that this reader knows (macro buses) are free too
for net in list(loads):
    if net not in driver and net not in value:
        value[net] = random.getrandbits(args.width)

# Look up registers and ports
def register(rtl_name):
    found = [name for _, name, _ in instances if re.fullmatch(re.escape(rtl_name) + r"(\$.*)?", name)]
    if len(found) != 1:
        fail(f"register {rtl_name} found {len(found)} times")
    return found[0]


def pin_net(instance, pin):
    for _, name, pins in instances:
        if name == instance:
            return pins[pin]
    fail(f"no instance {instance}")


def port_load(port):
    # Read an input port behind its port buffer
    sinks = loads.get(port, [])
    if len(sinks) == 1 and sinks[0][1].startswith("BUF"):
        return pin_net(sinks[0][0], "Y")
    return port


# Weight the patterns towards the change's cases
# Three patterns in four take a word access in the low 128 bytes, whose
# index is 7, 18, 19 or random, both on the bus and in the captured address;
# uniform patterns would reach a legal address once in a thousand.
def pattern_mask(probability):
    mask = 0
    for bit in range(args.width):
        if random.random() < probability:
            mask |= 1 << bit
    return mask


def force(net, mask, ones):
    value[net] = (value[net] & ~mask | ones & mask) & ONES


def index_values():
    words = [0] * 5
    for bit in range(args.width):
        index = random.choice([7, 18, 19, random.getrandbits(5)])
        for position in range(5):
            if index >> position & 1:
                words[position] |= 1 << bit
    return words


focus = pattern_mask(0.75)
force("ahb_hsel", focus & pattern_mask(0.75), ONES)
force("ahb_htrans[1]", focus & pattern_mask(0.75), ONES)
force("ahb_hready", focus & pattern_mask(0.75), ONES)
size_mask = focus & pattern_mask(0.875)
for bit, level in ((2, 0), (1, ONES), (0, 0)):
    force(f"ahb_hsize[{bit}]", size_mask, level)
for bit in list(range(7, 12)) + [0, 1]:
    force(f"ahb_haddr[{bit}]", focus, 0)
for position, word in enumerate(index_values()):
    force(f"ahb_haddr[{position + 2}]", focus, word)

# Captured address, size and response registers, whose QN carries the
# complement (checked below)
for bit in list(range(7, 12)) + [0, 1]:
    force(pin_net(register(f"u_regs.addr_q[{bit}]"), "QN"), focus, ONES)
for position, word in enumerate(index_values()):
    force(pin_net(register(f"u_regs.addr_q[{position + 2}]"), "QN"), focus, ~word & ONES)
force(pin_net(register("u_regs.size_ok_q"), "QN"), focus & pattern_mask(0.875), 0)
force(pin_net(register("u_regs.ahb_hresp"), "QN"), focus & pattern_mask(0.875), ONES)
force(pin_net("u_fabric_reset.u_stage2", "QN"), focus & pattern_mask(0.875), 0)

pending = [(cell, name, pins) for cell, name, pins in instances if any(compiled[cell].get(pin) for pin in pins)]
waiting = {}
ready = []
for entry in pending:
    cell, name, pins = entry
    missing = [pins[pin] for pin in inputs_of[cell] if pin in pins and pins[pin] not in value]
    if missing:
        waiting[id(entry)] = [entry, len(set(missing))]
        for net in set(missing):
            waiting.setdefault(net, []).append(id(entry))
    else:
        ready.append(entry)
while ready:
    cell, name, pins = ready.pop()
    p = {pin: value.get(pins.get(pin), 0) for pin in inputs_of[cell]}
    for pin, code in compiled[cell].items():
        if code is None or pin not in pins:
            continue
        net = pins[pin]
        value[net] = eval(code, {"ONES": ONES}, {"p": p}) & ONES
        for key in waiting.pop(net, []):
            waiting[key][1] -= 1
            if waiting[key][1] == 0:
                ready.append(waiting[key][0])
unset = [net for net in driver if net not in value]
if unset:
    fail(f"{len(unset)} nets could not be evaluated (a loop?), for example {unset[0]}")
print(f"find nets: {len(value)} nets evaluated on {args.width} weighted random patterns")


# Find each register's polarity
# Synthesis may store a register's value or its complement; the test names
# what QN carries: the value (True) or its complement (False).
polarities = {}


def stored(rtl_name, test):
    instance = register(rtl_name)
    qn = value[pin_net(instance, "QN")]
    d = value[pin_net(instance, "D")]
    polarity = test(qn, d)
    polarities[rtl_name] = polarity
    if polarity is None:
        fail(f"the polarity of {rtl_name} is not decided")
    print(f"find nets: {rtl_name} is {instance}, QN carries {'the value' if polarity else 'the complement'}")
    return qn if polarity else ~qn & ONES


def port_value(port):
    return value[port_load(port)]


hrst = value[pin_net("u_fabric_reset.u_stage2", "QN")]
take = port_value("ahb_hsel") & port_value("ahb_htrans[1]") & port_value("ahb_hready")


# Decide a captured register from its hold and load
def captured(port):
    def test(qn, d):
        hold_low = ~take & ONES
        if (d ^ ~qn) & hold_low & ONES:
            return None
        if not (d ^ port_value(port)) & take:
            return False
        if not (d ^ ~port_value(port)) & take & ONES:
            return True
        return None
    return test


# Decide a register that reads 0 in reset
def cleared(qn, d):
    if not d & hrst:
        return False
    if not ~d & hrst & ONES:
        return True
    return None


# Decide a register from the output port that it drives
def drives(port):
    def test(qn, d):
        if value[port] == qn:
            return True
        if value[port] == ~qn & ONES:
            return False
        return None
    return test


addr_q = [stored(f"u_regs.addr_q[{bit}]", captured(f"ahb_haddr[{bit}]")) for bit in range(12)]
write_q = stored("u_regs.write_q", captured("ahb_hwrite"))
hsize_ok = ~port_value("ahb_hsize[2]") & port_value("ahb_hsize[1]") & ~port_value("ahb_hsize[0]") & ONES
hreadyout = stored("u_regs.ahb_hreadyout", drives("ahb_hreadyout"))
hresp = stored("u_regs.ahb_hresp", drives("ahb_hresp"))
data_write = stored("u_regs.data_write", cleared)


def size_test(qn, d):
    hold_low = ~take & ONES
    if (d ^ ~qn) & hold_low & ONES:
        return None
    if not (d ^ hsize_ok) & take:
        return False
    if not (d ^ ~hsize_ok) & take & ONES:
        return True
    return None


size_ok_q = stored("u_regs.size_ok_q", size_test)
if polarities.get("u_regs.size_ok_q") or polarities.get("u_regs.ahb_hresp") or any(polarities.get(f"u_regs.addr_q[{bit}]") for bit in range(12)):
    fail("a weighted register's QN carries its value, so the weights above miss the change's cases")


# Build the functions that the change reads
def mux(select, high, low):
    return (select & high | ~select & low) & ONES


late = ~hreadyout & ~hresp & ~hrst & ONES
decide = ~hrst & (take | late) & ONES
decide_write = mux(late, write_q, port_value("ahb_hwrite"))
decide_size_ok = mux(late, size_ok_q, hsize_ok)
decide_addr = [mux(late, addr_q[bit], port_value(f"ahb_haddr[{bit}]")) for bit in range(12)]


def all_of(*terms):
    result = ONES
    for term in terms:
        result &= term
    return result


def bits(word, pattern, first):
    # AND of address bits against a pattern, most significant first
    terms = []
    for offset, char in enumerate(reversed(pattern)):
        bit = word[first + offset]
        terms.append(bit if char == "1" else ~bit & ONES)
    return all_of(*terms)


targets = {
    "hrst": hrst,
    "decide": decide,
    "decide_write": decide_write,
    "write_commit": data_write & ~hrst & ONES,
    "legal_base": bits(decide_addr, "00000", 7) & bits(decide_addr, "00", 0) & decide_size_ok,
    "decide_legal": bits(decide_addr, "00000", 7) & bits(decide_addr, "00", 0) & decide_size_ok & decide,
    "decide_size_ok": decide_size_ok,
    "upper_zero": bits(decide_addr, "00000", 7),
    "aligned": bits(decide_addr, "00", 0),
    "upper_zero_aligned": bits(decide_addr, "00000", 7) & bits(decide_addr, "00", 0),
    "decide_upper_zero_aligned": bits(decide_addr, "00000", 7) & bits(decide_addr, "00", 0) & decide,
    "late": late,
}
haddr = [port_value(f"ahb_haddr[{bit}]") for bit in range(12)]
for source, word, size in (("captured", addr_q, size_ok_q), ("bus", haddr, hsize_ok)):
    upper = bits(word, "00000", 7)
    low = bits(word, "00", 0)
    targets.update({
        f"{source}_legal": upper & low & size,
        f"{source}_upper_zero": upper,
        f"{source}_aligned": low,
        f"{source}_size_ok": size,
        f"{source}_upper_zero_aligned": upper & low,
        f"{source}_upper_zero_size_ok": upper & size,
        f"{source}_aligned_size_ok": low & size,
    })
targets.update({
    "index_4_7": bits(decide_addr, "001", 4),
    "hwdata[0]": port_value("ahb_hwdata[0]"),
})
for bit in range(2, 7):
    targets[f"decide_addr[{bit}]"] = decide_addr[bit]
    targets[f"addr_q[{bit}]"] = addr_q[bit]


# Match every net against each function and its complement
with open(args.out, "w") as out:
    out.write("# function,polarity,net,driver,cell\n")
    found = 0
    for name, target in targets.items():
        matches = []
        for net, signal in value.items():
            if signal == target:
                matches.append((net, "true"))
            elif signal == ~target & ONES:
                matches.append((net, "inverted"))
        for net, polarity in matches:
            source = driver.get(net, ("port", "port", ""))
            out.write(f"{name},{polarity},{net},{source[0]},{source[1]}\n")
        found += bool(matches)
        print(f"find nets: {name}: {len(matches)} nets")
print(f"find nets: {found} of {len(targets)} functions found in {args.out}")
