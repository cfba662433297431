#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs, with their wire by layer."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def read_nets(path):
    nets = {}
    units = None
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name:
                text.append(stripped)
            if name and stripped.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if units is None or not nets:
        sys.exit(f"route_changes: no units or no nets in {path}")
    return nets, units


def wiring(net_text):
    """The routed part only: connections may differ where pins moved nets."""
    at = net_text.find("+ ROUTED")
    return net_text[at:] if at >= 0 else ""


def length_by_layer(net_text, units):
    lengths = defaultdict(float)
    for segment in re.split(r"(?=\bNEW\b)|(?=\+ ROUTED)", wiring(net_text)):
        layer = LAYER.search(segment)
        if not layer:
            continue
        points = POINT.findall(segment)
        last = None
        for x, y in points:
            if last is not None:
                px, py = last
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer.group(1)] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
            elif x == "*" or y == "*":
                break
            last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)
    changed = sorted(name for name in set(before) | set(after)
                     if wiring(before.get(name, "")) != wiring(after.get(name, "")))
    old_total = defaultdict(float)
    new_total = defaultdict(float)
    for name in changed:
        for layer, length in length_by_layer(before.get(name, ""), units).items():
            old_total[layer] += length
        for layer, length in length_by_layer(after.get(name, ""), units).items():
            new_total[layer] += length
    added = [name for name in changed if name not in before]
    print(f"nets rerouted: {len(changed)} ({len(added)} new)")
    print("layer  before_um  after_um")
    for layer in sorted(set(old_total) | set(new_total)):
        print(f"{layer:5}  {old_total[layer]:9.1f}  {new_total[layer]:8.1f}")
    print(f"total  {sum(old_total.values()):9.1f}  {sum(new_total.values()):8.1f}")
    for name in changed:
        print(f"net {name}")


if __name__ == "__main__":
    main()
