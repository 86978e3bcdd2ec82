#!/usr/bin/env python3
# Wrapper netlist and ring wires of two abutting tiles

import argparse
import gzip
import re
import sys

TILES = ("west", "east")

# west tile's send port into the east tile, credits back
RING = """
west tx_valid east rx_valid
west tx_header east rx_header
west tx_data east rx_data
west tx_active east rx_active
east rx_credit west tx_credit
east rx_ready west tx_ready
"""


def fail(message):
    raise SystemExit(f"FAIL two-tile: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def tile_ports(netlist, module):
    text = read_text(netlist)
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start.end():end], re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        fail(f"{netlist}: module {module} declares no ports")
    return ports


def read_ring(path, ports):
    pairs = []
    text = read_text(path) if path else RING
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in TILES or words[2] not in TILES or words[0] == words[2]:
            fail(f"{path or 'ring'}:{number}: want 'TILE OUTPUT OTHER_TILE INPUT'")
        driver_tile, driver, receiver_tile, receiver = words
        for name, direction in ((driver, "output"), (receiver, "input")):
            if ports.get(name, ("",))[0] != direction:
                fail(f"{path or 'ring'}:{number}: {name} is no {direction} of the tile")
        if ports[driver][1:] != ports[receiver][1:]:
            fail(f"{path or 'ring'}:{number}: {driver} and {receiver} differ in width")
        pairs.append((driver_tile, driver, receiver_tile, receiver))
    if not pairs:
        fail(f"{path or 'ring'} pairs no ports")
    return pairs


def bits(name, port):
    direction, msb, lsb = port
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def range_text(port):
    return "" if port[1] is None else f"[{port[1]}:{port[2]}] "


def write_wrapper(path, module, top, ports, pairs):
    driven = {(tile, name) for pair in pairs for tile, name in (pair[0:2], pair[2:4])}
    nets = {}
    for driver_tile, driver, receiver_tile, receiver in pairs:
        nets[(driver_tile, driver)] = nets[(receiver_tile, receiver)] = f"{driver_tile}_{driver}"

    lines = [f"module {top} ("]
    declarations = []
    for tile in TILES:
        for name, port in ports.items():
            if (tile, name) not in driven:
                declarations.append(f"  {port[0]} {range_text(port)}{tile}_{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for driver_tile, driver, _, _ in pairs:
        lines.append(f"  wire {range_text(ports[driver])}{driver_tile}_{driver};")
    for tile in TILES:
        lines.append(f"  {module} u_{tile} (")
        connections = [f"    .{name}({nets.get((tile, name), f'{tile}_{name}')})" for name in ports]
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def def_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (
                layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    return width, pins


def layer_rc(path):
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", read_text(path)):
        values[layer] = (float(resistance) * 1000.0, float(capacitance))
    if not values:
        fail(f"{path} sets no layer RC")
    return values


def port_net_caps(path):
    # wire capacitance of each port net, fF
    names = {}
    caps = {}
    scale = 1.0
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and line[1].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                key, total = line.split()[1:3]
                caps[names.get(key, key)] = float(total) * scale
    return caps


def write_spef(path, top, ports, pairs, pins, width, rc, caps, load_ff, mode, report):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{top}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "two_tile.py"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    rows = []
    segments = 4
    for driver_tile, driver, receiver_tile, receiver in pairs:
        for driver_bit, receiver_bit in zip(bits(driver, ports[driver]), bits(receiver, ports[receiver])):
            if driver_bit not in pins or receiver_bit not in pins:
                fail(f"the tile's DEF has no pin {driver_bit} or {receiver_bit}")
            layer, x_driver, y_driver = pins[driver_bit]
            _, x_receiver, y_receiver = pins[receiver_bit]

            # east tile one die width east, same orientation
            offset = width if driver_tile == "west" else -width
            distance = abs(x_receiver + offset - x_driver) + abs(y_receiver - y_driver)
            if layer not in rc:
                fail(f"the kit's RC script has no layer {layer} for pin {driver_bit}")
            ohm_per_um, ff_per_um = rc[layer]
            if mode == "setup":
                budget = load_ff - caps.get(receiver_bit, 0.0)
                length = max(distance, budget / ff_per_um)
            else:
                length = distance
            resistance = ohm_per_um * length
            capacitance = ff_per_um * length
            elmore_ps = resistance * capacitance / 2.0 * 1e-3
            net = f"{driver_tile}_{driver_bit}"
            rows.append((net, layer, distance, length, capacitance, resistance, elmore_ps))

            start = f"u_{driver_tile}:{driver_bit}"
            end = f"u_{receiver_tile}:{receiver_bit}"
            nodes = [start] + [f"{net}:{index}" for index in range(1, segments)] + [end]
            lines += [f"*D_NET {net} {capacitance:.6g}", "*CONN", f"*I {start} O", f"*I {end} I", "*CAP"]
            share = capacitance / segments
            for index, node in enumerate(nodes, 1):
                weight = 0.5 if index in (1, len(nodes)) else 1.0
                lines.append(f"{index} {node} {share * weight:.6g}")
            lines.append("*RES")
            for index in range(segments):
                lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {resistance / segments:.6g}")
            lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    with open(report, "w") as handle:
        handle.write("net layer pin_distance_um length_um wire_ff wire_ohm elmore_ps\n")
        for row in rows:
            handle.write("{} {} {:.3f} {:.3f} {:.3f} {:.1f} {:.2f}\n".format(*row))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Wrapper netlist and ring wires of two abutting tiles.")
    parser.add_argument("--netlist", required=True, help="the tile's routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the tile's routed DEF, for its pins")
    parser.add_argument("--spef", required=True, help="the tile's own SPEF, for its port nets")
    parser.add_argument("--rc", required=True, help="the kit's layer RC script (set_layer_rc)")
    parser.add_argument("--ring", help="pairs of ports between the tiles, in place of the ring's own")
    parser.add_argument("--module", default="cre")
    parser.add_argument("--top", default="two_tile")
    parser.add_argument("--load-ff", type=float, default=20.0, help="ring output load of the tile's budget")
    parser.add_argument("--out", required=True, help="folder for the wrapper, the SPEFs and the wire tables")
    args = parser.parse_args()

    ports = tile_ports(args.netlist, args.module)
    pairs = read_ring(args.ring, ports)
    write_wrapper(f"{args.out}/{args.top}.v", args.module, args.top, ports, pairs)

    width, pins = def_pins(args.layout)
    rc = layer_rc(args.rc)
    caps = port_net_caps(args.spef)
    for mode in ("setup", "hold"):
        rows = write_spef(f"{args.out}/ring_{mode}.spef", args.top, ports, pairs, pins, width, rc, caps,
                          args.load_ff, mode, f"{args.out}/ring_{mode}.txt")
        longest = max(rows, key=lambda row: row[3])
        slowest = max(rows, key=lambda row: row[6])
        print(f"two-tile: {mode} wires, {len(rows)} nets, longest {longest[3]:.1f} um ({longest[0]}), "
              f"{longest[4]:.1f} fF, slowest {slowest[6]:.1f} ps ({slowest[0]})")
    beyond = [row for row in rows if row[2] * rc[row[1]][1] > args.load_ff]
    if beyond:
        print(f"two-tile: {len(beyond)} ring wires exceed the {args.load_ff:g} fF budget at the pin distance alone")


if __name__ == "__main__":
    sys.exit(main())
