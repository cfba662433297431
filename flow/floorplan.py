#!/usr/bin/env python3
"""Writes the L-shaped floorplan of cqi_engine in its fixed outline.

Generated files: floorplan.mk (die and core polygons for the flow),
floorplan.tcl (rows, keep-outs, macros and pins) and
floorplan.rpt (sizes, cells per unit and region densities).
"""

import argparse
import math
import os
import random
import re
import sys
from collections import defaultdict

# Outline fixed at RTL freeze (63% starting utilization over the L)
SIDE = 216.0
NOTCH = 118.26
CORE_MARGIN = 1.08
GRID = 0.54
MACRO_HALO = 2.0
MACRO_CHANNEL = 14.0
CHANNEL_PIN_REACH = 30.0
DENSITY_SPREAD = 0.05

ROW_HEIGHT = 0.27
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
MACRO_GRID_Y = 2.16
ANCHOR_DENSITY = 0.6
NOTCH_CLEARANCE = 0.2
PIN_SIZE = 0.024
SITE_WIDTH = 0.054

# Instance prefixes of the flat netlist, by unit
UNIT_PATTERNS = [
    ("lane", re.compile(r"^(g_lane|u_lane|lane)[^.]*\[(\d+)\]|^u_lane_?(\d+)")),
    ("qr", re.compile(r"^u_qr\b")),
    ("rbuf", re.compile(r"^u_rbuf\b|^g_rbuf")),
    ("draw", re.compile(r"^u_draw\b")),
    ("mi", re.compile(r"^u_mi\b|^g_mi")),
    ("apb", re.compile(r"^u_apb\b")),
    ("ctrl", re.compile(r"^u_ctrl\b")),
]

# Which region holds each fixed unit; lanes are shared out below
UNIT_REGION = {
    "ctrl": "corner",
    "mi": "south",
    "apb": "corner",
}

SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFHQx4": "SDFHx4",
}


def snap(value, grid=GRID):
    return round(value / grid) * grid


def grid_floor(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def grid_ceil(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_netlist(path):
    """Instances of the top module as (master, name)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        match = pattern.search(name)
        if match:
            if unit == "lane":
                index = next(group for group in match.groups()[1:] if group is not None)
                return f"lane{int(index)}"
            return unit
    return "top"


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_[LRS]L?$", "", master)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @property
    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0),
                   min(self.x1, other.x1), min(self.y1, other.y1)).area

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def tcl(self):
        return f"{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}"


def place_macros(side, notch, sizes, macros):
    """Macro origins, orientations and sizes, from the data flow."""
    corner = side - notch
    core_low = CORE_MARGIN
    core_top = side - CORE_MARGIN
    placed = []

    # R buffer: two banks along the west edge, each a facing pair across a channel
    rbuf = sorted(name for master, name in macros if master == "fakeram_256x128")
    width, height = sizes["fakeram_256x128"]
    east_column = core_low + width + MACRO_CHANNEL
    upper = grid_floor(core_top - height, MACRO_GRID_Y)
    rows = [grid_floor(upper - height, MACRO_GRID_Y), upper]
    for index, name in enumerate(rbuf):
        bank, ordering = divmod(index, 2)
        y = rows[bank]
        if ordering == 0:
            placed.append((name, "fakeram_256x128", core_low, y, "MY"))
        else:
            placed.append((name, "fakeram_256x128", east_column, y, "R0"))
    rbuf_east = east_column + width

    # Noise table at the foot of the corner square, in the draw generator and
    # below the QR unit, which stands across the inner corner's row
    width, height = sizes["fakeram_256x64"]
    for master, name in macros:
        if master == "fakeram_256x64":
            x = rbuf_east + MACRO_CHANNEL
            y = grid_ceil(core_low, MACRO_GRID_Y)
            placed.append((name, master, x, y, "R0"))

    # MI tables: two back-to-back pairs against the notch, past the channel pins
    tables = sorted(name for master, name in macros if master == "fakeram7_256x32")
    width, height = sizes["fakeram7_256x32"]
    x = corner + CHANNEL_PIN_REACH
    y = corner - CORE_MARGIN - height
    for index, name in enumerate(tables):
        pair, side_of_pair = divmod(index, 2)
        if index and side_of_pair == 0:
            x += MACRO_CHANNEL
        placed.append((name, "fakeram7_256x32", x, y, "R0" if side_of_pair == 0 else "MY"))
        x = grid_ceil(x + width, SITE_WIDTH * 2)

    # Origins go down onto the site grid, and in y onto the common multiple of
    # the rows and the M4 tracks, so the memories' M4 pins sit on tracks.
    return [(name, master, grid_floor(x, SITE_WIDTH * 2), grid_floor(y, MACRO_GRID_Y), orient,
             sizes[master]) for name, master, x, y, orient in placed]


def region_boxes(side, notch):
    corner = side - notch
    low, high = CORE_MARGIN, side - CORE_MARGIN
    inner = corner - CORE_MARGIN
    return {
        "corner": Box(low, low, inner, inner),
        "west": Box(low, inner, inner, high),
        "south": Box(inner, low, high, inner),
    }


def free_area(box, macro_boxes):
    return box.area - sum(box.overlap(macro.grown(MACRO_HALO)) for macro in macro_boxes)


def share_lanes(lanes, unit_area, regions, macro_boxes, splits):
    """Puts each lane on the leg whose draw bus it taps, as the top's stage tables do."""
    free = {name: free_area(box, macro_boxes) for name, box in regions.items()}
    load = defaultdict(float)
    for unit, area in unit_area.items():
        if unit in UNIT_REGION:
            load[UNIT_REGION[unit]] += area
    for unit, split in splits.items():
        for region, share in split.items():
            load[region] += unit_area.get(unit, 0.0) * share

    # Lane 0 and the next (L - 1) / 3 take the west bus, the rest the south bus.
    west_lanes = (len(lanes) - 1) // 3
    assignment = {}
    for lane in lanes:
        index = int(lane[4:])
        assignment[lane] = "west" if index <= west_lanes else "south"
        load[assignment[lane]] += unit_area[lane]
    average = sum(load.values()) / sum(free.values())
    density = {region: load[region] / free[region] for region in regions}
    return assignment, density, average, free


def qr_boxes(side, notch, unit_area, macro_boxes, rbuf_east):
    """The QR unit's box: east of the R buffer that it writes, beside the
    notch's west pins, grown up and down from the inner corner's row."""
    corner = side - notch
    inner = corner - CORE_MARGIN
    low, high = CORE_MARGIN, side - CORE_MARGIN
    west_edge = rbuf_east + MACRO_HALO

    def free(box):
        return box.area - sum(box.overlap(macro.grown(MACRO_HALO)) for macro in macro_boxes)

    bottom = top = corner
    while free(Box(west_edge, bottom, inner, top)) * ANCHOR_DENSITY < unit_area["qr"]:
        bottom = max(low, bottom - ROW_HEIGHT)
        top = min(high, top + ROW_HEIGHT)
    return [Box(west_edge, bottom, inner, top)]


def lane_boxes(side, notch, assignment, unit_area, macro_boxes, rbuf_east):
    """Planned boxes of the QR unit and of each lane.

    The QR unit stands across the inner corner's row, beside the notch's west
    pins and east of the R buffer that it writes. West lanes run down from the
    west leg's far end towards it, and south lanes west from the south leg's
    far end. Each box is sized for ANCHOR_DENSITY of its free area."""
    corner = side - notch
    inner = corner - CORE_MARGIN
    low, high = CORE_MARGIN, side - CORE_MARGIN
    west_edge = rbuf_east + MACRO_HALO
    boxes = {}

    def free(box):
        return box.area - sum(box.overlap(macro.grown(MACRO_HALO)) for macro in macro_boxes)

    boxes["qr"] = qr_boxes(side, notch, unit_area, macro_boxes, rbuf_east)

    ordered = sorted((unit for unit in assignment), key=lambda name: int(name[4:]))
    top = high
    for lane in reversed([lane for lane in ordered if assignment[lane] == "west"]):
        bottom = top
        while bottom > boxes["qr"][0].y1 and free(Box(west_edge, bottom, inner, top)) * ANCHOR_DENSITY < unit_area[lane]:
            bottom -= ROW_HEIGHT
        boxes[lane] = Box(west_edge, bottom, inner, top)
        top = bottom
    east = high
    for lane in reversed([lane for lane in ordered if assignment[lane] == "south"]):
        west = east
        while west > inner and free(Box(west, low, east, inner)) * ANCHOR_DENSITY < unit_area[lane]:
            west -= 10 * SITE_WIDTH
        boxes[lane] = Box(west, low, east, inner)
        east = west
    return boxes


# Registers held during global placement, and cells kept in a region, by unit
ANCHORED = {
    "lane": r"^g_lane\\?\[@\\?\]\.u_lane\.(draw_q|minimum_q)",
    "qr": r"^u_qr\.",
    # The draw generator's R' scaling: the word of raw that feeds the
    # multipliers, the factor and the two products
    "scale": r"^u_draw\.(raw\\?\[([0-9]|1[0-5])\\?\]|scale_(factor|low|high)\\?\[)",
}


def clear_of_macros(box, macro_boxes):
    """The largest part of a box beside the macros that it covers, taken
    against their joint outline, so that no anchor lands on a memory."""
    while True:
        covered = [macro.grown(MACRO_HALO) for macro in macro_boxes if box.overlap(macro.grown(MACRO_HALO)) > 0]
        if not covered:
            return box
        joint = Box(min(m.x0 for m in covered), min(m.y0 for m in covered),
                    max(m.x1 for m in covered), max(m.y1 for m in covered))
        box = max([Box(box.x0, box.y0, box.x1, min(box.y1, joint.y0)),
                   Box(box.x0, max(box.y0, joint.y1), box.x1, box.y1),
                   Box(box.x0, box.y0, min(box.x1, joint.x0), box.y1),
                   Box(max(box.x0, joint.x1), box.y0, box.x1, box.y1)], key=lambda part: part.area)
        if box.area <= 0:
            sys.exit("floorplan: an anchor box lies wholly on memories")


def write_anchors(path, boxes, regions=None, stages=None):
    lines = ["# Generated by flow/floorplan.py from the synthesized netlist; do not edit.", ""]
    out = lines.append
    out("# LANE ANCHORS")
    out("# The lanes are alike and share their buses, so the placer's centred start")
    out("# mixes them. Each lane's capture and minima registers are held on a")
    out("# lattice in the lane's box during global placement, and the rest of the")
    out("# lane gathers round them; the hold is released after global placement.")
    out("proc anchor_unit {label pattern box} {")
    out("    lassign $box x0 y0 x1 y1")
    out("    set block [ord::get_db_block]")
    out("    set held {}")
    out("    foreach inst [$block getInsts] {")
    out("        set master [$inst getMaster]")
    out("        if {[$master isSequential] && ![$master isBlock] && [regexp $pattern [$inst getName]]} {")
    out("            lappend held $inst")
    out("        }")
    out("    }")
    out("    set count [llength $held]")
    out("    if {$count == 0} { error \"anchors: no registers of $label\" }")
    out("    set columns [expr {int(ceil(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]")
    out("    set rows [expr {int(ceil(double($count) / $columns))}]")
    out("    set step_x [expr {($x1 - $x0) / $columns}]")
    out("    set step_y [expr {($y1 - $y0) / $rows}]")
    out("    set k 0")
    out("    foreach inst $held {")
    out("        set x [expr {$x0 + ($k % $columns + 0.25) * $step_x}]")
    out("        set y [expr {$y0 + ($k / $columns + 0.25) * $step_y}]")
    out("        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]")
    out("        $inst setPlacementStatus FIRM")
    out("        incr k")
    out("    }")
    out("    puts \"anchors: $label, $count registers in $box\"")
    out("}")
    for unit, box in sorted(boxes.items()):
        pattern = ANCHORED["lane"].replace("@", unit[4:])
        out(f"anchor_unit {unit} {{{pattern}}} {{{box.tcl()}}}")
    if stages:
        out("")
        out("# STAGE ANCHORS")
        out("# The R' scaling multiplies one word of raw by the factor in a cycle.")
        out("# Left free, raw follows the far bank's read data and the products the")
        out("# bank registers, and the multipliers stretch between them; their")
        out("# registers are held beneath the near bank, on the way east.")
        for unit, box in sorted(stages.items()):
            out(f"anchor_unit {unit} {{{ANCHORED[unit]}}} {{{box.tcl()}}}")
    if regions:
        out("")
        out("# UNIT REGIONS")
        out("# The placer draws the QR unit towards the R buffer's channel, away from")
        out("# the channel pins. Its cells are kept in its planned boxes and placed")
        out("# there by their own connections; other logic may share the boxes.")
        out("proc region_unit {label pattern boxes} {")
        out("    set block [ord::get_db_block]")
        out("    set region [odb::dbRegion_create $block ${label}_region]")
        out("    $region setRegionType INCLUSIVE")
        out("    foreach box $boxes {")
        out("        lassign $box x0 y0 x1 y1")
        out("        odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]")
        out("    }")
        out("    set group [odb::dbGroup_create $region ${label}_group]")
        out("    set count 0")
        out("    foreach inst [$block getInsts] {")
        out("        if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {")
        out("            $group addInst $inst")
        out("            incr count")
        out("        }")
        out("    }")
        out("    puts \"regions: $label, $count cells in $boxes\"")
        out("}")
        for unit, box in sorted(regions.items()):
            listed = " ".join(f"{{{part.tcl()}}}" for part in (box if isinstance(box, list) else [box]))
            out(f"region_unit {unit} {{{ANCHORED[unit]}}} {{{listed}}}")
    out("")
    open(path, "w").write("\n".join(lines) + "\n")


def pin_plan(side, notch):
    """Pin order by edge: name list, edge, layer, start and pitch in um."""
    corner = side - notch
    chan_in = [f"s_chan_tdata[{i}]" for i in range(64)] + ["s_chan_tvalid", "s_chan_tuser", "s_chan_tlast", "s_chan_tready"]
    half = len(chan_in) // 2
    report = [f"m_rpt_tdata[{i}]" for i in range(32)] + ["m_rpt_tvalid", "m_rpt_tlast", "m_rpt_tready"]
    apb = ([f"apb_paddr[{i}]" for i in range(12)] + ["apb_psel", "apb_penable", "apb_pwrite"]
           + [f"apb_pwdata[{i}]" for i in range(32)] + [f"apb_prdata[{i}]" for i in range(32)]
           + ["apb_pready", "apb_pslverr"])
    clocks = ["clk", "rst_n", "pclk", "presetn"]
    test = ["test_mode", "scan_en"]
    for i in range(25):
        test += [f"scan_in[{i}]", f"scan_out[{i}]"]
    pitch = 0.576
    south_pitch = 0.432
    return [
        # Channel samples: the notch's bottom edge runs east from the inner corner,
        # its west edge north from it. Both start 2 um off the corner itself.
        (chan_in[:half], "notch_south", "M5", corner + 2.0, pitch),
        (chan_in[half:], "notch_west", "M4", corner + 2.0, pitch),
        # Clocks and resets south, just inside the corner square
        (clocks, "south", "M5", corner - 12.0, 2.0),
        # Reports then APB, south at the south leg's root
        (report, "south", "M5", corner + 2.0, south_pitch),
        (apb, "south", "M5", corner + 2.0 + len(report) * south_pitch + 4.0, south_pitch),
        # Test ports along the west edge, low in the corner square
        (test, "west", "M4", 6.0, 0.576),
    ]


def write_tcl(path, side, notch, macros, pins):
    corner = side - notch
    lines = []
    out = lines.append
    out(f"# Generated by flow/floorplan.py from the synthesized netlist; do not edit.")
    out("")
    out("set block [ord::get_db_block]")
    out("set tech [ord::get_db_tech]")
    out(f"set side {side:.3f}")
    out(f"set corner {corner:.3f}")
    out("")
    out("# NOTCH KEEP-OUT")
    out("# The routing obstruction stands back from the notch's edges, where the")
    out("# channel pins reach half their width into it and would short to it.")
    out(f"set keep_out [expr {{$corner + {NOTCH_CLEARANCE}}}]")
    out("create_blockage -region [list $corner $corner $side $side]")
    out("foreach layer [$tech getLayers] {")
    out("    if {[$layer getType] eq \"ROUTING\"} {")
    out("        odb::dbObstruction_create $block $layer [ord::microns_to_dbu $keep_out] [ord::microns_to_dbu $keep_out] [ord::microns_to_dbu $side] [ord::microns_to_dbu $side]")
    out("    }")
    out("}")
    out("")
    out("# MACROS")
    out("proc place_memory {master name x y orient} {")
    out("    set inst [[ord::get_db_block] findInst $name]")
    out("    if {$inst eq \"NULL\" || [[$inst getMaster] getName] ne $master} {")
    out("        error \"floorplan: no $master named $name\"")
    out("    }")
    out("    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact")
    out("    $inst setPlacementStatus FIRM")
    out("}")
    for name, master, x, y, orient, _ in macros:
        out(f"place_memory {master} {{{name}}} {x:.3f} {y:.3f} {orient}")
    out("")
    out("# CHANNELS")
    out("# The channels between facing memories hold their registers, so they are")
    out("# only held to half density, which keeps room for routes at their mouths.")
    for box in channel_boxes(macros):
        out(f"create_blockage -region {{{box.tcl()}}} -max_density 50")
    out("")
    out("# PINS")
    for names, edge, layer, start, pitch in pins:
        out(f"# {edge}: {names[0]} to {names[-1]}")
        for index, name in enumerate(names):
            # On the pin layer's tracks, or the router finds no access point
            offset = TRACK_OFFSET + round((start + index * pitch - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH
            if edge == "south":
                x, y = offset, 0.0
            elif edge == "west":
                x, y = 0.0, offset
            # The router takes the notch as an obstruction, so pins on its
            # edges stand wholly inside the die, with one side on the edge.
            elif edge == "notch_south":
                x, y = offset, corner - PIN_SIZE / 2
            else:
                x, y = corner - PIN_SIZE / 2, offset
            out(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{PIN_SIZE} {PIN_SIZE}}}")
    out("")
    open(path, "w").write("\n".join(lines) + "\n")


def channel_boxes(macros):
    """Gaps up to one channel wide between memories that face each other."""
    boxes = []
    for a in macros:
        for b in macros:
            ax, ay, aw, ah = a[2], a[3], a[5][0], a[5][1]
            bx, by, bw, bh = b[2], b[3], b[5][0], b[5][1]
            gap = bx - (ax + aw)
            if MACRO_CHANNEL - 0.5 <= gap <= MACRO_CHANNEL + 0.5:
                y0, y1 = max(ay, by), min(ay + ah, by + bh)
                if y1 > y0:
                    # Inset past the halos, so the end caps of the channel rows stay outside.
                    inset = MACRO_HALO + 1.0
                    boxes.append(Box(ax + aw + inset, y0, bx - inset, y1))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-excess", type=float, default=DENSITY_SPREAD * 100,
                        help="points above the average density allowed in any region")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_netlist(args.netlist)

    unit_area = defaultdict(float)
    unit_cells = defaultdict(int)
    unit_flops = defaultdict(int)
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    missing = set()
    for master, name in instances:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            macros.append((master, name))
            continue
        kind = cell_kind(master)
        if kind in SCAN_TWIN:
            width, height = sizes[master.replace(kind, SCAN_TWIN[kind])]
        unit = unit_of(name)
        unit_area[unit] += width * height
        unit_cells[unit] += 1
        unit_flops[unit] += is_flop(master)
        cell_area += width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")

    side = SIDE
    notch = NOTCH
    corner = side - notch
    placed = place_macros(side, notch, sizes, macros)
    macro_boxes = [Box(x, y, x + w, y + h) for _, _, x, y, _, (w, h) in placed]
    regions = region_boxes(side, notch)
    rbuf_boxes = [box for box, item in zip(macro_boxes, placed) if item[1] == "fakeram_256x128"]
    rbuf_low = min(box.y0 for box in rbuf_boxes)
    rbuf_high = max(box.y1 for box in rbuf_boxes)
    rbuf_east = max(box.x1 for box in rbuf_boxes)
    in_corner = max(0.0, min(corner, rbuf_high) - rbuf_low) / (rbuf_high - rbuf_low)
    qr_box = qr_boxes(side, notch, unit_area, macro_boxes, rbuf_east)[0]
    qr_below = free_area(Box(qr_box.x0, qr_box.y0, qr_box.x1, corner), macro_boxes) / free_area(qr_box, macro_boxes)
    splits = {
        "rbuf": {"corner": in_corner, "west": 1.0 - in_corner},
        "qr": {"corner": qr_below, "west": 1.0 - qr_below},
        # The draw generator stands round its noise table at the foot of the
        # corner square and reaches east towards the south lanes; the top's
        # distribution registers stand at the roots of both legs.
        "draw": {"corner": 0.6, "south": 0.4},
        "top": {"corner": 0.5, "west": 0.5},
    }

    lanes = sorted((unit for unit in unit_area if unit.startswith("lane")), key=lambda name: int(name[4:]))
    assignment, density, average, free = share_lanes(lanes, unit_area, regions, macro_boxes, splits)


    os.makedirs(args.out, exist_ok=True)
    die = [0, 0, side, 0, side, corner, corner, corner, corner, side, 0, side]
    low, high, inner = CORE_MARGIN, side - CORE_MARGIN, corner - CORE_MARGIN
    core = [low, low, high, low, high, inner, inner, inner, inner, high, low, high]
    with open(os.path.join(args.out, "floorplan.mk"), "w") as make:
        make.write("# Generated by flow/floorplan.py from the synthesized netlist; do not edit.\n")
        make.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        make.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
    write_tcl(os.path.join(args.out, "floorplan.tcl"), side, notch, placed, pin_plan(side, notch))
    boxes = lane_boxes(side, notch, assignment, unit_area, macro_boxes, rbuf_east)
    # A lane's registers on a memory are pushed off it after global placement,
    # to either side, and lane 1's minima chain then crossed the MI memories
    # three times (x 124, 147, 155 and 180 um, 37 ps short after the timing
    # ECO on sp4). The anchors keep to the part of the box beside the memories.
    noise_box = [box for box, item in zip(macro_boxes, placed) if item[1] == "fakeram_256x64"][0]
    channel_west = min(box.x1 for box in rbuf_boxes)
    scale_box = Box(channel_west + MACRO_HALO, rbuf_low - 20.0, noise_box.x0 - MACRO_HALO, rbuf_low - MACRO_HALO)
    write_anchors(os.path.join(args.out, "anchors.tcl"),
                  {unit: clear_of_macros(box, macro_boxes) for unit, box in boxes.items() if unit.startswith("lane")},
                  {unit: box for unit, box in boxes.items() if not unit.startswith("lane")},
                  {"scale": clear_of_macros(scale_box, macro_boxes)})

    core_area = (high - low) ** 2 - (high - inner) ** 2
    report = []
    out = report.append
    out(f"cells {sum(unit_cells.values())}  flops {sum(unit_flops.values())}")
    out(f"cell area with scan flops {cell_area:.1f} um2  macro area {macro_area:.1f} um2")
    out(f"side S {side:.3f} um  notch {notch:.3f} um  inner corner {corner:.3f} um")
    out(f"die area {side * side - notch * notch:.1f} um2  L core {core_area:.1f} um2")
    out(f"utilization over the L {(cell_area + macro_area) / core_area * 100:.1f} %")
    out("")
    out(f"{'unit':8} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for unit in sorted(unit_cells):
        out(f"{unit:8} {unit_cells[unit]:8d} {unit_flops[unit]:7d} {unit_area[unit]:10.1f}")
    out("")
    out(f"{'region':8} {'free um2':>9} {'density':>8}  lanes")
    for region in regions:
        held = " ".join(lane for lane in lanes if assignment[lane] == region)
        out(f"{region:8} {free[region]:9.1f} {density[region] * 100:7.1f}%  {held}")
    out(f"average  {sum(free.values()):9.1f} {average * 100:7.1f}%")
    worst = max(density.values()) - average
    out(f"largest excess over the average {worst * 100:.1f} points")
    text = "\n".join(report) + "\n"
    open(os.path.join(args.out, "floorplan.rpt"), "w").write(text)
    print(text, end="")
    if worst * 100 > args.max_excess:
        sys.exit(f"floorplan: a region stands more than {args.max_excess:g} points above the average density")


if __name__ == "__main__":
    main()
