#!/usr/bin/env python3
"""Sorts the router's markers into those at the pins on the notch's inner edges and all others."""

import argparse
import re
import sys

# A marker lies on the notch's edge within this distance, and beside a pin's
# shape within REACH of it (an end-of-line window runs 40 nm past the pin).
ON_EDGE = 0.005
REACH = 0.1
NOTCH_KINDS = ("Short", "Lef58SpacingEndOfLine")

MARKER = re.compile(r"violation type: (\S.*)")
SOURCES = re.compile(r"\s+srcs:(.*)")
BOX = re.compile(r"\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)")


class Unreadable(Exception):
    pass


def read_markers(path):
    """Markers of an -output_drc report as (kind, sources, box, layer)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"no marker report: {error}")
    markers = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = MARKER.fullmatch(lines[index])
        sources = SOURCES.fullmatch(lines[index + 1]) if index + 1 < len(lines) else None
        box = BOX.fullmatch(lines[index + 2]) if index + 2 < len(lines) else None
        if not (kind and sources and box):
            raise Unreadable(f"{path} line {index + 1} is no marker: {lines[index]!r}")
        x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
        names = tuple(sorted(source.replace("\\", "") for source in sources.group(1).split()))
        markers.append((kind.group(1).strip(), names, (x1, y1, x2, y2), box.group(5)))
        index += 3
    return markers


def read_notch(path):
    """The notch's two inner edges and the signal pins that touch them, from a DEF."""
    units = None
    die = None
    pins = []
    pin = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"no DEF: {error}")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS"):
                break
        for line in stream:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                pin = {"name": words[1], "net": words[words.index("NET") + 1].replace("\\", ""), "shapes": []}
                if "POWER" not in words and "GROUND" not in words:
                    pins.append(pin)
                port = []
            elif words[:2] == ["+", "LAYER"] and pin is not None:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"pin {pin['name']}: shape not read from {line.strip()!r}")
                (x1, y1), (x2, y2) = ((int(x) / units, int(y) / units) for x, y in points)
                port.append((words[2], (x1, y1, x2, y2)))
            elif words[:1] == ["+"] and words[1:2] in (["FIXED"], ["PLACED"]) and pin is not None:
                x, y = int(words[3]) / units, int(words[4]) / units
                if words[6] != "N":
                    raise Unreadable(f"pin {pin['name']} has orientation {words[6]}, which is not read")
                pin["shapes"] += [(layer, (x1 + x, y1 + y, x2 + x, y2 + y)) for layer, (x1, y1, x2, y2) in port]
                port = []
        else:
            raise Unreadable(f"{path} has no complete PINS section")
    if not die:
        raise Unreadable(f"{path} has no DIEAREA")
    if len(die) < 4:
        raise Unreadable(f"{path} has a rectangular die, which has no notch")

    # The inner corner is the one vertex where the outline turns the other way.
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]))
    corners = []
    for index, (x, y) in enumerate(die):
        (x0, y0), (x2, y2) = die[index - 1], die[(index + 1) % len(die)]
        turn = (x - x0) * (y2 - y) - (y - y0) * (x2 - x)
        if turn * area < 0:
            corners.append(index)
    if len(corners) != 1:
        raise Unreadable(f"{path}: the die has {len(corners)} inner corners, where an L has one")
    index = corners[0]
    edges = [(die[index - 1], die[index]), (die[index], die[(index + 1) % len(die)])]

    notch_pins = []
    for pin in pins:
        for layer, shape in pin["shapes"]:
            if any(on_edge(shape, edge) for edge in edges):
                notch_pins.append((pin["name"], pin["net"], layer, shape))
    return edges, notch_pins


def on_edge(box, edge):
    """True where the box touches the edge's line within its length."""
    (x1, y1), (x2, y2) = edge
    if x1 == x2:
        low, high = sorted((y1, y2))
        return box[0] - ON_EDGE <= x1 <= box[2] + ON_EDGE and box[3] >= low and box[1] <= high
    low, high = sorted((x1, x2))
    return box[1] - ON_EDGE <= y1 <= box[3] + ON_EDGE and box[2] >= low and box[0] <= high


def near(box, shape):
    return (box[0] >= shape[0] - REACH and box[2] <= shape[2] + REACH and box[1] >= shape[1] - REACH
            and box[3] <= shape[3] + REACH)


def sort_markers(markers, edges, notch_pins):
    """Markers at the notch pins, by pin, and the others. A notch marker is a
    short or an end-of-line spacing between one pin's own net and the
    obstruction outside the die, on the pin's layer, on the notch's edge and
    beside the pin; each pin has at most one of each."""
    at_pins = {}
    others = []
    for marker in markers:
        kind, sources, box, layer = marker
        found = None
        if kind in NOTCH_KINDS and len(sources) == 2 and "obstruction:" in sources:
            net = next(source for source in sources if source != "obstruction:")
            for name, pin_net, pin_layer, shape in notch_pins:
                if (net == f"net:{pin_net}" and layer == pin_layer and near(box, shape)
                        and any(on_edge(box, edge) for edge in edges)):
                    found = name
                    break
        if found and kind not in at_pins.setdefault(found, {}):
            at_pins[found][kind] = marker
        else:
            others.append(marker)
    return at_pins, others


def describe(marker):
    kind, sources, (x1, y1, x2, y2), layer = marker
    return f"{kind} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) between {' '.join(sources)}"


def judge(report, def_path):
    """Counts (all, at the notch pins, pins with markers, pins on the notch) and the other markers."""
    markers = read_markers(report)
    edges, notch_pins = read_notch(def_path)
    if not notch_pins:
        raise Unreadable(f"{def_path} has no pin on the notch's edges")
    at_pins, others = sort_markers(markers, edges, notch_pins)
    at_notch = sum(len(kinds) for kinds in at_pins.values())
    return (len(markers), at_notch, len(at_pins), len(notch_pins)), others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="the router's marker report (-output_drc)")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the same layout, for its outline and pins")
    args = parser.parse_args()
    try:
        (total, at_notch, pins, notch_pins), others = judge(args.markers, args.def_path)
    except Unreadable as error:
        sys.exit(f"router markers: {error}")
    print(f"router markers: {total} in all, {at_notch} at {pins} of the {notch_pins} notch pins, "
          f"{len(others)} beyond them")
    for marker in others:
        print(f"  {describe(marker)}")


if __name__ == "__main__":
    main()
