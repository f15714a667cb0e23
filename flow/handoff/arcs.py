#!/usr/bin/env python3
"""Table of the worst Liberty arcs of each port group at both corners."""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check import Unreadable, arcs, liberty_pins, read_liberty  # noqa: E402


def at_load(table, load):
    """Delay at a load, linear between the two nearest index points."""
    points = list(zip(table["index"], table["values"]))
    if load <= points[0][0]:
        return points[0][1]
    for (low, low_delay), (high, high_delay) in zip(points, points[1:]):
        if load <= high:
            return low_delay + (high_delay - low_delay) * (load - low) / (high - low)
    return points[-1][1]


def corner_arcs(path, design, load):
    library = read_liberty(path)
    cells = [group for library_group in library["groups"] for group in library_group["groups"]
             if group["kind"] == "cell" and group["name"] == design]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {design}")
    found = {}
    for name, pin in liberty_pins(cells[0]).items():
        bus = re.sub(r"\[\d+\]$", "", name)
        for kind, related, tables in arcs(pin):
            if kind in ("setup_rising", "hold_rising"):
                value = max(tables[side]["values"][0] for side in ("rise_constraint", "fall_constraint"))
                found.setdefault((bus, kind.split("_")[0]), []).append(value)
            elif kind == "rising_edge":
                value = max(at_load(table, load) for table in (tables["cell_rise"], tables["cell_fall"]))
                found.setdefault((bus, "clock to output"), []).append(value)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found.setdefault((bus, kind.replace("_", " ")), []).append(tables["cell_rise"]["values"][0])
    if not found:
        raise Unreadable(f"{path}: no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    corners = {}
    for corner in ("ss", "ff"):
        corners[corner] = corner_arcs(args.folder / f"{args.design}_{corner}.lib", args.design, args.load)
    if corners["ss"].keys() != corners["ff"].keys():
        raise Unreadable("the two corners time different port groups")

    # The worst value of a group is its largest: the latest setup or hold
    # constraint and the slowest output.
    order = {"min clock tree path": 0, "max clock tree path": 1, "setup": 2, "hold": 3, "clock to output": 4}
    rows = []
    for bus, kind in sorted(corners["ss"], key=lambda key: (order[key[1]], key[0])):
        cells = [f"``{bus}``", kind]
        for corner in ("ss", "ff"):
            cells.append(f"{max(corners[corner][(bus, kind)]):.1f}")
        rows.append(cells)
    titles = ["port", "arc", "SS (ps)", "FF (ps)"]
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(len(titles))]
    rule = " ".join("=" * width for width in widths)
    lines = [f"{args.design}, worst arc of each port group, outputs at {args.load:g} fF", "", rule,
             " ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"arcs of {args.design}: {len(rows)} rows, {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"ARCS ERROR: {error}")
        sys.exit(2)
