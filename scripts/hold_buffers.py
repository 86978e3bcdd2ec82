#!/usr/bin/env python3
"""Where a level's hold buffers end, from its final Verilog netlist.

Usage: hold_buffers.py NETLIST.v

Follows each hold buffer (an instance named hold*) forward through any
further hold buffers to the pins of other cells that it drives, and counts
those pins by the register group of their instance (its first two name
levels, indices folded) and by kind: SI (scan input), D (data input) or
logic (any other cell's input). A buffer that reaches several pins counts
once for each. A measurement, not a check: it prints counts and exits 0.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "SN", "CON"}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    loads = collections.defaultdict(list)
    holds = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
        if name.lstrip("\\").startswith("hold"):
            holds[name] = pins
    if not holds:
        sys.exit(f"hold buffers: no instance named hold* in {sys.argv[1]}")
    groups = collections.Counter()
    kinds = collections.Counter()
    for pins in holds.values():
        stack = [pins.get("Y")]
        seen = set()
        ends = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if name in holds:
                    stack.append(holds[name].get("Y"))
                else:
                    ends.add((name, pin))
        for name, pin in ends:
            group = re.sub(r"\[\d+\]", "[]", name.lstrip("\\"))
            group = re.sub(r"\$.*", "", group)
            parts = group.split(".")
            kind = pin if pin in ("SI", "D") else "logic"
            groups[(".".join(parts[:2]), kind)] += 1
            kinds[kind] += 1
    print(f"hold buffers: {len(holds)} in {sys.argv[1]}")
    print("pins reached: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for (group, kind), count in groups.most_common(15):
        print(f"{count:6d}  {kind:5s}  {group}")


if __name__ == "__main__":
    main()
