#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import usage_map
from usage_map import (DEF_TOKEN, POINT, def_section, draw_box, draw_text, inside_intervals, orient,
                       read_macro_lef, read_tech_lef, write_png)

CLOCK = "clk"
ROOT_PREFIX = "clk_root"
OUTPUT_PINS = {"Y", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
REGISTER_PIN = "CLK"
MEMORY_PIN = "clk"
STAGE_COLUMNS = ("clock", "cell", "master", "level", "leg", "x_um", "y_um", "parent", "gate", "fanout")

MAP_PIXELS = 1300
MARGIN = 30
LINE_HEIGHT = 22
TITLE_HEIGHT = 64
LEGEND_HEIGHT = 120

BACKGROUND = (228, 228, 228)
DIE = (255, 255, 255)
OUTLINE = (0, 0, 0)
MEMORY_FILL = (236, 236, 246)
MEMORY_LINE = (110, 110, 140)
INK = (0, 0, 0)

# Name, colour and line width in pixels, in drawing order so that the trunk
# lies on top of the thousands of leaf wires.
# A leaf driven by an LVT buffer (useful skew, or a leaf that the recovery
# stage swapped) is drawn apart from the SLVT leaves.
CLASSES = (("leaf", (150, 205, 150), 1), ("leaf_lvt", (230, 150, 40), 1), ("gated", (30, 100, 215), 2),
           ("trunk", (200, 20, 30), 3))
GATE_COLOUR = (230, 0, 200)
ROOT_COLOUR = (255, 170, 0)
PORT_COLOUR = (200, 20, 30)
GATE_SIZE = 9
ROOT_SIZE = 17


def fail(message):
    sys.exit(f"clock_picture: {message}")


# LEF and DEF errors found inside usage_map should carry this script's name.
usage_map.fail = fail


# STAGES
def read_stages(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path}: empty file")
        missing = [column for column in STAGE_COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        cells = {}
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            fields = dict(zip(header, row))
            try:
                fields["x_um"], fields["y_um"] = float(fields["x_um"]), float(fields["y_um"])
                fields["fanout"] = int(fields["fanout"])
            except ValueError:
                fail(f"{path}:{number}: cannot read the location or fanout of {fields['cell']}")
            if fields["cell"] in cells:
                fail(f"{path}:{number}: cell {fields['cell']} is listed twice")
            cells[fields["cell"]] = fields
    if not any(cell["clock"] == CLOCK for cell in cells.values()):
        fail(f"{path}: no tree cell of {CLOCK}")
    return cells


# DEF
def read_components(section, path):
    components = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
        location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components[name] = (master, location and (int(location.group(1)), int(location.group(2)), location.group(3)))
    if not components:
        fail(f"{path}: no COMPONENTS")
    return components


def read_pins(section):
    pins = {}
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and location:
            pins[name.group(1)] = (int(location.group(1)), int(location.group(2)))
    return pins


def read_wiring(tokens, position, name, path):
    """Wire segments of one net's routing, from the layer after ROUTED up to the next property."""
    segments = []
    while position < len(tokens) and tokens[position] != "+":
        layer = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        while position < len(tokens) and tokens[position] in ("TAPERRULE", "STYLE"):
            position += 2
        current, virtual = None, False
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                end = tokens.index(")", position)
                words = tokens[position + 1:end]
                if len(words) not in (2, 3):
                    fail(f"{path}: net {name} has a point that cannot be read: ( {' '.join(words)} )")
                x = current[0] if words[0] == "*" else int(words[0])
                y = current[1] if words[1] == "*" else int(words[1])
                if current is not None and not virtual and (x, y) != current:
                    if x != current[0] and y != current[1]:
                        fail(f"{path}: net {name} has a diagonal wire on {layer}")
                    segments.append((layer, current[0], current[1], x, y))
                current, virtual = (x, y), False
                position = end + 1
            elif word == "RECT":
                position = tokens.index(")", position) + 1
            elif word == "VIRTUAL":
                virtual = True
                position += 1
            elif word == "MASK":
                position += 2
            else:
                position += 1
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
    return segments, position


def read_clock_nets(section, path):
    nets = []
    for statement in section.split(";"):
        if "USE CLOCK" not in statement:
            continue
        tokens = DEF_TOKEN.findall(statement)
        if tokens[:1] != ["-"] or len(tokens) < 2:
            fail(f"{path}: cannot read the clock net statement starting '{statement.strip()[:80]}'")
        name = tokens[1]
        position = 2
        pins = []
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            words = tokens[position + 1:end]
            if len(words) < 2:
                fail(f"{path}: net {name} has a connection that cannot be read")
            pins.append((words[0], words[1]))
            position = end + 1
        segments = []
        while position < len(tokens):
            if tokens[position] == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
                found, position = read_wiring(tokens, position + 2, name, path)
                segments += found
            else:
                position += 1
        nets.append({"name": name, "pins": pins, "segments": segments})
    if not nets:
        fail(f"{path}: no net with USE CLOCK")
    return nets


def read_def(path):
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
    return {"units": int(units.group(1)), "outline": outline,
            "components": read_components(def_section(text, "COMPONENTS", path), path),
            "pins": read_pins(def_section(text, "PINS", path)),
            "nets": read_clock_nets(def_section(text, "NETS", path), path)}


# CLASSES
def check_stages(stages, components, stages_path):
    for cell in stages.values():
        for role, name in (("cell", cell["cell"]), ("parent", cell["parent"]), ("gate", cell["gate"])):
            if not name or (role == "parent" and name == "port"):
                continue
            if name not in components:
                fail(f"{stages_path} names {role} {name} of the {cell['clock']} tree, which is not in the DEF; "
                     "are the table and the DEF from the same build?")
        master = components[cell["cell"]][0]
        if master != cell["master"]:
            fail(f"{stages_path} gives {cell['cell']} as {cell['master']} but the DEF places {master}")
        if components[cell["cell"]][1] is None:
            fail(f"tree cell {cell['cell']} is not placed in the DEF")


def classify(nets, stages, components, macros, clock_ports):
    """Split the nets of clk into trunk, gated and leaf; nets of other clocks are left out."""
    classes = {name: [] for name, _, _ in CLASSES}
    driven = set()
    for net in nets:
        drivers = [(instance, pin) for instance, pin in net["pins"]
                   if (instance == "PIN" and pin in clock_ports) or (instance in stages and pin in OUTPUT_PINS)]
        if len(drivers) != 1:
            found = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "none"
            fail(f"clock net {net['name']} has no single driver among the clock ports and the tree cells "
                 f"of the stages table (found {found})")
        instance, pin = drivers[0]
        clock = pin if instance == "PIN" else stages[instance]["clock"]
        if clock != CLOCK:
            continue
        driver = "port" if instance == "PIN" else instance
        driven.add(driver)

        sinks = [connection for connection in net["pins"] if connection != drivers[0]]
        if not sinks:
            fail(f"clock net {net['name']} of {CLOCK} has no sink")
        tree_sinks = 0
        for sink, sink_pin in sinks:
            if sink in stages:
                if stages[sink]["parent"] != driver:
                    fail(f"stages table gives {sink} the parent {stages[sink]['parent']}, "
                         f"but in the DEF it hangs on net {net['name']} driven by {driver}")
                tree_sinks += 1
                continue
            master = components[sink][0] if sink in components else None
            if master is None:
                fail(f"clock net {net['name']} reaches {sink}, which is not a component of the DEF")
            register = master.startswith(REGISTER_PREFIXES) and sink_pin == REGISTER_PIN
            memory = master in macros and sink_pin == MEMORY_PIN
            if not (register or memory):
                if sink_pin == MEMORY_PIN and master not in macros:
                    fail(f"clock net {net['name']} reaches pin {sink_pin} of {sink} ({master}), which has no "
                         "LEF among the --lef files")
                fail(f"clock net {net['name']} reaches pin {sink_pin} of {sink} ({master}), which is neither "
                     "a tree cell, a register clock pin nor a memory clock pin")
        if driver != "port" and stages[driver]["fanout"] != len(sinks):
            fail(f"stages table gives {driver} a fanout of {stages[driver]['fanout']}, "
                 f"but its net {net['name']} has {len(sinks)} sinks")

        if tree_sinks < len(sinks):
            lvt = driver != "port" and stages[driver]["master"].endswith("_ASAP7_75t_L")
            kind = "leaf_lvt" if lvt else "leaf"
        elif driver != "port" and (stages[driver]["gate"] or stages[driver]["master"].startswith("ICG")):
            kind = "gated"
        else:
            kind = "trunk"
        classes[kind].append(net)

    if "port" not in driven:
        fail(f"no clock net is driven by the port {CLOCK}")
    silent = sorted(name for name, cell in stages.items() if cell["clock"] == CLOCK and name not in driven)
    if silent:
        fail(f"{len(silent)} tree cells of {CLOCK} drive no clock net in the DEF, for example {silent[0]}")
    return classes


# PICTURE
def fill_die(canvas, outline, to_canvas, scale, top, map_height):
    y_low = min(y for _, y in outline)
    for row in range(map_height):
        y = y_low + (map_height - row - 0.5) / scale
        for start, end in inside_intervals(outline, y, True):
            left, _ = to_canvas(start, y)
            right, _ = to_canvas(end, y)
            canvas[top + row, left:right] = DIE


def draw_segment(canvas, start, end, colour, width):
    (x0, y0), (x1, y1) = start, end
    low = width // 2
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    canvas[max(y0 - low, 0):y1 - low + width, max(x0 - low, 0):x1 - low + width] = colour


def draw_square(canvas, x, y, size, colour, border=None):
    half = size // 2
    canvas[y - half:y - half + size, x - half:x - half + size] = colour
    if border is not None:
        draw_box(canvas, x - half, y - half, x - half + size, y - half + size, border, 1)


def draw_triangle(canvas, x, y, size, colour):
    for row in range(size):
        half = row // 2
        canvas[y - size + row, x - half:x + half + 1] = colour


def picture(path, title_lines, design, macros, classes, stages, legend):
    outline = design["outline"]
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    scale = MAP_PIXELS / max(max(xs) - min(xs), max(ys) - min(ys))
    map_width = int(round((max(xs) - min(xs)) * scale))
    map_height = int(round((max(ys) - min(ys)) * scale))
    left, top = MARGIN, TITLE_HEIGHT
    canvas = np.full((top + map_height + LEGEND_HEIGHT, left + map_width + MARGIN, 3), BACKGROUND, dtype=np.uint8)

    def to_canvas(x, y):
        return left + int(round((x - min(xs)) * scale)), top + map_height - int(round((y - min(ys)) * scale))

    # Die and memories
    fill_die(canvas, outline, to_canvas, scale, top, map_height)
    for name, (master, location) in design["components"].items():
        if master not in macros or location is None:
            continue
        x, y, orientation = location
        size = tuple(value * design["units"] for value in macros[master]["size"])
        x0, y0, x1, y1 = orient((0, 0) + size, size, orientation)
        (px0, py1), (px1, py0) = to_canvas(x + x0, y + y0), to_canvas(x + x1, y + y1)
        canvas[py0:py1, px0:px1] = MEMORY_FILL
        draw_box(canvas, px0, py0, px1, py1, MEMORY_LINE, 2)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        (px0, py0), (px1, py1) = to_canvas(x0, y0), to_canvas(x1, y1)
        canvas[min(py0, py1) - 1:max(py0, py1) + 1, min(px0, px1) - 1:max(px0, px1) + 1] = OUTLINE

    # Wires
    for kind, colour, width in CLASSES:
        for net in classes[kind]:
            for _, x0, y0, x1, y1 in net["segments"]:
                draw_segment(canvas, to_canvas(x0, y0), to_canvas(x1, y1), colour, width)

    # Port, gates and root
    port_x, port_y = to_canvas(*design["pins"][CLOCK])
    draw_triangle(canvas, port_x, min(port_y, top + map_height - 1), 14, PORT_COLOUR)
    draw_text(canvas, port_x + 12, port_y + 4, f"{CLOCK} port")
    for name, cell in stages.items():
        if cell["clock"] != CLOCK:
            continue
        x, y, _ = design["components"][name][1]
        if cell["master"].startswith("ICG"):
            draw_square(canvas, *to_canvas(x, y), GATE_SIZE, GATE_COLOUR, INK)
        if name.startswith(ROOT_PREFIX):
            draw_square(canvas, *to_canvas(x, y), ROOT_SIZE, ROOT_COLOUR, INK)

    # Title and legend
    for number, line in enumerate(title_lines):
        draw_text(canvas, left, 12 + number * LINE_HEIGHT, line)
    row = top + map_height + 40
    position = left
    for kind, colour, width in CLASSES[::-1]:
        canvas[row + 7 - width // 2:row + 7 - width // 2 + width, position:position + 40] = colour
        draw_text(canvas, position + 50, row, legend[kind])
        position += 50 + 12 * len(legend[kind]) + 40
    # The markers take a second row.
    row += LINE_HEIGHT + 12
    position = left
    draw_square(canvas, position + 7, row + 7, GATE_SIZE, GATE_COLOUR, INK)
    draw_text(canvas, position + 20, row, legend["gate"])
    position += 20 + 12 * len(legend["gate"]) + 40
    draw_square(canvas, position + 7, row + 7, ROOT_SIZE, ROOT_COLOUR, INK)
    draw_text(canvas, position + 22, row, legend["root"])
    position += 22 + 12 * len(legend["root"]) + 40
    canvas[row:row + 15, position:position + 24] = MEMORY_FILL
    draw_box(canvas, position, row, position + 24, row + 15, MEMORY_LINE, 2)
    draw_text(canvas, position + 34, row, "memory")
    write_png(path, canvas)


# MAIN
def main():
    parser = argparse.ArgumentParser(description=f"Picture of the routed {CLOCK} tree on the final layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final routed DEF")
    parser.add_argument("--stages", required=True, help="stages table of the clock network check")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="memory LEF, repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--name", required=True, help="run name for the title")
    args = parser.parse_args()

    for path in [args.def_path, args.stages, args.tech_lef] + args.lef:
        if not os.path.isfile(path):
            fail(f"no such file: {path}")
    folder = os.path.dirname(os.path.abspath(args.out))
    if not os.path.isdir(folder):
        fail(f"no such folder: {folder}")

    # Inputs
    layers = read_tech_lef(args.tech_lef)
    macros = {}
    for path in args.lef:
        read_macro_lef(path, macros)
    stages = read_stages(args.stages)
    design = read_def(args.def_path)
    components = design["components"]
    if CLOCK not in design["pins"]:
        fail(f"{args.def_path}: no placed port {CLOCK}")
    check_stages(stages, components, args.stages)
    clock_ports = {cell["clock"] for cell in stages.values()}

    # Nets of clk
    classes = classify(design["nets"], stages, components, macros, clock_ports)
    length = 0
    for kind in classes:
        for net in classes[kind]:
            for layer, x0, y0, x1, y1 in net["segments"]:
                if layer not in layers:
                    fail(f"net {net['name']} has a wire on {layer}, which is not a routing layer of {args.tech_lef}")
                length += abs(x1 - x0) + abs(y1 - y0)
    length /= design["units"]
    gates = sorted(name for name, cell in stages.items() if cell["clock"] == CLOCK and cell["master"].startswith("ICG"))
    roots = [name for name, cell in stages.items() if cell["clock"] == CLOCK and name.startswith(ROOT_PREFIX)]
    if len(roots) != 1:
        fail(f"expected one root buffer named {ROOT_PREFIX}*, found {len(roots)}")
    memories = sum(1 for master, location in components.values() if master in macros and location)
    counts = {kind: len(nets) for kind, nets in classes.items()}

    title = [f"{args.name}  clock tree of {CLOCK}, final layout",
             f"trunk nets {counts['trunk']}   gated branch nets {counts['gated']}   "
             f"leaf nets {counts['leaf'] + counts['leaf_lvt']} ({counts['leaf_lvt']} LVT)   "
             f"clock gates {len(gates)}   wire {length:,.0f} um"]
    legend = {"trunk": f"trunk ({counts['trunk']})", "gated": f"gated branch ({counts['gated']})",
              "leaf": f"SLVT leaf ({counts['leaf']})", "leaf_lvt": f"LVT leaf ({counts['leaf_lvt']})", "gate": f"clock gate ({len(gates)})", "root": "root buffer"}
    picture(args.out, title, design, macros, classes, stages, legend)

    root = stages[roots[0]]
    print(f"clock_picture: {CLOCK} nets: trunk {counts['trunk']}, gated branch {counts['gated']}, "
          f"leaf {counts['leaf']}, LVT leaf {counts['leaf_lvt']}; clock gates {len(gates)}; wire {length:.1f} um; memories {memories}")
    print(f"clock_picture: root {roots[0]} at ({root['x_um']:.2f}, {root['y_um']:.2f}) um")
    print(f"clock_picture: {args.out}")


if __name__ == "__main__":
    main()
