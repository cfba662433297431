import argparse
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract written by write_abstract_lef -bloat_occupied_layers")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the outline")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# OUTLINE
with open(args.def_file) as handle:
    header = handle.read(200000)
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M).group(1))
die = re.search(r"^DIEAREA (.*?) ;", header, re.M).group(1)
points = [kdb.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
if len(points) == 2:
    outline = kdb.Region(kdb.Box(points[0], points[1]))
else:
    outline = kdb.Region(kdb.Polygon(points))
rectangles = sorted((box.left, box.bottom, box.right, box.top)
                    for box in (polygon.bbox() for polygon in outline.decompose_trapezoids_to_region().each()))
if abs(sum((r - l) * (t - b) for l, b, r, t in rectangles) - outline.area()) > 0:
    raise SystemExit("abstract: the outline does not split into rectangles")

# OBSTRUCTIONS
# The router blocks each used layer over the bounding box, notch included;
# here each layer is blocked over the outline alone, so the notch stays free
# for the wires of the block that fills it.
text = open(args.lef).read()
start = text.index("\n  OBS\n")
stop = text.index("\n  END\n", start)
layers = re.findall(r"^\s*LAYER (\S+) ;", text[start:stop], re.M)
lines = ["", "  OBS"]
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    for left, bottom, right, top in rectangles:
        lines.append(f"      RECT {left / dbu:.3f} {bottom / dbu:.3f} {right / dbu:.3f} {top / dbu:.3f} ;")
body = text[:start] + "\n".join(lines) + text[stop:]
body = "\n".join(line for line in body.split("\n") if not line.startswith("# generated-by"))

with open(args.out, "w") as handle:
    handle.write(body)
print(f"abstract: {len(layers)} layers blocked over {len(rectangles)} rectangles of the outline")
