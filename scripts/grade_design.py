"""Point a copied design description at the grade's sources, clock and constraints.

Used by flow/grade.mk: the copy of design.json under the grade's source folder
names the patched copies of rtl/ and tb/, the grade's core period and its
functional constraints. Every other entry is kept as it is.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copied design.json, rewritten in place")
    parser.add_argument("--src", required=True, help="folder that holds the copies of rtl/ and tb/")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period", required=True, type=float, help="the grade's period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    args = parser.parse_args()

    with open(args.design) as channel:
        design = json.load(channel)

    def moved(path):
        return f"{args.src}/{path}" if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade: {len(clocks)} clocks named {args.clock} in {args.design}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]

    with open(args.design, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"grade: {args.design} names {args.src}, {args.clock} at {args.period} ns and {args.sdc}")


if __name__ == "__main__":
    main()
