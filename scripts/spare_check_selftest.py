#!/usr/bin/env python3
"""Runs the spare check on a DEF and on three copies with one planted fault each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

from spare_check import CHUNK, PHYSICAL, ROTATED, SPARE, Stop, read_chains, read_def, read_group, read_lefs

CHECK = Path(__file__).resolve().parent / "spare_check.py"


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


def run_check(args, folder, def_path, chains):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--group", args.group, "--chains", str(chains),
               "--reach", str(args.reach), "--min-pct", str(args.min_pct), "--max-pct", str(args.max_pct)]
    for lef in args.lef:
        command += ["--lef", lef]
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
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--min-pct", type=float, default=1.0)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    out = Path(args.out)
    failures = []

    def report(name, passed, text):
        print(f"{name}: {'as expected' if passed else 'FAIL'}, {text}")
        if not passed:
            failures.append(name)

    try:
        # UNCHANGED LAYOUT
        folder = out / "clean"
        folder.mkdir(parents=True, exist_ok=True)
        status, lines, last = run_check(args, folder, args.def_path, args.chains)
        report("clean", status == 0 and last.startswith("SPARE PASS"), f"exit {status}, {last}")

        kinds = read_group(args.group)
        counts = {kind: count for kind, _, count in kinds}
        masters = read_lefs(args.lef)
        units, components, nets = read_def(args.def_path)
        chain_of = read_chains(args.chains)
        pin_net = {pin: net for net, pins in nets.items() for pin in pins}

        def centre(name):
            item = components[name]
            width, height = masters[item["master"]]["size"]
            if item["orient"] in ROTATED:
                width, height = height, width
            return item["x"] / units + width / 2, item["y"] / units + height / 2

        spares = {}
        for name in components:
            match = SPARE.match(name)
            if match and match.group(2) in counts:
                spares[name] = match.group(2)
        function = [name for name, item in components.items()
                    if not name.startswith("spare_") and not PHYSICAL.match(item["master"])
                    and masters[item["master"]]["class"] != "BLOCK"]
        points = np.array([centre(name) for name in function])

        # ONLY SPARE OF A KIND IN REACH REMOVED
        # The first kind in the group file for which some cell has exactly one
        # spare within reach; of those cells, the one closest to that spare.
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
        folder = out / "missing_spare"
        folder.mkdir(parents=True, exist_ok=True)
        pins = [pin for pin in masters[components[spare]["master"]]["pins"] if (spare, pin) in pin_net]
        write_copy(args.def_path, folder / "spares.def", drop_component=spare,
                   drop_pins=[(spare, pin) for pin in pins])
        status, lines, last = run_check(args, folder, folder / "spares.def", args.chains)
        expected = f"FAIL reach: {cell} at "
        named = [line for line in lines if line.startswith(expected) and re.search(rf"[:,] {kind} at ", line)]
        report("missing spare", status != 0 and last.startswith("SPARE FAIL") and bool(named),
               f"{spare} removed, {cell} {'named' if named else 'NOT named'} out of reach of the {kind} spares; "
               f"{last}")

        # ONE SPARE INPUT UNTIED
        candidates = sorted(name for name, spare_kind in spares.items()
                            if not masters[components[name]["master"]]["sequential"]
                            and len(masters[components[name]["master"]]["inputs"]) > 1)
        if not candidates:
            raise Stop("no spare with two inputs")
        spare = candidates[len(candidates) // 2]
        pin = masters[components[spare]["master"]]["inputs"][0]
        if (spare, pin) not in pin_net:
            raise Stop(f"{spare} input {pin} is on no net in {args.def_path}")
        folder = out / "untied_input"
        folder.mkdir(parents=True, exist_ok=True)
        write_copy(args.def_path, folder / "spares.def", drop_pins=[(spare, pin)])
        status, lines, last = run_check(args, folder, folder / "spares.def", args.chains)
        named = [line for line in lines if line.startswith(f"FAIL tie: {spare} input {pin} ")]
        report("untied input", status != 0 and last.startswith("SPARE FAIL") and bool(named),
               f"{spare} input {pin} off its tie net, {'named' if named else 'NOT named'}; {last}")

        # SPARE FLOP ON A CHAIN
        # It goes in after the chain flop closest to it, with its SI on that
        # flop's QN net.
        flops = sorted(name for name in spares if masters[components[name]["master"]]["sequential"])
        if not flops:
            raise Stop("no spare flops")
        spare = flops[len(flops) // 2]
        x, y = centre(spare)
        chained = [name for name in chain_of if name in components]
        distance = [abs(centre(name)[0] - x) + abs(centre(name)[1] - y) for name in chained]
        previous = chained[int(np.argmin(distance))]
        net = pin_net.get((previous, "QN"))
        if net is None:
            raise Stop(f"{previous} QN is on no net")
        folder = out / "spare_on_chain"
        folder.mkdir(parents=True, exist_ok=True)
        write_copy(args.def_path, folder / "spares.def", drop_pins=[(spare, "SI")], add_pins={net: [(spare, "SI")]})
        chain = chain_of[previous]
        inserted = 0
        with open(args.chains) as source, open(folder / "chains.txt", "w") as copy:
            current = None
            for line in source:
                words = line.split()
                if words and words[0] == "chain":
                    current = int(words[1])
                    if current == chain:
                        line = " ".join(words[:5] + [str(int(words[5]) + 1)]) + "\n"
                copy.write(line)
                if current == chain and line.startswith("  ") and line.strip().replace("\\", "") == previous:
                    copy.write(f"  {spare}\n")
                    inserted += 1
        if inserted != 1:
            raise Stop(f"{previous} not found once in {args.chains}")
        status, lines, last = run_check(args, folder, folder / "spares.def", folder / "chains.txt")
        named = [line for line in lines if line.startswith(f"FAIL scan: spare flop {spare} stands in chain {chain}")]
        report("spare on chain", status != 0 and last.startswith("SPARE FAIL") and bool(named),
               f"{spare} after {previous} in chain {chain}, {'named' if named else 'NOT named'}; {last}")
    except (Stop, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"SPARE SELFTEST FAIL: {error}")
        sys.exit(1)

    if failures:
        print(f"SPARE SELFTEST FAIL: {', '.join(failures)}")
        sys.exit(1)
    print("SPARE SELFTEST PASS: the unchanged layout passes and each of 3 planted faults is named")


if __name__ == "__main__":
    main()
