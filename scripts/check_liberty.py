#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01


def fail(message):
    print(f"LIBERTY FAIL: {message}")
    sys.exit(1)


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unread text at character {position}")
            return
        position = match.end()
        comment, continuation, string, symbol, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        position += 1
        return stream[position - 1]

    def read_group(group):
        while True:
            kind, name = take()
            if kind == "symbol" and name == "}":
                return group
            if kind != "word":
                raise ValueError(f"unexpected '{name}'")
            kind, symbol = take()
            if symbol == ":":
                values = []
                while True:
                    kind, value = take()
                    if kind == "symbol" and value == ";":
                        break
                    values.append(value)
                group.attributes[name] = " ".join(values)
            elif symbol == "(":
                arguments = []
                while True:
                    kind, value = take()
                    if kind == "symbol" and value == ")":
                        break
                    if not (kind == "symbol" and value == ","):
                        arguments.append(value)
                kind, symbol = take()
                if symbol == "{":
                    group.groups.append(read_group(Group(name, arguments)))
                elif symbol == ";":
                    group.attributes[name] = arguments
                else:
                    raise ValueError(f"unexpected '{symbol}' after {name}")
            else:
                raise ValueError(f"unexpected '{symbol}' after {name}")

    kind, name = take()
    if name != "library" or take()[1] != "(":
        raise ValueError("no library group")
    arguments = []
    while True:
        kind, value = take()
        if value == ")":
            break
        arguments.append(value)
    if take()[1] != "{":
        raise ValueError("no library group")
    return read_group(Group("library", arguments))


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",") if value.strip()]


def lookup(axis, value):
    # Linear inside the table and past its ends, as a timer extrapolates.
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, conditions):
    template = templates.get(table.arguments[0] if table.arguments else "scalar", {})
    values = [numbers(row) for row in table.attributes.get("values", [])]
    if not values:
        raise ValueError(f"table {table.kind} has no values")
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}", template.get(f"index_{number}"))
        axes.append((variable, numbers(index[0])))
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        values = [[value] for value in values[0]] if len(values) == 1 else values
        axes.append((None, [0.0]))
    (first_variable, first_axis), (second_variable, second_axis) = axes
    low_row, high_row, row_share = lookup(first_axis, conditions.get(first_variable, 0.0))
    low_column, high_column, column_share = lookup(second_axis, conditions.get(second_variable, 0.0))

    def at(row, column):
        return values[row][column]

    low = at(low_row, low_column) + (at(low_row, high_column) - at(low_row, low_column)) * column_share
    high = at(high_row, low_column) + (at(high_row, high_column) - at(high_row, low_column)) * column_share
    return low + (high - low) * row_share


# ARCS OF THE VIEW
# The view holds the functional mode only: test_mode and scan_en are held low
# by case analysis, so the shift mode is not modelled and the scan ports carry
# their functional arcs.
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
LEFT_OUT = {"combinational", "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def liberty_arcs(path, external_load):
    text = Path(path).read_text()
    library = parse(text)
    time_unit = library.attributes.get("time_unit", "1ns")
    time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
    capacitance_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    capacitance_scale = {"ff": 1.0, "pf": 1000.0}.get(capacitance_unit[1].lower()) if len(capacitance_unit) == 2 else None
    if time_scale is None or capacitance_scale is None:
        raise ValueError(f"units {time_unit} and {capacitance_unit} are not read")
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.arguments[0]] = dict(template.attributes)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")

    arcs = {}
    left_out = 0
    for pin in cells[0].walk("pin"):
        name = pin.arguments[0]
        direction = pin.attributes.get("direction")
        # The table's load is the whole net, the pin's own capacitance included.
        load = float(pin.attributes.get("capacitance", 0.0)) * capacitance_scale + external_load
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in LEFT_OUT:
                left_out += 1
                continue
            if direction == "input" and kind in CHECKS:
                arc = CHECKS[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif direction == "output" and kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond.
                arc = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": load / capacitance_scale}
            else:
                raise ValueError(f"pin {name}: arc {kind} from {clock} is not read")
            for edge, table_kind in tables.items():
                # A check on one edge only, such as a reset's release, has one
                # table; an arc that the block has and the view lacks fails below.
                found = timing.find(table_kind)
                if not found:
                    continue
                if len(found) != 1:
                    raise ValueError(f"pin {name}: {kind} has {len(found)} {table_kind} tables")
                key = (name, clock, arc, edge)
                if key in arcs:
                    raise ValueError(f"pin {name}: two {arc} {edge} arcs from {clock}")
                arcs[key] = table_value(found[0], templates, conditions) * time_scale
    return arcs, left_out


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timer", help="timer command that runs scripts/port_timing.tcl")
    parser.add_argument("--timing", required=True, help="the block's own arcs, written by the timer or read if --timer is absent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sdc = Path(args.sdc).read_text() if Path(args.sdc).is_file() else ""
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", sdc, re.M)
    if not load:
        fail(f"{args.sdc}: no output load")
    try:
        arcs, left_out = liberty_arcs(args.lib, float(load.group(1)))
    except (OSError, ValueError, IndexError) as error:
        fail(f"{args.lib}: {error}")
    if not arcs:
        fail(f"{args.lib}: no setup, hold or clock-to-output arcs")

    if args.timer:
        for path in (args.netlist, args.spef):
            if not path or not Path(path).is_file():
                fail(f"{path} is missing")
        environment = {"PORT_NETLIST": args.netlist, "PORT_SPEF": args.spef, "PORT_SDC": args.sdc,
                       "PORT_CORNER": args.corner, "PORT_REPORT": args.timing}
        script = Path(__file__).resolve().parent / "port_timing.tcl"
        log = Path(args.timing).with_suffix(".log")
        Path(args.timing).unlink(missing_ok=True)
        with open(log, "w") as handle:
            result = subprocess.run(args.timer.split() + [str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=1800)
        if result.returncode != 0 or "PORT TIMING FAIL" in log.read_text():
            fail(f"the timer exited {result.returncode} (see {log})")
    if not Path(args.timing).is_file():
        fail(f"{args.timing} is missing")
    measured = {}
    with open(args.timing) as handle:
        for row in csv.DictReader(handle):
            measured[(row["port"], row["clock"], row["arc"], row["edge"])] = float(row["ps"])
    if not measured:
        fail(f"{args.timing}: no arcs")

    failures = []
    lines = [f"{'port':<20} {'clock':<5} {'arc':<10} {'edge':<4} {'liberty_ps':>10} {'block_ps':>10} {'diff_ps':>8}  result"]
    worst = 0.0
    for key in sorted(set(arcs) | set(measured)):
        port, clock, arc, edge = key
        model = arcs.get(key)
        block = measured.get(key)
        if model is None or block is None:
            result = "FAIL, not in the Liberty" if model is None else "FAIL, no path in the block"
            failures.append(key)
            lines.append(f"{port:<20} {clock:<5} {arc:<10} {edge:<4} {model if model is not None else '-':>10} "
                         f"{block if block is not None else '-':>10} {'-':>8}  {result}")
            continue
        difference = model - block
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block))
        result = "pass"
        if abs(difference) > limit:
            result = "FAIL"
            failures.append(key)
        worst = max(worst, abs(difference))
        lines.append(f"{port:<20} {clock:<5} {arc:<10} {edge:<4} {model:>10.2f} {block:>10.2f} {difference:>8.2f}  {result}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:1] + [line for line in lines[1:] if "FAIL" in line][:20]:
        print(line)
    if failures:
        fail(f"{len(failures)} of {len(lines) - 1} arcs at {args.corner} off by more than "
             f"{TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%} (largest {worst:.2f} ps; see {args.report})")
    print(f"LIBERTY PASS: {len(lines) - 1} arcs at {args.corner} within {TOLERANCE_PS:.0f} ps or "
          f"{TOLERANCE_SHARE:.0%}, largest difference {worst:.2f} ps ({left_out} clock pin and combinational reset arcs not compared)")


if __name__ == "__main__":
    main()
