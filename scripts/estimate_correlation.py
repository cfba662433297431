#!/usr/bin/env python3
"""Placement estimate after the clock tree against extraction after routing, path by path at SS."""

import argparse
import csv
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys
from collections import defaultdict

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "estimate_correlation.tcl")
TERMS = ("slack", "wire_delay", "cell_delay", "start_delay", "launch_latency", "capture_latency",
         "wire_cap", "pin_cap", "mean_slew")
LENGTH_BUCKETS = (5.0, 20.0, 50.0, 100.0, 200.0, float("inf"))
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")


def fail(message):
    sys.exit(f"estimate_correlation: {message}")


def run_timer(timer, environment, log_path):
    command = shlex.split(timer) + [SCRIPT]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                stderr=subprocess.STDOUT)
    text = open(log_path).read()
    if result.returncode != 0 or "correlation: done" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"timing run failed (exit {result.returncode}), see {log_path}:\n{tail}")


def check_annotation(log_path):
    """The SPEF must belong to the routed database: every driver of a net it names is joined to all loads."""
    text = open(log_path).read()
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if not partial or not unannotated:
        fail(f"no parasitic annotation report in {log_path}")
    if int(partial.group(1)):
        fail(f"{partial.group(1)} drivers are partly annotated: the SPEF does not match the routed database")
    return int(unannotated.group(1))


def read_paths(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for key in row:
            if key not in ("index", "start", "end", "cells"):
                row[key] = float(row[key])
        row["cells"] = set(row["cells"].split())
        # Clock to output of the launching register counts as a stage.
        row["cell_delay"] += row["start_delay"]
    return rows


def spef_totals(path):
    """Total wire capacitance (fF) and resistance (ohm) of every net, by its name in the design."""
    names = {}
    capacitance = {}
    resistance = defaultdict(float)
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = fields[1]
                capacitance[net] = float(fields[2]) * cap_scale
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*PORTS"):
                section = None
            elif section == "names" and line.startswith("*"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif section == "res" and line.strip():
                resistance[net] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    if not capacitance:
        fail(f"{path} holds no nets")
    totals = {}
    for key, cap in capacitance.items():
        totals[names.get(key, key.replace("\\", ""))] = (cap, resistance[key])
    return totals


def read_nets(path):
    with open(path) as stream:
        nets = list(csv.DictReader(stream, delimiter="\t"))
    # The database escapes brackets in flattened names and the SPEF reader's names carry none.
    for net in nets:
        net["net"] = net["net"].replace("\\", "")
    return nets


def net_classes(nets, extracted, estimated):
    """Routed length by layer and R and C per um, by net class."""
    classes = {}
    missing = [net["net"] for net in nets if net["net"] not in extracted]
    if len(missing) > 0.01 * len(nets):
        fail(f"{len(missing)} of {len(nets)} routed nets are not in the extracted parasitics, such as {missing[0]}")
    for net in nets:
        kind = "clock" if net["type"] == "CLOCK" else "signal"
        entry = classes.setdefault(kind, {"nets": 0, "length": 0.0, "layers": defaultdict(float),
                                          "vias": 0, "ext_cap": 0.0, "ext_res": 0.0,
                                          "matched_length": 0.0, "matched_ext_cap": 0.0,
                                          "matched_ext_res": 0.0, "est_cap": 0.0, "est_res": 0.0,
                                          "matched": 0, "buckets": defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])})
        length = sum(float(net[layer]) for layer in LAYERS if layer in net)
        if length <= 0.0 or net["net"] not in extracted:
            continue
        entry["nets"] += 1
        entry["length"] += length
        entry["vias"] += int(net["vias"])
        for layer in LAYERS:
            if layer in net:
                entry["layers"][layer] += float(net[layer])
        cap, res = extracted[net["net"]]
        entry["ext_cap"] += cap
        entry["ext_res"] += res
        if net["net"] in estimated:
            estimated_cap, estimated_res = estimated[net["net"]]
            entry["matched"] += 1
            entry["matched_length"] += length
            entry["matched_ext_cap"] += cap
            entry["matched_ext_res"] += res
            entry["est_cap"] += estimated_cap
            entry["est_res"] += estimated_res
            bucket = entry["buckets"][next(limit for limit in LENGTH_BUCKETS if length < limit)]
            bucket[0] += 1
            bucket[1] += length
            bucket[2] += cap
            bucket[3] += estimated_cap
            bucket[4] += res
            bucket[5] += estimated_res
    if not classes.get("signal", {}).get("nets") or not classes.get("clock", {}).get("nets"):
        fail("routed signal or clock nets are missing from the extracted parasitics")
    return classes


def mean(values):
    return statistics.fmean(values) if values else 0.0


def write_table(path, extracted, estimated, same_netlist):
    columns = ["index", "start", "end"]
    for term in TERMS:
        columns += [f"{term}_est", f"{term}_ext"]
        if same_netlist:
            columns.append(f"{term}_est_routed")
    columns += ["routed_length", "cells_changed"]
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for index, (ext, est) in enumerate(zip(extracted, estimated)):
            row = [ext["index"], ext["start"], ext["end"]]
            for term in TERMS:
                row += [f"{est[term]:.2f}", f"{ext[term]:.2f}"]
                if same_netlist:
                    row.append(f"{same_netlist[index][term]:.2f}")
            row += [f"{ext['routed_length']:.1f}", len(ext["cells"] - est["cells"])]
            writer.writerow(row)


def summary(extracted, estimated, same_netlist, classes, worst_count, unannotated, estimate_source):
    lines = []
    lines.append("PATHS (ps, fF; estimate at the clock tree against extraction after routing)")
    header = f"{'term':16} {'paths':>6} {'est':>9} {'ext':>9} {'ext-est':>9}"
    if same_netlist:
        header += f" {'est(rt)':>9} {'ext-est(rt)':>12}"
    lines.append(header)
    for label, count in (("all", len(extracted)), (f"worst {worst_count}", worst_count)):
        for term in TERMS:
            ext_values = [row[term] for row in extracted[:count]]
            est_values = [row[term] for row in estimated[:count]]
            line = (f"{term:16} {label:>6} {mean(est_values):9.2f} {mean(ext_values):9.2f} "
                    f"{mean(ext_values) - mean(est_values):9.2f}")
            if same_netlist:
                routed_values = [row[term] for row in same_netlist[:count]]
                line += f" {mean(routed_values):9.2f} {mean(ext_values) - mean(routed_values):12.2f}"
            lines.append(line)
        lines.append("")

    worst_ext = min(row["slack"] for row in extracted)
    worst_est = min(row["slack"] for row in estimated)
    lines.append(f"WNS over these endpoints: estimate {worst_est:.1f} ps, extracted {worst_ext:.1f} ps, "
                 f"gap {worst_est - worst_ext:.1f} ps")
    if same_netlist:
        worst_routed = min(row["slack"] for row in same_netlist)
        lines.append(f"WNS on the routed netlist with the estimate: {worst_routed:.1f} ps")
    for label, other in (("clock tree database", estimated), ("routed database", same_netlist)):
        if other:
            errors = [ext["slack"] - est["slack"] for ext, est in zip(extracted, other)]
            lines.append(f"slack ext-est per path, estimate on the {label}: mean {mean(errors):.1f}, "
                         f"deviation {statistics.pstdev(errors):.1f}, from {min(errors):.1f} to {max(errors):.1f} ps")
    changed = sum(1 for ext, est in zip(extracted, estimated) if ext["cells"] - est["cells"])
    lines.append(f"routed paths with a cell or size that the clock tree database's path lacks: {changed} of {len(extracted)}")
    lines.append(f"drivers without extracted parasitics: {unannotated}")

    # Slack gap split into its terms, mean over all paths
    gap = {}
    for term in ("slack", "launch_latency", "capture_latency", "cell_delay", "wire_delay"):
        gap[term] = mean([ext[term] - est[term] for ext, est in zip(extracted, estimated)])
    other = gap["slack"] - (gap["capture_latency"] - gap["launch_latency"] - gap["cell_delay"] - gap["wire_delay"])
    lines.append("")
    lines.append("SLACK GAP BY CAUSE (ext - est, mean over all paths, ps)")
    lines.append(f"  launch latency   {-gap['launch_latency']:8.2f}")
    lines.append(f"  capture latency  {gap['capture_latency']:8.2f}")
    lines.append(f"  cell delay       {-gap['cell_delay']:8.2f}")
    lines.append(f"  wire delay       {-gap['wire_delay']:8.2f}")
    lines.append(f"  setup and CRPR   {other:8.2f}")
    lines.append(f"  slack            {gap['slack']:8.2f}")

    lines.append("")
    lines.append("NETS BY CLASS (routed length in um; R in ohm/um, C in fF/um per routed um;")
    lines.append(f"estimate on the {estimate_source})")
    for kind in ("signal", "clock"):
        entry = classes[kind]
        shares = "  ".join(f"{layer} {entry['layers'][layer]:.0f} ({100.0 * entry['layers'][layer] / entry['length']:.1f}%)"
                           for layer in LAYERS if entry["layers"][layer] > 0)
        lines.append(f"{kind}: {entry['nets']} nets, {entry['length']:.0f} um, {entry['vias']} vias")
        lines.append(f"  by layer: {shares}")
        lines.append(f"  extracted: R {entry['ext_res'] / entry['length']:.2f}  C {entry['ext_cap'] / entry['length']:.4f}")
        if entry["matched"]:
            lines.append(f"  on {entry['matched']} nets in both databases: estimated R {entry['est_res'] / entry['matched_length']:.2f}"
                         f"  C {entry['est_cap'] / entry['matched_length']:.4f}  against extracted "
                         f"R {entry['matched_ext_res'] / entry['matched_length']:.2f}"
                         f"  C {entry['matched_ext_cap'] / entry['matched_length']:.4f}"
                         f"  (C est/ext {entry['est_cap'] / entry['matched_ext_cap']:.3f},"
                         f" R est/ext {entry['est_res'] / entry['matched_ext_res']:.3f})")
        lines.append(f"  {'routed um':>12} {'nets':>6} {'length':>8} {'C ext':>7} {'C est':>7} {'C est/ext':>9} {'R ext':>7} {'R est':>7} {'R est/ext':>9}")
        low = 0.0
        for limit in LENGTH_BUCKETS:
            count, length, cap, estimated_cap, res, estimated_res = entry["buckets"][limit]
            if count:
                label = f"{low:g}-{limit:g}" if limit != float("inf") else f"{low:g}+"
                lines.append(f"  {label:>12} {count:6d} {length:8.0f} {cap / length:7.4f} {estimated_cap / length:7.4f} "
                             f"{estimated_cap / cap:9.3f} {res / length:7.2f} {estimated_res / length:7.2f} {estimated_res / res:9.3f}")
            low = limit
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script on the layout databases")
    parser.add_argument("--routed-db", required=True)
    parser.add_argument("--routed-sdc", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed database")
    parser.add_argument("--cts-db", required=True)
    parser.add_argument("--cts-sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--estimate-tcl", default="",
                        help="estimate settings in place of the platform's values and the flow's clock wire line")
    parser.add_argument("--same-netlist", action="store_true",
                        help="also time the routed database with the estimate")
    args = parser.parse_args()

    for path in (args.routed_db, args.routed_sdc, args.spef, args.cts_db, args.cts_sdc):
        if not os.path.isfile(path):
            fail(f"input {path} is missing")
    if args.estimate_tcl and not os.path.isfile(args.estimate_tcl):
        fail(f"estimate settings {args.estimate_tcl} are missing")
    if not shlex.split(args.timer) or not shutil.which(shlex.split(args.timer)[0]):
        fail(f"timer '{args.timer}' is not found")
    os.makedirs(args.out, exist_ok=True)

    out = lambda name: os.path.join(args.out, name)
    run_timer(args.timer, {"CORRELATION_DB": args.routed_db, "CORRELATION_SDC": args.routed_sdc,
                           "CORRELATION_SPEF": args.spef, "CORRELATION_COUNT": str(args.paths),
                           "CORRELATION_PATHS": out("routed_paths.tsv"), "CORRELATION_NETS": out("routed_nets.tsv")},
              out("routed.log"))
    unannotated = check_annotation(out("routed.log"))
    estimate = {"CORRELATION_SDC": args.cts_sdc, "CORRELATION_MATCH": out("routed_paths.tsv"),
                "CORRELATION_ESTIMATE_TCL": args.estimate_tcl}
    run_timer(args.timer, {**estimate, "CORRELATION_DB": args.cts_db, "CORRELATION_PATHS": out("estimated_paths.tsv"),
                           "CORRELATION_ESTIMATE_SPEF": out("estimated.spef")}, out("estimated.log"))
    if args.same_netlist:
        run_timer(args.timer, {**estimate, "CORRELATION_DB": args.routed_db, "CORRELATION_SDC": args.routed_sdc,
                               "CORRELATION_PATHS": out("estimated_routed_paths.tsv"),
                               "CORRELATION_ESTIMATE_SPEF": out("estimated_routed.spef")}, out("estimated_routed.log"))

    extracted = read_paths(out("routed_paths.tsv"))
    estimated = read_paths(out("estimated_paths.tsv"))
    same_netlist = read_paths(out("estimated_routed_paths.tsv")) if args.same_netlist else None
    if len(extracted) != args.paths:
        fail(f"{len(extracted)} routed paths, {args.paths} asked")
    for other in [estimated] + ([same_netlist] if same_netlist else []):
        if len(other) != len(extracted):
            fail(f"{len(other)} matched paths for {len(extracted)} routed ones")
        for ext, est in zip(extracted, other):
            if (ext["start"], ext["end"]) != (est["start"], est["end"]):
                fail(f"path {ext['index']} from {ext['start']} to {ext['end']} matched "
                     f"{est['start']} to {est['end']}")

    # Net by net, the routed netlist's own estimate compares like with like where it was made.
    estimate_spef = out("estimated_routed.spef") if args.same_netlist else out("estimated.spef")
    estimate_source = "routed database" if args.same_netlist else "clock tree database"
    classes = net_classes(read_nets(out("routed_nets.tsv")), spef_totals(args.spef), spef_totals(estimate_spef))
    write_table(out("correlation.tsv"), extracted, estimated, same_netlist)
    text = summary(extracted, estimated, same_netlist, classes, min(args.worst, len(extracted)), unannotated,
                   estimate_source)
    with open(out("summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
