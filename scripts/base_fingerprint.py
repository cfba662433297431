#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import sys
from collections import Counter, defaultdict
from pathlib import Path

STATUSES = {"PLACED", "FIXED", "FIRM", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BAND_UM = 10


class Stop(Exception):
    pass


def opened(path):
    if not Path(path).is_file():
        raise Stop(f"{path} is missing")
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens_of(line):
    for word in line.split():
        # a closing ';' glued to the last word, unless escaped
        if len(word) > 1 and word.endswith(";") and not word.endswith("\\;"):
            yield word[:-1]
            yield ";"
        else:
            yield word


# COMPONENT ENTRY
def component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise Stop(f"{where}: unparsed COMPONENTS entry: {' '.join(words[:8])}")
    name = words[1].replace("\\", "")
    master = words[2]
    placement = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1] if index + 1 < len(words) else ""
        if key == "UNPLACED":
            raise Stop(f"{where}: {name} is UNPLACED")
        if key in STATUSES:
            point = words[index + 2:index + 7]
            if (len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS
                    or not all(value.lstrip("-").isdigit() for value in point[1:3])):
                raise Stop(f"{where}: unparsed placement of {name}: {' '.join(words[index:index + 7])}")
            if placement:
                raise Stop(f"{where}: {name} has two placements")
            placement = (key, int(point[1]), int(point[2]), point[4])
            index += 7
            continue
        index += 2
    if placement is None:
        raise Stop(f"{where}: {name} has no placement")
    return (name, master) + placement


# DEF READING
def read_def(path):
    design = {"design": None, "units": None, "diearea": None, "declared": None, "components": []}
    section = None
    header = []
    entry = []
    entry_line = 0
    ended = False
    done_components = False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            if section == "COMPONENTS":
                stripped = line.strip()
                if stripped.startswith("END COMPONENTS"):
                    if entry:
                        raise Stop(f"{path}:{entry_line}: COMPONENTS entry without ';'")
                    section = None
                    done_components = True
                    continue
                for word in tokens_of(line):
                    if not entry:
                        entry_line = number
                    if word == ";":
                        design["components"].append(component(entry, f"{path}:{entry_line}"))
                        entry = []
                    else:
                        entry.append(word)
                continue
            if header:
                header += list(tokens_of(line))
                if header[-1] == ";":
                    design["diearea"] = " ".join(header[1:])
                    header = []
                continue
            words = line.split()
            if not words:
                continue
            # PROPERTYDEFINITIONS lines can start with DESIGN or COMPONENT
            if section == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    section = None
            elif words[0] == "PROPERTYDEFINITIONS":
                section = "PROPERTYDEFINITIONS"
            elif words[0] == "DESIGN" and len(words) > 1 and design["design"] is None:
                design["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3 and design["units"] is None:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA" and design["diearea"] is None:
                header = list(tokens_of(line))
                if header[-1] == ";":
                    design["diearea"] = " ".join(header[1:])
                    header = []
            elif words[0] == "COMPONENTS":
                if done_components:
                    raise Stop(f"{path}:{number}: a second COMPONENTS section")
                if len(words) < 2 or not words[1].isdigit():
                    raise Stop(f"{path}:{number}: unparsed COMPONENTS line")
                design["declared"] = int(words[1])
                section = "COMPONENTS"
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
    if section == "COMPONENTS":
        raise Stop(f"{path}: COMPONENTS section has no END")
    if not done_components:
        raise Stop(f"{path}: no COMPONENTS section")
    if not ended:
        raise Stop(f"{path}: no END DESIGN, the file may be cut short")
    for key in ("design", "units", "diearea"):
        if design[key] is None:
            raise Stop(f"{path}: no {key.upper()} line")
    if design["declared"] != len(design["components"]):
        raise Stop(f"{path}: COMPONENTS declares {design['declared']} entries, {len(design['components'])} read")
    return design


# FINGERPRINT
def digest(lines):
    hasher = hashlib.sha256()
    for line in sorted(lines):
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def fingerprint(design, band_um=BAND_UM):
    step = band_um * design["units"]
    lines = []
    bands = defaultdict(list)
    for name, master, status, x, y, orient in design["components"]:
        line = f"{name} {master} {status} {x} {y} {orient}"
        lines.append(line)
        bands[y // step].append((line, f"{master} {x} {y} {orient}"))
    return {
        "design": design["design"],
        "units": design["units"],
        "diearea": design["diearea"],
        "components": len(lines),
        "digest": digest(lines),
        "band_um": band_um,
        "masters": Counter(item[1] for item in design["components"]),
        "bands": {index: (len(items), digest(line for line, _ in items), digest(place for _, place in items))
                  for index, items in bands.items()},
    }


def write_fingerprint(print_, path, def_path, name):
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/base_fingerprint.py from the final DEF of {name}.\n")
        stream.write(f"# Source: {def_path}\n")
        stream.write("# Do not edit. Check a DEF against it with: base_fingerprint.py --def DEF --check THIS_FILE\n")
        stream.write("# Each component is hashed as 'name master status x y orient' (DEF units, sorted lines).\n")
        stream.write("# band: index, lower and upper y (um), components placed in it, digest, digest of 'master x y orient'\n")
        stream.write(f"design {print_['design']}\n")
        stream.write(f"units {print_['units']}\n")
        stream.write(f"diearea {print_['diearea']}\n")
        stream.write(f"components {print_['components']}\n")
        stream.write(f"digest {print_['digest']}\n")
        stream.write(f"band_um {print_['band_um']}\n")
        for master in sorted(print_["masters"]):
            stream.write(f"master {master} {print_['masters'][master]}\n")
        step = print_["band_um"]
        for index in sorted(print_["bands"]):
            count, full, places = print_["bands"][index]
            stream.write(f"band {index} {index * step} {(index + 1) * step} {count} {full} {places}\n")


def read_fingerprint(path):
    if not Path(path).is_file():
        raise Stop(f"fingerprint {path} is missing")
    print_ = {"masters": {}, "bands": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            key, _, rest = line.rstrip("\n").partition(" ")
            words = rest.split()
            try:
                if key in ("design", "digest") and len(words) == 1:
                    print_[key] = words[0]
                elif key in ("units", "components", "band_um") and len(words) == 1:
                    print_[key] = int(words[0])
                elif key == "diearea" and words:
                    print_[key] = rest
                elif key == "master" and len(words) == 2:
                    print_["masters"][words[0]] = int(words[1])
                elif key == "band" and len(words) == 6:
                    print_["bands"][int(words[0])] = (int(words[3]), words[4], words[5])
                else:
                    raise ValueError
            except ValueError:
                raise Stop(f"{path}:{number}: unparsed fingerprint line") from None
    for key in ("design", "units", "diearea", "components", "digest", "band_um"):
        if key not in print_:
            raise Stop(f"{path}: no {key} line")
    if not print_["bands"] or not print_["masters"]:
        raise Stop(f"{path}: no bands or masters")
    return print_


# COMPARISON
def differences(expected, found):
    lines = []
    for key in ("design", "units", "diearea"):
        if expected[key] != found[key]:
            lines.append(f"{key} differs: {expected[key]} in the fingerprint, {found[key]} in the DEF")
    if expected["components"] != found["components"]:
        lines.append(f"count differs: {expected['components']} components in the fingerprint, "
                     f"{found['components']} in the DEF")
    for master in sorted(set(expected["masters"]) | set(found["masters"])):
        before, after = expected["masters"].get(master, 0), found["masters"].get(master, 0)
        if before != after:
            lines.append(f"master {master} differs: {before} in the fingerprint, {after} in the DEF")
    step = expected["band_um"]
    for index in sorted(set(expected["bands"]) | set(found["bands"])):
        before = expected["bands"].get(index, (0, None, None))
        after = found["bands"].get(index, (0, None, None))
        if before[1] == after[1]:
            continue
        what = "only names or statuses differ" if before[2] == after[2] else "masters or places differ"
        lines.append(f"band y {index * step}..{(index + 1) * step} um differs: {before[0]} components in the "
                     f"fingerprint, {after[0]} in the DEF, {what}")
    if expected["digest"] != found["digest"] and not lines:
        lines.append("digest differs though every count and band matches")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write")
    action.add_argument("--check")
    parser.add_argument("--name", default="the base")
    args = parser.parse_args()

    try:
        if args.write:
            print_ = fingerprint(read_def(args.def_path))
            write_fingerprint(print_, args.write, args.def_path, args.name)
            print(f"base fingerprint: {print_['components']} components of {args.def_path} written to {args.write}")
            return 0
        expected = read_fingerprint(args.check)
        found = fingerprint(read_def(args.def_path), expected["band_um"])
        lines = differences(expected, found)
    except (Stop, OSError) as error:
        print(f"base fingerprint: FAIL, {error}")
        return 1
    except UnicodeDecodeError:
        print(f"base fingerprint: FAIL, {args.def_path} or {args.check or args.write} is not a text file")
        return 1

    if lines:
        for line in lines:
            print(f"base fingerprint: {line}")
        if all(line.endswith("only names or statuses differ") for line in lines):
            print("base fingerprint: every master, place and orientation matches the base, only names or statuses moved")
        print(f"base fingerprint: FAIL, {args.def_path} differs from {args.check} in {len(lines)} {'item' if len(lines) == 1 else 'items'}")
        return 1
    print(f"base fingerprint: {found['components']} components match {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
