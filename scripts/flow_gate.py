#!/usr/bin/env python3
"""Fails a flow stage on negative slack or router markers that signoff/pending does not list."""

import argparse
import re
import sys

from router_markers import Unreadable, describe, judge

SHOWN = 20


def pending_rows(path):
    rows = {}
    try:
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, text = line.partition(" ")
                rows[key] = text.strip()
    except FileNotFoundError:
        pass
    return rows


def slack_lines(report, stage, rows):
    text = open(report).read()
    setup = re.findall(r"^worst slack max (-?[\d.]+)", text, re.M)
    hold = re.findall(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        sys.exit(f"flow gate: {report} has no worst setup and hold slack")
    lines = []
    for key, value in ((f"flow_{stage}_setup", float(setup[0])), (f"flow_{stage}_hold", float(hold[0]))):
        state = "ok" if value >= 0 else ("pending" if key in rows else "FAIL")
        lines.append((key, f"{value:g}", state, []))
    return lines


# The pending row covers the markers at the notch pins alone, and gives
# their number. Every other marker fails, and so does a row whose figure the
# layout no longer shows, because it would cover markers that are gone.
def marker_line(markers, def_path, stage, rows):
    key = f"flow_{stage}_drc"
    try:
        (total, at_notch, pins, notch_pins), others = judge(markers, def_path)
    except Unreadable as error:
        sys.exit(f"flow gate: {error}")
    notes = [f"{at_notch} at {pins} of the {notch_pins} notch pins, {len(others)} beyond them"]
    notes += [describe(marker) for marker in others[:SHOWN]]
    if len(others) > SHOWN:
        notes.append(f"and {len(others) - SHOWN} more, see {markers}")

    row = rows.get(key)
    figure = re.search(r"(\d+) router markers", row) if row is not None else None
    if others:
        state = "FAIL"
    elif row is None:
        state = "ok" if at_notch == 0 else "FAIL"
        if at_notch:
            notes.append(f"signoff/pending has no row {key} for the notch markers")
    elif figure is None:
        state = "FAIL"
        notes.append(f"the row {key} gives no number of router markers")
    elif at_notch != int(figure.group(1)):
        state = "FAIL"
        notes.append(f"the row {key} gives {figure.group(1)} router markers and the layout has {at_notch} at the "
                     f"notch pins, so the row is stale")
    else:
        state = "pending"
    return [(key, str(total), state, notes)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="stage timing report")
    parser.add_argument("--markers", help="the router's marker report of the stage's database")
    parser.add_argument("--def", dest="def_path", help="DEF of the stage's database, for its outline and pins")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()
    if not args.report and not args.markers:
        parser.error("give a timing report, a marker report or both")
    if args.markers and not args.def_path:
        parser.error("a marker report needs the DEF of its database")

    rows = pending_rows(args.pending)
    lines = []
    if args.report:
        lines += slack_lines(args.report, args.stage, rows)
    if args.markers:
        lines += marker_line(args.markers, args.def_path, args.stage, rows)

    for key, value, state, notes in lines:
        print(f"{key} {value} {state}")
        for note in notes:
            print(f"  {note}")
    sys.exit(1 if any(state == "FAIL" for _, _, state, _ in lines) else 0)


if __name__ == "__main__":
    main()
