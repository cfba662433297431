#!/usr/bin/env python3
"""Fails a flow stage on negative slack or router violations that signoff/pending does not list."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="stage timing report")
    parser.add_argument("--route-log", help="detailed routing log")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()

    text = open(args.report).read()
    setup = re.findall(r"^worst slack max (-?[\d.]+)", text, re.M)
    hold = re.findall(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        sys.exit(f"flow gate: {args.report} has no worst setup and hold slack")
    figures = {f"flow_{args.stage}_setup": float(setup[0]), f"flow_{args.stage}_hold": float(hold[0])}

    if args.route_log:
        counts = re.findall(r"Number of violations = (\d+)", open(args.route_log).read())
        if not counts:
            sys.exit(f"flow gate: {args.route_log} gives no violation count")
        figures[f"flow_{args.stage}_drc"] = int(counts[-1])

    listed = pending_keys(args.pending)
    failures = 0
    for key, value in figures.items():
        bad = value > 0 if key.endswith("_drc") else value < 0
        state = "ok" if not bad else ("pending" if key in listed else "FAIL")
        failures += state == "FAIL"
        print(f"{key} {value:g} {state}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
