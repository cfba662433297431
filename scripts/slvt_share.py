#!/usr/bin/env python3
"""SLVT share of the standard cells in a Verilog netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

LIMIT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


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
    args = parser.parse_args()

    text = open(args.design).read()
    cells = cells_in_def(text) if args.design.endswith(".def") else cells_in_netlist(text)
    counts = Counter()
    spares = Counter()
    for name, master in cells:
        match = VT.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
            if name.lstrip("\\").startswith("spare_"):
                spares[match.group(1)] += 1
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
    if share > args.limit:
        sys.exit(f"slvt_share: {share:.2f} % of the cells are SLVT, over {args.limit:g} %")


if __name__ == "__main__":
    main()
