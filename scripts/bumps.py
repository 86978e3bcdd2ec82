#!/usr/bin/env python3
"""Bump array of the tile and its feed points on the M9 straps, as [power] sources lines."""

import argparse
import math
import re
import sys

MONITOR = "u_monitor"
NETS = ("VDD", "VSS", "VDD_MON")


def read_def(path):
    units = 1000
    die = None
    monitor = None
    straps = {net: [] for net in NETS}
    section = None
    net = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif words[0] in ("COMPONENTS", "SPECIALNETS") :
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    if len(parts) > 2 and parts[1] == MONITOR:
                        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        monitor = (int(place.group(1)) / units, int(place.group(2)) / units, parts[2])
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net in straps:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 == x1:
                        low, high = sorted((int(y0), int(y1)))
                        straps[net].append((int(x0) / units, int(width) / units, low / units, high / units))
    if die is None or monitor is None:
        sys.exit(f"bumps: {path} has no DIEAREA or no {MONITOR}")
    for name in NETS:
        if not straps[name]:
            sys.exit(f"bumps: {path} has no M9 straps of {name}")
    return die, monitor, straps


def monitor_size(lef, master):
    with open(lef) as text:
        found = re.search(r"MACRO " + re.escape(master) + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S)
    if not found:
        sys.exit(f"bumps: {lef} has no MACRO {master}")
    return float(found.group(1)), float(found.group(2))


# Points tile each strap of the pad's net under the pad, one square of the
# strap's width each.
def feed_points(straps, centre, pad):
    points = []
    left, right = centre[0] - pad / 2, centre[0] + pad / 2
    bottom, top = centre[1] - pad / 2, centre[1] + pad / 2
    for x, width, low, high in straps:
        if x - width / 2 < left or x + width / 2 > right:
            continue
        count = int((pad + 1e-6) // width)
        start = centre[1] - (count - 1) * width / 2
        for k in range(count):
            y = start + k * width
            if low + width / 2 <= y <= high - width / 2 and bottom <= y <= top:
                points.append((round(x, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or floorplanned DEF of the top")
    parser.add_argument("--monitor-lef", default="macros/droop_temp_monitor.lef")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=20.0, help="pad size, um")
    args = parser.parse_args()

    die, monitor, straps = read_def(args.def_file)
    width, height = monitor_size(args.monitor_lef, monitor[2])
    monitor_centre = (monitor[0] + width / 2, monitor[1] + height / 2)

    # The array is phased so that one site lies over the monitor's centre,
    # and that site is VDD_MON's bump.
    margin = args.pad / 2
    columns = range(-math.floor((monitor_centre[0] - die[0] - margin) / args.pitch),
                    math.floor((die[2] - margin - monitor_centre[0]) / args.pitch) + 1)
    rows = range(-math.floor((monitor_centre[1] - die[1] - margin) / args.pitch),
                 math.floor((die[3] - margin - monitor_centre[1]) / args.pitch) + 1)
    bumps = {net: [] for net in NETS}
    for row in rows:
        for column in columns:
            centre = (monitor_centre[0] + column * args.pitch, monitor_centre[1] + row * args.pitch)
            if row == 0 and column == 0:
                net = "VDD_MON"
            else:
                net = "VDD" if (row + column) % 2 else "VSS"
            points = feed_points(straps[net], centre, args.pad)
            if not points:
                sys.exit(f"bumps: the {net} bump at ({centre[0]:.3f}, {centre[1]:.3f}) has no {net} strap under it")
            bumps[net].append((centre, points))

    count = sum(len(sites) for sites in bumps.values())
    print(f"# Generated by scripts/bumps.py from {args.def_file}: {len(columns)} x {len(rows)} bumps "
          f"at a {args.pitch:g} um pitch, pads of {args.pad:g} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.")
    print(f"# VDD and VSS alternate, and the site over the monitor is VDD_MON's. Each line is one bump "
          f"({count} in all), fed on the M9 straps under its pad.")
    for net in NETS:
        print(f"sources.{net} = [")
        for centre, points in bumps[net]:
            print("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
