#!/usr/bin/env python3
"""Spare cells of a placed or final DEF, and after a metal-only change the spares it used."""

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
BUFFER = re.compile(r"^(BUF|HB)")
USED_REGISTER = re.compile(r"^used (\S+) (\S+) as (\S+):((?: \S+=\S+)*)$")
USED_GATE = re.compile(r"^used (\S+) (\S+) for (.+?):((?: \S+=\S+)*)$")
USED_PLAIN = re.compile(r"^used (\S+) (\S+) for (.+), -?[\d.]+ um away$")
SCAN_LINE = re.compile(r"^scan (\S+) chain (\d+) after (\S+) before (\S+)$")
MOVED = re.compile(r"^# moved (\S+) \((\S+)\) -?[\d.]+ um to the sites of (\S+), whose name the freed cell takes$")


class Stop(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def counted(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


def unescaped(name):
    return name.replace("\\", "")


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


def read_def(path, components_only=False):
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
                if components_only and line.startswith("END COMPONENTS"):
                    break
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
    if not nets and not components_only:
        raise Stop(f"{path}: no NETS")
    return units, components, nets


def read_chains(path):
    """Every chain with its clock, ports and flops from scan_in to scan_out."""
    chains = []
    with opened(path, "chains file") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 6 and words[1].isdigit():
                chains.append({"index": int(words[1]), "clock": words[2], "scan_in": unescaped(words[3]),
                               "scan_out": unescaped(words[4]), "flops": []})
            elif line.startswith("  ") and len(words) == 1 and chains:
                chains[-1]["flops"].append(unescaped(words[0]))
            else:
                raise Stop(f"{path}:{number}: unread chains line")
    if not any(chain["flops"] for chain in chains):
        raise Stop(f"{path}: no flops in any chain")
    return chains


def chain_index(chains):
    return {name: chain["index"] for chain in chains for name in chain["flops"]}


def pin_list(text):
    pins = []
    for pair in text.split():
        pin, net = pair.split("=", 1)
        pins.append((pin, None if net == "-" else unescaped(net)))
    return pins


def read_changes(path):
    """Used spares, moves, scan insertions and freed cells of a change record."""
    record = {"used": [], "moved": [], "scan": [], "freed": [], "nets": 0}
    with opened(path, "change record") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                moved = MOVED.match(text)
                if moved:
                    record["moved"].append({"line": number, "cell": unescaped(moved.group(1)),
                                            "kind": moved.group(2), "spare": unescaped(moved.group(3))})
                continue
            words = text.split()
            register = USED_REGISTER.match(text)
            gate = USED_GATE.match(text)
            plain = USED_PLAIN.match(text)
            scan = SCAN_LINE.match(text)
            if register:
                record["used"].append({"line": number, "spare": unescaped(register.group(1)),
                                       "kind": register.group(2), "role": "register",
                                       "cell": unescaped(register.group(3)), "pins": pin_list(register.group(4))})
            elif gate:
                spare = unescaped(gate.group(1))
                record["used"].append({"line": number, "spare": spare, "kind": gate.group(2), "role": "gate",
                                       "cell": spare, "pins": pin_list(gate.group(4))})
            elif plain:
                spare = unescaped(plain.group(1))
                record["used"].append({"line": number, "spare": spare, "kind": plain.group(2), "role": "plain",
                                       "cell": spare, "pins": None})
            elif scan:
                record["scan"].append({"line": number, "cell": unescaped(scan.group(1)), "chain": int(scan.group(2)),
                                       "after": unescaped(scan.group(3)), "before": unescaped(scan.group(4))})
            elif words[0] == "unscan" and len(words) == 6 and words[2] == "chain" and words[4] == "before":
                # a register moved within the chains; the chain description has its final place
                record.setdefault("unscan", []).append(unescaped(words[1]))
            elif words[0] == "freed" and len(words) == 3:
                record["freed"].append((unescaped(words[1]), words[2]))
            elif words[0] == "net" and len(words) == 2:
                record["nets"] += 1
            else:
                raise Stop(f"{path}:{number}: unread change line")
    return record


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
    chains = read_chains(args.chains)
    placed_in_chain = chain_index(chains)
    after = args.changes is not None
    if after:
        record = read_changes(args.changes)
    else:
        record = {"used": [], "moved": [], "scan": [], "freed": [], "nets": 0}
    base = None
    if after and args.base:
        base_units, base = read_def(args.base, components_only=True)[:2]
        if base_units != units:
            raise Stop(f"base {args.base} has {base_units:g} units a micron, the layout {units:g}")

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

    # USED SPARES
    # A register keeps the spare flop's master and place under its own name,
    # so it stands for that spare in its group.
    used_by = {}
    registers = {}
    for entry in record["used"]:
        spare, kind, cell = entry["spare"], entry["kind"], entry["cell"]
        where = f"changes: line {entry['line']}:"
        match = SPARE.match(spare)
        if not match or match.group(2) not in counts:
            faults.append(f"{where} {spare} is no spare of a kind of the group file")
            continue
        if match.group(2) != kind:
            faults.append(f"{where} {spare} is of kind {match.group(2)}, not {kind}")
            continue
        if spare in used_by:
            faults.append(f"{where} {spare} is used twice (line {used_by[spare]['line']})")
            continue
        if entry["role"] == "register":
            if spare in components:
                faults.append(f"{where} {spare} is still in the layout, not renamed {cell}")
                continue
            if cell not in components:
                faults.append(f"{where} register {cell} on {spare} is not in the layout")
                continue
            if cell.startswith("spare_"):
                faults.append(f"{where} register {cell} on {spare} has a spare's name")
                continue
            if components[cell]["master"] != kind_master[kind]:
                faults.append(f"{where} register {cell} on {spare} is {components[cell]['master']}, "
                              f"not {kind_master[kind]}")
                continue
            registers[spare] = cell
        elif spare not in components:
            faults.append(f"{where} used {spare} is not in the layout")
            continue
        used_by[spare] = entry

    planned = dict(spares)
    for spare in registers:
        match = SPARE.match(spare)
        planned[spare] = (match.group(1), match.group(2), int(match.group(3)))
    groups = sorted(set(group for group, _, _ in planned.values()) | set(ties))
    for group in groups:
        members = Counter()
        indices = {}
        for group_name, kind, index in planned.values():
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
    used_set = set(used_by)
    for move in record["moved"]:
        for name, what in ((move["cell"], "moved cell"), (move["spare"], "freed cell")):
            if name not in components:
                faults.append(f"changes: line {move['line']}: {what} {name} is not in the layout")
    freed_kind = {}
    for name, kind in record["freed"]:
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

    # PLACES AGAINST THE BASE
    def place_of(item):
        return f"{item['master']} at ({item['x'] / units:.3f}, {item['y'] / units:.3f}) {item['orient']}"

    def same_place(item, other):
        return all(item[key] == other[key] for key in ("master", "x", "y", "orient"))

    if base is not None:
        for spare in sorted(used_by):
            cell = registers.get(spare, spare)
            before = base.get(spare)
            if before is None:
                faults.append(f"place: used {spare} is no cell of the base")
            elif not same_place(components[cell], before):
                faults.append(f"place: {cell} is {place_of(components[cell])}, not {place_of(before)} as {spare} "
                              f"of the base")
        for move in record["moved"]:
            for now, was in ((move["cell"], move["spare"]), (move["spare"], move["cell"])):
                if now in components and was in base and not same_place(components[now], base[was]):
                    faults.append(f"place: moved {now} is {place_of(components[now])}, not {place_of(base[was])} "
                                  f"as {was} of the base")
    elif registers:
        faults.append(f"place: the places of {plural(len(registers), 'register')} on spare flops go unchecked "
                      f"without the base's DEF (--base)")

    # SHARE
    placed = [name for name, item in components.items() if not PHYSICAL.match(item["master"])]
    spare_count = sum(name.startswith("spare_") for name in components) + len(registers)
    share = 100.0 * spare_count / len(placed)
    print(f"spare cells {spare_count} in {len(groups)} groups of {sum(counts.values()) + 1} cells, "
          f"{len(placed)} placed cells, spare share {share:.2f} % (limits {args.min_pct:g} to {args.max_pct:g} %)")
    print(f"used spares {len(used_set)}, freed cells {len(freed_kind)}, free spares {len(free)}")
    if after:
        plain = sum(entry["role"] == "plain" for entry in used_by.values())
        print(f"changes: {counted(len(record['used']), 'used line')} ({len(registers)} registers, {plain} without "
              f"pins), {counted(len(record['moved']), 'move')}, {counted(len(record['scan']), 'scan line')}, "
              f"{counted(record['nets'], 'net')}; places against the base "
              f"{'checked' if base is not None else 'not checked'}")
    if not args.min_pct <= share <= args.max_pct:
        faults.append(f"share: spare cells are {share:.2f} % of the placed cells, outside "
                      f"{args.min_pct:g} to {args.max_pct:g} %")

    # WIRING OF THE USED SPARES
    if after:
        wired = 0
        for spare, entry in sorted(used_by.items()):
            if entry["pins"] is None:
                continue
            cell = registers.get(spare, spare)
            master = masters[components[cell]["master"]]
            signal = master["inputs"] + master["outputs"]
            listed = set()
            for pin, net in entry["pins"]:
                if pin in listed:
                    faults.append(f"wiring: {cell} pin {pin} is listed twice (line {entry['line']})")
                    continue
                listed.add(pin)
                if pin not in signal:
                    faults.append(f"wiring: {cell} ({components[cell]['master']}) has no signal pin {pin} "
                                  f"(line {entry['line']})")
                    continue
                actual = pin_net.get((cell, pin))
                if actual != net:
                    faults.append(f"wiring: {cell} pin {pin} is on {actual or 'no net'} in the layout, the record "
                                  f"has {net or 'it open'} (line {entry['line']})")
                    continue
                wired += 1
            for pin in signal:
                if pin not in listed:
                    faults.append(f"wiring: {cell} pin {pin} is missing from the record (line {entry['line']})")
        print(f"wiring: {wired} pins of used spares as recorded")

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
    used_flops = [registers.get(name, name) for name in used_set if planned[name][1] in flop_kinds]
    for name in sorted(free_flops):
        if name in placed_in_chain:
            what = "spare" if name in spares else "freed"
            faults.append(f"scan: {what} flop {name} stands in chain {placed_in_chain[name]}")
    for name in sorted(used_flops):
        if name not in placed_in_chain:
            faults.append(f"scan: used spare flop {name} is on no chain")
    print(f"scan: {len(free_flops)} free spare flops, {sum(name in placed_in_chain for name in free_flops)} in a chain; "
          f"{len(used_flops)} used spare flops, {sum(name in placed_in_chain for name in used_flops)} in a chain")

    # A used flop's SI comes from the QN of the flop before it in its chain
    # (or the chain's scan_in) and its QN feeds the SI of the flop after it
    # (or scan_out), either directly or through buffers from repair.
    def source(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            outputs = [(inst, pin) for inst, pin, master in drivers(net) if master is not None]
            if not outputs:
                ports = [pin for inst, pin in nets[net] if inst == "PIN"]
                return ("PIN", ports[0]) if len(ports) == 1 else None
            if len(outputs) > 1:
                return None
            inst, pin = outputs[0]
            master = masters[components[inst]["master"]]
            if not BUFFER.match(components[inst]["master"]) or len(master["inputs"]) != 1:
                return inst, pin
            net = pin_net.get((inst, master["inputs"][0]))
        return None

    def pin_name(pin):
        return "nothing" if pin is None else "/".join(pin)

    if after:
        place_in_chain = {name: (chain, index) for chain in chains for index, name in enumerate(chain["flops"])}
        for name in sorted(used_flops):
            if name not in place_in_chain:
                continue
            chain, index = place_in_chain[name]
            flops = chain["flops"]
            expected = (flops[index - 1], "QN") if index else ("PIN", chain["scan_in"])
            found = source(pin_net.get((name, "SI")))
            if found != expected:
                faults.append(f"scan: used spare flop {name} SI comes from {pin_name(found)}, not from "
                              f"{pin_name(expected)} before it in chain {chain['index']}")
            if index + 1 < len(flops):
                follower, net = f"{flops[index + 1]}/SI", pin_net.get((flops[index + 1], "SI"))
            else:
                follower, net = f"PIN/{chain['scan_out']}", pin_net.get(("PIN", chain["scan_out"]))
            found = source(net)
            if found != (name, "QN"):
                faults.append(f"scan: {follower} after used spare flop {name} in chain {chain['index']} comes from "
                              f"{pin_name(found)}, not from {name}/QN")
            enable = pin_net.get((name, "SE"))
            if enable is None or not any(pin == "SE" and inst != name and inst in placed_in_chain
                                         for inst, pin in nets[enable]):
                faults.append(f"scan: used spare flop {name} SE is on {enable or 'no net'}, which reaches the SE "
                              f"of no other chain flop")
        for line in record["scan"]:
            name = line["cell"]
            where = f"scan: line {line['line']}: {name}"
            if name not in place_in_chain:
                faults.append(f"{where} is on no chain")
                continue
            chain, index = place_in_chain[name]
            flops = chain["flops"]
            before = place_in_chain.get(line["after"])
            behind = place_in_chain.get(line["before"])
            if chain["index"] != line["chain"]:
                faults.append(f"{where} is in chain {chain['index']}, not {line['chain']}")
            elif before is None or before[0] is not chain or before[1] >= index:
                faults.append(f"{where} is not after {line['after']} in chain {line['chain']}")
            elif behind is None or behind[0] is not chain or behind[1] <= index:
                faults.append(f"{where} is not before {line['before']} in chain {line['chain']}")

    # REACH
    function = [name for name, item in components.items()
                if (not name.startswith("spare_") or name in used_set) and name not in freed_kind
                and not PHYSICAL.match(item["master"]) and masters[item["master"]]["class"] != "BLOCK"]
    if not function:
        raise Stop(f"no function cells in {args.def_path}")
    points = np.array([centre(name) for name in function])
    worst_overall = (0.0, None, None)
    beyond = {}
    left = {}
    if after:
        # After a change the reach is reported, not judged.
        print(f"reach left: {len(function):,} function cells, cells beyond {args.reach:g} um listed")
        print(f"  {'kind':<8} {'free':>5} {'used':>5} {'worst_um':>9} {'beyond':>7}  cell")
    else:
        print(f"reach: {len(function)} function cells, limit {args.reach:g} um")
        print(f"  {'kind':<8} {'free':>5} {'worst_um':>9}  cell")
    used_of_kind = Counter(planned[name][1] for name in used_set)
    for kind, _, _ in kinds:
        names = sorted(name for name, spare_kind in free.items() if spare_kind == kind)
        if not names:
            if after:
                left[kind] = (None, [(function[index], *points[index], None, None) for index in range(len(function))])
                for index in range(len(function)):
                    beyond.setdefault(index, [])
                print(f"  {kind:<8} {0:>5} {used_of_kind[kind]:>5} {'-':>9} {len(function):>7}  no free spare left")
            else:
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
        far = np.flatnonzero(nearest > args.reach)
        if after:
            far = far[np.argsort(-nearest[far], kind="stable")]
            left[kind] = (float(nearest[worst]), [(function[index], *points[index], float(nearest[index]),
                                                   names[which[index]]) for index in far])
            print(f"  {kind:<8} {len(names):>5} {used_of_kind[kind]:>5} {nearest[worst]:>9.2f} {len(far):>7}  "
                  f"{function[worst]} (nearest {names[which[worst]]})")
        else:
            print(f"  {kind:<8} {len(names):>5} {nearest[worst]:>9.2f}  {function[worst]} "
                  f"(nearest {names[which[worst]]})")
        if nearest[worst] > worst_overall[0]:
            worst_overall = (float(nearest[worst]), function[worst], kind)
        for index in far:
            beyond.setdefault(int(index), []).append((float(nearest[index]), kind, names[which[index]]))
    if after:
        beyond_table = Path(args.table).with_name(Path(args.table).stem + "_beyond.tsv") if args.table else None
        for kind, (_, cells) in left.items():
            if cells:
                shown = ", ".join(f"{cell} ({distance:.2f} um)" if distance is not None else cell
                                  for cell, _, _, distance, _ in cells[:3])
                more = f" and {len(cells) - 3:,} more" if len(cells) > 3 else ""
                print(f"  {kind}: {counted(len(cells), 'cell')} beyond {args.reach:g} um: {shown}{more}")
        if beyond_table:
            with open(beyond_table, "w") as table:
                table.write("kind\tcell\tx_um\ty_um\treach_um\tnearest_free\n")
                for kind, (_, cells) in left.items():
                    for cell, x, y, distance, spare in cells:
                        reach = "-" if distance is None else f"{distance:.2f}"
                        table.write(f"{kind}\t{cell}\t{x:.2f}\t{y:.2f}\t{reach}\t{spare or '-'}\n")
        print(f"reach left: worst {worst_overall[0]:.2f} um, {worst_overall[1]} to a free {worst_overall[2]}; "
              f"{counted(len(beyond), 'cell')} beyond {args.reach:g} um of a free spare of some kind"
              f"{f', listed in {beyond_table}' if beyond_table else ''}")
    else:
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
        members += [cell for spare, cell in registers.items() if planned[spare][0] == group]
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

    if after:
        by_kind = ", ".join(f"{kind} {used_of_kind[kind]}" for kind, _, _ in kinds if used_of_kind[kind])
        reach_left = []
        for kind, (worst, cells) in left.items():
            figure = "no free spare" if worst is None else f"{worst:.2f} um"
            if cells:
                figure += f" ({counted(len(cells), 'cell')} beyond {args.reach:g} um)"
            reach_left.append(f"{kind} {figure}")
        free_count = sum(name in spares for name in free)
        summary = (f"{spare_count:,} spare cells in {len(groups)} groups, {len(used_set):,} used"
                   f"{f' ({by_kind})' if by_kind else ''}, {free_count:,} free, {len(ties)} group ties"
                   f"{f', {len(freed_kind)} freed cells' if freed_kind else ''}; worst reach left: "
                   f"{', '.join(reach_left)}")
    else:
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
    parser.add_argument("--base")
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
