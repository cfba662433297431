#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

COMPARE = Path(__file__).resolve().parent / "lef_compare.py"
ROW_UM = 0.270


class Stop(Exception):
    pass


def tracks(tech_lef):
    """Direction and pitch of each routing layer in the technology LEF."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(tech_lef).read_text(), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        if direction and pitch:
            layers[name] = (direction.group(1), float(pitch.group(1)))
    if not layers:
        raise Stop(f"no routing layer with a direction and pitch in {tech_lef}")
    return layers


def signal_pin(text):
    for match in re.finditer(r"^(\s*)PIN (\S+)\n(.*?)^\s*END \2\s*$", text, re.M | re.S):
        body = match.group(3)
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
        if re.search(r"^\s*USE SIGNAL ;", body, re.M) and len(layers) == 1:
            return match, layers.pop()
    raise Stop("no signal pin on one layer in the LEF")


def move_pin(text, layers):
    match, layer = signal_pin(text)
    if layer not in layers:
        raise Stop(f"{layer} has no pitch in the technology LEF")
    direction, pitch = layers[layer]
    dx, dy = (pitch, 0.0) if direction == "VERTICAL" else (0.0, pitch)

    def shift(rect):
        left, bottom, right, top = (float(value) for value in rect.group(2, 3, 4, 5))
        return f"{rect.group(1)}{left + dx:.3f} {bottom + dy:.3f} {right + dx:.3f} {top + dy:.3f} ;"

    body = re.sub(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", shift, match.group(3), flags=re.M)
    moved = text[:match.start(3)] + body + text[match.end(3):]
    return moved, [f"pin {match.group(2)} rectangles"], f"{match.group(2)} moved one {layer} track ({pitch:g} um)"


def rename_pin(text, _):
    match, _ = signal_pin(text)
    old = match.group(2)
    new = old.replace("[", "_").replace("]", "") if "[" in old else old + "_0"
    renamed = (text[:match.start()] + match.group(0).replace(f"PIN {old}\n", f"PIN {new}\n", 1)
               .replace(f"END {old}", f"END {new}") + text[match.end():])
    return renamed, [f"pin {old} missing", f"pin {new} added"], f"{old} renamed {new}"


def grow_outline(text, _):
    size = re.search(r"^(\s*SIZE )([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Stop("no SIZE in the LEF")
    height = float(size.group(3)) + ROW_UM
    grown = text[:size.start()] + f"{size.group(1)}{size.group(2)} BY {height:.3f} ;" + text[size.end():]
    return grown, ["outline size"], f"SIZE one row taller ({height:.3f} um)"


def obstruction_section(text):
    start = text.find("\n  OBS\n")
    if start < 0:
        raise Stop("no OBS in the LEF")
    stop = text.index("\n  END\n", start)
    return start, stop


def move_notch(text, _):
    start, stop = obstruction_section(text)
    corner = re.search(r"RECT 0\.000 ([\d.]+) \1 ", text[start:stop])
    if not corner:
        raise Stop("no upper leg of the L in the obstructions")
    old = corner.group(1)
    new = f"{float(old) + ROW_UM:.3f}"
    section = text[start:stop].replace(old, new)
    return text[:start] + section + text[stop:], ["outline shape"], f"notch corner moved from {old} to {new} um"


def drop_obstruction(text, _):
    start, stop = obstruction_section(text)
    layer = re.search(r"^\s*LAYER M1 ;\n(\s*RECT [^\n]*\n)(\s*RECT [^\n]*\n)", text[start:stop], re.M)
    if not layer:
        raise Stop("no two M1 rectangles in the obstructions")
    cut = start + layer.start(2)
    return text[:cut] + text[start + layer.end(2):], [], "one M1 obstruction rectangle removed"


def unread_statement(text, _):
    place = re.search(r"^\s*CLASS BLOCK ;\n", text, re.M)
    if not place:
        raise Stop("no CLASS BLOCK in the LEF")
    added = text[:place.end()] + "  PROPERTY area_class 1 ;\n" + text[place.end():]
    return added, ["cannot compare", "is not read here"], "a PROPERTY statement added"


def truncate(text, _):
    return text[:len(text) // 2], ["cannot compare"], "cut off halfway"


def run(lef, reference, report):
    result = subprocess.run([sys.executable, str(COMPARE), "compare", "--lef", str(lef), "--reference", str(reference),
                             "--report", str(report)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else "no output", result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def record(name, passed, verdict):
        results.append(passed)
        print(f"{name:<70} {'as expected' if passed else 'WRONG'}  {verdict}")

    try:
        if not Path(args.lef).is_file():
            raise Stop(f"{args.lef} is missing")
        text = Path(args.lef).read_text()
        layers = tracks(args.tech_lef)

        # REFERENCE FROM THE LEF ITSELF
        # The self-test judges the comparison, not the LEF, so its reference is
        # the LEF under test.
        reference = out / "reference.txt"
        made = subprocess.run([sys.executable, str(COMPARE), "extract", "--lef", args.lef, "--source", args.lef,
                               "--out", str(reference)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if made.returncode:
            raise Stop(f"no extract of {args.lef}: {made.stdout.strip()}")

        # UNCHANGED LEF
        status, verdict, _ = run(args.lef, reference, out / "unchanged.txt")
        record("unchanged LEF passes", status == 0 and verdict.startswith("LEF COMPARE PASS"), verdict)

        # ONE PLANTED FAULT A COPY
        # Each must fail, naming the planted item; the obstruction-only change
        # must pass with the layer listed.
        plants = (("pin_moved", move_pin), ("pin_renamed", rename_pin), ("size_changed", grow_outline),
                  ("notch_moved", move_notch), ("unread", unread_statement), ("truncated", truncate),
                  ("obstruction_only", drop_obstruction))
        for label, plant in plants:
            changed, expected, what = plant(text, layers)
            copy = out / f"{label}.lef"
            copy.write_text(changed)
            status, verdict, output = run(copy, reference, out / f"{label}.txt")
            if expected:
                passed = (status != 0 and verdict.startswith("LEF COMPARE FAIL")
                          and all(item in verdict for item in expected))
            else:
                passed = (status == 0 and verdict.startswith("LEF COMPARE PASS")
                          and re.search(r"^obstructions M1: 0 rectangles added .*, 1 removed", output, re.M) is not None)
            record(f"{what}: {'fails' if expected else 'passes, M1 listed'}", passed, verdict)

        # MISSING FILES
        status, verdict, _ = run(out / "absent.lef", reference, out / "absent_lef.txt")
        record("missing LEF fails", status != 0 and verdict.startswith("LEF COMPARE FAIL"), verdict)
        status, verdict, _ = run(args.lef, out / "absent.txt", out / "absent_reference.txt")
        record("missing reference fails", status != 0 and verdict.startswith("LEF COMPARE FAIL"), verdict)
    except Stop as error:
        print(f"LEF COMPARE SELFTEST FAIL: {error}")
        sys.exit(1)

    if not all(results):
        print(f"LEF COMPARE SELFTEST FAIL: {results.count(False)} of {len(results)} cases not as expected")
        sys.exit(1)
    print(f"LEF COMPARE SELFTEST PASS: {len(results)} cases as expected")


if __name__ == "__main__":
    main()
