#!/usr/bin/env python3
"""Functional patch of a routed netlist from the netlist of its changed RTL.

No tool computes a functional patch, so we find it here. Both netlists are
simulated with the same random values on every port and register (registers
are paired by instance name). A register, clock gate, macro pin or output
whose input differs between the two is a changed sink.

Where one two-input gate of the sink's old net and some other net of the
routed netlist gives the new values, that gate is the patch, because it
leaves the routed cone as it is and adds one gate delay. Otherwise the sink's
fan-in cone is copied from the new netlist, and the copy stops at every net
whose values match a net of the routed netlist, which the copy then reads.
Gates of the routed netlist that drive nothing afterwards are removed.

The equivalence check of the patched netlist against the new RTL is the proof;
a match here rests on random values only.

    eco_patch.py --old FINAL.v --new SYNTH.v --liberty LIB... --out PATCH.tcl
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 64  # random vectors = 64 * WORD_BITS
WORD_BITS = 64
VECTOR_BITS = WORDS * WORD_BITS
MASK = (1 << VECTOR_BITS) - 1


def fail(message):
    print("eco_patch: FAIL, " + message, file=sys.stderr)
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text or None
        self.directions = {}   # pin or bus -> input or output
        self.clock_pins = set()
        self.state = None      # (first variable, second variable, polarity of D)
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parse_liberty(text, cells)
    return cells


def parse_liberty(text, cells):
    # A small reader of groups and attributes; enough for cells, pins and ff.
    # A simple attribute ends at its semicolon or, where the kit leaves that
    # out (area in some files), at the end of the line.
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)|\}', text)
    stack = []
    cell = None
    pin = None
    for match in tokens:
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"name": name, "bus": kind == "bus"}
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
                if kind == "ff":
                    cell.state = [v.strip() for v in name.split(",")] + [None]
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip().strip('"')
            if pin is not None and stack and stack[-1] in ("pin", "bus") and len(stack) == 3:
                pin[key] = value
            elif cell is not None and stack and stack[-1] == "ff" and key == "next_state":
                cell.state[2] = value
        else:
            if not stack:
                continue
            kind = stack.pop()
            if kind in ("pin", "bus") and pin is not None and cell is not None and len(stack) == 2:
                direction = pin.get("direction")
                cell.directions[pin["name"]] = direction
                if pin["bus"]:
                    pin = None
                    continue
                if direction == "input":
                    cell.inputs.append(pin["name"])
                    if pin.get("clock") == "true":
                        cell.clock_pins.add(pin["name"])
                elif direction == "output":
                    cell.outputs[pin["name"]] = pin.get("function")
                pin = None
            elif kind == "cell":
                cell = None


# Boolean functions of Liberty as Python expressions on integers

def compile_function(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return "(~%s & M)" % parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = "(~%s & M)" % value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if token not in names:
            raise ValueError("function %s names %s" % (text, token))
        return "v[%d]" % names.index(token)

    body = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + text)
    return eval("lambda v, M: " + body)


# Verilog netlists, flat, as written by synthesis and by the layout tool

IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        fail("no module in " + path)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    assigns = []
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?);", body):
        assigns.append((clean(match.group(1)), clean(match.group(2))))
    instances = {}
    statement = re.compile(r"(%s)\s+(%s)\s*\((.*?)\)\s*;" % (IDENTIFIER, IDENTIFIER), re.S)
    for match in statement.finditer(body):
        master = match.group(1).strip()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            connection = pin.group(2)
            if connection.startswith("{"):
                bits = [item for item in connection.strip("{} ").split(",")]
                for index, item in enumerate(bits):
                    if item.strip():
                        pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = clean(item)
            elif connection:
                pins[pin.group(1)] = clean(connection)
        instances[name] = (master, pins)
    return ports, assigns, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, cells, left_out=None):
        self.path = path
        self.ports, assigns, self.instances = read_netlist(path)
        # Spare cells have every input tied and no output used, so they
        # take no part in the function.
        if left_out:
            self.instances = {name: value for name, value in self.instances.items()
                              if not fnmatch.fnmatchcase(name, left_out)}
        self.driver = {}             # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail("%s: no Liberty for %s (%s)" % (path, master, name))
            for pin, net in pins.items():
                net = self.resolve(net)
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def is_output(cell, pin):
    direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
    if direction is None:
        fail("%s has no pin %s" % (cell.name, pin))
    return direction == "output"


def constant(net):
    match = re.fullmatch(r"\d*'b([01])", net)
    return None if match is None else int(match.group(1))


# simulation

def simulate(netlist, cells, held, seed_of):
    """Values of every net; sources come from seed_of(key)."""
    nets = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            nets[port] = (MASK if held[port] else 0) if port in held else seed_of(("port", port))

    state_value = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if is_state_cell(cell):
            for pin, net in pins.items():
                if is_output(cell, pin):
                    nets[netlist.resolve(net)] = source_output(cell, name, pin, seed_of, state_value)

    functions = {}
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if is_state_cell(cell):
            continue
        count = 0
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None:
                fail("%s: %s has no net on %s" % (netlist.path, name, pin))
            net = netlist.resolve(net)
            if constant(net) is None and net not in nets:
                count += 1
                waiting[net].append(name)
        pending[name] = count
        if count == 0:
            order.append(name)

    done = 0
    while done < len(order):
        name = order[done]
        done += 1
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = []
        for pin in cell.inputs:
            net = netlist.resolve(pins[pin])
            value = constant(net)
            inputs.append((MASK if value else 0) if value is not None else nets[net])
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function, cell.inputs)
            net = netlist.resolve(net)
            nets[net] = functions[key](inputs, MASK)
            for waiter in waiting.pop(net, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    order.append(waiter)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        fail("%s: %d gates never evaluated (a loop or an undriven net), first %s"
             % (netlist.path, len(stuck), stuck[0]))
    return nets


def is_state_cell(cell):
    return cell.sequential or not cell.outputs or any(f is None for f in cell.outputs.values())


def source_output(cell, name, pin, seed_of, state_value):
    function = cell.outputs.get(pin)
    if cell.state and function in cell.state[:2]:
        first, second, next_state = cell.state
        if name not in state_value:
            state_value[name] = seed_of(("state", name))
        captured = state_value[name]
        polarity = data_polarity(cell)
        value = captured if polarity else (~captured & MASK)
        return value if function == first else (~value & MASK)
    return seed_of(("pin", name, pin))


def read_places(path):
    """Instance origins of a DEF's COMPONENTS, in database units."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)), int(match.group(3)))
    if not places:
        fail("no placed components in " + path)
    return places


def data_polarity(cell):
    next_state = cell.state[2]
    names = cell.inputs
    function = compile_function(next_state, names)
    values = [0] * len(names)
    index = names.index("D")
    values[index] = 1
    high = function(values, 1)
    values[index] = 0
    low = function(values, 1)
    if high == 1 and low == 0:
        return True
    if high == 0 and low == 1:
        return False
    fail("cannot read the data polarity of %s from %s" % (cell.name, next_state))


# the patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--skip-outputs", nargs="*", default=[], help="output ports not compared")
    parser.add_argument("--place-def", help="DEF of the routed block, whose places steer the choice of nets")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="instances of the old netlist that are spare cells (a pattern)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells, arguments.spares)
    new = Netlist(arguments.new, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    # Registers, clock gates and macros are paired by name.
    def is_state(netlist, name):
        return is_state_cell(cells[netlist.instances[name][0]])

    old_state = {name for name in old.instances if is_state(old, name)}
    new_state = {name for name in new.instances if is_state(new, name)}
    if old_state != new_state:
        added = sorted(new_state - old_state)
        removed = sorted(old_state - new_state)
        fail("registers or macros differ by name: %d only in the new netlist (%s), %d only in the old (%s)"
             % (len(added), ", ".join(added[:5]), len(removed), ", ".join(removed[:5])))
    if {p for p, d in old.ports.items()} != {p for p, d in new.ports.items()}:
        fail("the ports differ")

    generator = random.Random(arguments.seed)
    seeds = {}

    def seed_of(key):
        if key not in seeds:
            seeds[key] = generator.getrandbits(VECTOR_BITS)
        return seeds[key]

    old_values = simulate(old, cells, held, seed_of)
    new_values = simulate(new, cells, held, seed_of)

    def value(netlist, values, net):
        net = netlist.resolve(net)
        bit = constant(net)
        if bit is not None:
            return MASK if bit else 0
        if net not in values:
            fail("%s: net %s has no value" % (netlist.path, net))
        return values[net]

    # changed sinks: data inputs of state elements, and outputs
    changed = []
    for name in sorted(new_state):
        new_master, new_pins = new.instances[name]
        old_master, old_pins = old.instances[name]
        new_cell = cells[new_master]
        for pin in sorted(new_pins):
            if is_output(new_cell, pin) or pin in new_cell.clock_pins:
                continue
            if pin not in old_pins:
                fail("%s.%s is connected only in the new netlist" % (name, pin))
            if value(new, new_values, new_pins[pin]) != value(old, old_values, old_pins[pin]):
                changed.append((name, pin, new.resolve(new_pins[pin])))
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(re.fullmatch(p.replace("*", ".*"), port) for p in arguments.skip_outputs):
            continue
        if value(new, new_values, port) != value(old, old_values, port):
            fail("output %s differs; the patch covers registers and macros only" % port)

    # old nets by their values, driven nets first
    by_value = {}
    for net, bits in old_values.items():
        if bits in (0, MASK):
            continue
        by_value.setdefault(bits, net)
    inverse = {}

    # copy the new cones
    new_cells = []        # (name, master, {pin: net})
    made = {}             # new net -> net in the patched design
    counter = [0]

    def net_for(net):
        net = new.resolve(net)
        bit = constant(net)
        if bit is not None:
            return None, bit
        if net in made:
            return made[net], None
        bits = new_values[net]
        if bits in by_value:
            made[net] = by_value[bits]
            return made[net], None
        complement = ~bits & MASK
        if complement in by_value:
            source = by_value[complement]
            if source not in inverse:
                counter[0] += 1
                inverter = "%s_%d" % (arguments.prefix, counter[0])
                output = "%s_net_%d" % (arguments.prefix, counter[0])
                new_cells.append((inverter, "INVx1_ASAP7_75t_R", {"A": source, "Y": output}))
                inverse[source] = output
            made[net] = inverse[source]
            return made[net], None
        driver = new.driver.get(net)
        if driver is None:
            fail("net %s of the new netlist has no driver and no match" % net)
        name, pin = driver
        master, pins = new.instances[name]
        if is_state(new, name):
            fail("the cone reaches %s, a register or macro whose output has no match" % name)
        counter[0] += 1
        copy = "%s_%d" % (arguments.prefix, counter[0])
        output = "%s_net_%d" % (arguments.prefix, counter[0])
        made[net] = output
        connections = {}
        cell = cells[master]
        for other, other_net in pins.items():
            if other in cell.outputs:
                if new.resolve(other_net) == net:
                    connections[other] = output
                continue
            source, tie = net_for(other_net)
            connections[other] = source if tie is None else ("1'b%d" % tie)
        new_cells.append((copy, master, connections))
        return output, None

    # One gate on the old net: AND where the change only clears bits, OR where
    # it only sets them. Of the nets that fit as its other input, the one
    # whose driver stands nearest the register is taken, and of equally near
    # ones the one with fewest loads. A select is often buffered into a tree,
    # and tapping the tree's root from every patched register overloaded it
    # (a 41-load net with 263 ps of slew in the first try).
    places = read_places(arguments.place_def) if arguments.place_def else {}
    candidates = sorted((net, bits) for net, bits in old_values.items() if bits not in (0, MASK))
    extra_loads = defaultdict(int)

    def distance(net, sink):
        driver = old.driver.get(net)
        if driver is None or driver[0] not in places or sink not in places:
            return float("inf") if places else 0
        (x1, y1), (x2, y2) = places[driver[0]], places[sink]
        return abs(x1 - x2) + abs(y1 - y2)

    def one_gate(old_net, target, sink):
        old_bits = old_values[old_net]
        if target & ~old_bits & MASK == 0:
            gate, keep, clear = "AND2x2_ASAP7_75t_R", target, old_bits & ~target & MASK
        elif old_bits & ~target & MASK == 0:
            gate, keep, clear = "OR2x2_ASAP7_75t_R", ~old_bits & target & MASK, ~target & MASK
        else:
            return None
        # the other input: 1 on every bit in keep, 0 on every bit in clear
        fitting = [net for net, bits in candidates
                   if bits & keep == keep and bits & clear == 0 and net != old_net]
        if not fitting:
            return None
        best = min(fitting, key=lambda net: (distance(net, sink),
                                             len(old.loads.get(net, [])) + extra_loads[net], net))
        extra_loads[best] += 1
        return gate, best

    rewired = []
    single = {}
    for name, pin, net in changed:
        old_net = old.resolve(old.instances[name][1][pin])
        found = one_gate(old_net, new_values[new.resolve(net)], name)
        if found is None:
            continue
        gate, other = found
        counter[0] += 1
        copy = "%s_%d" % (arguments.prefix, counter[0])
        output = "%s_net_%d" % (arguments.prefix, counter[0])
        new_cells.append((copy, gate, {"A": old_net, "B": other, "Y": output}))
        single[(name, pin)] = output
    for name, pin, net in changed:
        if (name, pin) in single:
            rewired.append((name, pin, old.resolve(old.instances[name][1][pin]), single[(name, pin)]))
            continue
        source, tie = net_for(net)
        if tie is not None:
            fail("%s.%s becomes the constant %d; a tie cell would be needed" % (name, pin, tie))
        old_net = old.resolve(old.instances[name][1][pin])
        rewired.append((name, pin, old_net, source))

    # gates of the old netlist that drive nothing once the sinks are rewired
    loads = {net: list(entries) for net, entries in old.loads.items()}
    for name, pin, old_net, source in rewired:
        loads[old_net] = [entry for entry in loads[old_net] if entry != (name, pin)]
    for copy, master, connections in new_cells:
        for pin, net in connections.items():
            if pin not in cells[master].outputs and net in loads:
                loads[net].append((copy, pin))
    port_nets = {old.resolve(port) for port, d in old.ports.items() if d == "output"}
    removed = []
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in port_nets or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name in removed or is_state(old, name):
            continue
        master, pins = old.instances[name]
        outputs = [old.resolve(n) for p, n in pins.items() if p in cells[master].outputs]
        if any(loads.get(n) or n in port_nets for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if p in cells[master].outputs:
                continue
            n = old.resolve(n)
            if n in loads:
                loads[n] = [entry for entry in loads[n] if entry[0] != name]
                queue.append(n)

    write_patch(arguments.out, new_cells, rewired, removed)
    with open(arguments.summary, "w") as handle:
        handle.write("random vectors %d\n" % VECTOR_BITS)
        handle.write("changed sinks %d\n" % len(changed))
        handle.write("sinks patched by one gate %d\n" % len(single))
        handle.write("cells added %d\n" % len(new_cells))
        handle.write("cells removed %d\n" % len(removed))
        for name, pin, old_net, source in rewired:
            handle.write("sink %s %s: %s -> %s\n" % (name, pin, old_net, source))
        for copy, master, connections in new_cells:
            handle.write("add %s %s %s\n" % (copy, master, " ".join(
                "%s=%s" % item for item in sorted(connections.items()))))
        for name in removed:
            handle.write("remove %s %s\n" % (name, old.instances[name][0]))
    print("eco_patch: %d changed sinks (%d by one gate), %d cells added, %d removed; %s"
          % (len(changed), len(single), len(new_cells), len(removed), arguments.out))
    if not changed:
        fail("no register, macro or output changed; nothing to patch")


def tcl_word(text):
    return "{%s}" % text


def write_patch(path, new_cells, rewired, removed):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py; read by the functional ECO stage.\n\n")
        handle.write("# gates of the new cones\n")
        for copy, master, connections in new_cells:
            handle.write("eco_add_cell %s %s\n" % (tcl_word(copy), master))
        handle.write("\n# their connections\n")
        for copy, master, connections in new_cells:
            for pin, net in sorted(connections.items()):
                handle.write("eco_connect %s %s %s\n" % (tcl_word(copy), pin, tcl_word(net)))
        handle.write("\n# sinks moved to the new cones\n")
        for name, pin, old_net, source in rewired:
            handle.write("eco_connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(source)))
        handle.write("\n# gates that drive nothing any more\n")
        for name in removed:
            handle.write("eco_remove_cell %s\n" % tcl_word(name))


if __name__ == "__main__":
    main()
