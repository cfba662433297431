#!/usr/bin/env python3
"""SLVT share of the standard cells in a Verilog netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LIMIT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
UNITS = Path(__file__).resolve().with_name("cell_units.txt")


def read_units(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"slvt_share: unit row '{line}' in {path} is not a name and a pattern")
            rows.append((words[0], re.compile(words[1])))
    if not rows:
        sys.exit(f"slvt_share: no rows in {path}")
    return rows


def unit_of(name, rows):
    for label, pattern in rows:
        match = pattern.search(name)
        if match:
            return match.group(1) if label == "\\1" else label
    sys.exit(f"slvt_share: {name} matches no row of the unit table")


def cells_in_netlist(text):
    text = re.sub(r"//[^\n]*", "", text)
    return [(name, master) for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)]


def cells_in_def(text):
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    return re.findall(r"^\s*-\s+(\S+)\s+(\w+)", text[start:end], re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--units", default=str(UNITS), help="rows of the table by unit")
    args = parser.parse_args()

    rows = read_units(args.units)
    text = open(args.design).read()
    cells = cells_in_def(text) if args.design.endswith(".def") else cells_in_netlist(text)
    counts = Counter()
    spares = Counter()
    units = defaultdict(Counter)
    for name, master in cells:
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
            if name.lstrip("\\").startswith("spare_"):
                spares[match.group(1)] += 1
            units[unit_of(name.replace("\\", ""), rows)][match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"slvt_share: no standard cells in {args.design}")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  SLVT share {share:.2f} % (limit {args.limit:g} %)")
    # Spare cells count among the cells; the figure without them is given beside it.
    function = total - sum(spares.values())
    if function:
        print(f"spare cells {sum(spares.values())}  LVT {spares['L']}  RVT {spares['R']}  SLVT {spares['SL']}  (counted above)  "
              f"without spares: cells {function}  SLVT {100.0 * (counts['SL'] - spares['SL']) / function:.2f} %")

    # BY UNIT
    # The last column is the unit's part of the total share, so the column
    # adds up to the figure that the limit judges.
    order = [label for label, _ in rows]
    print()
    print(f"{'unit':<18} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>6} {'SLVT_%':>7} {'of_total_%':>10}")
    for unit in sorted(units, key=lambda unit: (order.index(unit) if unit in order else order.index("\\1"), unit)):
        row = units[unit]
        cells_in_unit = sum(row.values())
        print(f"{unit:<18} {cells_in_unit:>7} {row['L']:>7} {row['R']:>7} {row['SL']:>6} "
              f"{100.0 * row['SL'] / cells_in_unit:>7.2f} {100.0 * row['SL'] / total:>10.2f}")
    print(f"{'total':<18} {total:>7} {counts['L']:>7} {counts['R']:>7} {counts['SL']:>6} {share:>7.2f} {share:>10.2f}")
    if share > args.limit:
        sys.exit(f"slvt_share: {share:.2f} % of the cells are SLVT, over {args.limit:g} %")


if __name__ == "__main__":
    main()
