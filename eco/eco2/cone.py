"""Synthesized cone of a register"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--register", required=True, help="RTL name of the register")
parser.add_argument("--depth", type=int, default=3, help="gates followed from the register's output")
args = parser.parse_args()


def fail(message):
    print(f"cone: FAIL {message}")
    sys.exit(1)


# Read the instances
text = open(args.netlist).read()
identifier = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instances = {}
for match in re.finditer(r"\n\s*(\w+)\s+" + identifier + r"\s*\((.*?)\);", text, re.S):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "inout", "wire", "module"):
        continue
    pins = {pin: net.lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + identifier + r"\s*\)", connections)}
    instances[name.lstrip("\\").strip()] = (cell, pins)
outputs = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
driver = {}
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name
        else:
            loads.setdefault(net, []).append(name)


def is_register(name):
    return instances[name][0].startswith(("DFF", "SDF", "DHL", "DLL"))


found = [name for name in instances if re.fullmatch(re.escape(args.register) + r"(\$.*)?", name)]
if len(found) != 1:
    fail(f"register {args.register} found {len(found)} times")
register = found[0]


# Walk the next-state cone back to registers and ports
def describe(name):
    cell, pins = instances[name]
    ins = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()) if pin not in outputs)
    out = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()) if pin in outputs)
    return f"{cell} {name}: {ins} -> {out}"


print(f"cone: next state of {register}")
seen = set()
front = [instances[register][1]["D"]]
while front:
    net = front.pop()
    source = driver.get(net)
    if source is None or source in seen:
        continue
    if is_register(source):
        print(f"cone:   from register {source} ({net})")
        continue
    seen.add(source)
    print(f"cone:   {describe(source)}")
    front += [value for pin, value in instances[source][1].items() if pin not in outputs]

# Follow the register's output to the gates that read it
print(f"cone: readers of {register}, {args.depth} gates deep")
front = [(instances[register][1].get("QN") or instances[register][1].get("Q"), 0)]
seen = set()
while front:
    net, depth = front.pop(0)
    for reader in loads.get(net, []):
        if reader in seen:
            continue
        seen.add(reader)
        if is_register(reader):
            print(f"cone:   {'  ' * depth}to register {reader}")
            continue
        print(f"cone:   {'  ' * depth}{describe(reader)}")
        if depth + 1 < args.depth:
            front += [(value, depth + 1) for pin, value in instances[reader][1].items() if pin in outputs]
