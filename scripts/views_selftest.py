#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PIN_SHIFT_UM = 1.0
ARC_SHIFT_PS = 5.0


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True, help="the SS view")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timing", required=True, help="block arcs at SS, as check-views measured them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []

    # LEF WITH ONE PIN MOVED
    text = Path(args.lef).read_text()
    pin = re.search(r"^\s*PIN (\S+)\n(?:(?!\s*END ).*\n)*?\s*USE SIGNAL ;\n(?:.*\n)*?(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text, re.M)
    if not pin:
        print("SELFTEST FAIL: no signal pin rectangle in the LEF")
        sys.exit(1)
    left, bottom, right, top = (float(value) for value in pin.group(3, 4, 5, 6))
    moved = f"{pin.group(2)}{left + PIN_SHIFT_UM:.3f} {bottom:.3f} {right + PIN_SHIFT_UM:.3f} {top:.3f} ;"
    bad_lef = out / "pin_moved.lef"
    bad_lef.write_text(text[:pin.start(2)] + moved + text[pin.end():])
    log = out / "pin_moved.log"
    status = run(["python3", str(SCRIPTS / "check_lef.py"), "--lef", str(bad_lef), "--def", args.def_file], log)
    caught = status != 0 and re.search(rf"^pin layers and positions\s+FAIL .*{re.escape(pin.group(1))}", log.read_text(), re.M)
    results.append((f"LEF with {pin.group(1)} moved {PIN_SHIFT_UM:g} um east", caught, log))

    # LEF WITH AN OBSTRUCTION IN THE NOTCH
    corner = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    right, top = float(corner.group(1)), float(corner.group(2))
    blocked = text.replace("  OBS\n", f"  OBS\n    LAYER M3 ;\n      RECT {right - 2:.3f} {top - 2:.3f} {right - 1:.3f} {top - 1:.3f} ;\n", 1)
    bad_lef = out / "notch_blocked.lef"
    bad_lef.write_text(blocked)
    log = out / "notch_blocked.log"
    status = run(["python3", str(SCRIPTS / "check_lef.py"), "--lef", str(bad_lef), "--def", args.def_file], log)
    caught = status != 0 and re.search(r"^notch free\s+FAIL .* on M3$", log.read_text(), re.M)
    results.append(("LEF with an M3 obstruction by the die's north-east corner", caught, log))

    # LIBERTY WITH ONE ARC OFF
    text = Path(args.lib).read_text()
    arc = re.search(r'pin\("([^"]+)"\) \{(?:(?!\n    pin\().)*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)',
                    text, re.S)
    if not arc:
        print("SELFTEST FAIL: no setup arc in the Liberty")
        sys.exit(1)
    value = float(arc.group(2)) + ARC_SHIFT_PS
    bad_lib = out / "arc_off.lib"
    bad_lib.write_text(text[:arc.start(2)] + f"{value:g}" + text[arc.end(2):])
    log = out / "arc_off.log"
    report = out / "arc_off_compare.txt"
    status = run(["python3", str(SCRIPTS / "check_liberty.py"), "--lib", str(bad_lib), "--corner", "SS", "--sdc", args.sdc,
                  "--timing", args.timing, "--report", str(report)], log)
    caught = status != 0 and report.is_file() and re.search(
        rf"^{re.escape(arc.group(1))}\s+\S+\s+setup\s+rise\s.*FAIL$", report.read_text(), re.M)
    results.append((f"Liberty with {arc.group(1)} setup rise {ARC_SHIFT_PS:g} ps off", caught, log))

    for name, caught, log in results:
        print(f"{name:<50} {'caught' if caught else 'MISSED'}  ({log})")
    if not all(caught for _, caught, _ in results):
        print("SELFTEST FAIL: a bad view passed")
        sys.exit(1)
    print(f"SELFTEST PASS: {len(results)} bad views caught")


if __name__ == "__main__":
    main()
