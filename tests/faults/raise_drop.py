#!/usr/bin/env python3
# deliberate test bug: lowers the voltage of one instance in a VDD map of sign-off's format
import os
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: raise_drop.py MAP INSTANCE MILLIVOLTS")
        return 1
    path, instance, millivolts = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as handle:
        lines = handle.readlines()

    changed = 0
    for index, line in enumerate(lines[1:], start=1):
        fields = line.rstrip("\n").split(",")
        if len(fields) == 6 and fields[0].replace("\\", "") == instance and fields[1] == "VDD":
            fields[5] = f"{float(fields[5]) - millivolts / 1000:.6f}"
            lines[index] = ",".join(fields) + "\n"
            changed += 1
    if not changed:
        print(f"raise_drop: {instance} has no VDD row in {path}")
        return 1

    # a new file in place of the old one, so that a linked original stays as it was
    with open(path + ".drop", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".drop", path)
    print(f"raise_drop: {changed} VDD row(s) of {instance} in {path} lowered by {millivolts:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
