#!/usr/bin/env python3

import argparse
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

from mask_compare import KIT_LYP, Stop, occurrences, read_gds, read_map

COMPARE = Path(__file__).resolve().parent / "mask_compare.py"
SIDE = 0.2
UNMAPPED = (240, 0)


def free_box(layout, key, side):
    """A square on the layer, inside the top cell's box, that touches no shape of that layer."""
    top = layout.top_cell()
    index = layout.find_layer(*key)
    if index is None:
        index = layout.layer(*key)
    size = int(round(side / layout.dbu))
    outline = top.bbox()
    steps = 40
    for row in range(1, steps):
        for column in range(1, steps):
            x = outline.left + (outline.width() - size) * column // steps
            y = outline.bottom + (outline.height() - size) * row // steps
            box = db.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(index, box.enlarged(size, size)).at_end():
                return index, box
    raise Stop(f"no free place on {key[0]}/{key[1]} for a {side} um square")


def quiet_cell(layout, key):
    """The leaf cell with the fewest placements above one and no shapes of its own on the layer."""
    index = layout.find_layer(*key)
    top = layout.top_cell().cell_index()
    counts = occurrences(layout)
    choices = []
    for cell_index, count in counts.items():
        cell = layout.cell(cell_index)
        if cell_index == top or cell.child_cells() or cell.bbox().empty():
            continue
        if count > 1 and (index is None or cell.shapes(index).is_empty()):
            choices.append((count, cell.name, cell_index))
    if not choices:
        raise Stop(f"every leaf cell has shapes on {key[0]}/{key[1]}")
    count, _, cell_index = min(choices)
    return layout.cell(cell_index), count


def run_compare(args, new, report):
    command = [sys.executable, str(COMPARE), "--base", args.base, "--base-name", "selftest base", "--new", str(new),
               "--lyp", args.lyp, "--report", str(report)]
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "no output", time.time() - started


def xor_area(report, key):
    prefix = f"{key[0]}/{key[1]} "
    for line in Path(report).read_text().splitlines():
        if line.startswith(prefix):
            return float(line.split()[-4])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyp", default=str(KIT_LYP))
    parser.add_argument("--front-layer", default="7/0", help="front-end layer of the first copy (Gate)")
    parser.add_argument("--cell-layer", default="97/0", help="layer added inside a leaf cell (SLVT implant)")
    parser.add_argument("--keep", action="store_true", help="keep the GDS copies")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []
    started = time.time()

    def report(name, passed, text):
        print(f"{name}: {'as expected' if passed else 'FAIL'}, {text}")
        results.append(passed)

    try:
        layers = read_map(args.lyp)
        front = tuple(int(part) for part in args.front_layer.split("/"))
        implant = tuple(int(part) for part in args.cell_layer.split("/"))
        metal = next((key for key, (name, _) in layers.items() if name == "M3 drawing"), None)
        for key in (front, implant):
            if key not in layers or layers[key][1] != "below M1":
                raise Stop(f"{key[0]}/{key[1]} is not a layer below M1 in {args.lyp}")
        if metal is None:
            raise Stop(f"{args.lyp} has no M3 drawing layer")
        if UNMAPPED in layers:
            raise Stop(f"{UNMAPPED[0]}/{UNMAPPED[1]} is in {args.lyp}, so it cannot stand for an unmapped layer")
        layout = read_gds(args.base)

        # ONE COPY PER PLANTED SHAPE
        # Each square lies clear of its layer's shapes, so the XOR must be
        # exactly its area.
        copies = []
        for label, key in (("front_end", front), ("metal", metal), ("unmapped", UNMAPPED)):
            index, box = free_box(layout, key, SIDE)
            shape = layout.top_cell().shapes(index).insert(box)
            path = out / f"{label}.gds"
            layout.write(str(path))
            layout.top_cell().shapes(index).erase(shape)
            copies.append((label, key, path, box.area() * layout.dbu * layout.dbu,
                           f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"))

        # SHAPE INSIDE A LEAF CELL
        # It repeats at every placement of the cell and is found by the full
        # comparison of that layer, not by the windows.
        cell, count = quiet_cell(layout, implant)
        index = layout.find_layer(*implant)
        if index is None:
            index = layout.layer(*implant)
        size = int(round(0.02 / layout.dbu))
        centre = cell.bbox().center()
        box = db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)
        shape = cell.shapes(index).insert(box)
        path = out / "in_cell.gds"
        layout.write(str(path))
        cell.shapes(index).erase(shape)
        copies.append(("in_cell", implant, path, count * box.area() * layout.dbu * layout.dbu,
                       f"the centre of {cell.name}, placed {count} times"))
        prepare_time = time.time() - started

        for label, key, path, area, place in copies:
            report_path = out / f"{label}.txt"
            status, last, seconds = run_compare(args, path, report_path)
            found = xor_area(report_path, key) if report_path.is_file() else None
            exact = found is not None and abs(found - area) < 1e-4
            named = f"{layers.get(key, ('unknown',))[0]} ({key[0]}/{key[1]})"
            alone = f"1 layer differs: {named};" in last and exact
            if label in ("front_end", "in_cell"):
                passed = status == 1 and alone and f"below M1: {named};" in last
            elif label == "metal":
                passed = status == 0 and alone and last.endswith("; none below M1")
            else:
                passed = status == 1 and alone and f"not in the map: {named}" in last
            if not args.keep:
                path.unlink()
            side = 0.02 if label == "in_cell" else SIDE
            report(label.replace("_", " "), passed,
                   f"{side} um square on {key[0]}/{key[1]} at {place}, XOR {found} um2 (planted {area:.4f}), "
                   f"exit {status} in {seconds:.1f} s, {last}")

        # MISSING FILE
        status, last, seconds = run_compare(args, out / "missing.gds", out / "missing.txt")
        report("missing file", status == 1 and "is missing" in last, f"exit {status}, {last}")
    except (Stop, OSError, subprocess.TimeoutExpired) as error:
        print(f"MASK COMPARE SELFTEST FAIL: {error}")
        return 1

    failed = results.count(False)
    print(f"run time {time.time() - started:.0f} s, {prepare_time:.0f} s of it to read the base and write the copies")
    if failed:
        print(f"MASK COMPARE SELFTEST FAIL: {results.count(True)} passed, {failed} failed")
        return 1
    print(f"MASK COMPARE SELFTEST PASS: the front-end, in-cell and unmapped shapes fail, the M3 shape passes "
          f"({len(results)} passed, 0 failed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
