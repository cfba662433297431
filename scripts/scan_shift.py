#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_cell_models

CHAINS = 25
TAIL_CYCLES = 100


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 6:
                fail(f"{path}:{number}: unread chain line")
            index, clock, length = int(words[1]), words[2], int(words[5])
            if words[3] != f"scan_in[{index}]" or words[4] != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} has ends {words[3]} and {words[4]}")
            current = chains[index] = {"clock": clock, "length": length, "flops": []}
        elif line.startswith("  ") and current is not None and len(words) == 1:
            current["flops"].append(words[0])
        else:
            fail(f"{path}:{number}: unread line")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops against a length of {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default=str(Path(__file__).resolve().parent.parent / "tests/scan_shift_tb.v"))
    parser.add_argument("--models", default=str(Path(__file__).resolve().parent.parent / "tb/models"))
    parser.add_argument("--cells", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.bench):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    chains = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # PATTERN
    # Random bits tell one shift length from the next, which a constant or a
    # short period would not.
    cycles = max(chain["length"] for chain in chains.values()) + TAIL_CYCLES
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(out / "pattern.txt", "w") as file:
        for row in pattern:
            file.write("".join(str(row[k]) for k in reversed(range(CHAINS))) + "\n")

    # SIMULATION
    cells = out / "cells.v"
    try:
        write_cell_models(Path(args.cells), Path(args.models), cells)
    except ValueError as error:
        fail(str(error))
    program = out / "scan_shift.vvp"
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    sources = [args.bench, args.netlist, str(cells)] + sorted(str(path) for path in Path(args.models).glob("*.v"))
    steps = [
        ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb"] + sources,
        ["vvp", "-n", str(program), f"+pattern={out / 'pattern.txt'}", f"+trace={trace}", f"+cycles={cycles}"],
    ]
    for step, log in zip(steps, ("compile.log", "run.log")):
        try:
            with open(out / log, "w") as file:
                result = subprocess.run(step, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{step[0]} ran past {args.timeout} s (see {out / log})")
        if result.returncode != 0:
            fail(f"{step[0]} exited {result.returncode} (see {out / log})")

    # CHECK
    lines = trace.read_text().split("\n") if trace.is_file() else []
    if len(lines) < cycles + 1 or lines[cycles] != "end":
        fail(f"{trace}: the run ended early (see {out / 'run.log'})")
    samples = lines[:cycles]
    if any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, line) for line in samples):
        fail(f"{trace}: unread line")

    failures = 0
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'inverts':>7} {'measured':>8}  result")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inverts = length % 2
        seen = [line[CHAINS - 1 - index] for line in samples]
        expected = [str(pattern[n - length][index] ^ inverts) for n in range(length, cycles)]
        measured = "-"
        for delay in range(cycles - 64):
            for flip in (0, 1):
                if all(seen[n] == str(pattern[n - delay][index] ^ flip) for n in range(delay, cycles)):
                    measured = f"{delay}{' inv' if flip else ''}"
                    break
            if measured != "-":
                break
        # The chain starts unknown, so the first known value shows that it is not shorter.
        unknown_before = length == 0 or seen[length - 1] in "xz"
        passed = seen[length:] == expected and unknown_before
        failures += not passed
        print(f"{index:>5} {chain['clock']:>5} {length:>6} {'yes' if inverts else 'no':>7} {measured:>8}  {'pass' if passed else 'FAIL'}")

    total = sum(chain["length"] for chain in chains.values())
    if failures:
        fail(f"{failures} of {CHAINS} chains do not shift ({total} flops, {cycles} cycles)")
    print(f"SCAN PASS: {CHAINS} chains, {total} flops, {cycles} cycles at 200 MHz")


if __name__ == "__main__":
    main()
