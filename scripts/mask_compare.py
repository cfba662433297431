#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

KIT_LYP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"

# LAYER CLASSES
# A metal-only ECO may change the interconnect stack from M1 up, that is the
# map entries named M1..M9 and V1..V9 in any datatype (drawing, pin, label,
# net, blockage). Every other entry of the map counts as below M1: the ones it
# lists ahead of M1 (well, fin, Gate, Dummy, GCut, Active, the selects, LIG,
# LISD, V0) and the device and marker layers it lists after V9 (SDT, the SLVT,
# LVT and SRAMVT implants, P_SUB, SRAMDRC, BOUNDARY, TEXT, the die area).
METAL = re.compile(r"^[MV][1-9]$")


class Stop(Exception):
    pass


def read_map(path):
    if not Path(path).is_file():
        raise Stop(f"layer map {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Stop(f"layer map {path} is unreadable: {error}") from None
    layers = {}
    for entry in root.iter():
        source = entry.find("source")
        if source is None or not source.text:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source.text)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        text = (entry.findtext("name") or "").strip()
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", text).strip() or "(no name)"
        if key not in layers:
            layers[key] = (name, "metal" if METAL.match(name.split()[0]) else "below M1")
    if not layers:
        raise Stop(f"layer map {path} names no layers")
    return layers


def read_gds(path):
    if not Path(path).is_file():
        raise Stop(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Stop(f"{path} is unreadable: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Stop(f"{path} has {len(tops)} top cells, one expected")
    return layout


def occurrences(layout):
    top = layout.top_cell()
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def shape_counts(layout):
    counts = occurrences(layout)
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())
        if total:
            result[(info.layer, info.datatype)] = total
    return result


# HIERARCHICAL DIFF
# LayoutDiff lists what differs cell by cell (names matched, properties such
# as net and instance names left out). Differences in the top cell give
# windows per layer, and outside those windows both layouts hold the same
# shapes, so the XOR inside them is the whole XOR. A difference inside any
# other cell sends its layers, or all layers for an instance, to a full XOR.
def difference_windows(base, new):
    top_name = base.top_cell().name
    windows = defaultdict(list)
    full = set()
    state = {"cell": None, "layer": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(item, prop_id=0):
        if state["cell"] != top_name:
            full.add(state["layer"])
        else:
            windows[state["layer"]].append(item.bbox())

    def instance(layout):
        def note(array, prop_id=0):
            if state["cell"] != top_name:
                full.add("all")
                return
            for index in layout.layer_indexes():
                box = array.bbox_per_layer(layout, index)
                if not box.empty():
                    info = layout.get_info(index)
                    windows[(info.layer, info.datatype)].append(box)
        return note

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape)
        getattr(diff, f"on_{kind}_in_b_only")(shape)
    diff.on_instance_in_a_only(instance(base))
    diff.on_instance_in_b_only(instance(new))
    diff.compare(base, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts)
    return windows, full


# XOR
def texts_of(layout, index, region=None):
    top = layout.top_cell()
    if region is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, region, False)
    iterator.shape_flags = db.Shapes.STexts
    found = Counter()
    for item in iterator.each():
        found[str(item.shape().text.transformed(item.trans()))] += 1
    return found


def layer_xor(base, new, key, boxes, store):
    """XOR area (um^2), XOR polygons and differing texts of one layer, whole or inside boxes."""
    base_index = base.find_layer(*key)
    new_index = new.find_layer(*key)
    window = None
    if boxes is not None:
        window = db.Region()
        for box in boxes:
            window.insert(box.enlarged(1, 1))
        window.merge()
    regions = []
    texts = []
    for layout, index in ((base, base_index), (new, new_index)):
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
        elif window is None:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            texts.append(texts_of(layout, index))
        else:
            iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
            regions.append(db.Region(iterator) & window)
            texts.append(texts_of(layout, index, window))
    xor = regions[0] ^ regions[1]
    if window is None:
        # deep results come in pieces per cell, so merge them flat to count like the windows do
        xor.flatten()
        xor.merge()
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return xor.area() * base.dbu * base.dbu, xor.count(), text_changes


def label(key, layers):
    name = layers[key][0] if key in layers else "unknown"
    return f"{name} ({key[0]}/{key[1]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-name", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lyp", default=str(KIT_LYP))
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        layers = read_map(args.lyp)
        base = read_gds(args.base)
        new = read_gds(args.new)
        if base.top_cell().name != new.top_cell().name:
            raise Stop(f"top cells differ: {base.top_cell().name} in the base, {new.top_cell().name} in the new file")
        if abs(base.dbu - new.dbu) > 1e-12:
            raise Stop(f"database units differ: {base.dbu} in the base, {new.dbu} in the new file")
        read_time = time.time() - start

        base_counts = shape_counts(base)
        new_counts = shape_counts(new)
        windows, full = difference_windows(base, new)
        diff_time = time.time() - start - read_time

        store = db.DeepShapeStore()
        store.threads = args.threads
        rows = []
        for key in sorted(set(base_counts) | set(new_counts)):
            whole = "all" in full or key in full or key not in base_counts or key not in new_counts
            if whole:
                area, polygons, texts = layer_xor(base, new, key, None, store)
            elif windows.get(key):
                area, polygons, texts = layer_xor(base, new, key, windows[key], store)
            else:
                area, polygons, texts = 0.0, 0, 0
            name, kind = layers.get(key, ("unknown", "unknown"))
            differs = polygons > 0 or texts > 0
            rows.append((key, name, kind, base_counts.get(key, 0), new_counts.get(key, 0), polygons, area, texts,
                         differs, whole))
    except Stop as error:
        print(f"masks: FAIL, {error}")
        return 1
    total_time = time.time() - start

    # VERDICT
    # An unmapped layer fails only where it differs: the flow's GDS carries
    # the DEF reader's placement blockage and region layers on numbers that
    # the map does not hold, the same in both files.
    differing = [row for row in rows if row[8]]
    below = [row for row in differing if row[2] == "below M1"]
    unknown = [row for row in differing if row[2] == "unknown"]
    unknown_same = [row for row in rows if row[2] == "unknown" and not row[8]]
    names = ", ".join(label(row[0], layers) for row in differing) or "none"
    counted = f"{len(differing)} {'layer differs' if len(differing) == 1 else 'layers differ'}"
    if below or unknown:
        verdict = (f"masks: FAIL, {counted}: {names}; "
                   f"below M1: {', '.join(label(row[0], layers) for row in below) or 'none'}; "
                   f"not in the map: {', '.join(label(row[0], layers) for row in unknown) or 'none'}")
    else:
        verdict = f"masks: {counted}: {names}; none below M1"

    # REPORT
    lines = [
        f"Mask comparison of {base.top_cell().name}",
        "",
        f"Base: {args.base_name}, {args.base}",
        f"New: {args.new}",
        f"Layer map: {args.lyp}",
        f"Database unit: {base.dbu:g} um",
        f"Run time: {total_time:.1f} s (reading {read_time:.1f} s, hierarchical diff {diff_time:.1f} s, "
        f"XOR {total_time - read_time - diff_time:.1f} s)",
        "",
        "Layers below M1 are every map entry outside the stack M1..M9 and V1..V9. Shapes are flattened counts.",
        "A layer differs where the XOR of its merged flattened shapes is not empty or its texts differ.",
        "Compared: windows around the hierarchical differences, the whole layer, or nothing where none differ.",
        "",
        f"{'layer':<8} {'name':<16} {'class':<9} {'shapes base':>12} {'shapes new':>12} {'xor polygons':>13} "
        f"{'xor um2':>11} {'texts':>6} {'compared':<8} result",
    ]
    for key, name, kind, before, after, polygons, area, texts, differs, whole in rows:
        compared = "whole" if whole else "windows" if windows.get(key) else "-"
        lines.append(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {name:<16} {kind:<9} {before:>12} {after:>12} "
                     f"{polygons:>13} {area:>11.4f} {texts:>6} {compared:<8} {'differs' if differs else 'same'}")
    lines += ["", f"Layers that differ: {names}"]
    if unknown_same:
        lines.append("Layers not in the map, the same in both files: "
                     + ", ".join(f"{row[0][0]}/{row[0][1]}" for row in unknown_same))
    lines += ["", verdict]
    try:
        Path(args.report).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"masks: FAIL, report {args.report} not written: {error}")
        return 1
    print(verdict)
    return 1 if below or unknown else 0


if __name__ == "__main__":
    sys.exit(main())
