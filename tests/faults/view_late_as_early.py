#!/usr/bin/env python3
"""Replace one clock-to-output arc of an early timing view with the same arc of the late view."""

import argparse
import re
import sys


def arcs(text):
    """Each output's clock-to-output timing groups, with their place in the text and first delay."""
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in re.finditer(r'timing\(\) \{(.*?)\n      \}', pin.group(2), re.S):
            body = group.group(1)
            related = re.search(r'related_pin : "([^"]+)";', body)
            kind = re.search(r"timing_type : (\w+);", body)
            delays = re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', body)
            if not related or not kind or kind.group(1) not in ("rising_edge", "falling_edge") or not delays:
                continue
            start = pin.start(2) + group.start(1)
            key = (pin.group(1), related.group(1), kind.group(1))
            found[key] = (start, start + len(body), body, min(float(value.split(",")[0]) for value in delays))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late")
    parser.add_argument("early")
    parser.add_argument("--pin", help="the output to doctor; by default the one whose arcs differ most")
    arguments = parser.parse_args()
    with open(arguments.late) as handle:
        late = arcs(handle.read())
    with open(arguments.early) as handle:
        text = handle.read()
    early = arcs(text)
    common = sorted(set(late) & set(early))
    if not common:
        print("no clock-to-output arc in both views")
        return 1
    if arguments.pin:
        chosen = [key for key in common if key[0] == arguments.pin]
        if not chosen:
            print(f"no clock-to-output arc of {arguments.pin} in both views")
            return 1
        key = chosen[0]
    else:
        key = max(common, key=lambda key: late[key][3] - early[key][3])
    start, end, _, shortest = early[key]
    longest = late[key][3]
    text = text[:start] + late[key][2] + text[end:]
    with open(arguments.early, "w") as handle:
        handle.write(text)
    print(f"doctored {arguments.early}: {key[0]} from {key[1]} {key[2]} takes the late arc "
          f"({shortest:.1f} ps becomes {longest:.1f} ps at the first load)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
