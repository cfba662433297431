#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

# Outline items that may differ without failing the comparison.
INFORMATION_ITEMS = {"version"}


class Unreadable(Exception):
    pass


# LEF READER
# The abstract is written one statement a line, and every line has to be
# understood: a statement that is not read here stops the comparison rather
# than being skipped.
def read_lef(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    lines = Path(path).read_text(errors="replace").splitlines()
    items = {"busbitchars": '"[]"', "dividerchar": '"/"', "symmetry": "none", "site": "none",
             "origin": None, "class": "none", "foreign": "none"}
    pins = {}
    obstructions = defaultdict(list)
    state = ["library"]
    macro = None
    pin = None
    port = None
    layer = None
    dbu = None

    def where(number):
        return f"{path} line {number}"

    def coordinates(values, number):
        if dbu is None:
            raise Unreadable(f"{where(number)}: coordinates before UNITS DATABASE MICRONS")
        result = []
        for value in values:
            try:
                scaled = float(value) * dbu
            except ValueError:
                raise Unreadable(f"{where(number)}: {value} is not a number") from None
            if abs(scaled - round(scaled)) > 1e-6:
                raise Unreadable(f"{where(number)}: {value} is off the {1 / dbu:g} um grid")
            result.append(round(scaled))
        return result

    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        keyword = words[0]
        context = state[-1]
        closed = words[-1] == ";"
        body = words[1:-1] if closed else words[1:]

        if keyword == "END":
            if context == "library" and body == ["LIBRARY"]:
                state.append("done")
            elif context == "units" and body == ["UNITS"]:
                state.pop()
            elif context == "macro" and body == [macro]:
                state.pop()
            elif context == "pin" and body == [pin]:
                state.pop()
                pin = None
            elif context in ("port", "obs") and not body:
                state.pop()
            else:
                raise Unreadable(f"{where(number)}: '{text}' closes nothing open ({context})")
            continue

        if context == "library":
            if keyword == "VERSION" and closed and len(body) == 1:
                items["version"] = body[0]
            elif keyword in ("BUSBITCHARS", "DIVIDERCHAR") and closed and len(body) == 1:
                items[keyword.lower()] = body[0]
            elif keyword == "UNITS" and len(words) == 1:
                state.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unreadable(f"{where(number)}: a second macro {words[1]} after {macro}")
                macro = words[1]
                items["macro"] = macro
                state.append("macro")
            else:
                raise Unreadable(f"{where(number)}: '{text}' is not read here")
        elif context == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and closed and len(body) == 2:
                dbu = int(body[1])
                items["units"] = str(dbu)
            else:
                raise Unreadable(f"{where(number)}: '{text}' is not read here")
        elif context == "macro":
            if keyword in ("CLASS", "SYMMETRY", "SITE", "FOREIGN") and closed and body:
                if keyword == "FOREIGN" and len(body) >= 3:
                    body = [body[0]] + [format_length(value, dbu) for value in coordinates(body[1:3], number)] + body[3:]
                items[keyword.lower()] = " ".join(body)
            elif keyword == "ORIGIN" and closed and len(body) == 2:
                items["origin"] = " ".join(format_length(value, dbu) for value in coordinates(body, number))
            elif keyword == "SIZE" and closed and len(body) == 3 and body[1] == "BY":
                items["size"] = " ".join(format_length(value, dbu) for value in coordinates(body[0::2], number))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise Unreadable(f"{where(number)}: pin {pin} is defined twice")
                pins[pin] = {"attributes": [], "ports": []}
                state.append("pin")
            elif keyword == "OBS" and len(words) == 1:
                layer = None
                state.append("obs")
            else:
                raise Unreadable(f"{where(number)}: '{text}' is not read here")
        elif context == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and closed and len(body) >= 1:
                pins[pin]["attributes"].append(f"{keyword.lower()} {' '.join(body)}")
            elif keyword.startswith("ANTENNA") and closed:
                pins[pin]["attributes"].append(f"{keyword.lower()} {' '.join(body)}")
            elif keyword == "PORT" and len(words) == 1:
                port = []
                pins[pin]["ports"].append(port)
                layer = None
                state.append("port")
            else:
                raise Unreadable(f"{where(number)}: pin {pin}: '{text}' is not read here")
        elif context in ("port", "obs"):
            if keyword == "LAYER" and closed and len(body) == 1:
                layer = body[0]
            elif keyword == "RECT" and closed and len(body) == 4:
                if layer is None:
                    raise Unreadable(f"{where(number)}: a rectangle before any LAYER")
                left, bottom, right, top = coordinates(body, number)
                if left >= right or bottom >= top:
                    raise Unreadable(f"{where(number)}: the rectangle has no area")
                if context == "port":
                    port.append((layer, left, bottom, right, top))
                else:
                    obstructions[layer].append((left, bottom, right, top))
            elif keyword == "CLASS" and context == "port" and closed and len(body) == 1:
                port.append(("class", body[0]))
            else:
                what = f"pin {pin}" if context == "port" else "obstructions"
                raise Unreadable(f"{where(number)}: {what}: '{text}' is not read here")
        else:
            raise Unreadable(f"{where(number)}: '{text}' after END LIBRARY")

    if state[-1] != "done":
        raise Unreadable(f"{path} ends inside {state[-1]}, without END LIBRARY")
    if macro is None or "size" not in items or "units" not in items:
        raise Unreadable(f"{path} has no MACRO, SIZE or UNITS")
    if not pins:
        raise Unreadable(f"{path} has no pins")
    if items["origin"] is None:
        items["origin"] = " ".join(format_length(0, dbu) for _ in range(2))
    return dbu, items, pins, obstructions


def format_length(value, dbu):
    digits = len(str(dbu)) - 1
    return f"{value / dbu:.{digits}f}"


# EXTRACT
# One line an item, sorted, so that two extracts compare line by line. The
# outline's shape is the union of the obstructions over all layers, which is
# how the abstract draws the L.
def extract(path):
    dbu, items, pins, obstructions = read_lef(path)
    lines = []
    region = kdb.Region()
    for rectangles in obstructions.values():
        for rectangle in rectangles:
            region.insert(kdb.Box(*rectangle))
    shapes = []
    for polygon in region.merged().each():
        points = " ".join(f"{format_length(point.x, dbu)} {format_length(point.y, dbu)}" for point in polygon.each_point_hull())
        shapes.append(points)
        for hole in range(polygon.holes()):
            shapes.append("hole " + " ".join(f"{format_length(point.x, dbu)} {format_length(point.y, dbu)}"
                                             for point in polygon.each_point_hole(hole)))
    for name in ("units", "busbitchars", "dividerchar", "macro", "class", "foreign", "origin", "size",
                 "symmetry", "site"):
        lines.append(f"outline {name} {items[name]}")
    for shape in sorted(shapes) or ["none"]:
        lines.append(f"outline shape {shape}")
    if "version" in items:
        lines.append(f"outline version {items['version']}")
    for name in sorted(pins):
        for attribute in sorted(pins[name]["attributes"]):
            lines.append(f"pin {name} {attribute}")
        ports = sorted(sorted(port, key=lambda shape: (shape[0], shape[1:])) for port in pins[name]["ports"])
        for index, port in enumerate(ports, 1):
            if not port:
                lines.append(f"pin {name} port {index} empty")
            for shape in port:
                if shape[0] == "class":
                    lines.append(f"pin {name} port {index} class {shape[1]}")
                else:
                    layer, *rectangle = shape
                    lines.append(f"pin {name} port {index} {layer} {' '.join(format_length(value, dbu) for value in rectangle)}")
    for layer in sorted(obstructions):
        for rectangle in sorted(obstructions[layer]):
            lines.append(f"obs {layer} {' '.join(format_length(value, dbu) for value in rectangle)}")
    return lines


def group(lines, source):
    outline = defaultdict(list)
    pins = defaultdict(list)
    obstructions = defaultdict(list)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "outline" and len(words) >= 3:
            outline[words[1]].append(" ".join(words[2:]))
        elif words[0] == "pin" and len(words) >= 4:
            pins[words[1]].append(" ".join(words[2:]))
        elif words[0] == "obs" and len(words) == 6:
            try:
                obstructions[words[1]].append(tuple(float(value) for value in words[2:]))
            except ValueError:
                raise Unreadable(f"{source} line {number}: '{line}' has a coordinate that is not a number") from None
        else:
            raise Unreadable(f"{source} line {number}: '{line}' is not an extract line")
    for name in ("size", "shape", "units"):
        if name not in outline:
            raise Unreadable(f"{source} has no outline {name}")
    if not pins:
        raise Unreadable(f"{source} has no pins")
    return ({name: sorted(values) for name, values in outline.items()},
            {name: sorted(values) for name, values in pins.items()}, obstructions)


def area(rectangles):
    return sum((right - left) * (top - bottom) for left, bottom, right, top in rectangles)


# COMPARISON
def compare(reference_lines, reference_name, new_lines, new_name):
    old_outline, old_pins, old_obstructions = group(reference_lines, reference_name)
    new_outline, new_pins, new_obstructions = group(new_lines, new_name)
    report = []
    failures = []

    for name in sorted(set(old_outline) | set(new_outline)):
        old, new = old_outline.get(name, ["absent"]), new_outline.get(name, ["absent"])
        if old != new:
            report.append(f"outline {name}: reference {'; '.join(old)}, new {'; '.join(new)}")
            if name not in INFORMATION_ITEMS:
                failures.append(f"outline {name}")
    if not any(line.startswith("outline") for line in report):
        report.append(f"outline: {len(old_outline)} items identical (size {old_outline['size'][0]}, "
                      f"{len(old_outline['shape'])} shape{'s' if len(old_outline['shape']) > 1 else ''})")

    differing = 0
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            report.append(f"pin {name}: missing from the new LEF")
            failures.append(f"pin {name} missing")
        elif name not in old_pins:
            report.append(f"pin {name}: not in the reference")
            failures.append(f"pin {name} added")
        elif old_pins[name] != new_pins[name]:
            removed = sorted((Counter(old_pins[name]) - Counter(new_pins[name])).elements())
            added = sorted((Counter(new_pins[name]) - Counter(old_pins[name])).elements())
            report.append(f"pin {name}: reference {'; '.join(removed)}, new {'; '.join(added)}")
            kinds = sorted({entry.split()[0] if entry.split()[0] != "port" else "rectangles" for entry in removed + added})
            failures.append(f"pin {name} {'/'.join(kinds)}")
        else:
            continue
        differing += 1
    identical = sum(1 for name in old_pins if new_pins.get(name) == old_pins[name])
    report.append(f"pins: {identical} identical, {differing} differing ({len(old_pins)} in the reference, "
                  f"{len(new_pins)} in the new LEF)")

    changed_layers = []
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old = Counter(old_obstructions.get(layer, []))
        new = Counter(new_obstructions.get(layer, []))
        removed = list((old - new).elements())
        added = list((new - old).elements())
        if removed or added:
            changed_layers.append(layer)
            report.append(f"obstructions {layer}: {len(added)} rectangles added ({area(added):.3f} um2), "
                          f"{len(removed)} removed ({area(removed):.3f} um2)")
    layers = len(set(old_obstructions) | set(new_obstructions))
    if changed_layers:
        summary = f"obstructions differ on {len(changed_layers)} of {layers} layers ({' '.join(changed_layers)})"
    else:
        summary = f"obstructions identical on all {layers} layers"
    report.append(summary)

    if failures:
        verdict = "LEF COMPARE FAIL: " + "; ".join(failures)
    else:
        verdict = (f"LEF COMPARE PASS: outline and {len(old_pins)} pins identical to {reference_name}; "
                   f"{summary}")
    return report, verdict, not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("extract", help="write a LEF's reference extract")
    write.add_argument("--lef", required=True)
    write.add_argument("--source", required=True, help="what the LEF is, for the extract's first line")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare a LEF with a reference extract")
    check.add_argument("--lef", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--report")
    args = parser.parse_args()

    if args.command == "extract":
        try:
            lines = extract(args.lef)
        except Unreadable as error:
            sys.exit(f"lef_compare: {error}")
        digest = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()
        header = [f"# Generated by scripts/lef_compare.py from {args.source}",
                  f"# sha256 of that LEF {digest}"]
        Path(args.out).write_text("\n".join(header + lines) + "\n")
        print(f"lef_compare: {len(lines)} lines written to {args.out}")
        return

    lines = [f"reference {args.reference}", f"lef {args.lef}"]
    try:
        if not Path(args.reference).is_file():
            raise Unreadable(f"{args.reference} is missing")
        reference_lines = Path(args.reference).read_text().splitlines()
        lines.append(f"reference source: {reference_lines[0].lstrip('# ') if reference_lines else 'empty file'}")
        report, verdict, passed = compare(reference_lines, Path(args.reference).name, extract(args.lef), args.lef)
        lines += report
    except Unreadable as error:
        verdict, passed = f"LEF COMPARE FAIL: cannot compare: {error}", False
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
