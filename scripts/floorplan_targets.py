#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

# Outline fixed at RTL freeze
SIDE = 216.0
NOTCH = 118.26
# The routing obstruction may stand this far back from the notch's edges
NOTCH_CLEARANCE = 0.2 + 1e-3
CHANNEL_PIN_REACH = 30.0
MACRO_CHANNEL = 14.0
ROOT_REACH = 75.0
CHAINS = {"clk": 24, "pclk": 1}
CHAIN_LENGTH = 1100
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
SUPPLY_LAYER = "M9"
ORIENTATIONS = {"N", "FN"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    side = max(x for x, _ in points)
    rows = [(int(x) / units, int(y) / units, int(n) * int(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, status, int(x) / units, int(y) / units, orient))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            pins.setdefault(name.group(1).replace("\\", ""), []).append(
                (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units))
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    layer_blocks = []
    for layer, x0, y0, x1, y1 in re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages, re.S):
        layer_blocks.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    place_blocks = [tuple(int(v) / units for v in box) for box in re.findall(
        r"-\s+PLACEMENT\s*(?:\+\s*\S+\s*(?:\S+\s*)?)*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages)]
    return side, points, rows, components, pins, layer_blocks, place_blocks


def wiring_in_notch(path, corner):
    """Nets whose routed points lie in the notch; None if the DEF has no wiring."""
    units = None
    routed = False
    inside = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if "ROUTED" not in line and "NEW" not in line:
                continue
            if "ROUTED" in line:
                routed = True
            limit = corner * units + 1
            x = y = None
            for first, second in point.findall(line):
                x = x if first == "*" else float(first)
                y = y if second == "*" else float(second)
                if x is not None and y is not None and x > limit and y > limit:
                    inside.append(net)
                    break
    return inside if routed else None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            _, index, clock, _, _, length = line.split()
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.startswith("  "):
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-utilization", type=float, default=75.0)
    parser.add_argument("--left-out", action="append", default=[], help="flop kept off the chains, by name")
    parser.add_argument("--used", action="append", default=[], help="spare flop put to work, by name")
    parser.add_argument("--changes", help="change record of a metal-only ECO: its used spare flops and freed flops")
    args = parser.parse_args()

    side, outline, rows, components, pins, layer_blocks, place_blocks = read_def(args.def_path)
    sizes = lef_sizes(args.lef)
    settings = read_config(args.config)
    corner = min(x for x, y in outline if 0 < x < side and 0 < y < side)
    notch = side - corner
    faults = []

    # OUTLINE AND KEEP-OUTS
    expected = [(0, 0), (0, SIDE), (SIDE - NOTCH, SIDE), (SIDE - NOTCH, SIDE - NOTCH), (SIDE, SIDE - NOTCH), (SIDE, 0)]
    if sorted(outline) != sorted((round(x, 3), round(y, 3)) for x, y in expected):
        faults.append(f"outline {outline} is not the fixed L of side {SIDE} um and notch {NOTCH} um")
    for x, y, length in rows:
        if y + 0.27 > corner + 1e-3 and x + length > corner + 1e-3:
            faults.append(f"row at ({x:.2f}, {y:.2f}) reaches into the notch")
            break
    for name, master, status, x, y, orient in components:
        if x >= corner and y >= corner:
            faults.append(f"{name} stands in the notch")
            break
    if not any(x0 <= corner + 1e-3 and y0 <= corner + 1e-3 and x1 >= side - 1e-3 and y1 >= side - 1e-3
               for x0, y0, x1, y1 in place_blocks):
        faults.append("no placement blockage covers the notch")
    # The flow's last stage removes the routing blockages, so a routed DEF is
    # held to having no wire or via in the notch instead.
    inside = wiring_in_notch(args.def_path, corner)
    if inside is None:
        blocked = {layer for layer, x0, y0, x1, y1 in layer_blocks
                   if x0 <= corner + NOTCH_CLEARANCE and y0 <= corner + NOTCH_CLEARANCE
                   and x1 >= side - 1e-3 and y1 >= side - 1e-3}
        for layer in sorted(SIGNAL_LAYERS | {"M8", "M9"}):
            if layer not in blocked:
                faults.append(f"no routing blockage over the notch on {layer}")
    elif inside:
        faults.append(f"{len(inside)} wires or vias in the notch, first of net {inside[0]}")

    # MACROS
    macros = [item for item in components if item[1].startswith("fakeram")]
    if len(macros) != 9:
        faults.append(f"{len(macros)} memories, not 9")
    boxes = []
    for name, master, status, x, y, orient in macros:
        width, height = sizes[master]
        boxes.append((name, x, y, x + width, y + height))
        if orient not in ORIENTATIONS:
            faults.append(f"{name} stands in {orient}, not R0 or MY")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}, not fixed")
    margin = min(y for _, y, _ in rows)
    for name, x0, y0, x1, y1 in boxes:
        on_edge = (abs(x0 - margin) < 0.2 or abs(y0 - margin) < 0.2 or abs(x1 - (side - margin)) < 0.2
                   or abs(y1 - (side - margin)) < 0.2 or (abs(y1 - (corner - margin)) < 0.2 and x0 >= corner - margin - 0.2)
                   or (abs(x1 - (corner - margin)) < 0.2 and y0 >= corner - margin - 0.2))
        for other, a0, b0, a1, b1 in boxes:
            if other == name:
                continue
            gap_x = max(a0 - x1, x0 - a1)
            gap_y = max(b0 - y1, y0 - b1)
            gap = max(gap_x, gap_y)
            abutted = gap < 0.3
            if not abutted and gap < MACRO_CHANNEL - 0.2:
                faults.append(f"{name} and {other} stand {gap:.2f} um apart")
        if not on_edge and not any(max(max(a0 - x1, x0 - a1), max(b0 - y1, y0 - b1)) < 0.3
                                   for other, a0, b0, a1, b1 in boxes if other != name):
            if all(max(max(a0 - x1, x0 - a1), max(b0 - y1, y0 - b1)) >= MACRO_CHANNEL - 0.2
                   for other, a0, b0, a1, b1 in boxes if other != name):
                continue
            faults.append(f"{name} is neither on the core edge nor a channel from the others")

    # PINS
    def on_notch(layer, x, y):
        return ((abs(y - corner) < 0.1 and corner <= x <= corner + CHANNEL_PIN_REACH)
                or (abs(x - corner) < 0.1 and corner <= y <= corner + CHANNEL_PIN_REACH))

    for name, shapes in pins.items():
        for layer, x, y in shapes:
            if name in ("VDD", "VSS"):
                if layer != SUPPLY_LAYER:
                    faults.append(f"supply pin {name} on {layer}, not {SUPPLY_LAYER}")
                continue
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} on {layer}, above the signal layers")
            if name.startswith("s_chan_"):
                ok = on_notch(layer, x, y)
            elif name.startswith(("m_rpt_", "apb_")):
                ok = y < 0.1 and corner - 20 <= x <= corner + ROOT_REACH
            elif name in ("clk", "rst_n", "pclk", "presetn"):
                ok = y < 0.1 and corner - 30 <= x <= corner + 10
            elif name.startswith(("scan_", "test_")):
                ok = x < 0.1
            else:
                ok = True
            if not ok:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is off its edge")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            faults.append(f"no {supply} pin")

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")

    # SCAN CHAINS
    chains = read_chains(args.chains)
    counts = {clock: sum(chain["clock"] == clock for chain in chains) for clock in CHAINS}
    if counts != CHAINS:
        faults.append(f"chains by clock {counts}, not {CHAINS}")
    seen = set()
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            faults.append(f"chain {chain['index']} lists {len(flops)} flops for length {chain['length']}")
            continue
        if len(flops) > CHAIN_LENGTH:
            faults.append(f"chain {chain['index']} holds {len(flops)} flops, over {CHAIN_LENGTH}")
        if re.search(r"\.meta(\$|\[|$)", flops[-1]):
            faults.append(f"chain {chain['index']} ends on the synchronizer stage {flops[-1]}")
        for here, after in zip(flops, flops[1:]):
            match = re.match(r"^(.*)\.meta(\$|\[|$)", here)
            if match and not after.startswith(match.group(1) + ".q"):
                faults.append(f"synchronizer stage {here} drives {after} in chain {chain['index']}")
        for flop in flops:
            if flop in seen:
                faults.append(f"{flop} stands in two chains")
            seen.add(flop)
    # Spare flops have their scan pins and clock tied and stay off the chains
    # until an ECO puts one to work.
    flops = {name for name, master, *_ in components if master.startswith("SDFH")}
    spare_flops = {name for name in flops if name.startswith("spare_")}
    registers = []
    if args.changes:
        for line in open(args.changes):
            words = line.split()
            if len(words) >= 5 and words[0] == "used" and words[2] == "flop" and words[3] == "as":
                # the spare took a new register's name
                registers.append(words[4].rstrip(":").replace("\\", ""))
            elif len(words) >= 3 and words[0] == "used" and words[2] == "flop":
                args.used.append(words[1])
            elif len(words) >= 3 and words[0] == "freed" and words[2] == "flop":
                args.left_out.append(words[1])
    for name in sorted(set(registers) - flops):
        faults.append(f"new register {name} is no flop of the layout")
    for name in sorted(set(registers) & flops - seen):
        faults.append(f"new register {name} is in no chain")
    used = {name.replace("\\", "") for name in args.used}
    left_out = {name.replace("\\", "") for name in args.left_out}
    for name in sorted(used - spare_flops):
        faults.append(f"--used {name} is no spare flop of the layout")
    for name in sorted(left_out - flops):
        faults.append(f"--left-out {name} is no flop of the layout")
    outside = (spare_flops - used) | left_out
    for name in sorted(outside & seen):
        faults.append(f"{name} is left out of the scan target but stands in a chain")
    for name in sorted(used & spare_flops - seen):
        faults.append(f"used spare flop {name} is in no chain")
    missing = flops - outside - used - seen
    if missing or seen - flops:
        faults.append(f"{len(missing)} scan flops in no chain, {len(seen - flops)} chain entries not in the layout")

    print(f"side {side:.2f} um, notch {notch:.2f} um, {len(macros)} memories, {len(pins)} pins, "
          f"{len(chains)} chains of {min(len(c['flops']) for c in chains) if chains else 0} to "
          f"{max(len(c['flops']) for c in chains) if chains else 0} flops")
    print(f"{len(spare_flops - used)} spare flops left out of the scan target")
    if left_out:
        print(f"{len(left_out)} flops left out by name: {', '.join(sorted(left_out))}")
    if used:
        print(f"{len(used)} used spare flops in the scan target: {', '.join(sorted(used))}")
    if registers:
        print(f"{len(registers)} spare flops made new registers, in the scan target: {', '.join(sorted(registers))}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"floorplan_targets: {len(faults)} faults")
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
