#!/usr/bin/env python3
"""Sort the endpoints of scripts/period_timing.tcl into path classes.

Each line of a .paths file is slack (ps), start point and end point. A path
that starts in one level and ends in another is a partition port path. The
table gives, for each level and class, the endpoints below zero and below
the listing limit, and the worst slack.
"""

import argparse
import re
import sys

PORT_CLASSES = {
    "cre": "AXI4 and ring ports",
    "cre_lane": "partition ports",
    "cre_link": "partition ports",
}

# (class, pattern on the start point, pattern on the end point), first match wins
RULES = {
    "cre_lane": [
        ("reset and scan", r"^(rst_n|scan_in|scan_en|test_mode)\b", None),
        ("reset and scan", None, r"reset_sync"),
        ("SRAM read", r"u_staging_ram", None),
        ("SRAM write", None, r"u_staging_ram"),
        ("adder stages", None, r"^g_adder"),
        ("skid and staging", r".", r"^(u_skid|u_staging|staged_|read_|in_|result_q|beat_data)"),
    ],
    "cre_link": [
        ("reset and scan", r"^(rst_n|scan_in|scan_en|test_mode)\b", None),
        ("reset and scan", None, r"reset_sync"),
        ("SRAM read", r"_ram\b|_ram\[|u_sram", None),
        ("SRAM write", None, r"_ram\b|_ram\[|u_sram"),
        ("issue decision", r"^(u_issue|u_sequencer|u_read_ahead|u_queue|u_csr)", None),
        ("issue decision", None, r"^(u_issue|u_sequencer|u_read_ahead|u_queue|u_csr)"),
        ("CRC and header", None, r"crc|remainder|tx_header"),
        ("ring ports and queues", r".", r"^(u_rx|u_tx)"),
    ],
    "cre": [
        ("reset and scan", r"^(core_rst_n|reg_rst_n|scan_in|scan_en|test_mode)\b", None),
        ("reset and scan", None, r"reset_sync"),
        ("monitor and throttle", r"u_monitor", None),
        ("monitor and throttle", None, r"u_monitor"),
        ("register node and CSR", r"^(u_reg_|u_csr)", None),
        ("register node and CSR", None, r"^(u_reg_|u_csr)"),
        ("bus stations", r"^u_axi", r"^u_axi"),
    ],
}

PORT_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
PARTITION_PIN = re.compile(r"^(u_lane\d|u_link)/")


def level_of(name, top_level):
    """Level and local name of a pin in the table's level."""
    if top_level != "flat":
        return top_level, name
    match = PARTITION_PIN.match(name)
    if match:
        level = "cre_link" if match.group(1) == "u_link" else "cre_lane"
        return level, name[match.end():]
    return "cre", name


def classify(level, start, end):
    for name, start_pattern, end_pattern in RULES[level]:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["cre_lane", "cre_link", "cre", "flat"])
    parser.add_argument("paths")
    args = parser.parse_args()

    table = {}
    lines = 0
    with open(args.paths) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"path classes: FAIL, unparsed line: {line.strip()}")
            slack = float(fields[0])
            start_level, start = level_of(fields[1], args.level)
            end_level, end = level_of(fields[2], args.level)
            lines += 1
            crossing = start_level != end_level or args.level == "cre" and (
                PARTITION_PIN.match(start) or PARTITION_PIN.match(end))
            if crossing:
                level, name = "cre", "partition ports"
            elif PORT_NAME.match(start) or PORT_NAME.match(end):
                level, name = start_level, PORT_CLASSES[start_level]
                if re.match(r"^(rst_n|core_rst_n|reg_rst_n|scan_|test_mode)", start) or end.startswith("scan_out"):
                    name = "reset and scan"
            else:
                level, name = start_level, classify(start_level, start, end)
            entry = table.setdefault((level, name), [0, 0, None])
            entry[1] += 1
            if slack < 0:
                entry[0] += 1
            if entry[2] is None or slack < entry[2]:
                entry[2] = slack
    if lines == 0:
        sys.exit("path classes: FAIL, no endpoint listed")

    print("level,class,endpoints_negative,endpoints_listed,worst_slack_ps")
    for (level, name), (negative, listed, worst) in sorted(table.items(), key=lambda item: item[1][2]):
        print(f"{level},{name},{negative},{listed},{worst:.1f}")


if __name__ == "__main__":
    main()
