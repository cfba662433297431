#!/usr/bin/env python3
"""Runs the flow gate on the final layout's marker report and on copies with one planted fault each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from router_markers import read_markers

GATE = Path(__file__).resolve().parent / "flow_gate.py"
KEY = "flow_final_drc"


def write_markers(path, markers):
    with open(path, "w") as stream:
        for kind, sources, (x1, y1, x2, y2), layer in markers:
            stream.write(f"violation type: {kind}\n\tsrcs: {' '.join(sources)}\n"
                         f"\tbbox = ({x1:.4f}, {y1:.4f}) - ({x2:.4f}, {y2:.4f}) on Layer {layer}\n")


def lane_cell(def_path):
    """A cell of lane 1, its place and two nets on its pins, from the DEF."""
    units = cell = place = None
    nets = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif cell is None and line.startswith("    - g_lane\\[1\\].u_lane."):
                match = re.search(r"PLACED \( (\d+) (\d+) \)", line)
                if match:
                    cell = line.split()[1]
                    place = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif line.startswith("NETS") and cell:
                break
        net = None
        for line in stream:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                net = line.split()[1].replace("\\", "")
            if net and f"( {cell} " in line and net not in nets:
                nets.append(net)
                if len(nets) == 2:
                    break
    if len(nets) != 2:
        sys.exit(f"gate selftest: no cell of lane 1 with two nets in {def_path}")
    return cell.replace("\\", ""), place, nets


def run_gate(name, out, markers, pending, def_path, report):
    result = subprocess.run([sys.executable, str(GATE), "--stage", "final", "--report", str(report),
                             "--markers", str(markers), "--def", str(def_path), "--pending", str(pending)],
                            capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True, help="the final database's marker report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the final stage's timing report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    markers = read_markers(args.markers)
    notch = [marker for marker in markers if "obstruction:" in marker[1]]
    shorts = [index for index, marker in enumerate(markers) if marker[0] == "Short" and marker in notch]
    if not shorts:
        sys.exit("GATE SELFTEST FAIL: the report has no short at the notch to replace")
    cell, (x, y), (net_a, net_b) = lane_cell(args.def_path)
    lane_short = ("Short", tuple(sorted((f"net:{net_a}", f"net:{net_b}"))), (x, y, x + 0.024, y + 0.072), "M2")
    first = markers[shorts[0]]
    pin_net = next(source for source in first[1] if source != "obstruction:")
    pin_short = ("Short", tuple(sorted((pin_net, f"net:{net_a}"))), first[2], first[3])
    print(f"planted short between {net_a} and {net_b} at {cell} ({x:.3f}, {y:.3f}), "
          f"and between {pin_net[4:]} and {net_a} at the notch")

    rows = Path(args.pending).read_text().splitlines(keepends=True)
    without_row = out / "pending_without_row"
    without_row.write_text("".join(row for row in rows if not row.startswith(KEY + " ")))

    # CASES
    # Only the report as written may pass.
    cases = [
        ("as_built", markers, args.pending, True),
        ("lane_short", markers + [lane_short], args.pending, False),
        ("lane_short_for_notch_short", markers[:shorts[0]] + markers[shorts[0] + 1:] + [lane_short], args.pending,
         False),
        ("second_net_at_notch_pin", markers[:shorts[0]] + [pin_short] + markers[shorts[0] + 1:], args.pending, False),
        ("notch_markers_gone", [marker for marker in markers if marker not in notch], args.pending, False),
        ("no_pending_row", markers, without_row, False),
    ]
    failures = 0
    for name, case_markers, pending, passes in cases:
        path = out / f"{name}.rpt"
        write_markers(path, case_markers)
        status, lines = run_gate(name, out, path, pending, args.def_path, args.report)
        drc = next((line for line in lines if line.startswith(KEY + " ")), lines[-1] if lines else "no output")
        right = (status == 0) == passes and drc.startswith(KEY + " ")
        failures += not right
        expected = "passes" if passes else "fails"
        print(f"{name}: {len(case_markers)} markers, gate exit {status}, {drc} "
              f"({'gate ' + expected + ' as it must' if right else 'WRONG, the gate must ' + expected[:-1]})")
        if not passes and status != 0:
            for line in lines:
                if line.startswith("  ") and "beyond them" not in line:
                    print(f"   {line.strip()}")
                    break

    # A report cut short in a marker can't be judged.
    truncated = out / "truncated.rpt"
    truncated.write_text("".join(Path(args.markers).read_text().splitlines(keepends=True)[:-1]))
    status, lines = run_gate("truncated", out, truncated, args.pending, args.def_path, args.report)
    right = status != 0
    failures += not right
    print(f"truncated: gate exit {status}, {lines[-1] if lines else 'no output'} "
          f"({'gate fails as it must' if right else 'WRONG, the gate must fail'})")

    print("GATE SELFTEST PASS" if failures == 0 else f"GATE SELFTEST FAIL: {failures} of {len(cases) + 1} cases wrong")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
