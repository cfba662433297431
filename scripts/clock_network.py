#!/usr/bin/env python3
"""Joins the tables of scripts/clock_network.tcl into one report.

Reads stages, sinks and gates at SS and FF, the worst setup paths at SS and
the power at TT from one folder, and writes the report as text, with the main
figures also as JSON. Any table that is missing or empty fails the run.
"""
import argparse
import csv
import json
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEGS = ("corner", "west", "south")


def fail(message):
    print(f"CLOCK NETWORK FAIL: {message}")
    sys.exit(1)


def table(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    for row in rows:
        if None in row or None in row.values():
            fail(f"{path} has a short or long line: {row}")
    return rows


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def short(master):
    return master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", "(SL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=Path)
    parser.add_argument("--name", required=True, help="run name shown in the report")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--json", required=True, type=Path)
    args = parser.parse_args()

    stages = {corner: table(args.tables, f"stages_{corner}.tsv") for corner in ("SS", "FF")}
    sinks = {corner: table(args.tables, f"sinks_{corner}.tsv") for corner in ("SS", "FF")}
    gates = {corner: table(args.tables, f"gates_{corner}.tsv") for corner in ("SS", "FF")}
    paths = table(args.tables, "paths_SS.tsv")
    power = table(args.tables, "power_TT.tsv")

    lines = [f"Clock network of {args.name}", ""]
    figures = {"run": args.name}

    # INSERTION DELAY
    lines.append("Insertion delay of clk at its sinks (late arrivals, ps)")
    lines.append(f"{'sinks':<16}{'count':>7}{'SS mean':>10}{'SS min':>9}{'SS max':>9}{'FF mean':>10}{'FF min':>9}{'FF max':>9}{'levels':>8}")
    groups = defaultdict(lambda: {"SS": [], "FF": [], "levels": []})
    for corner in ("SS", "FF"):
        for row in sinks[corner]:
            if row["clock"] != "clk":
                continue
            keys = ["memories"] if row["kind"] == "memory" else [f"registers {row['leg']}", "registers"]
            for key in keys:
                groups[key][corner].append(float(row["late_ps"]))
                if corner == "SS":
                    groups[key]["levels"].append(int(row["level"]))
    for key in [f"registers {leg}" for leg in LEGS] + ["registers", "memories"]:
        group = groups[key]
        if not group["SS"]:
            fail(f"no clk sinks in {key}")
        lines.append(f"{key:<16}{len(group['SS']):>7}{mean(group['SS']):>10.1f}{min(group['SS']):>9.1f}{max(group['SS']):>9.1f}"
                     f"{mean(group['FF']):>10.1f}{min(group['FF']):>9.1f}{max(group['FF']):>9.1f}{mean(group['levels']):>8.2f}")
    figures["insertion_SS_ps"] = round(mean(groups["registers"]["SS"]), 1)
    figures["insertion_FF_ps"] = round(mean(groups["registers"]["FF"]), 1)
    figures["skew_SS_ps"] = round(max(groups["registers"]["SS"]) - min(groups["registers"]["SS"]), 1)
    figures["tree_levels_mean"] = round(mean(groups["registers"]["levels"]), 2)
    lines.append("")

    # LEVELS BY LEG
    lines.append("Tree cells of clk by leg and level: count by cell, output arrival (late, mean, ps), fanout (mean)")
    lines.append(f"{'leg':<8}{'level':>6}{'cells':>7}  {'by size':<46}{'SS':>8}{'FF':>8}{'fanout':>8}")
    ff_late = {row["cell"]: float(row["late_ps"]) for row in stages["FF"]}
    levels = defaultdict(list)
    for row in stages["SS"]:
        if row["clock"] == "clk":
            levels[(row["leg"], int(row["level"]))].append(row)
    for leg in LEGS:
        for level in sorted(level for (row_leg, level) in levels if row_leg == leg):
            rows = levels[(leg, level)]
            sizes = Counter(short(row["master"]) for row in rows)
            text = " ".join(f"{master} {count}" for master, count in sorted(sizes.items()))
            lines.append(f"{leg:<8}{level:>6}{len(rows):>7}  {text:<46}{mean([float(r['late_ps']) for r in rows]):>8.1f}"
                         f"{mean([ff_late[r['cell']] for r in rows]):>8.1f}{mean([int(r['fanout']) for r in rows]):>8.1f}")
    cells_clk = [row for row in stages["SS"] if row["clock"] == "clk"]
    cells_pclk = [row for row in stages["SS"] if row["clock"] == "pclk"]
    sizes = Counter(short(row["master"]) for row in cells_clk)
    lines.append(f"clk: {len(cells_clk)} tree cells ({', '.join(f'{m} {c}' for m, c in sorted(sizes.items()))}); "
                 f"pclk: {len(cells_pclk)}")
    figures["tree_cells_clk"] = len(cells_clk)
    lines.append("")

    # CLOCK GATES
    lines.append("Clock gates: registers below, fanout of the gate's output, Manhattan distance from the gate to their")
    lines.append("centroid and from the centroid to the farthest, arrivals at the gate's output and mean at its registers (late, ps)")
    lines.append(f"{'gate':<40}{'leg':<7}{'level':>6}{'regs':>6}{'fan':>5}{'dist':>7}{'far':>7}{'SS gate':>9}{'SS regs':>9}{'FF gate':>9}{'FF regs':>9}")
    ff_gates = {row["gate"]: row for row in gates["FF"]}
    for row in sorted(gates["SS"], key=lambda r: -int(r["registers"])):
        ff = ff_gates[row["gate"]]
        name = row["gate"].replace("\\", "")
        lines.append(f"{name:<40}{row['leg']:<7}{row['level']:>6}{row['registers']:>6}{row['fanout']:>5}{float(row['distance_um']):>7.1f}"
                     f"{float(row['farthest_um']):>7.1f}{float(row['gate_late_ps']):>9.1f}{float(row['registers_late_ps']):>9.1f}"
                     f"{float(ff['gate_late_ps']):>9.1f}{float(ff['registers_late_ps']):>9.1f}")
    figures["clock_gates"] = len(gates["SS"])
    lines.append("")

    # SHARED LATENCY
    below_launch = [float(row["launch_below_ps"]) for row in paths]
    below_capture = [float(row["capture_below_ps"]) for row in paths]
    shared = [float(row["shared_late_ps"]) for row in paths]
    slacks = [float(row["slack_ps"]) for row in paths]
    lines.append(f"Worst setup paths at SS between registers of one clock: {len(paths)} (slack {min(slacks):.1f} to {max(slacks):.1f} ps)")
    lines.append("latency below the last tree pin that launch and capture share (launch late, capture early, ps)")
    lines.append(f"  shared part, late: mean {mean(shared):.1f}")
    lines.append(f"  launch below it:   mean {mean(below_launch):.1f}, max {max(below_launch):.1f}")
    lines.append(f"  capture below it:  mean {mean(below_capture):.1f}, max {max(below_capture):.1f}")
    pins = Counter(row["shared_pin"].replace("\\", "") for row in paths)
    lines.append("  most shared pins: " + ", ".join(f"{pin} ({count})" for pin, count in pins.most_common(5)))
    figures["paths"] = len(paths)
    figures["below_shared_launch_ps"] = round(mean(below_launch), 1)
    figures["below_shared_capture_ps"] = round(mean(below_capture), 1)
    lines.append("")

    # POWER
    sums = defaultdict(float)
    for row in power:
        clock = row["clock"]
        if row["kind"] in ("buffer", "gate"):
            kind = "buffers and inverters" if row["kind"] == "buffer" else "clock gates"
            sums[(clock, kind, "internal")] += float(row["internal_w"])
            sums[(clock, kind, "leakage")] += float(row["leakage_w"])
            sums[(clock, kind, "wire")] += float(row["wire_w"])
            sums[(clock, kind, "tree pins")] += float(row["tree_pins_w"])
            sums[(clock, "sink pins", row["sink_pin_kind"])] += float(row["sink_pins_w"])
        elif row["kind"] in ("register", "memory"):
            sums[(clock, f"{row['kind']} cells", "internal")] += float(row["internal_w"])
        else:
            fail(f"unknown kind in the power table: {row['kind']}")
    lines.append("Clock power at TT on the workload's activity (mW)")
    lines.append(f"{'clock':<6}{'part':<24}{'internal':>10}{'leakage':>10}{'wire':>10}{'tree pins':>11}{'total':>10}")
    network = 0.0
    for clock in ("clk", "pclk"):
        for kind in ("buffers and inverters", "clock gates"):
            parts = [sums[(clock, kind, part)] * 1e3 for part in ("internal", "leakage", "wire", "tree pins")]
            network += sum(parts)
            lines.append(f"{clock:<6}{kind:<24}" + "".join(f"{p:>10.3f}" for p in parts[:3]) + f"{parts[3]:>11.3f}{sum(parts):>10.3f}")
    lines.append(f"clock network without the sinks' pins: {network:.3f} mW")
    for clock in ("clk", "pclk"):
        pins = sum(value for (c, kind, part), value in sums.items() if c == clock and kind == "sink pins") * 1e3
        lines.append(f"{clock:<6}switching of the sinks' clock pins: {pins:.3f} mW")
        for kind in ("register cells", "memory cells"):
            lines.append(f"{clock:<6}{kind}, internal power (clock and data together): {sums[(clock, kind, 'internal')] * 1e3:.3f} mW")
    figures["clock_network_mW"] = round(network, 3)
    figures["sink_pins_mW"] = round(sum(v for (c, k, p), v in sums.items() if k == "sink pins") * 1e3, 3)

    args.report.write_text("\n".join(lines) + "\n")
    args.json.write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
