#!/usr/bin/env python3
"""Runs the spare check on a DEF and on copies with one planted fault each."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

from spare_check import (CHUNK, PHYSICAL, ROTATED, SPARE, Stop, chain_index, read_chains, read_changes, read_def,
                         read_group, read_lefs)

CHECK = Path(__file__).resolve().parent / "spare_check.py"
WORKERS = 4


def connection(inst, pin):
    return re.compile(r"\s*\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)")


def write_copy(source, target, drop_component=None, drop_pins=(), add_pins=None):
    """A copy of the DEF without one component or some net pins, or with pins added."""
    add_pins = add_pins or {}
    dropped = {"component": 0, "pins": 0, "added": 0}
    patterns = [(inst, connection(inst, pin)) for inst, pin in drop_pins]
    section = None
    with open(source) as stream, open(target, "w") as copy:
        for line in stream:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
                if section == "COMPONENTS" and drop_component:
                    line = f"COMPONENTS {int(line.split()[1]) - 1} ;\n"
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and drop_component:
                words = line.split()
                if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == drop_component:
                    if ";" not in line:
                        raise Stop(f"{drop_component} spans more than one line of {source}")
                    dropped["component"] += 1
                    continue
            elif section == "NETS":
                for inst, pattern in patterns:
                    if inst in line:
                        line, count = pattern.subn("", line)
                        dropped["pins"] += count
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    for inst, pin in add_pins.get(words[1].replace("\\", ""), []):
                        line = line.replace(words[1], f"{words[1]} ( {inst} {pin} )", 1)
                        dropped["added"] += 1
            copy.write(line)
    if drop_component and dropped["component"] != 1:
        raise Stop(f"{drop_component} not found in {source}")
    if dropped["pins"] != len(patterns) or dropped["added"] != sum(len(pins) for pins in add_pins.values()):
        raise Stop(f"pins to move not found in {source}: {dropped}")


def write_chains(source, target, chain, after=None, insert=None, remove=None):
    """A copy of the chains file with one flop put in after another, or one taken out."""
    edits = 0
    with open(source) as stream, open(target, "w") as copy:
        current = None
        lines = stream.readlines()
        for line in lines:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
                if current == chain:
                    line = " ".join(words[:5] + [str(int(words[5]) + (1 if insert else -1))]) + "\n"
            name = line.strip().replace("\\", "") if current == chain and line.startswith("  ") else None
            if remove is not None and name == remove:
                edits += 1
                continue
            copy.write(line)
            if insert is not None and name == after:
                copy.write(f"  {insert}\n")
                edits += 1
    if edits != 1:
        raise Stop(f"{after or remove} not found once in chain {chain} of {source}")


def run_check(args, folder, def_path, chains, changes=None):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--group", args.group, "--chains", str(chains),
               "--reach", str(args.reach), "--min-pct", str(args.min_pct), "--max-pct", str(args.max_pct)]
    for lef in args.lef:
        command += ["--lef", lef]
    if changes:
        command += ["--changes", str(changes), "--table", str(folder / "spares.tsv")]
        if args.base:
            command += ["--base", args.base]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
    (folder / "check.log").write_text(result.stdout)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, lines[-1] if lines else "no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--base")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    out = Path(args.out)
    after = args.changes is not None
    cases = []
    failures = []

    def case(name, judge, def_path=None, chains=None, changes=None):
        folder = out / name.replace(" ", "_")
        folder.mkdir(parents=True, exist_ok=True)
        cases.append((name, folder, judge, def_path or args.def_path, chains or args.chains,
                      changes or args.changes))
        return folder

    def named(lines, start, pattern=None):
        return [line for line in lines if line.startswith(start) and (pattern is None or re.search(pattern, line))]

    try:
        # UNCHANGED LAYOUT
        case("clean", lambda status, lines, last, folder: (
            status == 0 and last.startswith("SPARE PASS"), f"exit {status}, {last}"))

        kinds = read_group(args.group)
        counts = {kind: count for kind, _, count in kinds}
        masters = read_lefs(args.lef)
        units, components, nets = read_def(args.def_path)
        chains = read_chains(args.chains)
        chain_of = chain_index(chains)
        pin_net = {pin: net for net, pins in nets.items() for pin in pins}
        record = read_changes(args.changes) if after else {"used": [], "scan": []}
        used = {entry["spare"] for entry in record["used"]}

        def centre(name):
            item = components[name]
            width, height = masters[item["master"]]["size"]
            if item["orient"] in ROTATED:
                width, height = height, width
            return item["x"] / units + width / 2, item["y"] / units + height / 2

        spares = {}
        for name in components:
            match = SPARE.match(name)
            if match and match.group(2) in counts and name not in used:
                spares[name] = match.group(2)
        function = [name for name, item in components.items()
                    if (not name.startswith("spare_") or name in used) and not PHYSICAL.match(item["master"])
                    and masters[item["master"]]["class"] != "BLOCK"]
        points = np.array([centre(name) for name in function])

        # ONLY SPARE OF A KIND IN REACH REMOVED
        # The first kind in the group file for which some cell has exactly one
        # free spare within reach; of those cells, the one closest to that
        # spare. After a change the reach is a report, so the group comes up
        # short and the cell joins the list of cells beyond reach.
        choice = None
        for kind, _, _ in kinds:
            names = sorted(name for name, spare_kind in spares.items() if spare_kind == kind)
            if not names:
                continue
            targets = np.array([centre(name) for name in names])
            inside = np.zeros(len(points), dtype=int)
            nearest = np.empty(len(points), dtype=int)
            closest = np.empty(len(points))
            for start in range(0, len(points), CHUNK):
                block = points[start:start + CHUNK]
                distance = (np.abs(block[:, None, 0] - targets[None, :, 0])
                            + np.abs(block[:, None, 1] - targets[None, :, 1]))
                inside[start:start + CHUNK] = (distance <= args.reach).sum(axis=1)
                nearest[start:start + CHUNK] = distance.argmin(axis=1)
                closest[start:start + CHUNK] = distance.min(axis=1)
            single = np.flatnonzero(inside == 1)
            if len(single):
                index = single[np.argmin(closest[single])]
                choice = (kind, function[index], names[nearest[index]])
                break
        if choice is None:
            raise Stop("no cell has exactly one spare of a kind within reach")
        kind, cell, spare = choice
        group = SPARE.match(spare).group(1)

        def missing_spare(status, lines, last, folder, kind=kind, cell=cell, spare=spare, group=group):
            if after:
                short = named(lines, f"FAIL group: {group} holds {counts[kind] - 1} {kind} ")
                table = folder / "spares_beyond.tsv"
                rows = table.read_text().splitlines() if table.is_file() else []
                listed = any(row.split("\t")[:2] == [kind, cell] for row in rows)
                return (status != 0 and last.startswith("SPARE FAIL") and bool(short) and listed,
                        f"{spare} removed, group {group} {'named' if short else 'NOT named'} one {kind} short, "
                        f"{cell} {'listed' if listed else 'NOT listed'} beyond reach of the {kind} spares; {last}")
            found = named(lines, f"FAIL reach: {cell} at ", rf"[:,] {kind} at ")
            return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                    f"{spare} removed, {cell} {'named' if found else 'NOT named'} out of reach of the {kind} "
                    f"spares; {last}")

        folder = case("missing spare", missing_spare, def_path=out / "missing_spare" / "spares.def")
        pins = [pin for pin in masters[components[spare]["master"]]["pins"] if (spare, pin) in pin_net]
        write_copy(args.def_path, folder / "spares.def", drop_component=spare,
                   drop_pins=[(spare, pin) for pin in pins])

        # ONE SPARE INPUT UNTIED
        candidates = sorted(name for name in spares
                            if not masters[components[name]["master"]]["sequential"]
                            and len(masters[components[name]["master"]]["inputs"]) > 1)
        if not candidates:
            raise Stop("no free spare with two inputs")
        spare = candidates[len(candidates) // 2]
        pin = masters[components[spare]["master"]]["inputs"][0]
        if (spare, pin) not in pin_net:
            raise Stop(f"{spare} input {pin} is on no net in {args.def_path}")

        def untied_input(status, lines, last, folder, spare=spare, pin=pin):
            found = named(lines, f"FAIL tie: {spare} input {pin} ")
            return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                    f"{spare} input {pin} off its tie net, {'named' if found else 'NOT named'}; {last}")

        folder = case("untied input", untied_input, def_path=out / "untied_input" / "spares.def")
        write_copy(args.def_path, folder / "spares.def", drop_pins=[(spare, pin)])

        # SPARE FLOP ON A CHAIN
        # It goes in after the chain flop closest to it, with its SI on that
        # flop's QN net.
        flops = sorted(name for name in spares if masters[components[name]["master"]]["sequential"])
        if not flops:
            raise Stop("no free spare flops")
        spare = flops[len(flops) // 2]
        x, y = centre(spare)
        chained = [name for name in chain_of if name in components]
        distance = [abs(centre(name)[0] - x) + abs(centre(name)[1] - y) for name in chained]
        previous = chained[int(np.argmin(distance))]
        net = pin_net.get((previous, "QN"))
        if net is None:
            raise Stop(f"{previous} QN is on no net")
        chain = chain_of[previous]

        def spare_on_chain(status, lines, last, folder, spare=spare, previous=previous, chain=chain):
            found = named(lines, f"FAIL scan: spare flop {spare} stands in chain {chain}")
            return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                    f"{spare} after {previous} in chain {chain}, {'named' if found else 'NOT named'}; {last}")

        folder = case("spare on chain", spare_on_chain, def_path=out / "spare_on_chain" / "spares.def",
                      chains=out / "spare_on_chain" / "chains.txt")
        write_copy(args.def_path, folder / "spares.def", drop_pins=[(spare, "SI")], add_pins={net: [(spare, "SI")]})
        write_chains(args.chains, folder / "chains.txt", chain, after=previous, insert=spare)

        if after:
            gates = [entry for entry in record["used"] if entry["role"] == "gate" and entry["cell"] in components]
            flops = [entry for entry in record["used"] if entry["role"] == "register" and entry["cell"] in chain_of]

            # USED SPARE WIRED OFF ITS RECORD
            # One input of a used gate goes to the net of another of its inputs.
            choice = None
            for entry in sorted(gates, key=lambda entry: entry["spare"]):
                inputs = masters[components[entry["cell"]]["master"]]["inputs"]
                wired = [(pin, net) for pin, net in entry["pins"] if pin in inputs and net is not None]
                for pin, net in wired:
                    other = next((other for _, other in wired if other != net), None)
                    if other is not None and pin_net.get((entry["cell"], pin)) == net:
                        choice = (entry["cell"], pin, net, other)
                        break
                if choice:
                    break
            if choice is None:
                raise Stop(f"{args.changes} lists no used gate with two inputs on different nets to rewire")
            cell, pin, net, other = choice

            def wired_off(status, lines, last, folder, cell=cell, pin=pin, net=net, other=other):
                found = named(lines, f"FAIL wiring: {cell} pin {pin} is on {other} in the layout, the record has {net} ")
                return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                        f"{cell} pin {pin} moved from {net} to {other}, {'named' if found else 'NOT named'}; {last}")

            folder = case("used spare rewired", wired_off, def_path=out / "used_spare_rewired" / "spares.def")
            raw = components[cell]["raw"]
            write_copy(args.def_path, folder / "spares.def", drop_pins=[(raw, pin)], add_pins={other: [(raw, pin)]})

            # USED SPARE FLOP OFF THE CHAINS
            if not flops:
                raise Stop(f"no used spare flop of {args.changes} is on a chain")
            register = sorted(entry["cell"] for entry in flops)[0]

            def off_chain(status, lines, last, folder, register=register):
                found = named(lines, f"FAIL scan: used spare flop {register} is on no chain")
                return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                        f"{register} taken out of chain {chain_of[register]}, {'named' if found else 'NOT named'}; "
                        f"{last}")

            folder = case("used flop off chain", off_chain, chains=out / "used_flop_off_chain" / "chains.txt")
            write_chains(args.chains, folder / "chains.txt", chain_of[register], remove=register)

            # RECORD LINE FOR A CELL NOT IN THE LAYOUT
            # A copy of a gate's line for a spare of a group past the last.
            entry = sorted(gates, key=lambda entry: entry["spare"])[0]
            group = max(int(SPARE.match(name).group(1)[1:]) for name in spares) + 1
            ghost = f"spare_g{group:02d}_{entry['kind']}_0"
            text = Path(args.changes).read_text().splitlines()
            line = text[entry["line"] - 1]
            if not line.startswith(f"used {entry['spare']} "):
                raise Stop(f"{args.changes}:{entry['line']} is not the line of {entry['spare']}")
            number = len(text) + 1

            def ghost_line(status, lines, last, folder, ghost=ghost, number=number):
                found = named(lines, f"FAIL changes: line {number}: used {ghost} is not in the layout")
                return (status != 0 and last.startswith("SPARE FAIL") and bool(found),
                        f"line {number} for {ghost}, {'named' if found else 'NOT named'}; {last}")

            folder = case("record names no cell", ghost_line,
                          changes=out / "record_names_no_cell" / "change_record.txt")
            text.append(line.replace(entry["spare"], ghost, 1))
            (folder / "change_record.txt").write_text("\n".join(text) + "\n")

        # RUNS
        with ThreadPoolExecutor(WORKERS) as pool:
            runs = [pool.submit(run_check, args, folder, def_path, chains, changes)
                    for _, folder, _, def_path, chains, changes in cases]
            results = [run.result() for run in runs]
    except (Stop, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"SPARE SELFTEST FAIL: {error}")
        sys.exit(1)

    for (name, folder, judge, *_), (status, lines, last) in zip(cases, results):
        passed, text = judge(status, lines, last, folder)
        print(f"{name}: {'as expected' if passed else 'FAIL'}, {text}")
        if not passed:
            failures.append(name)
    if failures:
        print(f"SPARE SELFTEST FAIL: {', '.join(failures)}")
        sys.exit(1)
    form = "after the change " if after else ""
    print(f"SPARE SELFTEST PASS: the unchanged layout passes {form}and each of {len(cases) - 1} planted faults "
          f"is named")


if __name__ == "__main__":
    main()
