#!/usr/bin/env python3
# SLVT share of the standard cells in DEFs or netlists

import argparse
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL slvt: cannot read {path}: {error.strerror}")
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise SystemExit(f"FAIL slvt: {path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def count(path):
    cells = slvt = 0
    for master in masters(path):
        found = CELL.match(master)
        if found and not master.startswith(PHYSICAL):
            cells += 1
            slvt += found.group(2) == "SL"
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, at most 32%.")
    parser.add_argument("files", nargs="+", metavar="FILE[*COPIES]",
                        help="a DEF or netlist, with the number of its instances in the design")
    args = parser.parse_args()

    failed = False
    total_cells = total_slvt = 0
    for item in args.files:
        path, _, copies = item.partition("*")
        cells, slvt = count(path)
        if cells == 0:
            print(f"FAIL slvt: no standard cells found in {path}")
            failed = True
            continue
        share = 100.0 * slvt / cells
        failed |= share > LIMIT_PCT
        print(f"{'PASS' if share <= LIMIT_PCT else 'FAIL'} slvt: {path} {slvt} of {cells} cells, {share:.1f}%")
        total_cells += cells * int(copies or 1)
        total_slvt += slvt * int(copies or 1)

    if len(args.files) > 1 and total_cells:
        share = 100.0 * total_slvt / total_cells
        failed |= share > LIMIT_PCT
        print(f"{'PASS' if share <= LIMIT_PCT else 'FAIL'} slvt: all levels {total_slvt} of {total_cells} cells, "
              f"{share:.1f}%")
    print(f"slvt check (at most {LIMIT_PCT:.0f}%): {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
