#!/usr/bin/env python3
"""Workload power of a finished build by unit, class, register group and memory."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_PCT = 0.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_PINS = {"A"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PARTS = ("internal", "switching", "leakage", "fixed")
CLASSES = ("sequential", "combinational", "clock", "macro")
FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw",
           "sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
           "clock": "clock_power_mw", "macro": "macro_power_mw", "total": "power_mw"}


def fail(message):
    sys.exit(f"power_report: {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


# INPUTS
def read_units(path):
    rows = []
    for line in need(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            words = line.split()
            if len(words) != 2:
                fail(f"unit row '{line}' in {path} is not a name and a pattern")
            rows.append((words[0], re.compile(words[1])))
    return rows


def unit_of(name, rows):
    for label, pattern in rows:
        match = pattern.search(name)
        if match:
            return match.group(1) if label == "\\1" else label
    fail(f"{name} matches no row of the unit table")


def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed row '{line.strip()}'")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: unparsed row '{line.strip()}'")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_groups_log(path):
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    finished = False
    for line in need(path).read_text().splitlines():
        if line.startswith("GROUP "):
            words = line.split(" ", 2)
            if len(words) != 3 or words[1] not in groups:
                fail(f"{path}: unparsed line '{line}'")
            groups[words[1]].add(words[2])
        elif line.startswith("CLOCK "):
            words = line.split()
            clocks[words[1]] = (float(words[2]), int(words[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished or not groups["sequential"] or not groups["clock"] or "clk" not in clocks:
        fail(f"{path}: the sign-off group list did not finish")
    return groups, clocks


def read_activity(path):
    activity = {}
    for line in need(path).read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: unparsed line '{line[:80]}'")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


def read_samples(folder):
    folder = Path(folder)
    groups = list(csv.DictReader(open(need(folder / "groups.tsv")), delimiter="\t"))
    gates = list(csv.DictReader(open(need(folder / "gates.tsv")), delimiter="\t"))
    memories = list(csv.DictReader(open(need(folder / "memories.tsv")), delimiter="\t"))
    counts = {"group": {}, "gate": {}, "memory": {}}
    edges = None
    ended = False
    for line in need(folder / "workload.log").read_text().splitlines():
        if not line.startswith("SAMPLE "):
            continue
        words = line.split()
        try:
            if words[1] == "edges":
                edges, start, end = int(words[2]), float(words[4]), float(words[6])
            elif words[1] in counts:
                counts[words[1]][int(words[2])] = [int(word) for word in words[3:]]
            elif words[1] == "end":
                ended = True
        except (IndexError, ValueError):
            fail(f"{folder / 'workload.log'}: unparsed line '{line}'")
    if not ended or not edges:
        fail(f"{folder / 'workload.log'}: the sampled run did not finish")
    for kind, table in (("group", groups), ("gate", gates), ("memory", memories)):
        if len(counts[kind]) != len(table):
            fail(f"{folder / 'workload.log'}: {len(counts[kind])} {kind} counts for {len(table)} rows")
    return groups, gates, memories, counts, edges, (end - start) / edges


def read_macro_energy(paths):
    energy = {}
    for path in paths:
        text = need(path).read_text()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*(?:pin|bus)\s*\(", text, re.S)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not cell or not pin:
            fail(f"{path}: no internal power on the clock pin")
        values = [float(value) for value in re.findall(r'values\s*\(\s*"([-0-9.e]+)', pin.group(1))]
        if len(values) != 2:
            fail(f"{path}: the clock pin's rise and fall energy are not two tables")
        energy[cell.group(1)] = sum(values) * 1e-12
        if unit is None:
            fail(f"{path}: no power unit")
    return energy


# NETLIST
def read_netlist(path):
    text = need(path).read_text()
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path}: no module")
    body = text[text.index(";", start) + 1:end]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3), re.S):
            nets = [net.strip() for net in value.strip("{}").split(",") if net.strip()]
            pins[pin] = nets
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells, aliases


def drivers_of(cells, aliases):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin)
    for net, source in aliases.items():
        drivers.setdefault(net, ("assign", source))
    return drivers


def gate_of(net, cells, drivers, memo):
    path = []
    gate = None
    while True:
        if net in memo:
            gate = memo[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            gate = net
            break
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, pins = cells[name]
        if cell.startswith("TIE"):
            gate = "tied"
            break
        if GATE_CELL.match(cell):
            gate = re.sub(r"\.u_icg(_clone\d+)?$", "", name)
            break
        inputs = [nets[0] for input_pin, nets in pins.items() if input_pin in PASS_PINS]
        if len(pins) != 2 or not inputs:
            gate = f"?{name}"
            break
        net = inputs[0]
    for visited in path:
        memo[visited] = gate
    return gate


def flop_base(name):
    return re.sub(r"\$.*$", "", name)


def group_of(base, names):
    probe = base
    while True:
        if probe in names:
            return probe
        trimmed = re.sub(r"\[\d+\]$", "", probe)
        if trimmed == probe:
            return None
        probe = trimmed


# TABLES
def mw(value):
    return f"{value * 1e3:.3f}"


def pct(value):
    return "-" if value is None else f"{100.0 * value:.1f}"


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the build folder of the final layout and its sign-off")
    parser.add_argument("--name", required=True, help="the run's name in the tables")
    parser.add_argument("--samples", required=True, help="folder of the sampled workload run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=25, help="rows of the ranked tables in the summary")
    args = parser.parse_args()

    # A make signoff run keeps its layout build in signoff/ below the folder given.
    build = Path(args.build)
    if not (build / "signoff/report.json").is_file() and (build / "signoff/signoff/report.json").is_file():
        build = build / "signoff"
    signoff = build / "signoff"
    results = build / "results/asap7/cqi_engine/base"
    network = build / "checks/clock_network"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    report = json.loads(need(signoff / "report.json").read_text())
    figures = report.get("figures", {})
    for key in FIGURES.values():
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{signoff / 'report.json'} has no figure {key}")
    if "SCRIPT FINISHED" not in need(signoff / "power/power.log").read_text():
        fail(f"{signoff / 'power/power.log'}: the sign-off power run did not finish")
    limits = tomllib.loads(need(args.limits).read_text())
    fixed_mw = limits.get("power", {}).get("macro_mw", {})
    if not fixed_mw:
        fail(f"{args.limits} has no [power] macro_mw")
    units = read_units(args.units)
    instances = read_instances(signoff / "power/instances.tsv")
    sign_groups, clocks = read_groups_log(signoff / "power/clocks.log")
    activity = read_activity(signoff / "activity/activity.tcl")
    energy = read_macro_energy(args.macro_lib)
    rtl_groups, rtl_gates, rtl_memories, counts, edges, period_ns = read_samples(args.samples)
    cells, aliases = read_netlist(results / "6_final.v")
    clock_rate = activity["clk"][0] / 2.0
    name = args.name

    # BY UNIT AND CLASS
    unit_order = [label for label, _ in units]
    unit_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    class_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    power = {}
    logic_power = defaultdict(float)
    macro_rows = []
    for instance, cell, internal, switching, leakage in instances:
        if PHYSICAL.match(cell):
            if internal or switching or leakage:
                fail(f"{instance} ({cell}) draws power")
            continue
        fixed = 0.0
        if MACRO.match(cell):
            if cell not in fixed_mw:
                fail(f"{cell} has no macro_mw in {args.limits}")
            fixed = fixed_mw[cell] * 1e-3
            kind = "macro"
            row = instance
            macro_rows.append(instance)
        else:
            kind = ("clock" if instance in sign_groups["clock"] else
                    "sequential" if instance in sign_groups["sequential"] else "combinational")
            row = unit_of(instance, units)
        power[instance] = (cell, internal, switching, leakage, fixed)
        if kind == "combinational":
            logic_power[row] += internal + switching
        for table, key in ((unit_rows, row), (class_rows, kind)):
            entry = table[key]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, fixed), 1):
                entry[index] += value
    if len(macro_rows) != sum(1 for memory in rtl_memories):
        fail(f"{len(macro_rows)} macros in the instance file, {len(rtl_memories)} in the RTL")

    def ordered_units():
        standard = [key for key in unit_rows if key not in macro_rows]
        return sorted(standard, key=lambda key: (unit_order.index(key) if key in unit_order
                                                 else unit_order.index("\\1"), key)) + sorted(macro_rows)

    header = ["row", "cells", "internal_mW", "switching_mW", "leakage_mW", "fixed_mW", "total_mW"]
    unit_table = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key in ordered_units():
        entry = unit_rows[key]
        label = f"{key} (fixed estimate)" if key in macro_rows else key
        unit_table.append([label, entry[0]] + [mw(value) for value in entry[1:]] + [mw(sum(entry[1:]))])
        totals = [total + value for total, value in zip(totals, entry)]
    unit_table.append(["total", totals[0]] + [mw(value) for value in totals[1:]] + [mw(sum(totals[1:]))])
    write_table(out / "units.tsv", header, unit_table)

    # Each part, class and the total against the sign-off figures.
    checks = []
    measured = dict(zip(PARTS, totals[1:]))
    measured["total"] = sum(totals[1:])
    expected = {part: figures[FIGURES[part]] for part in ("internal", "switching", "leakage", "total")}
    expected["fixed"] = figures["power_mw"] - sum(figures[FIGURES[part]] for part in ("internal", "switching", "leakage"))
    for kind in CLASSES:
        measured[kind] = sum(class_rows[kind][1:])
        expected[kind] = figures[FIGURES[kind]]
    class_table = []
    for key in PARTS + CLASSES + ("total",):
        value = measured[key] * 1e3
        reference = expected[key]
        difference = 100.0 * (value - reference) / reference if reference else (0.0 if not value else math.inf)
        entry = class_rows.get(key)
        cells_in = entry[0] if entry and key in CLASSES else ""
        split = [mw(part) for part in entry[1:]] if entry and key in CLASSES else ["", "", "", ""]
        source = FIGURES.get(key, "power_mw - internal - switching - leakage")
        class_table.append([key, cells_in] + split + [f"{value:.3f}", f"{reference:.3f}", source, f"{difference:+.3f}"])
        if abs(difference) > TOLERANCE_PCT:
            checks.append(f"{key} {value:.3f} mW against sign-off's {reference:.3f} mW ({difference:+.2f}%)")
    write_table(out / "classes.tsv", ["part_or_class", "cells", "internal_mW", "switching_mW", "leakage_mW",
                                      "fixed_mW", "report_mW", "signoff_mW", "signoff_figure", "difference_%"],
                class_table)

    # The instance file and the final netlist must hold the same cells.
    listed = {name for name, (cell, _) in cells.items() if not PHYSICAL.match(cell)}
    missing = sorted(listed - set(power))
    extra = sorted(set(power) - listed)
    if missing or extra:
        fail(f"{len(missing)} cells of the final netlist have no row in the instance file and {len(extra)} rows no cell "
             f"(first {(missing + extra)[0]})")

    # CLOCK GATES
    drivers = drivers_of(cells, aliases)
    memo = {}
    flop_gate = {}
    for instance, (cell, pins) in cells.items():
        if FLOP_CELL.match(cell) and "CLK" in pins:
            flop_gate[instance] = gate_of(pins["CLK"][0], cells, drivers, memo)
    unknown = sorted({gate for gate in flop_gate.values() if gate.startswith("?")})
    if unknown:
        fail(f"clock trace stops at {unknown[0]}, which is neither a buffer nor a clock gate")
    gate_share = {}
    gate_rows = []
    for row in rtl_gates:
        count = counts["gate"][int(row["number"])][0]
        gate_share[row["gate"]] = count / edges
        clones = sorted(instance for instance, (cell, _) in cells.items()
                        if GATE_CELL.match(cell) and re.sub(r"\.u_icg(_clone\d+)?$", "", instance) == row["gate"])
        if not clones:
            fail(f"clock gate {row['gate']} of the RTL is not in the final netlist")
        netlist_shares = []
        for clone in clones:
            if f"{clone}.GCLK" not in activity:
                fail(f"no sign-off activity for {clone}.GCLK")
            netlist_shares.append(activity[f"{clone}.GCLK"][0] / 2.0 / clock_rate)
        registers = sum(1 for gate in flop_gate.values() if gate == row["gate"])
        gate_power = sum(sum(power[clone][1:4]) for clone in clones)
        gate_rows.append([row["gate"], len(clones), registers, pct(count / edges),
                          pct(sum(netlist_shares) / len(netlist_shares)), mw(gate_power)])
    write_table(out / "gates.tsv", ["gate", "cells", "flops", "enabled_rtl_%", "enabled_netlist_%", "gate_power_mW"],
                gate_rows)

    # REGISTER GROUPS
    names = {row["group"]: row for row in rtl_groups}
    members = defaultdict(list)
    unmatched_flops = []
    for instance in flop_gate:
        group = group_of(flop_base(instance), names)
        if group is None:
            unmatched_flops.append(instance)
        else:
            members[group].append(instance)
    flop_data = {}
    for instance in flop_gate:
        pins = cells[instance][1]
        output = "QN" if "QN" in pins else "Q"
        key = f"{instance}.{output}"
        if key not in activity:
            if pins.get(output):
                fail(f"no sign-off activity for {key}")
            continue
        flop_data[instance] = activity[key][0] / clock_rate

    # The clock pin's share of a flop's internal power, from a fit over every
    # flop of the same cell: internal power against the toggle rates at its
    # clock and output pins.
    fits = {}
    by_cell = defaultdict(list)
    for instance in flop_gate:
        if instance in flop_data:
            cell = cells[instance][0]
            clock_key = f"{instance}.CLK"
            by_cell[cell].append((activity.get(clock_key, (0.0, 0.0))[0] / 2.0, flop_data[instance] * clock_rate,
                                  power[instance][1]))
    for cell, samples in by_cell.items():
        sxx = sum(x * x for x, _, _ in samples)
        sxy = sum(x * y for x, y, _ in samples)
        syy = sum(y * y for _, y, _ in samples)
        sxp = sum(x * p for x, _, p in samples)
        syp = sum(y * p for _, y, p in samples)
        determinant = sxx * syy - sxy * sxy
        if len(samples) < 20 or determinant <= 0:
            continue
        fits[cell] = ((sxp * syy - syp * sxy) / determinant, (syp * sxx - sxp * sxy) / determinant)
    if not fits:
        fail("no flop cell has enough flops for the clock pin fit")
    default_fit = max(fits.items(), key=lambda item: len(by_cell[item[0]]))[1]
    fit_lines = [f"{cell}: {fits[cell][0] * 1e15:.2f} fJ per clock cycle, {fits[cell][1] * 1e15:.2f} fJ per output "
                 f"toggle ({len(by_cell[cell])} flops)" for cell in sorted(fits)]

    # Data gating saves the group's own data power and the logic behind it,
    # which is taken as the unit's logic power shared out by output toggles.
    unit_toggles = defaultdict(float)
    for instance, toggles in flop_data.items():
        unit_toggles[unit_of(instance, units)] += toggles

    group_table = []
    unmatched_bits = 0
    candidates_gate = []
    candidates_data = []
    for row in rtl_groups:
        number = int(row["number"])
        same, flips, idle, high = counts["group"][number]
        bits = int(row["bits"])
        flops = members.get(row["group"], [])
        unmatched_bits += max(0, bits - len(flops))
        if len(flops) > bits:
            fail(f"{row['group']} has {len(flops)} flops for {bits} bits")
        unit = unit_of(flops[0] if flops else row["group"], units)
        gates = sorted({flop_gate[flop] for flop in flops})
        gate = ",".join(gates) if gates else "-"
        share = None
        if len(gates) == 1:
            share = 1.0 if gates[0] == "clk" else gate_share.get(gates[0])
        internal = sum(power[flop][1] for flop in flops)
        switching = sum(power[flop][2] for flop in flops)
        netlist_bit = (sum(1.0 - flop_data.get(flop, 0.0) for flop in flops) / len(flops)) if flops else None
        idle_share = same / edges
        bit_share = 1.0 - flips / (bits * edges)
        group_table.append([unit, row["group"], bits, len(flops), pct(idle_share), pct(bit_share), pct(netlist_bit),
                            gate, pct(share), mw(internal)])

        # Finer gating clocks a group only at the edges where one of its bits
        # changes, which is the least that any enable can give.
        if flops and share is not None:
            clock_power = sum(fits.get(cells[flop][0], default_fit)[0] * activity.get(f"{flop}.CLK", (0.0, 0.0))[0] / 2.0
                              for flop in flops)
            change = 1.0 - idle_share
            if share > change:
                saving = clock_power * (share - change) / share
                candidates_gate.append((saving, row["group"], bits, gate, share, change, clock_power))
        if flops and row["valid"] and flips:
            data_power = switching + sum(power[flop][1] - fits.get(cells[flop][0], default_fit)[0] *
                                         activity.get(f"{flop}.CLK", (0.0, 0.0))[0] / 2.0 for flop in flops)
            unit_share = sum(flop_data.get(flop, 0.0) for flop in flops) / max(unit_toggles[unit], 1e-12)
            data_power += logic_power[unit] * unit_share
            wasted = idle / max(1, edges - same)
            # Where every change comes with the flag low, the flag marks the
            # next cycle and not the stored value, so no hold applies.
            if wasted >= 0.999:
                continue
            candidates_data.append((data_power * wasted, row["group"], bits, row["valid"], wasted, data_power))
    write_table(out / "registers.tsv", ["unit", "group", "bits", "flops", "edges_unchanged_%", "bit_unchanged_rtl_%",
                                        "bit_unchanged_netlist_%", "clock_gate", "gate_enabled_%", "internal_mW"],
                group_table)

    # MEMORIES
    memory_table = []
    candidates_memory = []
    stages = {row["cell"]: row for row in csv.DictReader(open(need(network / "stages_FF.tsv")), delimiter="\t")}
    sinks = list(csv.DictReader(open(need(network / "sinks_FF.tsv")), delimiter="\t"))
    sink_late = {row["pin"].replace("\\", ""): float(row["late_ps"]) for row in sinks}
    gate_delays = []
    for row in stages.values():
        if GATE_CELL.match(row["master"]) and row["parent"] in stages:
            gate_delays.append(float(row["late_ps"]) - float(stages[row["parent"]]["late_ps"]))
    if not gate_delays:
        fail(f"{network / 'stages_FF.tsv'} has no clock gate below a stage")
    gate_delay = sum(gate_delays) / len(gate_delays)
    for row in rtl_memories:
        instance = row["memory"]
        if instance not in power:
            fail(f"memory {instance} of the RTL is not in the instance file")
        cell, internal, switching, leakage, fixed = power[instance]
        access, write = counts["memory"][int(row["number"])]
        clock_power = energy[cell] * clock_rate
        ce_key = f"{instance}.ce_in"
        ce_duty = activity[ce_key][1] if ce_key in activity else None
        pins = cells[instance][1]
        clock_net = pins["clk"][0]
        buffer = drivers.get(clock_net, ("", ""))[0]
        launching = set()
        for pin in ("ce_in", "we_in", "addr_in"):
            for net in pins.get(pin, []):
                source = drivers.get(net)
                while source and source[0] != "assign" and not FLOP_CELL.match(cells[source[0]][0]):
                    through = cells[source[0]][1]
                    source = drivers.get(through["A"][0]) if len(through) == 2 and "A" in through else None
                if source and source[0] != "assign":
                    launching.add(source[0])
        memory_late = sink_late.get(f"{instance}/clk")
        register_late = [sink_late[f"{flop}/CLK"] for flop in launching if f"{flop}/CLK" in sink_late]
        lead = (sum(register_late) / len(register_late) - memory_late) if register_late and memory_late else None
        buffer_delay = None
        if buffer in stages and stages[buffer]["parent"] in stages:
            buffer_delay = float(stages[buffer]["late_ps"]) - float(stages[stages[buffer]["parent"]]["late_ps"])
        memory_table.append([instance, cell, pct(access / edges), pct(write / edges), pct((access - write) / edges),
                             pct(ce_duty), mw(internal), mw(clock_power), mw(switching), mw(leakage), mw(fixed),
                             mw(internal + switching + leakage + fixed),
                             "-" if lead is None else f"{lead:.1f}",
                             "-" if buffer_delay is None else f"{buffer_delay:.1f}"])
        saving = clock_power * (1.0 - access / edges)
        candidates_memory.append((saving, instance, access / edges, lead, buffer_delay))
    write_table(out / "memories.tsv", ["memory", "macro", "access_%", "write_%", "read_%", "ce_high_netlist_%",
                                       "internal_mW", "clock_pin_mW", "switching_mW", "leakage_mW", "fixed_mW",
                                       "total_mW", "lead_FF_ps", "tap_buffer_FF_ps"], memory_table)

    # CANDIDATES
    ranked = []
    for saving, instance, access, lead, buffer_delay in candidates_memory:
        ranked.append((saving, "memory clock gate", instance,
                       f"{pct(1 - access)}% of edges without access"
                       + ("" if lead is None else f"; lead {lead:.1f} ps at FF, {lead - gate_delay:.1f} with a gate")))
    for saving, group, bits, gate, share, change, clock_power in candidates_gate:
        ranked.append((saving, "finer clock gate", f"{group} ({bits} bits)",
                       f"under {gate} clocked {pct(share)}%, changes at {pct(change)}% of edges"))
    for saving, group, bits, valid, wasted, data_power in candidates_data:
        ranked.append((saving, "data gating", f"{group} ({bits} bits)",
                       f"{pct(wasted)}% of its changes while {valid} is low"))
    ranked = sorted((item for item in ranked if item[0] >= 1e-6), key=lambda item: -item[0])
    write_table(out / "candidates.tsv", ["rank", "saving_mW", "kind", "object", "basis"],
                [[index, mw(saving), kind, item, basis] for index, (saving, kind, item, basis) in enumerate(ranked, 1)])

    # SUMMARY
    kinds = defaultdict(float)
    for saving, kind, _, _ in ranked:
        kinds[kind] += saving
    lines = [f"Power of {name}: sign-off's instance file on the final netlist, workload at "
             f"{1e12 / clock_rate:.1f} ps, sampled RTL run of the same workload "
             f"({edges} clk edges at {period_ns * 1e3:.1f} ps)", ""]
    lines += ["BY UNIT (mW)"] + text_table(header, unit_table) + [""]
    lines += ["BY PART AND CLASS AGAINST SIGN-OFF (mW)"]
    lines += text_table(["part_or_class", "report", "signoff", "difference_%"],
                        [[row[0], row[6], row[7], row[9]] for row in class_table]) + [""]
    lines += ["CLOCK GATES"] + text_table(["gate", "cells", "flops", "enabled_rtl_%", "enabled_netlist_%", "power_mW"],
                                          gate_rows) + [""]
    lines += [f"REGISTER GROUPS: {len(rtl_groups)} groups, {sum(int(row['bits']) for row in rtl_groups)} RTL bits, "
              f"{sum(len(value) for value in members.values())} final flops matched, {unmatched_bits} RTL bits without "
              f"a flop, {len(unmatched_flops)} flops without a group"]
    heaviest = sorted(group_table, key=lambda row: -float(row[9]))[:args.top]
    lines += text_table(["unit", "group", "bits", "flops", "unchanged_%", "bit_rtl_%", "bit_netlist_%", "gate",
                         "gate_on_%", "internal_mW"], heaviest) + [""]
    lines += ["MEMORIES"] + text_table(["memory", "macro", "access_%", "write_%", "read_%", "ce_netlist_%",
                                        "internal", "clock_pin", "switching", "leakage", "fixed", "total",
                                        "lead_ps", "tap_ps"], memory_table) + [""]
    lines += ["FLOP INTERNAL ENERGY FIT"] + fit_lines + [""]
    lines += [f"CANDIDATES (clock gate stage delay at FF {gate_delay:.1f} ps, mean of {len(gate_delays)})"]
    lines += [f"{kind}: {mw(total)} mW in all" for kind, total in sorted(kinds.items())]
    lines += text_table(["rank", "saving_mW", "kind", "object", "basis"],
                        [[index, mw(saving), kind, item, basis]
                         for index, (saving, kind, item, basis) in enumerate(ranked[:args.top], 1)]) + [""]
    if unmatched_flops:
        lines.append("Flops without an RTL group: " + ", ".join(sorted(unmatched_flops)[:8])
                     + (" ..." if len(unmatched_flops) > 8 else ""))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if checks:
        fail("; ".join(checks))
    print(f"power_report: every part, class and the total within {TOLERANCE_PCT}% of sign-off's figures ({name})")


if __name__ == "__main__":
    main()
