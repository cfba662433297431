#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

SIDE_UM = 216.0
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M9"


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


# FINAL DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    points = [kdb.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    outline = kdb.Polygon(kdb.Box(points[0], points[1])) if len(points) == 2 else kdb.Polygon(points)
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise ValueError(f"pin {name} has orientation {orientation}, which is not read")
        if "POLYGON" in entry or "VIA" in entry:
            raise ValueError(f"pin {name} has a polygon or via shape, which is not read")
        shapes = []
        for layer, left, bottom, right, top in re.findall(
                r"\+ LAYER (\S+)(?: \S+ \d+)* \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, kdb.Box(int(left) + x, int(bottom) + y, int(right) + x, int(top) + y)))
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes, key=str)}
    return dbu, outline, pins


# ABSTRACT
def read_lef(path, dbu):
    text = open(path).read()
    units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", text, re.M)
    if not (units and size):
        raise ValueError("no UNITS or SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError("the origin is not at 0 0")
    if re.search(r"^\s*POLYGON ", text, re.M):
        raise ValueError("polygon shapes are not read")

    def box(values):
        left, bottom, right, top = (round(float(value) * dbu) for value in values)
        return kdb.Box(left, bottom, right, top)

    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, box(words[1:5])))
        use = re.search(r"^\s*USE (\S+) ;", body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes, key=str)}
    obstructions = {}
    block = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").split("\n"):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, kdb.Region())
        elif words[:1] == ["RECT"]:
            obstructions[layer].insert(box(words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        dbu, outline, def_pins = read_def(args.def_file)
        size, lef_pins, obstructions = read_lef(args.lef, dbu)
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))

    results = []

    def check(name, passed, figure):
        results.append((name, passed, figure))

    # SIZE
    bounds = outline.bbox()
    die = (bounds.width() / dbu, bounds.height() / dbu)
    check("size", size == (SIDE_UM, SIDE_UM) and die == size and bounds.left == 0 and bounds.bottom == 0,
          f"LEF {size[0]:g} x {size[1]:g} um, die {die[0]:g} x {die[1]:g} um from ({bounds.left}, {bounds.bottom})")

    # PINS
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check("pin names", not missing and not extra,
          f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
          + (f", missing {' '.join(missing[:5])}" if missing else "") + (f", extra {' '.join(extra[:5])}" if extra else ""))
    moved = [name for name in sorted(set(def_pins) & set(lef_pins)) if def_pins[name]["shapes"] != lef_pins[name]["shapes"]]
    check("pin layers and positions", not moved,
          f"{len(def_pins) - len(moved)} of {len(def_pins)} pins have the DEF's shapes"
          + (f", differ: {' '.join(moved[:5])}" if moved else ""))

    # NOTCH
    region = kdb.Region(outline)
    notch = kdb.Region(bounds) - region
    if notch.is_empty():
        check("notch free", False, "the die has no notch")
    else:
        notch_box = notch.bbox()
        corner = (notch_box.left, notch_box.bottom)
        inside = [layer for layer, shapes in sorted(obstructions.items()) if not (shapes & notch).is_empty()]
        check("notch free", notch.count() == 1 and notch_box.top == bounds.top and notch_box.right == bounds.right
              and notch_box.width() == notch_box.height() and not inside,
              f"notch {notch_box.width() / dbu:g} x {notch_box.height() / dbu:g} um from inner corner "
              f"({corner[0] / dbu:g}, {corner[1] / dbu:g}), obstructions in it on {', '.join(inside) or 'no layer'}")

    # OBSTRUCTIONS
    uncovered = [layer for layer in SIGNAL_LAYERS
                 if layer not in obstructions or not (region - obstructions[layer]).is_empty()]
    check("obstruction over the L", not uncovered,
          f"{len(SIGNAL_LAYERS) - len(uncovered)} of {len(SIGNAL_LAYERS)} layers M1 to M7 cover the outline"
          + (f", not {' '.join(uncovered)}" if uncovered else ""))

    # SUPPLIES
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items()
             if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"])]
    uses = sorted(pin["use"] for pin in supplies.values())
    check("supply pins", uses == ["GROUND", "POWER"] and not wrong,
          f"{' '.join(sorted(supplies))} with {sum(len(pin['shapes']) for pin in supplies.values())} shapes, "
          f"{'all on ' + SUPPLY_LAYER if not wrong else 'off ' + SUPPLY_LAYER + ': ' + ' '.join(wrong)}")

    for name, passed, figure in results:
        print(f"{name:<26} {'pass' if passed else 'FAIL'}  {figure}")
    failures = [name for name, passed, _ in results if not passed]
    if failures:
        fail(f"{len(failures)} of {len(results)} checks: {', '.join(failures)}")
    print(f"LEF PASS: {len(results)} checks on {args.lef}")


if __name__ == "__main__":
    main()
