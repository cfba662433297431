#!/usr/bin/env python3
"""Group setup endpoints of a timer's end-format report by unit and register."""
import argparse
import re
import sys
from collections import defaultdict


# Path classes of the specification's speed-grade table, first match wins.
CLASSES = [
    ("lane minima loops", r"^g_lane\[\d+\]\.u_lane\.minimum_q"),
    ("lane snapshot", r"^g_lane\[\d+\]\.u_lane\.snapshot_q"),
    ("lane metric pipeline", r"^g_lane\[\d+\]\.u_lane\.s\d_"),
    ("lane inputs and control", r"^g_lane\[\d+\]\."),
    ("QR Gram products", r"^u_qr\.u_gram\."),
    ("QR dividers", r"^u_qr\..*divide"),
    ("QR square roots and squares", r"^u_qr\..*(sqrt|square)"),
    ("QR other stages", r"^u_qr\."),
    ("draw rotation and scaling", r"^u_draw\.(rotate|rotated|product|direct|cross|scale|sum|operand)"),
    ("draw centres and received vector", r"^u_draw\.(centre|z_)"),
    ("draw control", r"^u_draw\."),
    ("R buffer control", r"^u_rbuf\."),
    ("MI report FIFO", r"^u_mi\.u_fifo\."),
    ("MI sums, division and compare", r"^u_mi\."),
    ("control and APB", r"^u_(ctrl|apb)\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$"),
]


def class_name(endpoint):
    pin = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    for name, pattern in CLASSES:
        if re.search(pattern, pin):
            return name
    return "other"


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
    parser.add_argument("--classes", action="store_true", help="group by the specification's path classes")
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
            name = class_name(match.group(1)) if args.classes else group_name(match.group(1))
            groups[name].append(slack)
    if parsed == 0:
        sys.exit("path_groups: no endpoint line in " + args.report)
    rows = sorted(groups.items(), key=lambda item: min(item[1]))
    print(f"{'group':64s} {'ends':>6s} {'worst':>8s}")
    for name, slacks in rows:
        print(f"{name:64s} {len(slacks):6d} {min(slacks):8.1f}")
    print(f"{sum(len(s) for s in groups.values())} of {parsed} endpoints below {args.below} ps in {len(groups)} groups")


if __name__ == "__main__":
    main()
