#!/usr/bin/env python3
"""Timing model of the tile against flat timing at its ports, and the partition budget table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INTERFACES = ["rx_", "tx_", "axi_", "reg_"]
WORST_PINS = 5


class CheckError(Exception):
    pass


# wrapper netlist of the model

def liberty_ports(text, cell):
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    if not start:
        raise CheckError(f"the Liberty has no cell {cell}")
    ports = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)',
                             text[start.end():], re.M):
        name, direction = match.groups()
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bus:
            base, bit = bus.group(1), int(bus.group(2))
            low, high, _ = ports.get(base, (bit, bit, direction))
            ports[base] = (min(low, bit), max(high, bit), direction)
        else:
            ports[name] = (None, None, direction)
    if not ports:
        raise CheckError(f"cell {cell} has no pins")
    return ports


def write_wrapper(liberty, cell, top, out):
    ports = liberty_ports(Path(liberty).read_text(), cell)
    lines = [f"module {top} ({', '.join(sorted(ports))});"]
    for name, (low, high, direction) in sorted(ports.items()):
        width = f" [{high}:{low}]" if low is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines += [f"  {cell} u_model (\n    {connections});", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


# comparison

def read_slacks(path):
    table = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f"{path}: cannot read '{line}'")
        port, direction, setup, hold = fields
        table[port] = (direction, number(setup), number(hold))
    if not table:
        raise CheckError(f"{path} holds no ports")
    return table


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


# The arcs that each port direction carries, as (name, column of the table).
ARCS = {"input": [("setup", 1), ("hold", 2)], "output": [("clock-to-output max", 1), ("clock-to-output min", 2)]}


def compare(flat, model, tolerance):
    rows, failures = [], []
    for port in sorted(set(flat) - set(model)):
        failures.append(f"{port} is missing in the model")
    for interface in INTERFACES:
        for direction, arcs in ARCS.items():
            ports = [port for port, row in flat.items() if port.startswith(interface) and row[0] == direction]
            for arc, column in arcs:
                timed = [port for port in ports if flat[port][column] is not None]
                worst = sorted(timed, key=lambda port: flat[port][column])[:WORST_PINS]
                for port in worst:
                    flat_slack = flat[port][column]
                    model_slack = model[port][column] if port in model else None
                    if model_slack is None:
                        failures.append(f"{port} {arc}: no slack through the model")
                        continue
                    difference = model_slack - flat_slack
                    status = "PASS" if abs(difference) <= tolerance else "FAIL"
                    rows.append((interface, arc, port, flat_slack, model_slack, difference, status))
                    if status == "FAIL":
                        failures.append(f"{port} {arc}: model {model_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                        f"{difference:+.1f} ps")
    return rows, failures


def report(rows, failures, tolerance, corner):
    lines = [f"timing model against flat timing at {corner}, tolerance {tolerance:.1f} ps",
             f"{'interface':9} {'arc':20} {'port':24} {'flat':>8} {'model':>8} {'diff':>7}"]
    for interface, arc, port, flat_slack, model_slack, difference, status in rows:
        lines.append(f"{interface:9} {arc:20} {port:24} {flat_slack:8.1f} {model_slack:8.1f} "
                     f"{difference:+7.1f} {status}")
    worst = defaultdict(float)
    for interface, arc, _, _, _, difference, _ in rows:
        if abs(difference) > abs(worst[interface, arc]):
            worst[interface, arc] = difference
    lines.append("worst difference by interface and arc (model less flat, ps)")
    lines += [f"  {interface:9} {arc:20} {difference:+6.1f}" for (interface, arc), difference in worst.items()]
    overall = max((abs(row[5]) for row in rows), default=0.0)
    lines.append(f"worst difference {overall:.1f} ps over {len(rows)} arcs")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"timing model check {corner}: {'FAIL' if failures else 'PASS'}")
    return "\n".join(lines)


# partition budgets

# Every partition port has 428 ps outside (60% of 714 ps) and 0 ps minimum,
# as the partitions' SDCs set them, unless a speed grade gives its own.
BUDGET_MAX_PS = 428
BUDGET_MIN_PS = 0
GROUP_PORTS = {
    ("cre_lane", "issue", "in"): "``issue_*``, ``flush``",
    ("cre_lane", "throttle", "in"): "``throttle``",
    ("cre_lane", "send", "out"): "``send_*``",
    ("cre_lane", "operand", "in"): "``operand_*``",
    ("cre_lane", "store", "out"): "``store_*``",
    ("cre_lane", "scan", "in"): "``scan_in``",
    ("cre_lane", "scan", "out"): "``scan_out``",
    ("cre_link", "ring", "in"): "``rx_valid``, ``rx_header``, ``rx_data``, ``rx_active``, ``tx_credit``, ``tx_ready``",
    ("cre_link", "ring", "out"): "``rx_credit``, ``rx_ready``, ``tx_valid``, ``tx_header``, ``tx_data``, ``tx_active``",
    ("cre_link", "send", "in"): "``send_*``",
    ("cre_link", "issue", "out"): "``issue_*``, ``flush``",
    ("cre_link", "axi", "in"): "``rd_req_ready``, ``wr_req_ready``, ``rd_beat``, ``rd_error``, "
                               "``wr_beat_done``, ``wr_resp``, ``wr_error``, ``axi_idle``",
    ("cre_link", "axi", "out"): "``rd_req_valid``, ``rd_req_block``, ``wr_req_valid``, ``wr_req_block``",
    ("cre_link", "throttle", "in"): "``throttle``",
    ("cre_link", "register", "in"): "``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``",
    ("cre_link", "register", "out"): "``csr_ready``, ``csr_rdata``, ``csr_error``, ``irq``",
    ("cre_link", "scan", "in"): "``scan_in``",
    ("cre_link", "scan", "out"): "``scan_out``",
}


def read_groups(path, columns):
    table = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        table[tuple(fields[:3])] = fields[3:3 + columns]
    if not table:
        raise CheckError(f"{path} holds no groups")
    return table


def slack_text(value):
    value = number(value)
    return "untimed" if value is None else f"{value:+.1f}"


def budget_table(slow, fast, wires, run, budget_max, budget_min):
    setup = read_groups(slow, 3)
    hold = read_groups(fast, 3)
    lengths = read_groups(wires, 1)
    lines = [f".. list-table:: Partition budgets and flat timing at the boundary ({run})",
             "   :header-rows: 1", "",
             "   * - level", "     - ports", "     - direction", "     - budget max / min (ps)",
             "     - longest top connection (um)", "     - time in the top (ps)",
             "     - setup slack at SS (ps)", "     - hold slack at FF (ps)"]
    for key in lengths:
        level, group, direction = key
        if key not in setup or key not in hold:
            raise CheckError(f"no slack for {level} {group} {direction}")
        top = number(setup[key][2])
        lines += [f"   * - ``{level}``", f"     - {GROUP_PORTS.get(key, group)}",
                  f"     - {'input' if direction == 'in' else 'output'}",
                  f"     - {budget_max} / {budget_min}", f"     - {float(lengths[key][0]):.0f}",
                  f"     - {'untimed' if top is None else f'{top:.0f}'}",
                  f"     - {slack_text(setup[key][0])}", f"     - {slack_text(hold[key][1])}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist that instantiates the model")
    wrapper.add_argument("liberty")
    wrapper.add_argument("cell")
    wrapper.add_argument("top")
    wrapper.add_argument("out")
    check = commands.add_parser("compare", help="compare the port slacks of both sides")
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--report", required=True)
    budgets = commands.add_parser("budgets", help="table of the partition budgets in reStructuredText")
    budgets.add_argument("--slow", required=True, help="boundary slacks at SS")
    budgets.add_argument("--fast", required=True, help="boundary slacks at FF")
    budgets.add_argument("--wires", required=True, help="longest top nets at the boundary")
    budgets.add_argument("--run", required=True, help="name of the build, for the caption")
    budgets.add_argument("--out", required=True)
    budgets.add_argument("--budget-max", type=int, default=BUDGET_MAX_PS, help="outside share of each port, ps")
    budgets.add_argument("--budget-min", type=int, default=BUDGET_MIN_PS, help="shortest outside input path, ps")
    args = parser.parse_args()

    try:
        if args.command == "wrapper":
            write_wrapper(args.liberty, args.cell, args.top, args.out)
            return 0
        if args.command == "budgets":
            Path(args.out).write_text(budget_table(args.slow, args.fast, args.wires, args.run, args.budget_max, args.budget_min) + "\n")
            print(f"partition budgets written to {args.out}")
            return 0
        rows, failures = compare(read_slacks(args.flat), read_slacks(args.model), args.tolerance)
        if not rows:
            failures.append("no arc compared")
    except CheckError as error:
        print(f"timing model check: FAIL, {error}")
        return 1
    text = report(rows, failures, args.tolerance, args.corner)
    Path(args.report).write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
