#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

# Each picture shows the worse layer of its pair in every g-cell, since the
# two layers run at right angles and a sum would hide a full one.
GROUPS = (("M2", "M3"), ("M4", "M5"), ("M6", "M7"))

# Guides on M1 only reach the cell pins, so they are read but not counted.
PIN_ACCESS_LAYERS = {"M1"}

# A g-cell with less than one free track on a layer counts as blocked there
# and is left out of that layer's figures.
BLOCKED_BELOW = 1.0

PIXELS_PER_GCELL = 3
TEXT_SCALE = 2
SCALE_TOP = 1.2


def fail(message):
    sys.exit(f"usage_map: {message}")


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP"}


def lef_tokens(path):
    with open(path) as handle:
        return [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]


def find_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    fail(f"{path}: no END {name}")


def lef_blocks(path):
    tokens = lef_tokens(path)
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in NAMED_BLOCKS:
            name = tokens[position + 1]
            end = find_end(tokens, position + 2, name, path)
            yield word, name, tokens[position + 2:end]
            position = end + 2
        elif word in PLAIN_BLOCKS:
            position = find_end(tokens, position + 1, word, path) + 2
        elif word == "END":
            break
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_tech_lef(path):
    layers = {}
    for kind, name, body in lef_blocks(path):
        if kind != "LAYER":
            continue
        fields = {}
        for words in statements(body):
            if words[0] in ("TYPE", "DIRECTION") and len(words) == 2:
                fields[words[0]] = words[1]
            elif words[0] == "PITCH" and "PITCH" not in fields:
                fields["PITCH"] = [float(value) for value in words[1:3]]
            elif words[0] == "WIDTH" and len(words) == 2 and "WIDTH" not in fields:
                fields["WIDTH"] = float(words[1])
        if fields.get("TYPE") != "ROUTING":
            continue
        if fields.get("DIRECTION") not in ("HORIZONTAL", "VERTICAL") or "PITCH" not in fields or "WIDTH" not in fields:
            fail(f"{path}: layer {name} lacks a direction, pitch or width")
        pitch = fields["PITCH"]
        horizontal = fields["DIRECTION"] == "HORIZONTAL"
        # PITCH x y gives the vertical tracks' pitch first and the horizontal ones' second
        layers[name] = {"horizontal": horizontal, "pitch": pitch[-1] if horizontal else pitch[0], "width": fields["WIDTH"]}
    if not layers:
        fail(f"{path}: no routing layers, is this the technology LEF?")
    return layers


def read_macro_lef(path, macros):
    for kind, name, body in lef_blocks(path):
        if kind != "MACRO":
            continue
        size, origin, block, layer, shapes = None, (0.0, 0.0), None, None, []
        position = 0
        while position < len(body):
            word = body[position]
            if word == "SIZE":
                size = (float(body[position + 1]), float(body[position + 3]))
            elif word == "ORIGIN":
                origin = (float(body[position + 1]), float(body[position + 2]))
            elif word == "CLASS" and block is None:
                block = body[position + 1] == "BLOCK"
            elif word == "LAYER":
                layer = body[position + 1]
            elif word == "RECT":
                end = body.index(";", position)
                words = body[position + 1:end]
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 4:
                    fail(f"{path}: macro {name} has a RECT that cannot be read: {' '.join(body[position:end])}")
                shapes.append((layer, *(float(value) for value in words)))
                position = end
            elif word in ("POLYGON", "ITERATE"):
                fail(f"{path}: macro {name} uses {word}, which is not supported")
            position += 1
        if not block:
            continue
        if size is None:
            fail(f"{path}: macro {name} has no SIZE")
        shapes = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                  for layer, x0, y0, x1, y1 in shapes]
        macros[name] = {"size": size, "shapes": shapes}


# DEF
DEF_TOKEN = re.compile(r"[();]|[^\s();]+")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def def_section(text, name, path):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        fail(f"{path}: no END {name}")
    return text[start.end():end.start()]


def orient(shape, size, orientation):
    x0, y0, x1, y1 = shape
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in transforms:
        fail(f"unknown orientation {orientation}")
    moved = [transforms[orientation](x, y) for x, y in corners]
    return (min(x for x, _ in moved), min(y for _, y in moved), max(x for x, _ in moved), max(y for _, y in moved))


def special_wires(section, layers, path):
    tokens = DEF_TOKEN.findall(section)
    shapes = []
    position = 0

    def point(position):
        if tokens[position] != "(":
            return None, position
        end = tokens.index(")", position)
        return tokens[position + 1:end], end + 1

    while position < len(tokens):
        word = tokens[position]
        starts = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "SHIELD") and tokens[position - 1] == "+")
        if word == "RECT" and tokens[position - 1] == "+":
            layer = tokens[position + 1]
            first, position = point(position + 2)
            second, position = point(position)
            if layer in layers:
                x0, y0, x1, y1 = (float(value) for value in first[:2] + second[:2])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        if word == "POLYGON" and tokens[position - 1] == "+":
            fail(f"{path}: special net polygons are not supported")
        if not starts:
            position += 1
            continue
        if word == "SHIELD":
            position += 1
        layer, width = tokens[position + 1], float(tokens[position + 2])
        position += 3
        while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            position += 3
        previous, via = None, False
        while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
            words, after = point(position)
            if words is None:
                via = True
                position += 1
                continue
            if via:
                fail(f"{path}: a special wire on {layer} continues after a via")
            x = float(previous[0]) if words[0] == "*" else float(words[0])
            y = float(previous[1]) if words[1] == "*" else float(words[1])
            if previous is not None and layer in layers:
                half = width / 2
                if x == previous[0]:
                    shapes.append((layer, x - half, min(y, previous[1]), x + half, max(y, previous[1])))
                elif y == previous[1]:
                    shapes.append((layer, min(x, previous[0]), y - half, max(x, previous[0]), y + half))
                else:
                    fail(f"{path}: diagonal special wire on {layer}")
            previous = (x, y)
            position = after
    return shapes


def layer_blockages(section, layers, path):
    shapes = []
    for statement in section.split(";"):
        tokens = DEF_TOKEN.findall(statement)
        if tokens[:2] != ["-", "LAYER"]:
            continue
        if "POLYGON" in tokens:
            fail(f"{path}: polygon blockages are not supported")
        layer = tokens[2]
        points = [(float(x), float(y)) for x, y in POINT.findall(statement)]
        for (x0, y0), (x1, y1) in zip(points[::2], points[1::2]):
            if layer in layers:
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


def read_def(path, macros, layers):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    units = int(units.group(1))
    outline = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    tracks = {}
    for axis, start, count, step, rest in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)([^;]*);", text, re.M):
        names = rest.split("LAYER", 1)[1].split() if "LAYER" in rest else []
        for name in names:
            tracks.setdefault((name, axis), []).append(int(start) + int(step) * np.arange(int(count)))
    grid_steps = {axis: int(step) for axis, _, count, step in sorted(
        re.findall(r"^\s*GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", text, re.M),
        key=lambda match: int(match[2]))}

    placed = []
    for instance, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", def_section(text, "COMPONENTS", path), re.M):
        if master not in macros:
            continue
        location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not location:
            fail(f"{path}: macro {instance} is not placed")
        x, y, orientation = int(location.group(1)), int(location.group(2)), location.group(3)
        macro = macros[master]
        size = tuple(value * units for value in macro["size"])
        box = orient((0, 0) + size, size, orientation)
        shapes = []
        for layer, *shape in macro["shapes"]:
            x0, y0, x1, y1 = orient(tuple(value * units for value in shape), size, orientation)
            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        placed.append({"name": instance, "box": (x + box[0], y + box[1], x + box[2], y + box[3]), "shapes": shapes})

    wires = special_wires(def_section(text, "SPECIALNETS", path), layers, path)
    blockages = layer_blockages(def_section(text, "BLOCKAGES", path), layers, path)
    return {"units": units, "outline": outline, "tracks": tracks, "grid_steps": grid_steps,
            "macros": placed, "wires": wires, "blockages": blockages}


# GUIDES
def read_guides(path, layer_index):
    """Rows of net, layer, x0, y0, x1, y1 for every guide on a mapped layer."""
    rows = []
    nets = skipped = 0
    state = "name"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    fail(f"{path}:{number}: expected a net name, found '{line.strip()}'")
                state = "open"
            elif state == "open":
                if words != ["("]:
                    fail(f"{path}:{number}: expected '(', found '{line.strip()}'")
                state = "body"
                nets += 1
            elif words == [")"]:
                state = "name"
            else:
                if len(words) != 5:
                    fail(f"{path}:{number}: cannot read guide '{line.strip()}'")
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: cannot read guide '{line.strip()}'")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path}:{number}: empty guide '{line.strip()}'")
                layer = words[4]
                if layer in PIN_ACCESS_LAYERS:
                    skipped += 1
                    continue
                if layer not in layer_index:
                    fail(f"{path}:{number}: layer {layer} is not one of the mapped layers "
                         f"{', '.join(layer_index)}")
                rows.append((nets - 1, layer_index[layer], x0, y0, x1, y1))
    if state != "name":
        fail(f"{path}: file ends inside a net")
    if not rows:
        fail(f"{path}: no guides")
    return np.array(rows, dtype=np.int64), nets, skipped


def gcell_size(guides, die):
    # The last row and column of g-cells stretch to the die's edge, so a
    # guide that ends there says nothing of the step.
    inner_x = guides[:, 4] < die[2]
    inner_y = guides[:, 5] < die[3]
    sizes = np.concatenate([guides[inner_x, 4] - guides[inner_x, 2], guides[inner_y, 5] - guides[inner_y, 3],
                            guides[:, 2] - die[0], guides[:, 3] - die[1]])
    return int(np.gcd.reduce(np.abs(sizes)))


def demand(guides, layer_count, grid):
    """Nets with a guide in each g-cell, per layer; a net counts once per g-cell and layer."""
    x, y, size = int(grid["x"][0]), int(grid["y"][0]), grid["size"]
    columns = np.clip((guides[:, 2] - x) // size, 0, grid["nx"] - 1)
    last_columns = np.clip((guides[:, 4] - x - 1) // size, 0, grid["nx"] - 1)
    rows = np.clip((guides[:, 3] - y) // size, 0, grid["ny"] - 1)
    last_rows = np.clip((guides[:, 5] - y - 1) // size, 0, grid["ny"] - 1)
    widths = last_columns - columns + 1
    counts = widths * (last_rows - rows + 1)
    owner = np.repeat(np.arange(len(guides)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = columns[owner] + offset % widths[owner]
    row = rows[owner] + offset // widths[owner]
    cells = grid["nx"] * grid["ny"]
    slot = (guides[owner, 1] * grid["ny"] + row) * grid["nx"] + column
    unique = np.unique(guides[owner, 0] * (layer_count * cells) + slot)
    return np.bincount(unique % (layer_count * cells), minlength=layer_count * cells).reshape(
        layer_count, grid["ny"], grid["nx"]).astype(float)


# CAPACITY
def inside_intervals(outline, coordinate, horizontal):
    """Spans of a line at the given coordinate that lie inside the die outline."""
    crossings = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if horizontal and x0 == x1 and min(y0, y1) <= coordinate < max(y0, y1):
            crossings.append(x0)
        elif not horizontal and y0 == y1 and min(x0, x1) <= coordinate < max(x0, x1):
            crossings.append(y0)
    crossings.sort()
    return list(zip(crossings[::2], crossings[1::2]))


def capacity(layer, rule, tracks, shapes, outline, grid):
    """Free tracks per g-cell in the layer's own direction, as a (rows, columns) array."""
    horizontal = rule["horizontal"]
    along, across = (grid["x"], grid["y"]) if horizontal else (grid["y"], grid["x"])
    tracks = tracks[(tracks >= across[0]) & (tracks <= across[-1])]
    if len(tracks) == 0:
        fail(f"no {layer} tracks inside the die")

    # Blocked spans per track: outside the die, then under shapes. A shape
    # takes every track whose wire would come closer than one pitch to it.
    track_ids, starts, ends = [], [], []
    for number, coordinate in enumerate(tracks):
        position = along[0]
        for start, end in inside_intervals(outline, coordinate, horizontal) + [(along[-1], along[-1])]:
            if start > position:
                track_ids.append(number)
                starts.append(position)
                ends.append(start)
            position = max(position, end)
    if shapes:
        boxes = np.array([shape[1:] for shape in shapes], dtype=float)
        if not horizontal:
            boxes = boxes[:, [1, 0, 3, 2]]
        margin = rule["pitch"] - rule["width"] / 2
        first = np.searchsorted(tracks, boxes[:, 1] - margin, side="right")
        last = np.searchsorted(tracks, boxes[:, 3] + margin, side="left")
        counts = np.maximum(last - first, 0)
        owner = np.repeat(np.arange(len(boxes)), counts)
        track_ids.extend(np.repeat(first, counts) + np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts))
        starts.extend(boxes[owner, 0] - margin)
        ends.extend(boxes[owner, 2] + margin)
    track_ids = np.asarray(track_ids, dtype=np.int64)
    starts = np.clip(np.asarray(starts, dtype=float), along[0], along[-1])
    ends = np.clip(np.asarray(ends, dtype=float), along[0], along[-1])

    # Merge overlapping spans, with each track shifted to its own stretch of one long line
    stretch = float(along[-1] - along[0]) + 10.0
    low = starts - along[0] + track_ids * stretch
    high = ends - along[0] + track_ids * stretch
    order = np.argsort(low, kind="stable")
    low, high = low[order], high[order]
    reach = np.maximum.accumulate(high)
    new = np.ones(len(low), dtype=bool)
    new[1:] = low[1:] > reach[:-1]
    group = np.cumsum(new) - 1
    merged_low = low[new]
    merged_high = np.zeros(new.sum())
    np.maximum.at(merged_high, group, high)
    merged_track = (merged_low // stretch).astype(np.int64)
    merged_low = merged_low - merged_track * stretch + along[0]
    merged_high = merged_high - merged_track * stretch + along[0]
    keep = merged_high > merged_low
    merged_track, merged_low, merged_high = merged_track[keep], merged_low[keep], merged_high[keep]

    # Blocked length per track and g-cell along the track
    cell_count = len(along) - 1
    widths = np.diff(along).astype(float)
    first = np.clip(np.searchsorted(along, merged_low, side="right") - 1, 0, cell_count - 1)
    last = np.clip(np.searchsorted(along, merged_high, side="left") - 1, 0, cell_count - 1)
    blocked = np.zeros((len(tracks), cell_count))
    same = first == last
    np.add.at(blocked, (merged_track[same], first[same]), merged_high[same] - merged_low[same])
    split = ~same
    np.add.at(blocked, (merged_track[split], first[split]), along[first[split] + 1] - merged_low[split])
    np.add.at(blocked, (merged_track[split], last[split]), merged_high[split] - along[last[split]])
    covered = np.zeros((len(tracks), cell_count + 1))
    np.add.at(covered, (merged_track[split], first[split] + 1), 1)
    np.add.at(covered, (merged_track[split], last[split]), -1)
    blocked += np.cumsum(covered, axis=1)[:, :cell_count] * widths
    free = np.clip(1.0 - blocked / widths, 0.0, 1.0)

    rows = np.clip(np.searchsorted(across, tracks, side="right") - 1, 0, len(across) - 2)
    result = np.zeros((len(across) - 1, cell_count))
    np.add.at(result, rows, free)
    return result if horizontal else result.T


# PICTURES
FONT = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "%": (24, 25, 2, 4, 8, 19, 3), ".": (0, 0, 0, 0, 0, 12, 12), "-": (0, 0, 0, 31, 0, 0, 0),
    ":": (0, 12, 12, 0, 12, 12, 0), ",": (0, 0, 0, 0, 12, 4, 8), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "/": (0, 1, 2, 4, 8, 16, 0), ">": (8, 4, 2, 1, 2, 4, 8),
    "<": (2, 4, 8, 16, 8, 4, 2), "=": (0, 0, 31, 0, 31, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31),
    "+": (0, 4, 4, 31, 4, 4, 0), "[": (14, 8, 8, 8, 8, 8, 14), "]": (14, 2, 2, 2, 2, 2, 14),
}
COLOUR_STOPS = ((0.0, (30, 40, 120)), (0.3, (40, 110, 190)), (0.55, (50, 170, 150)),
                (0.8, (245, 215, 60)), (1.0, (220, 50, 35)), (1.2, (110, 0, 90)))
OUTSIDE = (255, 255, 255)
BLOCKED = (130, 130, 130)
INK = (0, 0, 0)
MACRO_LINE = (255, 255, 255)


def colours(values):
    stops = np.array([stop for stop, _ in COLOUR_STOPS])
    result = np.zeros(values.shape + (3,))
    for channel in range(3):
        result[..., channel] = np.interp(values, stops, [colour[channel] for _, colour in COLOUR_STOPS])
    return result.astype(np.uint8)


def draw_text(canvas, left, top, text, colour=INK):
    for index, character in enumerate(text.upper()):
        glyph = FONT.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits & (16 >> column):
                    x = left + (index * 6 + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    canvas[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = colour


def draw_box(canvas, x0, y0, x1, y1, colour, thickness):
    canvas[y0:y0 + thickness, x0:x1] = colour
    canvas[y1 - thickness:y1, x0:x1] = colour
    canvas[y0:y1, x0:x0 + thickness] = colour
    canvas[y0:y1, x1 - thickness:x1] = colour


def write_png(path, canvas):
    height, width, _ = canvas.shape
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), canvas.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))


def picture(path, title_lines, ratio, inside, design, grid):
    to_x = lambda x: int(round((x - grid["x"][0]) / grid["size"] * PIXELS_PER_GCELL))
    to_y = lambda y: int(round((y - grid["y"][0]) / grid["size"] * PIXELS_PER_GCELL))
    x_pixels = np.diff([to_x(x) for x in grid["x"]])
    y_pixels = np.diff([to_y(y) for y in grid["y"]])

    cells = colours(np.nan_to_num(np.clip(ratio, 0, SCALE_TOP)))
    cells[np.isnan(ratio)] = BLOCKED
    cells[~inside] = OUTSIDE
    image = np.repeat(np.repeat(cells, y_pixels, axis=0), x_pixels, axis=1)[::-1]
    map_height, map_width, _ = image.shape

    line_height = 10 * TEXT_SCALE
    left, top = 20, 20 + line_height * len(title_lines)
    panel = 200
    canvas = np.full((top + map_height + 20, left + map_width + panel, 3), 255, dtype=np.uint8)
    canvas[top:top + map_height, left:left + map_width] = image
    for number, line in enumerate(title_lines):
        draw_text(canvas, left, 12 + number * line_height, line)

    to_canvas = lambda x, y: (left + to_x(x), top + map_height - to_y(y))
    for macro in design["macros"]:
        x0, y0, x1, y1 = macro["box"]
        (px0, py1), (px1, py0) = to_canvas(x0, y0), to_canvas(x1, y1)
        draw_box(canvas, px0, py0, px1, py1, MACRO_LINE, 2)
    outline = design["outline"]
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        (px0, py0), (px1, py1) = to_canvas(x0, y0), to_canvas(x1, y1)
        canvas[min(py0, py1) - 1:max(py0, py1) + 1, min(px0, px1) - 1:max(px0, px1) + 1] = INK

    # Colour scale
    bar_left, bar_top, bar_height = left + map_width + 30, top, 360
    steps = np.linspace(SCALE_TOP, 0, bar_height)
    canvas[bar_top:bar_top + bar_height, bar_left:bar_left + 24] = colours(steps)[:, None, :]
    draw_box(canvas, bar_left - 1, bar_top - 1, bar_left + 25, bar_top + bar_height + 1, INK, 1)
    for percent in range(0, int(SCALE_TOP * 100) + 1, 20):
        y = bar_top + int(round((SCALE_TOP - percent / 100) / SCALE_TOP * (bar_height - 1)))
        canvas[y, bar_left + 24:bar_left + 30] = INK
        label = f"{percent}%" + ("+" if percent == int(SCALE_TOP * 100) else "")
        draw_text(canvas, bar_left + 34, y - 7, label)
    swatch = bar_top + bar_height + 30
    canvas[swatch:swatch + 24, bar_left:bar_left + 24] = BLOCKED
    draw_text(canvas, bar_left + 34, swatch - 2, "NO FREE")
    draw_text(canvas, bar_left + 34, swatch + 14, "TRACK")
    write_png(path, canvas)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Global route usage maps from the router's guides")
    parser.add_argument("--guides", required=True, help="guide file written by global routing")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--out", required=True, help="folder for the pictures and usage.txt")
    parser.add_argument("--name", required=True, help="run name for the titles")
    args = parser.parse_args()

    for path in [args.guides, args.def_path, args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    if not os.path.isdir(args.out):
        fail(f"no such folder: {args.out}")

    # Inputs
    rules = read_tech_lef(args.tech_lef)
    mapped = [layer for group in GROUPS for layer in group]
    for layer in mapped:
        if layer not in rules:
            fail(f"{args.tech_lef}: no routing layer {layer}")
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    design = read_def(args.def_path, macros, set(mapped))
    layer_index = {layer: number for number, layer in enumerate(mapped)}
    guides, nets, pin_access = read_guides(args.guides, layer_index)

    # G-cell grid
    outline = design["outline"]
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    die = (min(xs), min(ys), max(xs), max(ys))
    if guides[:, 2].min() < die[0] or guides[:, 3].min() < die[1] or guides[:, 4].max() > die[2] or guides[:, 5].max() > die[3]:
        fail("guides reach outside the die; are the guides and the DEF from the same build?")
    size = gcell_size(guides, die)
    for axis, step in design["grid_steps"].items():
        if step != size:
            fail(f"g-cell of the guides ({size}) differs from the DEF GCELLGRID {axis} step ({step})")
    if size < 4 * max(rules[layer]["pitch"] for layer in mapped) * design["units"]:
        fail(f"g-cell of {size} read from the guides is too small to be the router's")
    # The last g-cell in each direction takes the part left over, as the router's does.
    nx, ny = max(1, (die[2] - die[0]) // size), max(1, (die[3] - die[1]) // size)
    grid = {"size": size, "nx": nx, "ny": ny,
            "x": np.append(die[0] + size * np.arange(nx), die[2]).astype(float),
            "y": np.append(die[1] + size * np.arange(ny), die[3]).astype(float)}

    # Demand and capacity
    used = demand(guides, len(mapped), grid)
    free = np.zeros_like(used)
    shapes = design["wires"] + design["blockages"] + [shape for macro in design["macros"] for shape in macro["shapes"]]
    for number, layer in enumerate(mapped):
        rule = dict(rules[layer], pitch=rules[layer]["pitch"] * design["units"], width=rules[layer]["width"] * design["units"])
        axis = "Y" if rule["horizontal"] else "X"
        if (layer, axis) not in design["tracks"]:
            fail(f"{args.def_path}: no TRACKS {axis} for {layer}")
        tracks = np.unique(np.concatenate(design["tracks"][(layer, axis)])).astype(float)
        free[number] = capacity(layer, rule, tracks, [shape for shape in shapes if shape[0] == layer], outline, grid)
    open_cells = free >= BLOCKED_BELOW
    ratio = np.full_like(used, np.nan)
    ratio[open_cells] = used[open_cells] / free[open_cells]

    centres_x = (grid["x"][:-1] + grid["x"][1:]) / 2
    inside = np.zeros((ny, nx), dtype=bool)
    for row, centre in enumerate((grid["y"][:-1] + grid["y"][1:]) / 2):
        for start, end in inside_intervals(outline, centre, True):
            inside[row] |= (centres_x >= start) & (centres_x < end)

    # Summary
    micron = size / design["units"]
    lines = [f"Global route usage of {args.name}",
             "",
             f"Guides: {args.guides}",
             f"DEF: {args.def_path}",
             f"G-cell {micron:.3f} um, {nx} x {ny} g-cells, {nets} nets, {len(design['macros'])} macros, "
             f"{pin_access} guides on M1 not counted.",
             "Usage is the number of nets with a guide in a g-cell over the free tracks of the layer's own direction there.",
             f"G-cells with less than {BLOCKED_BELOW:g} free track are blocked and left out of the figures.",
             "",
             f"{'Layer':<6} {'Direction':<11} {'Free tracks':>11} {'G-cells':>8} {'Mean %':>7} {'Max %':>7} "
             f"{'Over 80 %':>10} {'Over 100 %':>11} {'Blocked with guides':>20}"]
    for number, layer in enumerate(mapped):
        values = ratio[number][open_cells[number]]
        lines.append(f"{layer:<6} {'horizontal' if rules[layer]['horizontal'] else 'vertical':<11} "
                     f"{np.median(free[number][open_cells[number]]):>11.1f} {values.size:>8} "
                     f"{100 * values.mean():>7.1f} {100 * values.max():>7.1f} {(values > 0.8).sum():>10} "
                     f"{(values > 1.0).sum():>11} {int(((used[number] > 0) & ~open_cells[number]).sum()):>20}")
    lines += ["", "Free tracks is the median over the g-cells that are not blocked.",
              "Blocked with guides counts the blocked g-cells that still hold a guide, mostly at macro pins.",
              "", f"{'Pair':<6} {'G-cells':>8} {'Over 80 %':>10} {'Over 100 %':>11}"]

    os.makedirs(args.out, exist_ok=True)
    for group in GROUPS:
        numbers = [layer_index[layer] for layer in group]
        with np.errstate(all="ignore"):
            worse = np.fmax(ratio[numbers[0]], ratio[numbers[1]])
        counted = ~np.isnan(worse)
        total = int(counted.sum())
        if total == 0:
            fail(f"no g-cell of {'-'.join(group)} has a free track")
        over_80 = 100.0 * (worse[counted] > 0.8).sum() / total
        over_100 = 100.0 * (worse[counted] > 1.0).sum() / total
        label = "-".join(group)
        lines.append(f"{label:<6} {total:>8} {over_80:>9.1f}% {over_100:>10.1f}%")
        title = [f"{args.name}  {label}  global route usage, g-cell {micron:.2f} um",
                 "nets with a guide over free tracks, worse layer of the pair",
                 f"g-cells above 80%: {over_80:.1f}%   above 100%: {over_100:.1f}%   of {total}"]
        path = os.path.join(args.out, f"usage_{label}.png")
        picture(path, title, worse, inside, design, grid)
        print(f"usage_map: {path}")
    lines += ["", "A pair's g-cell takes the worse of its two layers."]

    report = os.path.join(args.out, "usage.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"usage_map: {report}")


if __name__ == "__main__":
    main()
