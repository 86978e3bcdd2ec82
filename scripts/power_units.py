#!/usr/bin/env python3
"""Power of one level by unit, from sign-off's power/instances.tsv.

Usage: power_units.py INSTANCES.tsv [--window-ns N] [--top K]

Named instances go to the unit of their first hierarchy level (u_staging,
u_rx, ...) or, for registers of the level itself, to the register's name.
Clock tree cells, clock gates, spares and the unnamed gates of synthesis
and repair have groups of their own. Prints milliwatts.
"""

import argparse
import re
import sys
from collections import defaultdict

MACRO_CELLS = re.compile(r"^(fakeram|droop_temp_monitor|cre_lane$|cre_link$)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clk_|cts)")
ICG_CELL = re.compile(r"^ICG")
REPAIR = re.compile(r"^(rebuffer|wire|hold|split|input|output|place|load_slew|max_length|gen_)")
SPARE = re.compile(r"^spare")


def unit_of(instance, cell):
    if MACRO_CELLS.match(cell):
        return "macros"
    if ICG_CELL.match(cell):
        return "clock gates"
    name = instance.split("/")[-1] if "/" in instance and not instance.startswith("u_") else instance
    if CLOCK_TREE.match(name):
        return "clock tree"
    if SPARE.match(name):
        return "spares"
    if name.startswith("_") or REPAIR.match(name):
        return "unnamed logic and repair"
    head = re.split(r"[.\[$]", name, maxsplit=1)[0]
    if head.startswith("u_"):
        return head
    # registers of the level itself: the name without its bit index
    return "registers: " + head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    total = defaultdict(float)
    count = defaultdict(int)
    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_units: unexpected header in {args.instances}: {header}")
        column = header.index("total_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_units: {args.instances}:{number}: {len(fields)} fields, want {len(header)}")
            unit = unit_of(fields[0], fields[1])
            total[unit] += float(fields[column])
            count[unit] += 1

    overall = sum(total.values())
    if overall <= 0:
        sys.exit("power_units: no power in the file")
    print(f"{'unit':40s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for unit, watts in sorted(total.items(), key=lambda item: -item[1])[: args.top]:
        print(f"{unit:40s} {count[unit]:7d} {watts * 1e3:9.3f} {100 * watts / overall:6.1f}%")
    print(f"{'total':40s} {sum(count.values()):7d} {overall * 1e3:9.3f}")


if __name__ == "__main__":
    main()
