"""Runs the kit's DRC deck on a clip of the final GDS round the inner corner
and lists the markers that touch the notch's two inner edges."""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--corner", type=float, default=97.74)
parser.add_argument("--reach", type=float, default=27.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)

# CLIP
layout = db.Layout()
layout.read(args.gds)
low = args.corner - 3.0
high = args.corner + args.reach
box = db.DBox(low, low, high, high).to_itype(layout.dbu)
clip = layout.clip(layout.top_cell().cell_index(), box)
layout.cell(clip).name = "notch_clip"
options = db.SaveLayoutOptions()
options.add_cell(clip)
clip_gds = os.path.join(args.out, "notch_clip.gds")
layout.write(clip_gds, options)

# DECK
report = os.path.join(args.out, "notch_clip.lyrdb")
subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clip_gds}", "-rd", f"report_file={report}",
                "-rd", "topcell=notch_clip", "-rd", "thr=4"], check=True, stdout=subprocess.DEVNULL)

# MARKERS AT THE NOTCH
# A marker counts when its box reaches within 0.1 um of either inner edge,
# beside the notch rather than beneath it.
database = rdb.ReportDatabase("notch")
database.load(report)
total = 0
at_notch = []
for item in database.each_item():
    total += 1
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        shape = value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else \
            value.edge_pair().bbox() if value.is_edge_pair() else value.edge().bbox() if value.is_edge() else None
        if shape is None:
            continue
        beside_west = abs(shape.right - args.corner) < 0.1 and shape.bottom > args.corner - 0.1
        beside_south = abs(shape.top - args.corner) < 0.1 and shape.left > args.corner - 0.1
        # Metal cut by the clip's own border breaks width rules there.
        on_border = min(abs(shape.left - low), abs(shape.right - high), abs(shape.bottom - low),
                        abs(shape.top - high)) < 0.01
        if (beside_west or beside_south) and not on_border:
            at_notch.append(f"{rule} {shape}")
        break
print(f"notch drc: {total} markers in the clip, {len(at_notch)} at the notch's inner edges")
for line in at_notch:
    print(f"  {line}")
sys.exit(1 if at_notch else 0)
