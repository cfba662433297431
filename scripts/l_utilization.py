#!/usr/bin/env python3
"""Utilization over the L: cell and macro area over the area of the rows."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def core_area(points, margin):
    """A rectilinear outline inset by the core margin: A - P m + 4 m^2."""
    area = perimeter = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
        perimeter += abs(x1 - x0) + abs(y1 - y0)
    return abs(area) / 2 - perimeter * margin + 4 * margin * margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="LEF files, then the DEF last")
    parser.add_argument("--max", type=float, default=None, help="utilization in percent that fails")
    args = parser.parse_args()
    *lefs, def_path = args.files

    sizes = lef_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = [int(y) / units for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    margin = min(rows) - min(y for _, y in die)
    core = core_area(die, margin)
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    cells = macros = spares = 0.0
    spare_count = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\w+)", text[start:end], re.M):
        if master not in sizes:
            sys.exit(f"l_utilization: no LEF size for {master}")
        if master.startswith("fakeram"):
            macros += sizes[master]
        elif not PHYSICAL.match(master):
            cells += sizes[master]
            if name.startswith("spare_"):
                spares += sizes[master]
                spare_count += 1
    utilization = 100.0 * (cells + macros) / core
    print(f"cells {cells:.1f} um2  macros {macros:.1f} um2  L core {core:.1f} um2  utilization over the L {utilization:.1f} %")
    print(f"spare cells {spare_count}  area {spares:.1f} um2 (counted in the cells)  {100.0 * spares / core:.2f} % of the L core")
    if args.max is not None and utilization > args.max:
        sys.exit(f"l_utilization: {utilization:.1f} % is over {args.max:g} %")


if __name__ == "__main__":
    main()
