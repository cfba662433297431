#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_picture
import usage_map
from clock_picture import (BACKGROUND, DIE, INK, LINE_HEIGHT, MAP_PIXELS, MARGIN, MEMORY_FILL, MEMORY_LINE,
                           OUTLINE, TITLE_HEIGHT, draw_segment, draw_square, fill_die, read_components, read_wiring)
from usage_map import (DEF_TOKEN, GROUPS, POINT, TEXT_SCALE, def_section, draw_box, draw_text, orient, read_macro_lef,
                       read_tech_lef, write_png)

PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "spare_plan.py")
SPARE_NAME = re.compile(r"spare_(g\d+)_")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

CELL_BIN = 0.75
CELL_SHADE = (150, 150, 150)
SHADE_PERCENTILE = 99
SPARE_SIZE = 11
SPARE_COLOUR = (220, 20, 30)
STRAY_COLOUR = (200, 0, 120)
STRAY_DISTANCE = 5.0
STRAY_SIZE = 5
CROWDED_COLOUR = (245, 140, 0)
CROWDED_WIDTH = 3
LABEL_BACK = (255, 255, 255)
SCALE_BAR = 25.0

# CHANGE RECORD AND ROUTE LIST
USED_REGISTER = re.compile(r"^used (\S+) (\S+) as (\S+):((?: \S+=\S+)*)$")
USED_GATE = re.compile(r"^used (\S+) (\S+) for (.+?):((?: \S+=\S+)*)$")
SCAN_LINE = re.compile(r"^scan \S+ chain \d+ after \S+ before \S+$")
UNSCAN_LINE = re.compile(r"^unscan \S+ chain \d+ before \S+$")
NET_LINE = re.compile(r"^net (\S+)$")
ROUTE_COUNT = re.compile(r"^nets rerouted: (\d+) \((\d+) new\)$")
ROUTE_LAYER = re.compile(r"^(\S+)\s+(\d+\.\d)\s+(\d+\.\d)$")
ROLES = (("register", "new register", (30, 90, 230), 13),
         ("gate", "gate", (20, 170, 60), 7),
         ("buffer", "inserted buffer", (255, 200, 0), 11))
WIRE_COLOURS = ((60, 170, 240), (240, 120, 40), (170, 60, 200))
WIRE_WIDTH = 2
FREE_COLOUR = (200, 40, 50)
FREE_SIZE = 3
QUIET_INK = (120, 120, 120)


def fail(message):
    sys.exit(f"spare_picture: {message}")


# LEF and DEF errors found inside usage_map and clock_picture should carry this script's name.
usage_map.fail = fail
clock_picture.fail = fail


# INPUTS
def read_crowded(path):
    if not os.path.isfile(path):
        fail(f"no spare plan at {path}")
    spec = importlib.util.spec_from_file_location("spare_plan", path)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)
    channels = getattr(plan, "CROWDED", None)
    if not channels:
        fail(f"{path}: no CROWDED channels")
    for channel in channels:
        try:
            name, (x0, y0, x1, y1) = channel
        except (TypeError, ValueError):
            fail(f"{path}: CROWDED entry {channel!r} is not (name, (x0, y0, x1, y1))")
        if x1 <= x0 or y1 <= y0:
            fail(f"{path}: crowded channel '{name}' has an empty box")
    return channels


def short_name(name):
    """The last level of a register's name, without escapes and the type suffix."""
    return re.sub(r"\$_\w+$", "", name.replace("\\", "")).rsplit(".", 1)[-1]


def read_changes(path):
    if not os.path.isfile(path):
        fail(f"no change record at {path}")
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            register = USED_REGISTER.match(text)
            gate = USED_GATE.match(text)
            if register:
                used.append({"line": number, "spare": register.group(1), "cell": register.group(3), "role": "register",
                             "label": short_name(register.group(3))})
            elif gate:
                role = "buffer" if gate.group(3).startswith("buffer on ") else "gate"
                used.append({"line": number, "spare": gate.group(1), "cell": gate.group(1), "role": role})
            elif not any(pattern.match(text) for pattern in (NET_LINE, SCAN_LINE, UNSCAN_LINE)):
                fail(f"{path}:{number}: cannot read the change line '{text[:80]}'")
    if not used:
        fail(f"{path}: no used spare")
    seen = {}
    for entry in used:
        for name in {entry["spare"], entry["cell"]}:
            if name in seen:
                fail(f"{path}:{entry['line']}: {name} is used already on line {seen[name]}")
            seen[name] = entry["line"]
        if not SPARE_NAME.match(entry["spare"]):
            fail(f"{path}:{entry['line']}: {entry['spare']} is no spare_gNN_<kind>_<i> cell")
    return used


def read_route_list(path):
    if not os.path.isfile(path):
        fail(f"no route list at {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    count = ROUTE_COUNT.match(lines[0]) if lines else None
    if not count:
        fail(f"{path}:1: no 'nets rerouted: N (M new)' header")
    if len(lines) < 2 or lines[1].split() != ["layer", "before_um", "after_um"]:
        fail(f"{path}:2: no layer table header")
    names, lengths = [], {}
    for number, line in enumerate(lines[2:], 3):
        net = NET_LINE.match(line)
        layer = ROUTE_LAYER.match(line)
        if net:
            names.append(net.group(1))
        elif layer and not names:
            lengths[layer.group(1)] = float(layer.group(3))
        else:
            fail(f"{path}:{number}: cannot read the route list line '{line[:80]}'")
    if "total" not in lengths:
        fail(f"{path}: no total row in the layer table")
    if len(names) != int(count.group(1)) or len(set(names)) != len(names):
        fail(f"{path}: the header counts {count.group(1)} nets, the list has {len(names)} "
             f"({len(set(names))} different)")
    return names, int(count.group(2)), lengths


def read_routes(section, names, path):
    """Wire segments of the named nets, by net."""
    wanted = set(names)
    wires = {}
    for statement in section.split(";"):
        head = statement.split(None, 2)
        if len(head) < 2 or head[0] != "-" or head[1] not in wanted:
            continue
        name = head[1]
        tokens = DEF_TOKEN.findall(statement)
        segments = []
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
                found, position = read_wiring(tokens, position + 2, name, path)
                segments += found
            else:
                position += 1
        wires[name] = segments
    missing = [name for name in names if name not in wires]
    if missing:
        fail(f"{path}: {len(missing)} nets of the route list are not in the DEF, for example {missing[0]}")
    return wires


def read_def(path, routes=None):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    outline = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    row_steps = np.diff(sorted({int(y) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)}))
    if len(row_steps) == 0:
        fail(f"{path}: no ROW statements")
    design = {"units": int(units.group(1)), "outline": outline, "row_height": int(row_steps.min()),
              "components": read_components(def_section(text, "COMPONENTS", path), path)}
    if routes is not None:
        design["wires"] = read_routes(def_section(text, "NETS", path), routes, path)
    return design


def sort_cells(design, macros, path):
    """Memory boxes, function cell origins and spare cell origins by group, all in DEF units."""
    memories, cells, groups = [], [], {}
    for name, (master, location) in design["components"].items():
        if master in macros:
            if location is None:
                fail(f"{path}: memory {name} is not placed")
            x, y, orientation = location
            size = tuple(value * design["units"] for value in macros[master]["size"])
            x0, y0, x1, y1 = orient((0, 0) + size, size, orientation)
            memories.append((x + x0, y + y0, x + x1, y + y1))
            continue
        if master.startswith(PHYSICAL_ONLY):
            continue
        if location is None:
            fail(f"{path}: cell {name} is not placed")
        if name.startswith("spare_"):
            group = SPARE_NAME.match(name)
            if not group:
                fail(f"{path}: spare cell {name} does not follow spare_gNN_<kind>_<i>")
            groups.setdefault(group.group(1), []).append((name, location[:2]))
        else:
            cells.append(location[:2])
    if not groups:
        fail(f"{path}: no spare_* cells; was the DEF built with the spare plan?")
    missing = sorted(group for group, members in groups.items()
                     if f"spare_{group}_tie" not in {name for name, _ in members})
    if missing:
        fail(f"{path}: group {missing[0]} has no tie cell spare_{missing[0]}_tie ({len(missing)} groups without one)")
    return memories, np.array(cells, dtype=float).reshape(-1, 2), groups


# PICTURE
def place_labels(spots, size, widths, height, bounds, diagonal=0):
    """Top-left corner of each label, on the side of its square that overlaps the fewest others.

    The first `diagonal` labels may also go off a corner of their square."""
    taken = [(x - size // 2, y - size // 2, x + size // 2 + 1, y + size // 2 + 1) for x, y in spots]
    gap = size // 2 + 3
    corners = []
    for index, ((x, y), width) in enumerate(zip(spots, widths)):
        options = [(x + gap, y - height // 2), (x - gap - width, y - height // 2),
                   (x - width // 2, y - gap - height), (x - width // 2, y + gap)]
        if index < diagonal:
            options += [(x + gap, y - gap - height), (x - gap - width, y - gap - height),
                        (x + gap, y + gap), (x - gap - width, y + gap)]
        best = None
        for left, top in options:
            box = (left - 2, top - 2, left + width + 2, top + height + 2)
            if box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
                continue
            overlap = sum(max(0, min(box[2], other[2]) - max(box[0], other[0]))
                          * max(0, min(box[3], other[3]) - max(box[1], other[1])) for other in taken)
            if best is None or overlap < best[0]:
                best = (overlap, left, top, box)
        if best is None:
            best = (0, x + gap, y - height // 2, None)
        corners.append(best[1:3])
        if best[3] is not None:
            taken.append(best[3])
    return corners


def draw_line(canvas, start, end, colour):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1
    columns = np.rint(np.linspace(start[0], end[0], steps)).astype(int)
    rows = np.rint(np.linspace(start[1], end[1], steps)).astype(int)
    canvas[rows, columns] = colour


def draw_diamond(canvas, x, y, size, colour, border):
    half = size // 2
    for row in range(-half, half + 1):
        reach = half - abs(row)
        canvas[y + row, x - reach:x + reach + 1] = border
        if reach > 0 and abs(row) < half:
            canvas[y + row, x - reach + 1:x + reach] = colour


def draw_marker(canvas, x, y, role):
    _, _, colour, size = next(entry for entry in ROLES if entry[0] == role)
    if role == "gate":
        draw_square(canvas, x, y, size, colour, INK)
    else:
        draw_diamond(canvas, x, y, size, colour, INK)


def picture(path, title_lines, design, memories, cells, centres, strays, crowded, eco=None):
    outline = design["outline"]
    units = design["units"]
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    scale = MAP_PIXELS / max(max(xs) - min(xs), max(ys) - min(ys))
    map_width = int(round((max(xs) - min(xs)) * scale))
    map_height = int(round((max(ys) - min(ys)) * scale))
    left, top = MARGIN, TITLE_HEIGHT
    canvas = np.full((top + map_height + MARGIN, left + map_width + MARGIN, 3), BACKGROUND, dtype=np.uint8)

    def to_canvas(x, y):
        return left + int(round((x - min(xs)) * scale)), top + map_height - int(round((y - min(ys)) * scale))

    # Die and cell density
    fill_die(canvas, outline, to_canvas, scale, top, map_height)
    bin_size = CELL_BIN * units
    columns = int(np.ceil((max(xs) - min(xs)) / bin_size))
    rows = int(np.ceil((max(ys) - min(ys)) / bin_size))
    counts, _, _ = np.histogram2d(cells[:, 1], cells[:, 0], bins=(rows, columns),
                                  range=((min(ys), min(ys) + rows * bin_size), (min(xs), min(xs) + columns * bin_size)))
    padded = np.pad(counts, 1)
    counts = sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9
    full = np.percentile(counts[counts > 0], SHADE_PERCENTILE) if counts.any() else 1.0
    share = np.clip(counts / full, 0.0, 1.0)
    pixel_rows = np.minimum(((top + map_height - np.arange(top, top + map_height) - 0.5) / scale / bin_size).astype(int), rows - 1)
    pixel_columns = np.minimum(((np.arange(left, left + map_width) - left + 0.5) / scale / bin_size).astype(int), columns - 1)
    shade = share[np.ix_(pixel_rows, pixel_columns)][..., None]
    area = canvas[top:top + map_height, left:left + map_width]
    inside = (area == DIE).all(axis=2)
    shaded = (np.array(DIE) * (1 - shade) + np.array(CELL_SHADE) * shade).astype(np.uint8)
    area[inside] = shaded[inside]

    # Memories and outline
    for x0, y0, x1, y1 in memories:
        (px0, py1), (px1, py0) = to_canvas(x0, y0), to_canvas(x1, y1)
        canvas[py0:py1, px0:px1] = MEMORY_FILL
        draw_box(canvas, px0, py0, px1, py1, MEMORY_LINE, 2)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        (px0, py0), (px1, py1) = to_canvas(x0, y0), to_canvas(x1, y1)
        canvas[min(py0, py1) - 1:max(py0, py1) + 1, min(px0, px1) - 1:max(px0, px1) + 1] = OUTLINE

    # Crowded channels, or the rerouted wiring after a change
    if eco is not None:
        # The change picture leaves out the crowded channels and the stray
        # cells, whose orange and magenta would read as wires.
        crowded, strays = [], []
        for group, segments in enumerate(eco["segments"]):
            for x0, y0, x1, y1 in segments:
                draw_segment(canvas, to_canvas(x0, y0), to_canvas(x1, y1), WIRE_COLOURS[group], WIRE_WIDTH)
    for _, (x0, y0, x1, y1) in crowded:
        (px0, py1), (px1, py0) = to_canvas(x0 * units, y0 * units), to_canvas(x1 * units, y1 * units)
        draw_box(canvas, px0, py0, px1, py1, CROWDED_COLOUR, CROWDED_WIDTH)

    # Spare groups and their stray cells
    spots = [to_canvas(x, y) for x, y in centres.values()]
    for group, x, y in strays:
        start, end = to_canvas(*centres[group]), to_canvas(x, y)
        draw_line(canvas, start, end, STRAY_COLOUR)
        draw_square(canvas, *end, STRAY_SIZE, STRAY_COLOUR)
    labels = [group[1:] for group in centres]
    inks = [INK] * len(labels)
    diagonal = 0
    if eco is None:
        for x, y in spots:
            draw_square(canvas, x, y, SPARE_SIZE, SPARE_COLOUR, INK)
    else:
        for x, y in eco["free"]:
            draw_square(canvas, *to_canvas(x, y), FREE_SIZE, FREE_COLOUR)
        used_count = {}
        for entry in eco["used"]:
            group = SPARE_NAME.match(entry["spare"]).group(1)
            used_count[group] = used_count.get(group, 0) + 1
        labels = [f"{group[1:]} ({used_count[group]})" if group in used_count else group[1:] for group in centres]
        inks = [INK if group in used_count else QUIET_INK for group in centres]
        # Larger markers go on top, so that a register stays visible among its gates.
        for role, _, _, _ in sorted(ROLES, key=lambda entry: entry[3]):
            for entry in eco["used"]:
                if entry["role"] == role:
                    draw_marker(canvas, *to_canvas(entry["x"], entry["y"]), role)
        # Register names go first, so that they take the better sides.
        registers = [entry for entry in eco["used"] if entry["role"] == "register"]
        spots = [to_canvas(entry["x"], entry["y"]) for entry in registers] + spots
        labels = [entry["label"] for entry in registers] + labels
        inks = [ROLES[0][2]] * len(registers) + inks
        diagonal = len(registers)
    widths = [6 * TEXT_SCALE * len(label) - TEXT_SCALE for label in labels]
    label_height = 7 * TEXT_SCALE
    bounds = (left, top, left + map_width, top + map_height)
    corners = place_labels(spots, SPARE_SIZE, widths, label_height, bounds, diagonal)
    for label, ink, width, (label_left, label_top) in zip(labels, inks, widths, corners):
        canvas[label_top - 2:label_top + label_height + 2, label_left - 2:label_left + width + 2] = LABEL_BACK
        draw_text(canvas, label_left, label_top, label, ink)

    # Title
    for number, line in enumerate(title_lines):
        draw_text(canvas, left, 12 + number * LINE_HEIGHT, line)

    # Legend in the top-right corner, which is the notch of the L
    if eco is not None:
        eco_legend(canvas, left + map_width, top, eco, int(round(SCALE_BAR * units * scale)))
        write_png(path, canvas)
        return
    stray_text = f"spare cell over {STRAY_DISTANCE:.0f} um from its group ({len(strays)})"
    position_x = left + map_width - 36 - 6 * TEXT_SCALE * len(stray_text) - 20
    row = top + 30
    canvas[row:row + 16, position_x:position_x + 24] = CELL_SHADE
    draw_text(canvas, position_x + 36, row + 1, "function cells (density)")
    row += LINE_HEIGHT + 12
    draw_square(canvas, position_x + 12, row + 7, SPARE_SIZE, SPARE_COLOUR, INK)
    draw_text(canvas, position_x + 36, row + 1, "spare group, centre of its cells")
    row += LINE_HEIGHT + 12
    draw_line(canvas, (position_x, row + 12), (position_x + 20, row + 4), STRAY_COLOUR)
    draw_square(canvas, position_x + 20, row + 4, STRAY_SIZE, STRAY_COLOUR)
    draw_text(canvas, position_x + 36, row + 1, stray_text)
    row += LINE_HEIGHT + 12
    draw_box(canvas, position_x, row, position_x + 24, row + 16, CROWDED_COLOUR, CROWDED_WIDTH)
    draw_text(canvas, position_x + 36, row + 1, "crowded channel")
    row += LINE_HEIGHT + 12
    canvas[row:row + 16, position_x:position_x + 24] = MEMORY_FILL
    draw_box(canvas, position_x, row, position_x + 24, row + 16, MEMORY_LINE, 2)
    draw_text(canvas, position_x + 36, row + 1, "memory")
    row += LINE_HEIGHT + 24
    bar = int(round(SCALE_BAR * units * scale))
    canvas[row + 6:row + 10, position_x:position_x + bar] = INK
    canvas[row:row + 16, position_x:position_x + 2] = INK
    canvas[row:row + 16, position_x + bar - 2:position_x + bar] = INK
    draw_text(canvas, position_x + bar + 12, row + 1, f"{SCALE_BAR:.0f} um, the reach")
    write_png(path, canvas)


def eco_legend(canvas, right, top, eco, bar):
    counts = {role: sum(entry["role"] == role for entry in eco["used"]) for role, _, _, _ in ROLES}
    texts = [f"{text} ({counts[role]})" for role, text, _, _ in ROLES] if eco["changed"] else []
    wire_texts = [f"{low}-{high} wire of rerouted nets ({length:.0f} um)"
                  for (low, high), length in zip(GROUPS, eco["lengths"])] if eco["routed"] else []
    width = max(len(text) for text in texts + wire_texts + ["group number (used spares), grey if none"])
    position_x = right - 36 - 6 * TEXT_SCALE * width - 20
    row = top + 30
    canvas[row:row + 16, position_x:position_x + 24] = CELL_SHADE
    draw_text(canvas, position_x + 36, row + 1, "function cells (density)")
    row += LINE_HEIGHT + 12
    for x, y in ((6, 4), (12, 9), (17, 3), (19, 11), (9, 12)):
        draw_square(canvas, position_x + x, row + y, FREE_SIZE, FREE_COLOUR)
    draw_text(canvas, position_x + 36, row + 1, f"free spare cells ({len(eco['free'])})")
    row += LINE_HEIGHT + 12
    draw_text(canvas, position_x, row + 1, "07")
    draw_text(canvas, position_x + 36, row + 1, "group number (used spares), grey if none")
    row += LINE_HEIGHT + 12
    if texts:
        draw_text(canvas, position_x, row + 1, "used spare cell, by role")
        for (role, _, _, _), text in zip(ROLES, texts):
            row += LINE_HEIGHT + 8
            draw_marker(canvas, position_x + 12, row + 7, role)
            draw_text(canvas, position_x + 36, row + 1, text)
        row += LINE_HEIGHT + 12
    for colour, text in zip(WIRE_COLOURS, wire_texts):
        canvas[row + 6:row + 10, position_x:position_x + 24] = colour
        draw_text(canvas, position_x + 36, row + 1, text)
        row += LINE_HEIGHT + 8
    row += 4
    canvas[row:row + 16, position_x:position_x + 24] = MEMORY_FILL
    draw_box(canvas, position_x, row, position_x + 24, row + 16, MEMORY_LINE, 2)
    draw_text(canvas, position_x + 36, row + 1, "memory")
    row += LINE_HEIGHT + 24
    canvas[row + 6:row + 10, position_x:position_x + bar] = INK
    canvas[row:row + 16, position_x:position_x + 2] = INK
    canvas[row:row + 16, position_x + bar - 2:position_x + bar] = INK
    draw_text(canvas, position_x + bar + 12, row + 1, f"{SCALE_BAR:.0f} um, the reach")


def layout_changes(design, used, changed, wires, listed, path):
    """Places of the used spares, free spare cells and wire segments by layer group, in DEF units."""
    half_row = design["row_height"] / 2
    components = design["components"]
    places = []
    for entry in used:
        if entry["cell"] not in components:
            fail(f"{path}: used cell {entry['cell']} (change line {entry['line']}) is not in the DEF")
        location = components[entry["cell"]][1]
        if location is None:
            fail(f"{path}: used cell {entry['cell']} is not placed")
        places.append(dict(entry, x=location[0], y=location[1] + half_row))
    taken = {entry["cell"] for entry in used}
    free = [(location[0], location[1] + half_row) for name, (_, location) in components.items()
            if name.startswith("spare_") and name not in taken and not name.endswith("_tie") and location]
    layers = {layer: group for group, pair in enumerate(GROUPS) for layer in pair}
    segments = [[] for _ in GROUPS]
    by_layer = {}
    for name, found in wires.items():
        for layer, x0, y0, x1, y1 in found:
            if layer not in layers:
                fail(f"{path}: net {name} has wire on {layer}, which is in no layer group of the picture")
            segments[layers[layer]].append((x0, y0, x1, y1))
            by_layer[layer] = by_layer.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / design["units"]

    # The route list's layer table has to agree with the wiring read here
    # (to its 0.1 um rounding), or it was made from another DEF.
    for layer in sorted((set(by_layer) | set(listed)) - {"total"}):
        if abs(by_layer.get(layer, 0.0) - listed.get(layer, 0.0)) > 0.1:
            fail(f"{path}: the rerouted nets have {by_layer.get(layer, 0.0):.1f} um on {layer}, "
                 f"the route list {listed.get(layer, 0.0):.1f} um; was the list made from another DEF?")
    lengths = [sum(by_layer.get(layer, 0.0) for layer in pair) for pair in GROUPS]
    return {"used": places, "free": free, "segments": segments, "lengths": lengths, "changed": changed,
            "routed": "wires" in design}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cell groups over the placed cells")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="memory LEF, repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--name", required=True, help="run name for the title")
    parser.add_argument("--changes", help="change record of a metal-only change, to mark the spares it used")
    parser.add_argument("--routes", help="route list of route_changes.py, to draw the nets it names")
    args = parser.parse_args()

    for path in [args.def_path, args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    folder = os.path.dirname(os.path.abspath(args.out))
    if not os.path.isdir(folder):
        fail(f"no such folder: {folder}")

    # Inputs
    read_tech_lef(args.tech_lef)
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    crowded = read_crowded(PLAN)
    used = read_changes(args.changes) if args.changes else []
    routes, new_nets, listed = read_route_list(args.routes) if args.routes else ([], 0, {})
    design = read_def(args.def_path, routes if args.routes else None)
    memories, cells, groups = sort_cells(design, macros, args.def_path)
    if not memories:
        fail(f"{args.def_path}: no memory of the --lef files is placed")

    # Group centres
    # The median keeps a group's mark on its cluster when placement has pulled
    # a few of its cells away; the mean of a scattered group can land outside
    # the die. Origins are lower-left corners, so they are lifted by half a
    # row, and the cell widths are not read, which leaves every point up to
    # half a cell width to the west.
    half_row = design["row_height"] / 2
    centres, spreads, strays = {}, {}, []
    for group in sorted(groups, key=lambda group: int(group[1:])):
        points = np.array([location for _, location in groups[group]], dtype=float) + (0.0, half_row)
        centre = np.median(points, axis=0)
        centres[group] = tuple(centre)
        distances = np.abs(points - centre).sum(axis=1) / design["units"]
        spreads[group] = distances.max()
        strays += [(group, x, y) for (x, y), distance in zip(points, distances) if distance > STRAY_DISTANCE]
    spares = sum(len(members) for members in groups.values())
    placed = spares + len(cells)

    eco = None
    title = [f"{args.name}  spare cell groups",
             f"{len(groups)} groups, {spares} spare cells of {placed} placed cells ({100 * spares / placed:.1f}%)"]
    if args.changes or args.routes:
        eco = layout_changes(design, used, bool(args.changes), design.get("wires", {}), listed, args.def_path)
        used_groups = {SPARE_NAME.match(entry["spare"]).group(1) for entry in used}
        counts = [f"{len(used)} spares used in {len(used_groups)} groups"] if args.changes else []
        counts += [f"{len(routes)} nets rerouted ({new_nets} new)"] if args.routes else []
        title = [f"{args.name}  spare cells used and nets rerouted by the metal-only change",
                 ", ".join(counts + [f"{len(eco['free'])} spare cells free"])]
    picture(args.out, title, design, memories, cells, centres, strays, crowded, eco)

    widest = max(spreads, key=spreads.get)
    print(f"spare_picture: {len(groups)} groups, {spares} spare cells of {placed} placed cells "
          f"({100 * spares / placed:.2f}%); memories {len(memories)}; crowded channels {len(crowded)}")
    print(f"spare_picture: {len(strays)} spare cells of {len({group for group, _, _ in strays})} groups lie over "
          f"{STRAY_DISTANCE:.0f} um from their group's centre; widest group {widest}, a cell {spreads[widest]:.2f} um out")
    if eco is not None:
        roles = ", ".join(f"{sum(entry['role'] == role for entry in used)} {role}s" for role, _, _, _ in ROLES)
        bare = sum(not wiring for wiring in design.get("wires", {}).values())
        wire = ", ".join(f"{low}-{high} {length:.1f} um" for (low, high), length in zip(GROUPS, eco["lengths"]))
        if args.changes:
            print(f"spare_picture: used spares {len(used)} ({roles}); free spare cells {len(eco['free'])}")
        if args.routes:
            print(f"spare_picture: nets rerouted {len(routes)}, {bare} without wiring in the DEF; wire {wire}")
    print(f"spare_picture: {args.out}")


if __name__ == "__main__":
    main()
