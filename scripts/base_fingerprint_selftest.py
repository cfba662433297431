#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from base_fingerprint import BAND_UM, Stop, read_def

CHECK = Path(__file__).resolve().parent / "base_fingerprint.py"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


def read_widths(paths):
    widths = {}
    for path in paths:
        if not Path(path).is_file():
            raise Stop(f"LEF {path} is missing")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    widths[macro] = float(words[1])
                    macro = None
    return widths


def site_step(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["ROW"] and "STEP" in words:
                return int(words[words.index("STEP") + 1])
            if words[:1] == ["COMPONENTS"]:
                break
    raise Stop(f"{path}: no ROW line with a STEP before COMPONENTS")


# FAULTY COPY
def write_copy(source, target, name, edit):
    """Copies the DEF with the one-line entry of component name passed through edit (None drops it)."""
    section = False
    found = 0
    with open(source) as stream, open(target, "w") as copy:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = True
                if edit is None:
                    line = f"COMPONENTS {int(line.split()[1]) - 1} ;\n"
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                words = line.split()
                if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") == name:
                    if not line.rstrip().endswith(";"):
                        raise Stop(f"{name} spans more than one line of {source}")
                    found += 1
                    if edit is None:
                        continue
                    edited = edit(line)
                    if edited == line:
                        raise Stop(f"the fault left the entry of {name} unchanged")
                    line = edited
            copy.write(line)
    if found != 1:
        raise Stop(f"{name} found {found} times in {source}")


def write_cut(source, target, keep_lines):
    with open(source) as stream, open(target, "w") as copy:
        for number, line in enumerate(stream, 1):
            if number > keep_lines:
                break
            copy.write(line)


def run_check(def_path, fingerprint, folder, timeout):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--check", str(fingerprint)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    (folder / "check.log").write_text(result.stdout)
    return result.returncode, result.stdout.strip().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--fingerprint", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append",
                        help="cell LEFs for the master swap (default: the kit's L, SL and R cells)")
    parser.add_argument("--keep", action="store_true", help="keep the faulty DEF copies")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out = Path(args.out)
    results = []

    def report(name, passed, text):
        print(f"{name}: {'as expected' if passed else 'FAIL'}, {text}")
        results.append(passed)

    def band_text(y):
        step = BAND_UM * units
        return f"band y {y // step * BAND_UM}..{(y // step + 1) * BAND_UM} um differs"

    def faulty(label, name, edit, expected, named_lines):
        folder = out / label
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / "6_final.def"
        write_copy(args.def_path, copy, name, edit)
        status, lines = run_check(copy, args.fingerprint, folder, args.timeout)
        named = [line for line in lines if any(text in line for text in expected)]
        missing = [text for text in expected if not any(text in line for line in lines)]
        extra = [line for line in lines[:-1] if " differs" in line and line not in named]
        passed = status == 1 and not missing and not extra and bool(lines) and "FAIL" in lines[-1]
        if not args.keep:
            copy.unlink()
        shown = "; ".join(line.replace("base fingerprint: ", "") for line in named[:named_lines])
        return passed, (f"exit {status}, named: {shown or 'nothing'}" + (f"; not named: {missing}" if missing else "")
                        + (f"; {len(extra)} more differences named" if extra else ""))

    try:
        # UNCHANGED DEF
        folder = out / "clean"
        folder.mkdir(parents=True, exist_ok=True)
        status, lines = run_check(args.def_path, args.fingerprint, folder, args.timeout)
        last = lines[-1] if lines else "no output"
        report("clean", status == 0 and last.endswith(f"components match {args.fingerprint}"), f"exit {status}, {last}")

        design = read_def(args.def_path)
        units = design["units"]
        step = site_step(args.def_path)
        cells = sorted((item for item in design["components"]
                        if not PHYSICAL.match(item[1]) and item[2] == "PLACED"), key=lambda item: item[0])
        fills = sorted((item for item in design["components"] if item[1].startswith("FILLER")),
                       key=lambda item: item[0])
        if len(cells) < 3 or not fills:
            raise Stop(f"{args.def_path} has too few placed cells or no fill cells")

        # CELL MOVED BY ONE SITE
        name, master, _, x, y, orient = cells[len(cells) // 3]
        passed, text = faulty("moved", name, lambda line: line.replace(f"( {x} {y} )", f"( {x + step} {y} )"),
                              [band_text(y)], 2)
        report("moved cell", passed, f"{name} ({master}) moved from x {x} to {x + step}; {text}")

        # ORIENTATION FLIPPED
        candidates = [item for item in cells if item[5] in FLIPPED]
        name, master, _, x, y, orient = candidates[len(candidates) // 2]
        passed, text = faulty("flipped", name,
                              lambda line: re.sub(rf"\)\s+{orient}\s*;", f") {FLIPPED[orient]} ;", line),
                              [band_text(y)], 2)
        report("flipped cell", passed, f"{name} ({master}) turned from {orient} to {FLIPPED[orient]}; {text}")

        # MASTER SWAPPED, SAME WIDTH
        # The same cell of the other threshold voltage has the same footprint
        # and would change only an implant layer.
        lefs = args.lef or [str(KIT_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
        widths = read_widths(lefs)
        swap = None
        for item in cells[len(cells) * 2 // 3:] + cells:
            other = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_SL", item[1])
            if other != item[1] and item[1] in widths and widths.get(other) == widths[item[1]]:
                swap = item, other
                break
        if swap is None:
            raise Stop("no cell has a master of the same width to swap to")
        (name, master, _, x, y, orient), other = swap
        passed, text = faulty("swapped", name, lambda line: line.replace(f" {master} ", f" {other} ", 1),
                              [f"master {master} differs", f"master {other} differs", band_text(y)], 3)
        report("swapped master", passed,
               f"{name} {master} swapped for {other} (both {widths[master]:g} um wide); {text}")

        # FILL CELL REMOVED
        name, master, _, x, y, orient = fills[len(fills) // 2]
        passed, text = faulty("fill_removed", name, None,
                              ["count differs", f"master {master} differs", band_text(y)], 3)
        report("removed fill", passed, f"{name} ({master}) at ({x} {y}) removed; {text}")

        # UNPARSED ENTRY
        name = cells[len(cells) // 4][0]
        passed, text = faulty("unparsed", name, lambda line: re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "( 0 )", line),
                              ["unparsed placement"], 1)
        report("unparsed entry", passed, f"{name} left with a one-number place; {text}")

        # FILE CUT SHORT
        folder = out / "cut"
        folder.mkdir(parents=True, exist_ok=True)
        cut = folder / "6_final.def"
        write_cut(args.def_path, cut, 5000)
        status, lines = run_check(cut, args.fingerprint, folder, args.timeout)
        last = lines[-1] if lines else "no output"
        cut.unlink()
        report("cut short", status == 1 and "FAIL" in last, f"first 5000 lines only; exit {status}, {last}")
    except (Stop, OSError, subprocess.TimeoutExpired) as error:
        print(f"BASE FINGERPRINT SELFTEST FAIL: {error}")
        return 1

    failed = results.count(False)
    if failed:
        print(f"BASE FINGERPRINT SELFTEST FAIL: {results.count(True)} passed, {failed} failed")
        return 1
    print(f"BASE FINGERPRINT SELFTEST PASS: the unchanged DEF matches and each of {len(results) - 1} faulty copies "
          f"fails as named ({len(results)} passed, 0 failed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
