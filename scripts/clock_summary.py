#!/usr/bin/env python3
"""Summary of the clock tree measures (scripts/clock_measure.tcl).

Reads one report a level and corner, <out>/<level>_<corner>.txt, prints a
table of the figures and writes them as CSV. This is a measure, not a check:
no figure is judged against a target. It fails, with a message, when a
report is missing, lacks a figure it should have, holds a figure that is not
a number, was made at another period, or finds no sinks for a clock, so that
a measure that could not run never reads as a zero.
"""

import argparse
import csv
import math
import os
import sys

# clocks that each level's SDC defines
LEVEL_CLOCKS = {
    "cre_lane": ["core_clk"],
    "cre_link": ["core_clk"],
    "cre": ["core_clk", "reg_clk"],
    "flat": ["core_clk", "reg_clk"],
}
PORTS = ["scan_en", "test_mode"]

CLOCK_COUNTS = ["sinks", "macro_pins", "partition_pins", "clock_gates", "unclocked_pins"]
CLOCK_TIMES = ["insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "global_skew_ps",
               "latency_early_min_ps", "latency_late_max_ps", "setup_skew_ps", "hold_skew_ps"]
# the top alone also gives the skews with the partitions' internal clock tree
TOP_TIMES = ["setup_skew_internal_ps", "hold_skew_internal_ps"]
PORT_COUNTS = ["tree_pins", "tree_buffers", "tree_loads"]
PORT_TIMES = ["worst_slew_ps", "slew_limit_ps", "slew_margin_ps"]

CSV_COLUMNS = ["level", "corner", "clock", "sinks", "macro_pins", "partition_pins", "clock_gates",
               "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "global_skew_ps",
               "latency_early_min_ps", "latency_late_max_ps", "setup_skew_ps", "hold_skew_ps",
               "setup_skew_internal_ps", "hold_skew_internal_ps",
               "partition_insertion_min_ps", "partition_insertion_max_ps",
               "macro_insertion_min_ps", "macro_insertion_max_ps",
               "scan_en_worst_slew_ps", "scan_en_slew_margin_ps", "scan_en_worst_slew_pin",
               "test_mode_worst_slew_ps", "test_mode_slew_margin_ps", "test_mode_worst_slew_pin"]


class MeasureError(Exception):
    pass


def read_figures(path):
    """The key value lines at the head of a report, up to the raw reports."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path} is missing")
    figures = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#"):
                break
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise MeasureError(f"{path}: line is not 'key value': {line.rstrip()}")
            figures[words[0]] = words[1]
    return figures


def number(figures, key, path, integer=False):
    if key not in figures:
        raise MeasureError(f"{path} has no {key}")
    text = figures[key]
    try:
        value = int(text) if integer else float(text)
    except ValueError:
        raise MeasureError(f"{path}: {key} is '{text}', not a number") from None
    if not integer and not math.isfinite(value):
        raise MeasureError(f"{path}: {key} is {text}")
    return value


def level_rows(out, level, corner, period):
    path = os.path.join(out, f"{level}_{corner}.txt")
    figures = read_figures(path)
    for key, expected in (("level", level), ("corner", corner)):
        if figures.get(key) != expected:
            raise MeasureError(f"{path}: {key} is {figures.get(key)}, not {expected}")
    measured = number(figures, "period_ps", path)
    if abs(measured - period) > 0.05:
        raise MeasureError(f"{path}: core_clk period is {measured} ps, not {period} ps")
    clocks = figures.get("clocks", "").split(",")
    for clock in LEVEL_CLOCKS[level]:
        if clock not in clocks:
            raise MeasureError(f"{path}: no clock {clock}")

    ports = {}
    for port in PORTS:
        for key in PORT_COUNTS:
            ports[f"{port}_{key}"] = number(figures, f"{port}_{key}", path, integer=True)
        if ports[f"{port}_tree_loads"] == 0:
            raise MeasureError(f"{path}: no loads found on the tree of {port}")
        for key in PORT_TIMES:
            ports[f"{port}_{key}"] = number(figures, f"{port}_{key}", path)
        if f"{port}_worst_slew_pin" not in figures:
            raise MeasureError(f"{path} has no {port}_worst_slew_pin")
        ports[f"{port}_worst_slew_pin"] = figures[f"{port}_worst_slew_pin"]

    rows = []
    for clock in LEVEL_CLOCKS[level]:
        row = {"level": level, "corner": corner, "clock": clock}
        for key in CLOCK_COUNTS:
            row[key] = number(figures, f"{clock}_{key}", path, integer=True)
        if row["sinks"] == 0:
            raise MeasureError(f"{path}: no register sinks for {clock}")
        if row["unclocked_pins"] != 0:
            raise MeasureError(f"{path}: {row['unclocked_pins']} register clock pins of {clock} "
                               "have no arrival of it")
        for key in CLOCK_TIMES:
            row[key] = number(figures, f"{clock}_{key}", path)
        for key in TOP_TIMES:
            if level == "cre":
                row[key] = number(figures, f"{clock}_{key}", path)
        if level == "cre" and clock == "core_clk" and row["partition_pins"] == 0:
            raise MeasureError(f"{path}: no partition clock pins for core_clk at the top")
        for kind in ("partition", "macro"):
            if row[f"{kind}_pins"] > 0:
                for end in ("min", "max"):
                    key = f"{kind}_insertion_{end}_ps"
                    row[key] = number(figures, f"{clock}_{key}", path)
        row.update({key: value for key, value in ports.items() if key in CSV_COLUMNS})
        rows.append(row)
    return rows


def cell(row, key):
    value = row.get(key, "")
    if value == "":
        return "-"
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def print_table(rows):
    columns = [("level", "level"), ("corner", "corner"), ("clock", "clock"), ("sinks", "sinks"),
               ("macro", "macro_pins"), ("part", "partition_pins"), ("gates", "clock_gates"),
               ("ins_min", "insertion_min_ps"), ("ins_mean", "insertion_mean_ps"),
               ("ins_max", "insertion_max_ps"), ("skew", "global_skew_ps"),
               ("setup_sk", "setup_skew_ps"), ("hold_sk", "hold_skew_ps"),
               ("setup_int", "setup_skew_internal_ps"), ("hold_int", "hold_skew_internal_ps"),
               ("scan_en_sl", "scan_en_worst_slew_ps"), ("margin", "scan_en_slew_margin_ps"),
               ("test_mode_sl", "test_mode_worst_slew_ps"), ("margin", "test_mode_slew_margin_ps")]
    table = [[title for title, _ in columns]]
    table += [[cell(row, key) for _, key in columns] for row in rows]
    widths = [max(len(line[index]) for line in table) for index in range(len(columns))]
    for line in table:
        print("  ".join(text.rjust(width) if index > 2 else text.ljust(width)
                        for index, (text, width) in enumerate(zip(line, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("--levels", default="cre_lane cre_link cre flat")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--period", type=float, required=True, help="core_clk period, ps")
    parser.add_argument("--csv", help="CSV to write, <out>/summary.csv by default")
    args = parser.parse_args()

    rows = []
    errors = []
    for corner in args.corners.split():
        for level in args.levels.split():
            if level not in LEVEL_CLOCKS:
                errors.append(f"unknown level {level}")
                continue
            try:
                rows += level_rows(args.out, level, corner, args.period)
            except MeasureError as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print(f"clock summary: FAIL, {error}")
        return 1

    print(f"Clock trees at {args.period:g} ps, in ps: insertion delay midway between early and late "
          "arrival over the register sinks, skew = max - min of it; setup/hold skew as the timer "
          "reports it (launch - capture, uncertainty and CRPR included), _int with the partitions' "
          "internal clock tree (top only); worst slew on the scan_en and test_mode trees with the "
          "case analysis lifted, margin to the limit.")
    print_table(rows)
    path = args.csv or os.path.join(args.out, "summary.csv")
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=CSV_COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else value)
                             for key, value in row.items()})
    print(f"clock summary: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
