#!/usr/bin/env python3
"""SHA-256 of layout files, with a GDS's time stamps set aside."""

import hashlib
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


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            if path.endswith(".gds"):
                value, dated = gds_digest(path)
                print(f"{value}  {path}  (time stamps of {dated} records set aside)")
            else:
                print(f"{file_digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"digest: {error}")
            status = 1
    if len(sys.argv) < 2:
        print("digest: no file given")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
