#!/usr/bin/env python3
"""Power targets of release 2.1 that sign-off does not judge on one level.

Usage: power_targets.py --workload LANE LINK TOP --idle LANE LINK TOP

Each argument is a sign-off report.json of release 2.1: the whole runs of
cre_lane_lp, cre_link_lp and cre_lp, and the --only power runs of their idle
configurations. Logic power is power_mw less macro_power_mw; the tile's is
four lanes, the link and the top's own cells. The release 2.0 figures below
are run p001 (the same as s026 on the workload). Exits 1 on a miss or on a
report without the figures.
"""

import argparse
import json
import sys

# release 2.0, run p001, mW
REFERENCE_WORKLOAD = {"lane": 11.945, "link": 37.044, "top": 28.381}
REFERENCE_POWER = {"lane": 38.704, "link": 81.050, "top": 266.481}
LANES = 4
WORKLOAD_SAVING = 0.10
IDLE_SHARE = 0.25


def figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"power targets: FAIL, {path}: {error}")
    values = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(values.get(key), (int, float)):
            sys.exit(f"power targets: FAIL, {path} has no {key}")
    return values


def tile(logic):
    return LANES * logic["lane"] + logic["link"] + logic["top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", nargs=3, required=True, metavar=("LANE", "LINK", "TOP"))
    parser.add_argument("--idle", nargs=3, required=True, metavar=("LANE", "LINK", "TOP"))
    args = parser.parse_args()

    levels = ("lane", "link", "top")
    workload = {level: figures(path) for level, path in zip(levels, args.workload)}
    idle = {level: figures(path) for level, path in zip(levels, args.idle)}
    workload_logic = {level: f["power_mw"] - f["macro_power_mw"] for level, f in workload.items()}
    idle_logic = {level: f["power_mw"] - f["macro_power_mw"] for level, f in idle.items()}

    status = 0
    for level in levels:
        power = workload[level]["power_mw"]
        verdict = "pass" if round(power, 3) <= REFERENCE_POWER[level] else "FAIL"
        status |= verdict == "FAIL"
        print(f"power targets: {level} power_mw {power:.3f} against release 2.0's {REFERENCE_POWER[level]:.3f}: {verdict}")
        print(f"power targets: {level} logic {workload_logic[level]:.3f} mW workload, {idle_logic[level]:.3f} mW idle")

    reference = tile(REFERENCE_WORKLOAD)
    limit = (1 - WORKLOAD_SAVING) * reference
    value = tile(workload_logic)
    verdict = "pass" if value <= limit else "FAIL"
    status |= verdict == "FAIL"
    print(f"power targets: tile logic on the workload {value:.2f} mW, at most {limit:.2f} "
          f"({100 * (1 - value / reference):.1f}% below release 2.0's {reference:.2f}): {verdict}")

    limit = IDLE_SHARE * reference
    value = tile(idle_logic)
    verdict = "pass" if value <= limit else "FAIL"
    status |= verdict == "FAIL"
    print(f"power targets: tile logic at idle {value:.2f} mW, at most {limit:.2f} "
          f"({100 * value / reference:.1f}% of release 2.0's workload figure): {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
