#!/usr/bin/env python3
"""Cycle figures of the interface document, from the FIGURE lines of the bench's runs."""

import argparse
import re
import sys

LINE = re.compile(r"^FIGURE (first|later) logk=(\d+) r=(\d+) cycles=(\d+) irq_less_cycles=(-?[\d.]+) "
                  r"done_after_last=(-?[\d.]+) last=(\S+(?: or W)?) reads(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="label=log of each run")
    args = parser.parse_args()

    failed = False
    rows = {}
    for entry in args.logs:
        label, path = entry.split("=", 1)
        text = open(path).read()
        if "BENCH PASS" not in text:
            print(f"cycle figures: FAIL {path} did not end in BENCH PASS")
            failed = True
        blocks = 0
        for line in text.splitlines():
            match = LINE.match(line)
            if not match:
                if line.startswith("FIGURE"):
                    print(f"cycle figures: FAIL unread line in {path}: {line}")
                    failed = True
                continue
            kind, logk, r, cycles, irq, done, _, reads = match.groups()
            logk = int(logk)
            n = 1 << (2 * logk)
            side = "least" if int(r) == 256 else "greatest"
            reads = dict(item.split("=") for item in reads.split())
            key = (label, logk)
            row = rows.setdefault(key, {"first": [], "least": [], "greatest": [], "irq": [], "done": [],
                                        "store_reads": 0, "load_reads": 0, "k": 1 << logk, "n": n})
            blocks += 1
            if kind == "first":
                row["first"].append(int(cycles))
            else:
                row[side].append(int(cycles))
            row["irq"].append(float(irq))
            row["done"].append(float(done))
            row["store_reads"] = max(row["store_reads"], int(reads["S5"]))
            row["load_reads"] = max(row["load_reads"], max(int(reads[f"L{p}"]) for p in range(1, 6)))
        if blocks == 0:
            print(f"cycle figures: FAIL no FIGURE line in {path}")
            failed = True

    print("cycle figures: run             k      n          CYCLES, least r    CYCLES, greatest r  "
          "first      irq less CYCLES  DONE after last (clk)  reads")
    for (label, logk), row in sorted(rows.items()):
        least = row["least"]
        greatest = row["greatest"]
        first = row["first"]
        if not least or not greatest:
            print(f"cycle figures: FAIL {label} logk {logk} lacks a later block at one end of r")
            failed = True
            continue
        print(f"cycle figures: {label:15s} {row['k']:<6d} {row['n']:<10d} "
              f"{min(least)} to {max(least)} ({len(least)})  {min(greatest)} to {max(greatest)} ({len(greatest)})  "
              f"{min(first)} to {max(first)}  {min(row['irq']):.2f} to {max(row['irq']):.2f}     "
              f"{max(row['done']):.1f} (bound {2 * row['k'] + 200})        "
              f"load {row['load_reads']}, P5 store {row['store_reads']}")
        if max(row["done"]) > 2 * row["k"] + 200:
            print(f"cycle figures: FAIL {label} logk {logk}: DONE later than 2k + 200 clk and four hclk cycles")
            failed = True
    if failed:
        sys.exit(1)
    print("cycle figures: pass")


if __name__ == "__main__":
    main()
