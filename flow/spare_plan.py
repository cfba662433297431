#!/usr/bin/env python3
"""Places the spare-cell groups of cqi_engine on the floorplan's rows.

Generated files: spares.tcl (one line a spare cell, for flow/spares.tcl) and
spares.rpt (groups, places and the reach that the plan gives).
"""

import argparse
import os
import re
import sys

import numpy as np

REACH = 25.0
# A group's cells lie within 2.1 um of its centre and every cell centre within
# 1.45 um of a sample point, so centres that cover the samples at 21.2 um keep
# every cell within the reach.
COVER_RADIUS = 21.2
SAMPLE_PITCH = 1.5
CANDIDATE_PITCH = 2.16
CANDIDATE_ROW_STEP = 2
GROUP_ROWS = 4
GROUP_GAP_SITES = 1
SNAP_UNCROWDED = 4.0
OFFSET_STEPS = 4

# Channels that the routing usage map of release 1.1 shows crowded (x0, y0,
# x1, y1 in um): south of the MI memories, and round the notch's inner corner
# with the QR unit's band beside the notch's west pins.
CROWDED = [
    ("south of the MI memories", (126.0, 42.0, 180.0, 58.0)),
    ("inner corner, west of the notch", (78.0, 96.0, 97.74, 170.0)),
    ("inner corner, south of the notch", (97.74, 70.0, 127.0, 97.74)),
]


def read_group(path):
    kinds = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        kind, master, count = line
        kinds.append((kind, master, int(count)))
    return kinds


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_floorplan(path, sizes):
    rows = []
    fixed = []
    blockages = []
    units = 1000.0
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ROW":
            x, y = int(words[3]) / units, int(words[4]) / units
            count, step = int(words[7]), int(words[11]) / units
            rows.append((y, x, x + count * step, words[5], step))
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "FIXED" in words:
            master = words[2]
            at = words.index("FIXED")
            x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
            orient = words[at + 5]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            fixed.append((x, y, x + width, y + height))
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "PARTIAL" not in words:
            numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
            blockages.append(tuple(numbers[-4:]))
    return rows, fixed, blockages


def arrange(kinds, sizes, site):
    """Splits a group's cells over GROUP_ROWS rows of even width, in sites."""
    cells = []
    for kind, master, count in kinds:
        for index in range(count):
            cells.append((kind, master, index, int(round(sizes[master][0] / site))))
    cells.append(("tie", "TIELOx1_ASAP7_75t_L", None, int(round(sizes["TIELOx1_ASAP7_75t_L"][0] / site))))
    lines = [[] for _ in range(GROUP_ROWS)]
    widths = [0] * GROUP_ROWS
    for cell in sorted(cells, key=lambda cell: -cell[3]):
        row = widths.index(min(widths))
        lines[row].append(cell)
        widths[row] += cell[3] + GROUP_GAP_SITES
    return lines, max(widths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="floorplan", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = read_group(args.group)
    sizes = read_sizes(args.lef)
    rows, fixed, blockages = read_floorplan(args.floorplan, sizes)
    if not rows:
        sys.exit("spare plan: no rows in " + args.floorplan)
    site = rows[0][4]
    row_height = sizes[kinds[0][1]][1]
    lines, width_sites = arrange(kinds, sizes, site)
    width = width_sites * site
    obstacles = fixed + blockages

    # ROW SEGMENTS BY HEIGHT
    by_y = {}
    for y, x0, x1, orient, _ in rows:
        by_y.setdefault(round(y, 3), []).append((x0, x1, orient))
    levels = sorted(by_y)

    def free(x0, y, x1):
        for segment in by_y.get(round(y, 3), []):
            if segment[0] <= x0 + 1e-6 and x1 <= segment[1] + 1e-6:
                break
        else:
            return False
        for ox0, oy0, ox1, oy1 in obstacles:
            if ox0 < x1 - 1e-6 and x0 < ox1 - 1e-6 and oy0 < y + row_height - 1e-6 and y < oy1 - 1e-6:
                return False
        return True

    # CANDIDATES
    candidates = []
    for index in range(0, len(levels) - GROUP_ROWS + 1, CANDIDATE_ROW_STEP):
        span = levels[index:index + GROUP_ROWS]
        if abs(span[-1] - span[0] - (GROUP_ROWS - 1) * row_height) > 1e-3:
            continue
        x_low = min(segment[0] for segment in by_y[span[0]])
        x_high = max(segment[1] for segment in by_y[span[0]])
        x = x_low
        while x + width <= x_high:
            snapped = x_low + round((x - x_low) / site) * site
            if all(free(snapped, y, snapped + width) for y in span):
                candidates.append((snapped, span[0]))
            x += CANDIDATE_PITCH
    if not candidates:
        sys.exit("spare plan: no room for a group")
    places = np.array(candidates)
    centres = places + np.array([width / 2, GROUP_ROWS * row_height / 2])

    # POINTS TO COVER
    points = []
    for y in levels[::max(1, int(SAMPLE_PITCH / row_height))]:
        for x0, x1, _ in by_y[y]:
            points.extend((x, y + row_height / 2) for x in np.arange(x0 + site, x1, SAMPLE_PITCH))
    points = np.array(points)

    def crowded(centre):
        for name, (x0, y0, x1, y1) in CROWDED:
            if x0 - width / 2 <= centre[0] <= x1 + width / 2 and y0 - 1.0 <= centre[1] <= y1 + 1.0:
                return name
        return None

    labels = [crowded(centre) for centre in centres]
    covers = np.zeros((len(points), len(centres)), dtype=bool)
    for start in range(0, len(points), 1000):
        chunk = points[start:start + 1000]
        covers[start:start + 1000] = (np.abs(chunk[:, None, 0] - centres[None, :, 0])
                                      + np.abs(chunk[:, None, 1] - centres[None, :, 1])) <= COVER_RADIUS

    # LATTICE
    # Centres on a diagonal lattice of pitch COVER_RADIUS reach every point of
    # the plane; each lattice point takes the nearest legal place, an
    # uncrowded one if it lies within SNAP_UNCROWDED, and the points that the
    # snapping leaves out get groups of their own. The lattice offset that
    # needs the fewest groups is kept.
    calm = np.array([label is None for label in labels])
    low = points.min(axis=0) - COVER_RADIUS
    high = points.max(axis=0) + COVER_RADIUS

    def cover_from(offset):
        chosen = []
        for i in range(int((high[0] - low[0]) / COVER_RADIUS) + 2):
            for j in range(int((high[1] - low[1]) / COVER_RADIUS) + 2):
                if (i + j) % 2:
                    continue
                spot = low + offset + np.array([i, j]) * COVER_RADIUS
                if not (np.abs(points - spot).sum(axis=1) <= COVER_RADIUS).any():
                    continue
                away = np.abs(centres - spot).sum(axis=1)
                nearest = int(np.argmin(away))
                quiet = int(np.argmin(np.where(calm, away, np.inf)))
                chosen.append(quiet if away[quiet] <= away[nearest] + SNAP_UNCROWDED else nearest)
        uncovered = ~covers[:, chosen].any(axis=1)
        for allowed in (calm, np.ones(len(calm), dtype=bool)):
            while uncovered.any():
                gain = (covers[uncovered] & allowed[None, :]).sum(axis=0)
                best = int(np.argmax(gain))
                if gain[best] == 0:
                    break
                chosen.append(best)
                uncovered &= ~covers[:, best]
        if uncovered.any():
            return None
        chosen = list(dict.fromkeys(chosen))
        changed = True
        while changed:
            changed = False
            for item in sorted(chosen, key=lambda item: covers[:, item].sum()):
                others = [other for other in chosen if other != item]
                if covers[:, others].any(axis=1).all():
                    chosen = others
                    changed = True
                    break
        return chosen

    best = None
    for fx in range(OFFSET_STEPS):
        for fy in range(OFFSET_STEPS):
            offset = np.array([fx, fy]) * 2 * COVER_RADIUS / OFFSET_STEPS
            chosen = cover_from(offset)
            if chosen is not None and (best is None or len(chosen) < len(best)):
                best = chosen
    if best is None:
        sys.exit("spare plan: sample points out of reach of any place")
    chosen = best

    # NUMBERING AND CELLS
    chosen.sort(key=lambda item: (round(centres[item][1] / 10), centres[item][0]))
    os.makedirs(args.out, exist_ok=True)
    orient_at = {y: segments[0][2] for y, segments in by_y.items()}
    total = 0
    with open(os.path.join(args.out, "spares.tcl"), "w") as tcl, \
            open(os.path.join(args.out, "spares.rpt"), "w") as report:
        tcl.write("# Generated by flow/spare_plan.py from the floorplan; do not edit.\n")
        tcl.write("# group name master x_um y_um orient\n")
        tcl.write("set spare_cells {\n")
        report.write("group  x_um     y_um     crowded channel\n")
        for number, item in enumerate(chosen):
            group = "g%02d" % number
            x0, y0 = places[item]
            for line, cells in enumerate(lines):
                y = levels[levels.index(round(y0, 3)) + line]
                x = x0
                for kind, master, index, sites in cells:
                    name = "spare_%s_tie" % group if index is None else "spare_%s_%s_%d" % (group, kind, index)
                    tcl.write("  {%s %s %s %.3f %.3f %s}\n" % (group, name, master, x, y, orient_at[round(y, 3)]))
                    x += (sites + GROUP_GAP_SITES) * site
                    total += 1
            report.write("%-5s  %7.2f  %7.2f  %s\n" % (group, centres[item][0], centres[item][1], labels[item] or "-"))
        tcl.write("}\n")
        picked = centres[chosen]
        worst = (np.abs(points[:, None, 0] - picked[None, :, 0])
                 + np.abs(points[:, None, 1] - picked[None, :, 1])).min(axis=1).max()
        report.write("\n%d groups, %d cells a group, %d spare cells, group %.2f x %.2f um\n"
                     % (len(chosen), total // len(chosen), total, width, GROUP_ROWS * row_height))
        report.write("farthest sample point from a group centre: %.2f um (cover radius %.1f, reach %.1f)\n"
                     % (worst, COVER_RADIUS, REACH))
    print("spare plan: %d groups of %d cells, %d spare cells; farthest sample %.2f um from a group centre"
          % (len(chosen), total // len(chosen), total, worst))


if __name__ == "__main__":
    main()
