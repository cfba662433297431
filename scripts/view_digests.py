#!/usr/bin/env python3
import argparse
import hashlib
import os
import struct
import sys

VIEWS = [
    "results/asap7/cqi_engine/base/6_final.def",
    "results/asap7/cqi_engine/base/6_final.v",
    "results/asap7/cqi_engine/base/6_final.spef",
    "results/asap7/cqi_engine/base/6_final.gds",
    "handoff/cqi_engine.gds",
    "handoff/cqi_engine.lef",
    "handoff/cqi_engine.v",
    "handoff/cqi_engine.spef",
    "handoff/cqi_engine_ss.lib",
    "handoff/cqi_engine_ff.lib",
    "handoff/cqi_engine_func.sdc",
    "handoff/cqi_engine_shift.sdc",
]

# GDS records whose payload starts with the modification and access dates
BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24


class Stop(Exception):
    pass


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise Stop(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise Stop(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR) and length >= 4 + DATE_BYTES:
            record[4:4 + DATE_BYTES] = bytes(DATE_BYTES)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise Stop(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    differ = 0
    try:
        for view in VIEWS:
            digests = []
            for folder in (args.base, args.build):
                path = os.path.join(folder, view)
                if not os.path.isfile(path):
                    raise Stop(f"{path} is missing")
                digests.append(file_digest(path))
            same = digests[0] == digests[1]
            differ += not same
            note = " (GDS dates masked)" if view.endswith(".gds") else ""
            lines.append(f"{view} {digests[1][:16]} {'same' if same else 'DIFFERS from ' + digests[0][:16]}{note}")
    except (Stop, OSError) as error:
        print(f"VIEW DIGESTS FAIL: {error}")
        return 1

    with open(args.report, "w") as stream:
        stream.write(f"# base {args.base}\n# build {args.build}\n")
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if differ:
        print(f"VIEW DIGESTS FAIL: {differ} of {len(VIEWS)} views differ from {args.base}")
        return 1
    print(f"VIEW DIGESTS PASS: {len(VIEWS)} of {len(VIEWS)} views equal {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
