#!/usr/bin/env python3
"""SHA-256 of layout files, with a GDS's time stamps set aside."""

import hashlib
import re
import struct
import sys

# record types whose data opens with the two time stamps (modification and access)
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in DATED:
            if length < 4 + 24:
                raise ValueError(f"{path}: {DATED[kind]} without time stamps at byte {offset}")
            record[4:28] = bytes(24)
            dated += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest(), dated


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        value, dated = gds_digest(path)
        return value, f"  (time stamps of {dated} records set aside)"
    return file_digest(path), ""


def read_list(listing):
    expected = {}
    with open(listing) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise ValueError(f"{listing}:{number}: not a digest line: {line.strip()}")
            expected[fields[1]] = fields[0]
    if not expected:
        raise ValueError(f"{listing}: no digest lines")
    return expected


# the build's files against a list, in the order given, so that the first one that differs
# names the stage where two builds part
def compare(listing, paths):
    try:
        expected = read_list(listing)
    except (OSError, ValueError) as error:
        print(f"stage-compare: {error}")
        return 1

    first = None
    equal = 0
    for path in paths:
        try:
            value, _ = digest(path)
        except (OSError, ValueError) as error:
            verdict = f"MISSING ({error})"
        else:
            if path not in expected:
                verdict = "NOT LISTED"
            elif value == expected[path]:
                verdict = "same"
                equal += 1
            else:
                verdict = "DIFFERS"
        print(f"{verdict:<10} {path}")
        if verdict != "same" and first is None:
            first = path

    unchecked = [path for path in expected if path not in paths]
    for path in unchecked:
        print(f"{'UNCHECKED':<10} {path} (listed, not among the stages)")

    if first is None and not unchecked:
        print(f"stage-compare PASS: {equal} of {len(paths)} files equal {listing}")
        return 0
    where = f"first difference at {first}" if first else f"{len(unchecked)} listed files not checked"
    print(f"stage-compare FAIL: {equal} of {len(paths)} files equal {listing}, {where}")
    return 1


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--compare":
        return compare(sys.argv[2], sys.argv[3:])

    status = 0
    for path in sys.argv[1:]:
        try:
            value, note = digest(path)
            print(f"{value}  {path}{note}")
        except (OSError, ValueError) as error:
            print(f"digest: {error}")
            status = 1
    if len(sys.argv) < 2:
        print("digest: no file given")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
