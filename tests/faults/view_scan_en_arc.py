#!/usr/bin/env python3
"""Spoil the scan_en checks against one clock in a pair of shift timing views: leave them out, or move
their constraint values by a number of ps."""

import argparse
import re
import sys


def spoil(text, clock, move):
    """The text with the scan_en checks against the clock left out or moved, and how many were."""
    pin = re.search(r'\n    pin\("scan_en"\) \{(.*?)\n    \}', text, re.S)
    if not pin:
        return text, 0
    body = pin.group(1)
    kept = []
    spoiled = 0
    position = 0
    for group in re.finditer(r'\n      timing\(\) \{(.*?)\n      \}', body, re.S):
        kept.append(body[position:group.start()])
        position = group.end()
        checked = re.search(rf'related_pin : "{re.escape(clock)}";', group.group(1)) and re.search(
            r"timing_type : (setup|hold)_(rising|falling);", group.group(1))
        if not checked:
            kept.append(group.group(0))
        elif move is not None:
            kept.append(re.sub(r'values\("([^"]*)"\)', lambda values: 'values("' + ",".join(
                f"{float(value) + move:.5f}" for value in values.group(1).split(",")) + '")', group.group(0)))
            spoiled += 1
        else:
            spoiled += 1
    kept.append(body[position:])
    return text[:pin.start(1)] + "".join(kept) + text[pin.end(1):], spoiled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="the late and early views of one mode and corner")
    parser.add_argument("--clock", default="fclk")
    parser.add_argument("--move", type=float, help="ps to add to each check; by default the checks are left out")
    arguments = parser.parse_args()
    for view in arguments.views:
        with open(view) as handle:
            text, spoiled = spoil(handle.read(), arguments.clock, arguments.move)
        if not spoiled:
            print(f"no scan_en check against {arguments.clock} in {view}")
            return 1
        with open(view, "w") as handle:
            handle.write(text)
        done = "left out" if arguments.move is None else f"moved by {arguments.move:+.1f} ps"
        print(f"doctored {view}: {spoiled} scan_en checks against {arguments.clock} {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
