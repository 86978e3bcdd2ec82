#!/usr/bin/env python3
# Fill of the top's own rows by region: south strip, centre column, and the rest

import argparse
import sys

from layout_read import Design, Library, ReadError

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def clip(box, region):
    x0, y0 = max(box[0], region[0]), max(box[1], region[1])
    x1, y1 = min(box[2], region[2]), min(box[3], region[3])
    return (x1 - x0) * (y1 - y0) if x1 > x0 and y1 > y0 else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    design = Design(library)
    design.read(args.def_file)
    if design.name != "cre":
        raise ReadError(f"DEF holds {design.name}, not cre")

    # regions from the placed lanes
    lanes = [design.box(design.components[name]) for name in LANES if name in design.components]
    if len(lanes) != 4:
        raise ReadError("the DEF does not hold the four lanes")
    lanes_bottom = min(box[1] for box in lanes)
    lanes_top = max(box[3] for box in lanes)
    link = design.box(design.components["u_link"])
    die = design.die
    # The channel under the lanes is as wide as the one above them.
    channel = link[1] - lanes_top
    strip_top = lanes_bottom - channel
    regions = {
        "south strip": (die[0], die[1], die[2], strip_top),
        "channel below": (die[0], strip_top, die[2], lanes_bottom),
        "centre column": (lanes[1][2], lanes_bottom, lanes[2][0], lanes_top),
    }

    rows = {name: 0.0 for name in regions}
    rows["other"] = 0.0
    for row in design.rows:
        total = (row[2] - row[0]) * (row[3] - row[1])
        inside = 0.0
        for name, region in regions.items():
            part = clip(row, region)
            rows[name] += part
            inside += part
        rows["other"] += total - inside

    cells = {name: 0.0 for name in rows}
    spares = {name: 0.0 for name in rows}
    for component in design.components.values():
        if component.master.startswith(("FILLER", "DECAP")) or component.name in LANES or component.name in ("u_link", "u_monitor"):
            continue
        box = design.box(component)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        where = "other"
        for name, region in regions.items():
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                where = name
                break
        area = (box[2] - box[0]) * (box[3] - box[1])
        cells[where] += area
        if component.name.startswith("spare_"):
            spares[where] += area

    print(f"top fill of {args.def_file}")
    print(f"{'region':<14} {'rows um2':>10} {'cells um2':>10} {'spares um2':>10} {'fill':>7} {'without spares':>15}")
    for name in list(regions) + ["other"]:
        if rows[name] == 0:
            raise ReadError(f"no rows in the {name}")
        print(f"{name:<14} {rows[name]:>10.1f} {cells[name]:>10.1f} {spares[name]:>10.1f} "
              f"{100 * cells[name] / rows[name]:>6.1f}% {100 * (cells[name] - spares[name]) / rows[name]:>14.1f}%")
    total_rows = sum(rows.values())
    total_cells = sum(cells.values())
    print(f"{'all':<14} {total_rows:>10.1f} {total_cells:>10.1f} {sum(spares.values()):>10.1f} "
          f"{100 * total_cells / total_rows:>6.1f}%")
    core_bottom = min(row[1] for row in design.rows)
    print(f"south strip from {core_bottom:.3f} to {strip_top:.3f} um, {strip_top - core_bottom:.3f} um of rows;"
          f" channels {channel:.3f} um")


if __name__ == "__main__":
    try:
        main()
    except (ReadError, KeyError, ValueError) as error:
        print(f"top_fill: FAIL, {error}")
        sys.exit(1)
