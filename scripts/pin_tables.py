#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.001

# Orientation of a pin's shapes about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die:
        sys.exit(f"pin_tables: {path} has no UNITS or DIEAREA")
    if not pins:
        sys.exit(f"pin_tables: {path} has no PINS section")
    dbu = int(units.group(1))
    outline = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    shapes = []
    for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        special = "+ SPECIAL" in entry
        # A pin may hold several ports, each with its own shapes and placement
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                sys.exit(f"pin_tables: pin {name} is not placed")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = TRANSFORMS[place.group(3)]
            for layer, ax, ay, bx, by in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(ax), int(ay)), turn(int(bx), int(by))]
                xs = [(origin_x + x) / dbu for x, _ in corners]
                ys = [(origin_y + y) / dbu for _, y in corners]
                shapes.append({"name": name, "layer": layer, "special": special,
                               "box": (min(xs), min(ys), max(xs), max(ys))})
    if not shapes:
        sys.exit(f"pin_tables: the PINS section of {path} holds no shapes")
    return outline, shapes


def edges_of(outline):
    """Axis-parallel edges with their outward side and a name."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    clockwise = area < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) < TOLERANCE:
            facing = "west" if (y1 > y0) == clockwise else "east"
            outer = abs(x0 - left) < TOLERANCE or abs(x0 - right) < TOLERANCE
            edges.append({"axis": "x", "at": x0, "span": (min(y0, y1), max(y0, y1)), "facing": facing, "outer": outer})
        else:
            facing = "north" if (x1 > x0) == clockwise else "south"
            outer = abs(y0 - bottom) < TOLERANCE or abs(y0 - top) < TOLERANCE
            edges.append({"axis": "y", "at": y0, "span": (min(x0, x1), max(x0, x1)), "facing": facing, "outer": outer})
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    for edge in edges:
        along = "south to north" if edge["axis"] == "x" else "west to east"
        where = f"{edge['axis']} = {edge['at']:.3f} um"
        if edge["outer"]:
            edge["title"] = f"{edge['facing'].capitalize()} edge ({where}), {along}"
        else:
            edge["title"] = f"Notch's {opposite[edge['facing']]} edge ({where}), {along}"

    # Counterclockwise from the south edge
    if clockwise:
        edges.reverse()
    first = min(range(len(edges)), key=lambda i: (edges[i]["axis"] != "y", edges[i]["at"]))
    return edges[first:] + edges[:first]


def edge_of(box, edges):
    x0, y0, x1, y1 = box
    for edge in edges:
        low, high = edge["span"]
        if edge["axis"] == "x":
            on_line = x0 - TOLERANCE <= edge["at"] <= x1 + TOLERANCE
            inside = low - TOLERANCE <= (y0 + y1) / 2 <= high + TOLERANCE
        else:
            on_line = y0 - TOLERANCE <= edge["at"] <= y1 + TOLERANCE
            inside = low - TOLERANCE <= (x0 + x1) / 2 <= high + TOLERANCE
        if on_line and inside:
            return edge
    return None


def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(pins):
    """Runs of one bus with consecutive indices, one layer and one pitch."""
    buses = defaultdict(list)
    for name, layer, position in pins:
        base, index = split_bus(name)
        buses[base].append((index, layer, position, name))
    rows = []
    for base, members in buses.items():
        members.sort(key=lambda member: (member[0] is not None, member[0] or 0))
        run = []

        def close(run):
            if not run:
                return
            if len(run) == 1:
                rows.append((run[0][2], run[0][3], run[0][1], f"{run[0][2]:.3f}", ""))
                return
            pitch = run[1][2] - run[0][2]
            rows.append((min(run[0][2], run[-1][2]), f"{base}[{run[0][0]}] to [{run[-1][0]}]", run[0][1],
                         f"{run[0][2]:.3f} to {run[-1][2]:.3f}", f"{abs(pitch):.3f}"))

        for member in members:
            if run and member[0] is not None and run[-1][0] is not None and member[0] == run[-1][0] + 1 \
                    and member[1] == run[-1][1]:
                pitch = member[2] - run[-1][2]
                if len(run) == 1 or abs(pitch - (run[1][2] - run[0][2])) < TOLERANCE:
                    run.append(member)
                    continue
            close(run)
            run = [member]
        close(run)
    return sorted(rows)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--run", help="run name for the captions")
    args = parser.parse_args()
    caption = f", {args.run}" if args.run else ""

    outline, shapes = read_def(args.def_path)
    edges = edges_of(outline)

    # SIGNAL PINS BY EDGE
    by_edge = defaultdict(list)
    for shape in shapes:
        if shape["special"]:
            continue
        edge = edge_of(shape["box"], edges)
        if edge is None:
            sys.exit(f"pin_tables: pin {shape['name']} lies on no edge of the outline")
        x0, y0, x1, y1 = shape["box"]
        position = (y0 + y1) / 2 if edge["axis"] == "x" else (x0 + x1) / 2
        by_edge[id(edge)].append((shape["name"], shape["layer"], position))
    for edge in edges:
        pins = by_edge.get(id(edge))
        if not pins:
            continue
        coordinate = "y (um)" if edge["axis"] == "x" else "x (um)"
        rows = [[f"``{name}``", layer, where, pitch] for _, name, layer, where, pitch in signal_rows(pins)]
        print(list_table(f"{edge['title']}, {len(pins)} pins{caption}", ["Pins", "Layer", coordinate, "Pitch (um)"],
                         rows, [50, 10, 25, 15]))

    # SUPPLY PINS
    supply = defaultdict(list)
    for shape in shapes:
        if shape["special"]:
            supply[(shape["name"], shape["layer"])].append(shape["box"])
    rows = []
    for (name, layer), boxes in sorted(supply.items()):
        spans = defaultdict(list)
        for x0, y0, x1, y1 in boxes:
            vertical = y1 - y0 > x1 - x0
            centre = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
            extent = (y0, y1) if vertical else (x0, x1)
            spans[(vertical, round(extent[0], 3), round(extent[1], 3), round(min(x1 - x0, y1 - y0), 3))].append(centre)
        for (vertical, low, high, width), centres in sorted(spans.items()):
            centres.sort()
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = f"{steps.pop():.3f}" if len(steps) == 1 else ""
            axis, along = ("x", "y") if vertical else ("y", "x")
            rows.append([f"``{name}``", layer, str(len(centres)), f"{width:.3f}",
                         f"{axis} = {centres[0]:.3f} to {centres[-1]:.3f}", pitch,
                         f"{along} = {low:.3f} to {high:.3f}"])
    if rows:
        print(list_table(f"Supply pins{caption}", ["Pin", "Layer", "Straps", "Width (um)", "Centres (um)", "Pitch (um)",
                                                "Extent (um)"], rows, [10, 8, 8, 10, 24, 12, 28]))


if __name__ == "__main__":
    main()
