#!/usr/bin/env python3
"""Port budgets of the delivered SDC files against the sign-off configuration.

Usage: check_sdc_budgets.py --level NAME=CONFIG [--level ...] --sdc-dir DIR
                            [--modes func shift] [--corners ss tt ff]

For each level, DIR/NAME/NAME_MODE_CORNER.sdc is read. The budget of a port
in a mode is the first [[timing.port]] entry of the level's sign-off
configuration, includes first, whose name matches the port and whose modes
hold the mode, with input_ns or output_ns as [min, max]. Every
set_input_delay and set_output_delay must give the port that budget's min
and max, the values that sign-off timed. The corners of one mode must give
every port the same delays, and every mode and corner must constrain the
same ports. A missing file, a line that can't be read, a
port with no budget or a file with no port delay fails.
"""

import argparse
import fnmatch
import re
import shlex
import sys
import tomllib

TOLERANCE_PS = 0.001
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")


def load_config(path, seen=()):
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    include = config.get("include")
    if include:
        entries += load_config(include, seen + (path,))
    entries += config.get("timing", {}).get("port", [])
    return entries


def budget(entries, port, mode, key):
    for entry in entries:
        if key not in entry:
            continue
        if mode not in entry.get("modes", [mode]):
            continue
        if fnmatch.fnmatchcase(port, entry["name"]):
            low, high = entry[key]
            return round(low * 1000, 3), round(high * 1000, 3)
    return None


def port_names(text):
    # [get_ports {a b[3]}] or [get_ports a]
    names = []
    for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        body = match.group(1).strip("{}")
        names += body.split()
    return names


def read_delays(path):
    """{(direction, port): {"min": ps, "max": ps}} and a list of unread lines."""
    delays = {}
    unread = []
    with open(path) as stream:
        lines = stream.read().replace("\\\n", " ").splitlines()
    for line in lines:
        words = line.split()
        if not words or words[0] not in DELAY_COMMANDS:
            continue
        direction = "input" if words[0] == "set_input_delay" else "output"
        body = re.sub(r"\[[^\]]*\]", " ", line)
        values = [word for word in shlex.split(body)[1:] if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word)]
        ports = port_names(line)
        if len(values) != 1 or not ports:
            unread.append(line)
            continue
        value = float(values[0])
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        for port in ports:
            entry = delays.setdefault((direction, port), {})
            for side in sides:
                entry[side] = value
    return delays, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=CONFIG")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    failures = []
    checked = 0
    for item in args.level:
        name, _, config = item.partition("=")
        try:
            entries = load_config(config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{name}: configuration {config}: {error}")
            continue
        constrained = {}
        by_mode = {}
        for mode in args.modes:
            for corner in args.corners:
                path = f"{args.sdc_dir}/{name}/{name}_{mode}_{corner}.sdc"
                try:
                    delays, unread = read_delays(path)
                except OSError as error:
                    failures.append(f"{name} {mode} {corner}: {error}")
                    continue
                for line in unread:
                    failures.append(f"{name} {mode} {corner}: line not read: {line.strip()[:160]}")
                if not delays:
                    failures.append(f"{name} {mode} {corner}: no port delay in {path}")
                    continue
                constrained[(mode, corner)] = set(delays)
                wrong = 0
                for (direction, port), sides in sorted(delays.items()):
                    want = budget(entries, port, mode, f"{direction}_ns")
                    if want is None:
                        failures.append(f"{name} {mode} {corner}: {direction} {port} has no budget in {config}")
                        continue
                    for side, expected in zip(("min", "max"), want):
                        if side not in sides:
                            failures.append(f"{name} {mode} {corner}: {direction} {port} has no -{side} delay")
                        elif abs(sides[side] - expected) > TOLERANCE_PS:
                            wrong += 1
                            if wrong <= 5:
                                failures.append(f"{name} {mode} {corner}: {direction} {port} -{side} "
                                                f"{sides[side]:g} ps, budget {expected:g} ps")
                    checked += 1
                    seen = by_mode.setdefault(mode, {}).setdefault((direction, port), {})
                    seen[corner] = (sides.get("min"), sides.get("max"))
                if wrong > 5:
                    failures.append(f"{name} {mode} {corner}: {wrong - 5} more delays off their budget")
        for mode, ports in by_mode.items():
            split = [key for key, values in ports.items() if len(set(values.values())) > 1]
            for direction, port in split[:5]:
                values = ", ".join(f"{corner} {low}/{high}" for corner, (low, high) in sorted(ports[(direction, port)].items()))
                failures.append(f"{name} {mode}: {direction} {port} differs between corners (min/max ps: {values})")
            if len(split) > 5:
                failures.append(f"{name} {mode}: {len(split) - 5} more ports differ between corners")
        sets = list(constrained.values())
        if sets and any(ports != sets[0] for ports in sets[1:]):
            failures.append(f"{name}: the modes and corners constrain different ports")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SDC budget check: FAIL, {len(failures)} findings")
        return 1
    print(f"SDC budget check: PASS, {checked} port delays in {len(args.level)} levels equal their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
