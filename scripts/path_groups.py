#!/usr/bin/env python3
"""Group setup endpoints of a timer's end-format report by unit and register."""
import argparse
import re
import sys
from collections import defaultdict


def group_name(endpoint):
    pin = endpoint.rsplit("/", 1)[0]
    pin = re.sub(r"\$_[A-Z0-9_]+$", "", pin)
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    pin = re.sub(r"g_lane\[\*\]", "g_lane[*]", pin)
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--below", type=float, required=True, help="slack bound in ps")
    parser.add_argument("--shift", type=float, default=0.0, help="ps added to every slack")
    args = parser.parse_args()

    groups = defaultdict(list)
    parsed = 0
    for line in open(args.report):
        match = re.match(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if not match:
            match = re.match(r"^(\S+)\s+\((?:input|output)[^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if not match:
            continue
        parsed += 1
        slack = float(match.group(4)) + args.shift
        if slack < args.below:
            groups[group_name(match.group(1))].append(slack)
    if parsed == 0:
        sys.exit("path_groups: no endpoint line in " + args.report)
    rows = sorted(groups.items(), key=lambda item: min(item[1]))
    print(f"{'group':64s} {'ends':>6s} {'worst':>8s}")
    for name, slacks in rows:
        print(f"{name:64s} {len(slacks):6d} {min(slacks):8.1f}")
    print(f"{sum(len(s) for s in groups.values())} of {parsed} endpoints below {args.below} ps in {len(groups)} groups")


if __name__ == "__main__":
    main()
