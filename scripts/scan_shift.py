#!/usr/bin/env python3
"""Scan shift check: trace every chain of a level's netlist, then shift a pattern through it."""

import argparse
import re
import resource
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7")
SYNCHRONIZER_FLOP = re.compile(r"^DFFASRHQN\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7")
BALANCE = 4
MARGIN = 96


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# netlist reader

def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_expression(tokens, position, module)
            bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value[1:].replace("_", "")
        number = int(value, {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()])
        count = int(width) if width else 1
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(count))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                raise CheckError(f"unexpected '{token}' outside a module")
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                position = end + 1
            elif token == "assign":
                left, position = parse_expression(tokens, position + 1, module)
                right, position = parse_expression(tokens, position + 1, module)
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    module.join(target, source)
                position += 1
            else:
                cell, name = token, tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"instance {name} of {cell}: positional pins are not read")
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = parse_expression(tokens, position, module)
                    pins[pin] = bits
                    position += 1
                module.instances.append((cell, name, pins))
                position += 2
    except (IndexError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: cannot parse near token {position} ({error!r})")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# chain tracing

class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.drivers = {}
        self.flops = {}
        self.other_flops = []
        self.pins = {}
        for cell, name, pins in module.instances:
            flat = {}
            for pin, bits in pins.items():
                if cell in partitions and len(bits) > 1:
                    width = len(bits)
                    flat.update({f"{pin}[{width - 1 - index}]": bit for index, bit in enumerate(bits)})
                elif bits:
                    flat[pin] = bits[0]
            flat = {pin: module.root(net) for pin, net in flat.items()}
            self.pins[name] = flat
            for pin, net in flat.items():
                self.loads[net].append((cell, name, pin, flat))
                if pin in ("Y", "GCLK", "QN", "H", "L"):
                    self.drivers[net] = (cell, name, flat)
            if SCAN_FLOP.match(cell):
                self.flops[name] = flat
            elif PLAIN_FLOP.match(cell):
                self.other_flops.append((cell, name))
        self.outputs = {module.root(bit): bit for port, direction in module.ports.items()
                        if direction == "output" for bit in module.bits(port)}
        self.inputs = {module.root(bit): bit for port, direction in module.ports.items()
                       if direction == "input" for bit in module.bits(port)}

    def clock_of(self, net):
        for _ in range(32):
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.drivers:
                return "unknown"
            cell, name, pins = self.drivers[net]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            else:
                return f"unknown (driven by {name})"
        return "unknown"

    def next_stops(self, net):
        """Ends reached from a net through buffers and inverters, with their inversion."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                stops.append(("port", self.outputs[net], parity))
            for cell, name, pin, pins in self.loads[net]:
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, parity))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    stops.append(("partition", (cell, name, pin), parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ bool(INVERTER.match(cell))))
        return stops

    def trace(self, index, visited, partition_chains):
        module = self.module
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net = module.root(start)
        own, total, parity, clocks, path = 0, 0, 0, set(), []
        while True:
            stops = self.next_stops(net)
            if not stops:
                where = path[-1] if path else start
                raise CheckError(f"chain {index}: broken after {where}, reaches no scan flop or {end}")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise CheckError(f"chain {index}: forks after {path[-1] if path else start} to {names}")
            kind, target, inversion = stops[0]
            parity ^= inversion
            if kind == "port":
                if target != end:
                    raise CheckError(f"chain {index}: {start} comes out at {target}, not {end}")
                break
            if kind == "flop":
                if target in visited:
                    raise CheckError(f"chain {index}: {target} is reached twice")
                visited.add(target)
                own += 1
                total += 1
                parity ^= 1
                clocks.add(self.clock_of(self.flops[target].get("CLK")))
                path.append(target)
                net = self.flops[target].get("QN")
            else:
                cell, name, pin = target
                sub_index = int(pin[len("scan_in["):-1])
                sub_length, sub_parity, sub_clock = partition_chains[cell][sub_index]
                total += sub_length
                parity ^= sub_parity
                clocks.add(sub_clock)
                path.append(f"{name}/chain {sub_index}")
                net = self.pins[name].get(f"scan_out[{sub_index}]")
            if net is None:
                raise CheckError(f"chain {index}: {path[-1]} has no output net")
        if total == 0:
            raise CheckError(f"chain {index}: length zero")
        if len(clocks) > 1:
            raise CheckError(f"chain {index}: flops on several clocks {sorted(clocks)}")
        clock = clocks.pop() if clocks else "-"
        return {"index": index, "length": total, "own": own, "parity": parity, "clock": clock,
                "path": [item for item in path if "/chain" in item]}


def trace_level(module, partitions, partition_chains):
    level = Level(module, partitions)
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise CheckError(f"{module.name}: no scan_in or scan_out bus")
    count = len(module.bits("scan_in"))
    visited = set()
    chains = [level.trace(index, visited, partition_chains) for index in range(count)]

    # Spare flops have every input, the clock too, on a tie cell until a fix
    # connects them, and stand on no chain.
    spares = {name for name, pins in level.flops.items()
              if pins and all(net in level.drivers and TIE.match(level.drivers[net][0]) for net in pins.values()
                              if net not in (pins.get("QN"), pins.get("Q")))}
    if spares:
        print(f"{module.name}: {len(spares)} spare flops with every input tied, on no chain")

    # flop count by clock
    by_clock = defaultdict(int)
    for name, pins in level.flops.items():
        if name not in spares:
            by_clock[level.clock_of(pins.get("CLK"))] += 1
    missed = sorted(set(level.flops) - visited - spares)
    if missed:
        raise CheckError(f"{module.name}: {len(missed)} scan flops on no chain, such as {missed[0]}")
    for clock, flops in sorted(by_clock.items()):
        if clock.startswith("unknown"):
            raise CheckError(f"{module.name}: {flops} scan flops on a clock from no port, {clock}")
        lengths = [chain["own"] for chain in chains if chain["clock"] == clock and chain["own"]]
        if sum(lengths) != flops:
            raise CheckError(f"{module.name}: chains on {clock} hold {sum(lengths)} flops, netlist has {flops}")
        if max(lengths) - min(lengths) > BALANCE:
            raise CheckError(f"{module.name}: chains on {clock} are unbalanced, {min(lengths)} to {max(lengths)} flops")
    unscanned = [name for cell, name in level.other_flops if not SYNCHRONIZER_FLOP.match(cell)]
    if unscanned:
        raise CheckError(f"{module.name}: {len(unscanned)} flops without scan, such as {unscanned[0]}")
    return chains, dict(by_clock), len(level.other_flops)


# simulation

def write_bench(module, chains, work):
    width = len(chains)
    cycles = max(chain["length"] for chain in chains) + MARGIN
    clocks = [port for port in module.ports if port.endswith("clk") and module.ports[port] == "input"]
    resets = [port for port in module.ports if port.endswith("rst_n") and module.ports[port] == "input"]
    lines = [f"localparam int CHAINS = {width};", f"localparam int CYCLES = {cycles};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};",
             f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(c['parity']) for c in chains)}}};",
             "logic [CHAINS-1:0] scan_in, scan_out;",
             f"{module.name} dut ("]
    connections = [f"  .{clock}(clock)" for clock in clocks]
    connections += [f"  .{reset}(1'b1)" for reset in resets]
    connections += ["  .scan_en(1'b1)", "  .test_mode(1'b1)", "  .scan_in(scan_in)", "  .scan_out(scan_out)"]
    lines += [",\n".join(connections), ");"]
    (work / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")


def simulation_copy(source, target):
    # The kit has RVT models only, so every Vt runs on the RVT model. Taps and
    # other cells without pins have no model and are left out.
    text = Path(source).read_text()
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    text = re.sub(r"(?m)^\s*\S+\s+\S+\s*\(\);\n", "", text)
    text = re.sub(r"(?m)^(\s*SDFHx\d_ASAP7_75t_R)\s", r"\1_delayed ", text)
    target.write_text(text)
    return target


# The kit's models have no delay, and a flop behind a clock gate sees its
# clock a step after the flop feeding it, so every scan flop gets a 20 ps
# clock-to-output delay to avoid a shift-through race.
DELAYED_FLOP = """module {cell}_delayed (output QN, input D, SE, SI, CLK);
  wire stored;
  {cell} flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = stored;
endmodule
"""


def simulate(arguments, netlists, work):
    wrappers = work / "scan_shift_flops.v"
    wrappers.write_text("`timescale 1ns/1ps\n" + "".join(
        DELAYED_FLOP.format(cell=f"SDFHx{drive}_ASAP7_75t_R") for drive in range(1, 5)))
    kit = Path(arguments.kit_models)
    models = sorted(str(path) for path in kit.glob("asap7sc7p5t_*.v"))
    if not models:
        raise CheckError(f"no kit models in {kit}")
    files = models + arguments.model + [str(wrappers)] + [str(path) for path in netlists]
    (work / "files.f").write_text("\n".join(files) + "\n")
    tool = arguments.verilator
    jobs = arguments.build_jobs or arguments.threads
    verilate = [tool, "--cc", "--exe", "--main", "--timing", "--x-initial", "unique", "--x-assign", "unique",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
                *(["--output-groups", str(arguments.output_groups)] if arguments.output_groups else []),
                "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "-I" + str(work), "--Mdir", str(work / "obj"),
                "-o", "scan_shift", "-f", str(work / "files.f"), str(Path(__file__).with_name("scan_shift_tb.sv"))]
    # The symbol table's constructor takes the most memory of all the
    # compiler's processes (29 GB for the whole tile, where the other pieces
    # sampled took under 1 GB), so it is compiled first and alone, and the
    # rest after it, jobs at a time.
    obj = work / "obj"
    makefile = "Vscan_shift_tb.mk"
    symbols = "Vscan_shift_tb__Syms__Slow"
    log = work / "build.log"
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(verilate, stdout=output, stderr=subprocess.STDOUT).returncode
        if status == 0 and not (obj / makefile).exists():
            output.write(f"scan-shift: the simulator wrote no {makefile}\n")
            status = 1
        if status == 0 and (obj / f"{symbols}.cpp").exists():
            status = subprocess.run(["make", "-C", str(obj), "-f", makefile, f"{symbols}.o"],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        if status == 0:
            status = subprocess.run(["make", "-C", str(obj), "-f", makefile, "-j", str(jobs)],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
    # the largest process that the build waited for, in kB on Linux
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 / 1024.0
    print(f"simulation build: {time.monotonic() - start:.0f} s, largest process {largest:.1f} GB")
    if status:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError("simulation build failed:\n" + "\n".join(tail))
    run = subprocess.run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{arguments.seed}"], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    # The compiler's memory grows with the share of the design in one of its
    # processes: a large netlist is compiled in more, smaller pieces, and
    # fewer of them at a time.
    parser.add_argument("--build-jobs", type=int, default=0, help="compiler processes at a time (default: threads)")
    parser.add_argument("--output-groups", type=int, default=0, help="pieces the simulation compiles in (default: the simulator's)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        partition_chains, netlists = {}, []
        for item in arguments.partition:
            name, path = item.split("=", 1)
            modules = read_netlist(path)
            if name not in modules:
                raise CheckError(f"{path} has no module {name}")
            chains, by_clock, unscanned = trace_level(modules[name], {}, {})
            partition_chains[name] = [(chain["length"], chain["parity"], chain["clock"]) for chain in chains]
            print(f"partition {name}: {len(chains)} chains, lengths "
                  f"{[chain['length'] for chain in chains]}, scan flops {by_clock}")
            netlists.append(simulation_copy(path, work / f"{name}.v"))
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"{arguments.netlist} has no module {arguments.top}")
        module = modules[arguments.top]
        chains, by_clock, unscanned = trace_level(module, partition_chains, partition_chains)
        netlists.append(simulation_copy(arguments.netlist, work / f"{arguments.top}.v"))
    except CheckError as error:
        print(f"scan-shift {arguments.top}: FAIL {error}")
        return 1

    print(f"{arguments.top}: scan flops by clock {by_clock}, {unscanned} flops without scan (synchronizers)")
    print(f"{'chain':>5}  {'clock':<10} {'length':>6} {'own':>5} {'inverting':<9} through")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['clock']:<10} {chain['length']:>6} {chain['own']:>5} "
              f"{'yes' if chain['parity'] else 'no':<9} {' '.join(chain['path']) or '-'}")
    if arguments.trace_only:
        print(f"scan-shift {arguments.top}: NOT SIMULATED (trace only)")
        return 1

    write_bench(module, chains, work)
    try:
        status, output = simulate(arguments, netlists, work)
    except CheckError as error:
        print(f"scan-shift {arguments.top}: FAIL {error}")
        return 1
    results = [line for line in output.splitlines() if line.startswith("scan_shift")]
    print("\n".join(results[-len(chains) - 12:]))
    passed = status == 0 and sum(" PASS" in line for line in results) == len(chains) + 1
    print(f"scan-shift {arguments.top}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
