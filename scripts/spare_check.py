#!/usr/bin/env python3
"""Spare cells of a placed or final DEF: share, groups, ties, scan and reach."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE = re.compile(r"^TIE(LO|HI)")
SPARE = re.compile(r"^spare_(g\d+)_(.+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(g\d+)_tie$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"(?:^|\s)\+\s|;")
ROTATED = {"E", "W", "FE", "FW"}
CHUNK = 8192


class Stop(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def opened(path, what):
    if not Path(path).is_file():
        raise Stop(f"{what} {path} is missing")
    return open(path)


# INPUTS
def read_group(path):
    kinds = []
    with opened(path, "group file") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
                raise Stop(f"{path}:{number}: unread group line")
            kinds.append((words[0], words[1], int(words[2])))
    if not kinds:
        raise Stop(f"{path}: no kinds")
    if len({kind for kind, _, _ in kinds}) != len(kinds):
        raise Stop(f"{path}: a kind is listed twice")
    return kinds


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = name = pin = None
        properties = False
        with opened(path, "LEF") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = masters[name] = {"size": None, "class": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    macro = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = macro["pins"][words[1]] = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = words[1]
    for name, macro in masters.items():
        if macro["size"] is None:
            raise Stop(f"LEF macro {name} has no SIZE")
        macro["inputs"] = [pin for pin, item in macro["pins"].items()
                           if item["direction"] == "INPUT" and item["use"] not in ("POWER", "GROUND")]
        macro["outputs"] = [pin for pin, item in macro["pins"].items()
                            if item["direction"] in ("OUTPUT", "INOUT") and item["use"] not in ("POWER", "GROUND")]
        macro["sequential"] = any(macro["pins"][pin]["use"] == "CLOCK" for pin in macro["inputs"])
    return masters


def read_def(path):
    """Components and the connections of every net; the wiring is skipped."""
    units = None
    components = {}
    nets = {}
    section = None
    entry = ""
    net = None
    open_list = False
    with opened(path, "DEF") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                entry += line
                if ";" not in line:
                    continue
                words = entry.split()
                if len(words) < 3 or words[0] != "-":
                    raise Stop(f"{path}: unread component '{entry.strip()[:80]}'")
                raw, master = words[1], words[2]
                place = PLACEMENT.search(entry)
                if place:
                    status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
                else:
                    status, x, y, orient = "UNPLACED", 0, 0, "N"
                components[raw.replace("\\", "")] = {"raw": raw, "master": master, "status": status,
                                                     "x": x, "y": y, "orient": orient}
                entry = ""
                continue

            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = words[1].replace("\\", "")
                nets[net] = []
                text = words[2] if len(words) > 2 else ""
                open_list = True
            elif open_list:
                text = line
            else:
                continue
            cut = OPTION.search(text)
            if cut:
                text = text[:cut.start()]
                open_list = False
            for inst, pin in CONNECTION.findall(text):
                nets[net].append((inst.replace("\\", ""), pin.replace("\\", "")))
    if units is None:
        raise Stop(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise Stop(f"{path}: no COMPONENTS")
    if not nets:
        raise Stop(f"{path}: no NETS")
    return units, components, nets


def read_chains(path):
    placed = {}
    index = None
    with opened(path, "chains file") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 6 and words[1].isdigit():
                index = int(words[1])
            elif line.startswith("  ") and len(words) == 1 and index is not None:
                placed[words[0].replace("\\", "")] = index
            else:
                raise Stop(f"{path}:{number}: unread chains line")
    if not placed:
        raise Stop(f"{path}: no flops in any chain")
    return placed


def read_changes(path):
    """used NAME [note], freed NAME KIND; net NAME lines list touched nets and are skipped."""
    used, freed = [], []
    with opened(path, "change record") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "used" and len(words) >= 2:
                used.append(words[1].replace("\\", ""))
            elif words[0] == "freed" and len(words) == 3:
                freed.append((words[1].replace("\\", ""), words[2]))
            elif words[0] != "net" or len(words) != 2:
                raise Stop(f"{path}:{number}: unread change line")
    return used, freed


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x", master)
    return match.group(1) if match else master


def check(args):
    faults = []
    kinds = read_group(args.group)
    counts = {kind: count for kind, _, count in kinds}
    kind_master = {kind: master for kind, master, _ in kinds}
    masters = read_lefs(args.lef)
    for kind, master, _ in kinds:
        if master not in masters:
            raise Stop(f"master {master} of kind {kind} is in no LEF")
    if TIE_MASTER not in masters:
        raise Stop(f"tie master {TIE_MASTER} is in no LEF")
    units, components, nets = read_def(args.def_path)
    for name, item in components.items():
        if item["master"] not in masters:
            raise Stop(f"{name}: master {item['master']} is in no LEF")
    placed_in_chain = read_chains(args.chains)
    used, freed = read_changes(args.changes) if args.changes else ([], [])

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def centre(name):
        item = components[name]
        width, height = masters[item["master"]]["size"]
        if item["orient"] in ROTATED:
            width, height = height, width
        return item["x"] / units + width / 2, item["y"] / units + height / 2

    # SPARES AND GROUPS
    spares = {}
    ties = {}
    for name, item in components.items():
        if not name.startswith("spare_"):
            continue
        tie = SPARE_TIE.match(name)
        match = SPARE.match(name)
        if tie:
            ties[tie.group(1)] = name
            if item["master"] != TIE_MASTER:
                faults.append(f"group: {name} is {item['master']}, not {TIE_MASTER}")
        elif match and match.group(2) in counts:
            spares[name] = (match.group(1), match.group(2), int(match.group(3)))
            if item["master"] != kind_master[match.group(2)]:
                faults.append(f"group: {name} is {item['master']}, not {kind_master[match.group(2)]}")
        else:
            faults.append(f"group: {name} is no kind of the group file")
        if item["status"] != "FIXED":
            faults.append(f"place: {name} is {item['status']}, not FIXED")
    if not spares:
        raise Stop(f"no spare cells in {args.def_path}")
    groups = sorted(set(group for group, _, _ in spares.values()) | set(ties))
    for group in groups:
        members = Counter()
        indices = {}
        for group_name, kind, index in spares.values():
            if group_name == group:
                members[kind] += 1
                indices.setdefault(kind, set()).add(index)
        for kind, count in counts.items():
            if members[kind] != count or indices.get(kind, set()) != set(range(count)):
                faults.append(f"group: {group} holds {members[kind]} {kind} (indices "
                              f"{sorted(indices.get(kind, []))}), not {count}")
        if group not in ties:
            faults.append(f"group: {group} has no tie cell spare_{group}_tie")

    # CHANGE RECORD
    used_set = set()
    for name in used:
        if name not in spares:
            faults.append(f"changes: used {name} is no spare cell of the layout")
        elif name in used_set:
            faults.append(f"changes: {name} is used twice")
        else:
            used_set.add(name)
    freed_kind = {}
    for name, kind in freed:
        item = components.get(name)
        if item is None:
            faults.append(f"changes: freed {name} is not in the layout")
        elif name.startswith("spare_"):
            faults.append(f"changes: freed {name} is a spare cell")
        elif kind not in counts:
            faults.append(f"changes: freed {name} is of no kind of the group file ({kind})")
        elif family(item["master"]) != family(kind_master[kind]):
            faults.append(f"changes: freed {name} is {item['master']}, not of the family of {kind} ({kind_master[kind]})")
        elif name in freed_kind:
            faults.append(f"changes: {name} is freed twice")
        else:
            freed_kind[name] = kind
    free = {name: kind for name, (_, kind, _) in spares.items() if name not in used_set}
    free.update(freed_kind)

    # SHARE
    placed = [name for name, item in components.items() if not PHYSICAL.match(item["master"])]
    spare_count = sum(name.startswith("spare_") for name in components)
    share = 100.0 * spare_count / len(placed)
    print(f"spare cells {spare_count} in {len(groups)} groups of {sum(counts.values()) + 1} cells, "
          f"{len(placed)} placed cells, spare share {share:.2f} % (limits {args.min_pct:g} to {args.max_pct:g} %)")
    print(f"used spares {len(used_set)}, freed cells {len(freed_kind)}, free spares {len(free)}")
    if not args.min_pct <= share <= args.max_pct:
        faults.append(f"share: spare cells are {share:.2f} % of the placed cells, outside "
                      f"{args.min_pct:g} to {args.max_pct:g} %")

    # TIES
    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                found.append(("PIN", pin, None))
            elif inst in components:
                master = components[inst]["master"]
                if pin in masters[master]["outputs"]:
                    found.append((inst, pin, master))
        return found

    group_net = {}
    for group, tie in ties.items():
        net = pin_net.get((tie, "L"))
        if net is None:
            faults.append(f"tie: {tie} drives no net")
            continue
        group_net[group] = net
        # Cells that a change freed may hang on the nearest group's tie net.
        for inst, pin in nets[net]:
            if inst != tie and not inst.startswith(f"spare_{group}_") and inst not in freed_kind:
                faults.append(f"tie: {net} of group {group} reaches {inst}/{pin}")
    tied_pins = 0
    for name in sorted(free):
        master = masters[components[name]["master"]]
        flop = master["sequential"]
        for pin in master["inputs"]:
            where = "scan" if flop else "tie"
            label = f"{'spare' if name in spares else 'freed'} flop {name}" if flop else name
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f"{where}: {label} input {pin} is untied (on no net)")
                continue
            sources = drivers(net)
            if not sources or any(master_name is None or not TIE.match(master_name)
                                  for _, _, master_name in sources):
                named = ", ".join(f"{inst}/{out}" for inst, out, _ in sources) or "nothing"
                faults.append(f"{where}: {label} input {pin} is on net {net}, driven by {named}, not a tie cell")
                continue
            if name in spares:
                group = spares[name][0]
                if group in group_net and net != group_net[group]:
                    faults.append(f"{where}: {label} input {pin} is on net {net}, not the group's tie net "
                                  f"{group_net[group]}")
                    continue
            tied_pins += 1
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                others = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                faults.append(f"tie: {name} output {pin} drives net {net} ({others[0]}{more})")
    print(f"ties: {tied_pins} inputs of free spares on tie nets, {len(group_net)} group tie nets")

    # SCAN
    flop_kinds = {kind for kind, master, _ in kinds if masters[master]["sequential"]}
    free_flops = [name for name, kind in free.items() if kind in flop_kinds]
    used_flops = [name for name in used_set if name in spares and spares[name][1] in flop_kinds]
    for name in sorted(free_flops):
        if name in placed_in_chain:
            what = "spare" if name in spares else "freed"
            faults.append(f"scan: {what} flop {name} stands in chain {placed_in_chain[name]}")
    for name in sorted(used_flops):
        if name not in placed_in_chain:
            faults.append(f"scan: used spare flop {name} is on no chain")
    print(f"scan: {len(free_flops)} free spare flops, {sum(name in placed_in_chain for name in free_flops)} in a chain; "
          f"{len(used_flops)} used spare flops, {sum(name in placed_in_chain for name in used_flops)} in a chain")

    # REACH
    function = [name for name, item in components.items()
                if (not name.startswith("spare_") or name in used_set) and name not in freed_kind
                and not PHYSICAL.match(item["master"]) and masters[item["master"]]["class"] != "BLOCK"]
    if not function:
        raise Stop(f"no function cells in {args.def_path}")
    points = np.array([centre(name) for name in function])
    worst_overall = (0.0, None, None)
    beyond = {}
    print(f"reach: {len(function)} function cells, limit {args.reach:g} um")
    print(f"  {'kind':<8} {'free':>5} {'worst_um':>9}  cell")
    for kind, _, _ in kinds:
        names = sorted(name for name, spare_kind in free.items() if spare_kind == kind)
        if not names:
            faults.append(f"reach: no free spare of kind {kind}")
            continue
        targets = np.array([centre(name) for name in names])
        nearest = np.empty(len(points))
        which = np.empty(len(points), dtype=int)
        for start in range(0, len(points), CHUNK):
            block = points[start:start + CHUNK]
            distance = (np.abs(block[:, None, 0] - targets[None, :, 0])
                        + np.abs(block[:, None, 1] - targets[None, :, 1]))
            which[start:start + CHUNK] = distance.argmin(axis=1)
            nearest[start:start + CHUNK] = distance[np.arange(len(block)), which[start:start + CHUNK]]
        worst = int(nearest.argmax())
        print(f"  {kind:<8} {len(names):>5} {nearest[worst]:>9.2f}  {function[worst]} "
              f"(nearest {names[which[worst]]})")
        if nearest[worst] > worst_overall[0]:
            worst_overall = (float(nearest[worst]), function[worst], kind)
        for index in np.flatnonzero(nearest > args.reach):
            beyond.setdefault(int(index), []).append((float(nearest[index]), kind, names[which[index]]))
    print(f"reach: worst {worst_overall[0]:.2f} um, {worst_overall[1]} to a free {worst_overall[2]}")
    for index, misses in sorted(beyond.items(), key=lambda item: -max(item[1])[0]):
        x, y = points[index]
        listed = ", ".join(f"{kind} at {distance:.2f} um ({spare})" for distance, kind, spare in misses)
        faults.append(f"reach: {function[index]} at ({x:.2f}, {y:.2f}) has no free spare within "
                      f"{args.reach:g} um: {listed}")

    # GROUP TABLE
    units_of = [unit_of(name) for name in function]
    rows = []
    for group in groups:
        members = [name for name in components if name.startswith(f"spare_{group}_")]
        # The median stands for the group even where a few of its cells were moved away.
        places = np.array([centre(name) for name in members])
        x, y = np.median(places, axis=0)
        span = float((np.abs(places[:, 0] - x) + np.abs(places[:, 1] - y)).max())
        near = np.flatnonzero(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y) <= args.reach)
        votes = Counter(units_of[index] for index in near if units_of[index] is not None)
        if votes:
            unit, count = votes.most_common(1)[0]
            share_of_unit = 100.0 * count / sum(votes.values())
        else:
            unit, share_of_unit = ("top" if len(near) else "-"), 0.0
        rows.append((group, x, y, span, len(near), unit, share_of_unit))
    print(f"  {'group':<6} {'x_um':>7} {'y_um':>7} {'span_um':>7} {'cells':>6}  unit (share of the named cells)")
    for group, x, y, span, near, unit, share_of_unit in rows:
        print(f"  {group:<6} {x:>7.2f} {y:>7.2f} {span:>7.2f} {near:>6}  {unit} ({share_of_unit:.0f} %)")
    if args.table:
        with open(args.table, "w") as table:
            table.write("group\tx_um\ty_um\tspan_um\tcells_in_reach\tunit\tunit_share_pct\n")
            for group, x, y, span, near, unit, share_of_unit in rows:
                table.write(f"{group}\t{x:.2f}\t{y:.2f}\t{span:.2f}\t{near}\t{unit}\t{share_of_unit:.1f}\n")

    summary = (f"{spare_count} spare cells in {len(groups)} groups, {share:.2f} % of {len(placed)} placed cells, "
               f"{len(used_set)} used, {len(freed_kind)} freed, worst reach {worst_overall[0]:.2f} um "
               f"(limit {args.reach:g})")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--changes")
    parser.add_argument("--table")
    args = parser.parse_args()

    try:
        faults, summary = check(args)
    except (Stop, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SPARE FAIL: 1 fault")
        sys.exit(1)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"SPARE FAIL: {plural(len(faults), 'fault')}")
        sys.exit(1)
    print(f"SPARE PASS: {summary}")


if __name__ == "__main__":
    main()
