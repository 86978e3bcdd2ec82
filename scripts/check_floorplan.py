#!/usr/bin/env python3
# Floorplan targets of one level, from its placed or final DEF

import argparse
import math
import re
import sys

from layout_read import Design, Library, ReadError, overlaps, place_box, place_point

UTILIZATION_PCT = {"cre_lane": 64.0, "cre_link": 62.0}
# The targets are the densities that the partitions are sized to, so a
# final utilization may stray from its target by this much either way.
UTILIZATION_BAND_PCT = 2.0
TOP_LAYER = {"cre_lane": "M6", "cre_link": "M6", "cre": "M7"}
CHANNEL_UM = 12.0
MONITOR_DISTANCE_UM = 40.0
MONITOR_KEEPOUT_UM = 4.0
PIN_ACCESS_UM = 0.2
PIN_SIDES = {
    "cre": [("rx_", "west"), ("tx_", "east"), ("axi_", "south"),
            ("reg_|core_clk|core_rst_n|scan_|test_mode", "north")],
    "cre_link": [("rx_", "west"), ("tx_", "east"), ("issue_|send_", "south")],
    "cre_lane": [("issue_|send_", "north"), ("operand_|store_", "south")],
}
TOP = "cre"
MONITOR_CELL = "droop_temp_monitor"

failures = 0


def report(status, item, text):
    global failures
    if status == "FAIL":
        failures += 1
    print(f"{status:<12} {item:<20} {text}")


def listing(names, most=8):
    names = sorted(names)
    more = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + more


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# utilization

def utilization(design):
    used = 0.0
    for component in design.components.values():
        if not component.master.startswith(("FILLER", "DECAP")):
            macro = design.macro(component)
            used += macro.width * macro.height
    return 100.0 * used / area(design.core())


def check_utilization(block, design):
    target = UTILIZATION_PCT[block]
    value = utilization(design)
    status = "PASS" if abs(value - target) <= UTILIZATION_BAND_PCT else "FAIL"
    report(status, "utilization", f"{block} {value:.1f}% of its core "
           f"(target {target:.0f}% within {UTILIZATION_BAND_PCT:.0f} points)")


# partitions at the top

def check_partitions(design):
    names = ["u_link"] + [f"u_lane{k}" for k in range(4)]
    missing = [name for name in names if name not in design.components]
    if missing:
        report("FAIL", "channels", f"no instance {listing(missing)}")
        return None
    boxes = {name: design.box(design.components[name]) for name in names}
    turned = [name for name in names if design.components[name].orient not in ("N", "FN")]
    if turned:
        report("FAIL", "partition turn", f"{listing(turned)} not N or FN, so their north edge moves")
    gaps = [("L0-L1", boxes["u_lane1"][0] - boxes["u_lane0"][2]),
            ("L2-L3", boxes["u_lane3"][0] - boxes["u_lane2"][2])]
    gaps += [(f"link-L{k}", boxes["u_link"][1] - boxes[f"u_lane{k}"][3]) for k in range(4)]
    bad = [f"{name} {gap:.2f}" for name, gap in gaps if not 0.0 <= gap <= CHANNEL_UM]
    text = ", ".join(f"{name} {gap:.2f}" for name, gap in gaps) + f" um (0 to {CHANNEL_UM:.0f})"
    report("FAIL" if bad else "PASS", "channels", text)
    lanes = [boxes[f"u_lane{k}"] for k in range(4)]
    return ((min(box[0] for box in lanes) + max(box[2] for box in lanes)) / 2,
            (min(box[1] for box in lanes) + max(box[3] for box in lanes)) / 2)


# monitor

def find_monitor(design):
    found = [component for component in design.components.values() if component.master == MONITOR_CELL]
    if len(found) != 1:
        raise ReadError(f"{len(found)} instances of {MONITOR_CELL}, want one")
    return found[0]


def monitor_shapes(design, monitor, pins_only=False):
    macro = design.macro(monitor)
    shapes = []
    for use, pin_shapes in macro.pins.values():
        shapes += pin_shapes
    if not pins_only:
        shapes += macro.obstructions
    return [(layer, place_box(monitor.orient, box, macro.width, macro.height, (monitor.x, monitor.y)))
            for layer, box in shapes]


def check_monitor(design, lanes_centre):
    monitor = find_monitor(design)
    box = design.box(monitor)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if lanes_centre is None:
        report("FAIL", "monitor distance", "no lanes to measure from")
    else:
        distance = math.dist(centre, lanes_centre)
        report("PASS" if distance <= MONITOR_DISTANCE_UM else "FAIL", "monitor distance",
               f"{distance:.2f} um from the lanes' centre (at most {MONITOR_DISTANCE_UM:.0f})")

    keepout = (box[0] - MONITOR_KEEPOUT_UM, box[1] - MONITOR_KEEPOUT_UM,
               box[2] + MONITOR_KEEPOUT_UM, box[3] + MONITOR_KEEPOUT_UM)
    inside = [component.name for component in design.components.values()
              if design.macro(component).kind.startswith(("CORE", "ENDCAP"))
              and overlaps(design.box(component), keepout)]
    report("FAIL" if inside else "PASS", "monitor keep-out",
           f"{len(inside)} cells within {MONITOR_KEEPOUT_UM:.0f} um" + (f": {listing(inside)}" if inside else ""))
    return monitor, box


def uncovered_area(box, rects):
    rects = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
             for r in rects if overlaps(r, box)]
    xs = sorted({box[0], box[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({box[1], box[3]} | {r[1] for r in rects} | {r[3] for r in rects})
    open_area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                open_area += (x2 - x1) * (y2 - y1)
    return open_area


def check_over_monitor(design, mode, monitor, box, top_layer):
    if mode == "placed":
        # Without wires, every signal layer over the macro must be closed by
        # its own obstructions, its pins or a routing blockage. A gap under two
        # pitches, such as the ring around a pin, can't hold a wire, so each
        # shape is grown by one pitch.
        shapes = monitor_shapes(design, monitor)
        shapes += [(layer, rect) for layer, soft, rect in design.blockages if layer]
        layers = design.library.layers[:design.library.routing_index(top_layer) + 1]
        open_layers = []
        for layer in layers:
            grow = design.library.pitch[layer]
            hole = uncovered_area(box, [(rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
                                        for item, rect in shapes if item == layer])
            if hole > 1e-6:
                open_layers.append(f"{layer} {hole:.2f} um2")
        report("FAIL" if open_layers else "PASS", "monitor blockage",
               f"open over the monitor: {', '.join(open_layers)}" if open_layers
               else f"{layers[0]} to {layers[-1]} closed over the monitor")
        report("NOT CHECKED", "wires over monitor", "placed DEF has no routed wires")
        return
    pins = monitor_shapes(design, monitor, pins_only=True)
    own_nets = {net for net, pins_on in design.connections.items()
                if any(inst == monitor.name for inst, pin in pins_on)}
    crossing = set()
    for net, layer, wire in design.wires:
        if not overlaps(wire, box):
            continue
        part = (max(wire[0], box[0]), max(wire[1], box[1]), min(wire[2], box[2]), min(wire[3], box[3]))
        at_pin = net in own_nets and any(
            rect[0] - PIN_ACCESS_UM <= part[0] and part[2] <= rect[2] + PIN_ACCESS_UM
            and rect[1] - PIN_ACCESS_UM <= part[1] and part[3] <= rect[3] + PIN_ACCESS_UM
            for item, rect in pins)
        if not at_pin:
            crossing.add(f"{net} ({layer})")
    report("FAIL" if crossing else "PASS", "wires over monitor",
           f"{len(crossing)} signal nets cross the monitor" + (f": {listing(crossing)}" if crossing else ""))


# chip M7 tracks

def m7_grid(design):
    patterns = [(start, count, step) for axis, start, count, step, layers in design.tracks
                if axis == "X" and "M7" in layers]
    pitch = design.library.pitch.get("M7")
    if not patterns or not pitch:
        raise ReadError("no vertical M7 tracks in the DEF or no M7 pitch in the LEF")
    return min(start for start, count, step in patterns), pitch, patterns


def check_m7_tracks(design, mode):
    origin, pitch, patterns = m7_grid(design)
    reserved = lambda x: round((x - origin) / pitch) % 3 == 2
    used = sorted({round(start + k * step, 4) for start, count, step in patterns for k in range(count)})
    taken = [x for x in used if reserved(x)]
    chip_tracks = len([n for n in range(int((design.die[2] - origin) / pitch) + 1) if n % 3 == 2])
    report("FAIL" if taken else "PASS", "M7 track grid",
           f"{len(used)} router tracks, {len(taken)} on the chip's {chip_tracks} "
           f"(x = {origin + 2 * pitch:.3f} + {3 * pitch:.3f} n um)")
    if mode == "placed":
        report("NOT CHECKED", "M7 wires", "placed DEF has no routed wires")
        return
    half = design.library.width["M7"] / 2
    hit = set()
    for net, layer, wire in design.wires:
        if layer != "M7":
            continue
        first = math.ceil((wire[0] - half - origin) / pitch)
        last = math.floor((wire[2] + half - origin) / pitch)
        for n in range(first, last + 1):
            track = origin + n * pitch
            if n % 3 == 2 and track - half < wire[2] - 1e-6 and wire[0] + 1e-6 < track + half:
                hit.add(net)
                break
    report("FAIL" if hit else "PASS", "M7 wires",
           f"{len(hit)} nets on the chip's M7 tracks" + (f": {listing(hit)}" if hit else ""))


# pin sides

def check_pin_sides(block, design):
    rules = [(re.compile(pattern), side) for pattern, side in PIN_SIDES[block]]
    die = design.die
    wrong = []
    for name, net, use, shapes in design.pins:
        if use in ("POWER", "GROUND"):
            continue
        want = next((side for pattern, side in rules if pattern.match(name)), None)
        if want is None:
            if block == TOP:
                wrong.append(f"{name} (no side given)")
            continue
        sides = set()
        for layer, (x1, y1, x2, y2) in shapes:
            sides |= {side for side, touch in (("west", x1 <= die[0] + 1e-3), ("east", x2 >= die[2] - 1e-3),
                                               ("south", y1 <= die[1] + 1e-3), ("north", y2 >= die[3] - 1e-3))
                      if touch}
        if want not in sides:
            wrong.append(f"{name} {'/'.join(sorted(sides)) or 'unplaced or inside'}")
    rule_text = ", ".join(f"{pattern} {side}" for pattern, side in PIN_SIDES[block])
    report("FAIL" if wrong else "PASS", "pin sides",
           f"{len(wrong)} pins off their edge: {listing(wrong)}" if wrong else rule_text)


# SRAM orientation

def pin_edge(macro):
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for use, shapes in macro.pins.values():
        if use in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            counts["west"] += x1 <= 1e-3
            counts["east"] += x2 >= macro.width - 1e-3
            counts["south"] += y1 <= 1e-3
            counts["north"] += y2 >= macro.height - 1e-3
    return max(counts, key=counts.get)


def check_sram_orientation(design):
    srams = {name: component for name, component in design.components.items()
             if component.master.startswith("fakeram")}
    if not srams:
        report("NOT CHECKED", "SRAM orientation", "no SRAM at this level")
        return
    centres = {}
    for component in design.components.values():
        if design.macro(component).kind.startswith("CORE"):
            box = design.box(component)
            centres[component.name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    logic = {name: [] for name in srams}
    for net, pins in design.connections.items():
        insts = {inst for inst, pin in pins}
        cells = [centres[inst] for inst in insts if inst in centres]
        for inst in insts & srams.keys():
            if cells:
                logic[inst].append((sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells)))

    wrong = []
    for name, component in srams.items():
        macro = design.macro(component)
        edge = pin_edge(macro)
        middle = {"west": (0, macro.height / 2), "east": (macro.width, macro.height / 2),
                  "south": (macro.width / 2, 0), "north": (macro.width / 2, macro.height)}[edge]
        px, py = place_point(component.orient, *middle, macro.width, macro.height)
        cx, cy = place_point(component.orient, macro.width / 2, macro.height / 2, macro.width, macro.height)
        box = design.box(component)
        if not logic[name]:
            wrong.append(f"{name} (no cells on its nets)")
            continue
        lx = sum(x for x, y in logic[name]) / len(logic[name])
        ly = sum(y for x, y in logic[name]) / len(logic[name])
        if abs(px - cx) > abs(py - cy):
            facing, beyond = ("east", lx > box[2]) if px > cx else ("west", lx < box[0])
        else:
            facing, beyond = ("north", ly > box[3]) if py > cy else ("south", ly < box[1])
        if not beyond:
            wrong.append(f"{name} pins {facing}, logic at {lx:.1f} {ly:.1f}")
    report("FAIL" if wrong else "PASS", "SRAM orientation",
           f"{len(wrong)} of {len(srams)} with their pins away from their logic: {listing(wrong, 4)}"
           if wrong else f"{len(srams)} SRAMs with their pin edge toward their logic")


# routing layers

def check_layers(block, design, mode, settings):
    limit = TOP_LAYER[block]
    index = design.library.routing_index
    high = [name for name, net, use, shapes in design.pins
            if any(index(layer) > index(limit) for layer, box in shapes) and use not in ("POWER", "GROUND")]
    report("FAIL" if high else "PASS", "pin layers",
           f"{len(high)} signal pins above {limit}: {listing(high)}" if high else f"signal pins on {limit} or below")
    if settings:
        try:
            text = open(settings).read()
        except OSError as error:
            raise ReadError(f"cannot read {settings}: {error.strerror}")
        found = re.search(r"^\s*set\s+signal_layers\s+(\w+)-(\w+)", text, re.M)
        if not found:
            report("FAIL", "layer setting", f"no signal_layers setting in {settings}")
        else:
            top = found.group(2)
            report("PASS" if 0 <= index(top) <= index(limit) else "FAIL", "layer setting",
                   f"signal layers {found.group(1)} to {top} (at most {limit})")
    reason = "placed DEF has no routed wires" if mode == "placed" else \
        "judged by sign-off's routing check (top_layer)"
    report("NOT CHECKED", "wire layers", reason)


def main():
    parser = argparse.ArgumentParser(description="Check a level's floorplan targets on its DEF.")
    parser.add_argument("block", choices=sorted(TOP_LAYER))
    parser.add_argument("def_file")
    parser.add_argument("--mode", choices=("placed", "final"), required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--partition", action="append", default=[], metavar="BLOCK=DEF")
    args = parser.parse_args()
    print(f"floorplan check of {args.block}, {args.mode}: {args.def_file}")

    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        design = Design(library)
        region = []

        # Keep only wires on M7 or over the monitor, to hold the top's DEF in memory.
        def keep(net, layer, box):
            if not region and args.block == TOP:
                region.append(design.box(find_monitor(design)))
            return layer == "M7" or (region and overlaps(box, region[0]))

        design.read(args.def_file, keep)
        if design.name != args.block:
            raise ReadError(f"DEF holds {design.name}, not {args.block}")
        if args.mode == "final" and design.routed_nets == 0:
            raise ReadError("final DEF has no routed nets")
        unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
        if unplaced:
            report("FAIL", "placement", f"{len(unplaced)} unplaced: {listing(unplaced)}")

        if args.block == TOP:
            for item in args.partition:
                block, path = item.split("=", 1)
                partition = Design(library)
                partition.read(path)
                check_utilization(block, partition)
            if not args.partition:
                report("FAIL", "utilization", "no partition DEF given")
            lanes_centre = check_partitions(design)
            monitor, box = check_monitor(design, lanes_centre)
            check_over_monitor(design, args.mode, monitor, box, TOP_LAYER[TOP])
            check_m7_tracks(design, args.mode)
        else:
            check_utilization(args.block, design)
            check_sram_orientation(design)
        check_pin_sides(args.block, design)
        check_layers(args.block, design, args.mode, args.settings)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        report("FAIL", "cannot run", str(error))

    print(f"floorplan check of {args.block}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
