#!/usr/bin/env python3
"""Compare the pins of a macro's abstract LEF with those of its layout's DEF."""

import argparse
import re
import sys

# A shape counts as on a die edge when it lies within this distance of it (um).
EDGE_REACH = 0.5
# Signal pins must sit where the layout has them, to the grid of the layout (um).
PLACE_TOLERANCE = 0.001

# DEF orientation as a map of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def box(self):
        return (min(r[0] for _, r in self.shapes), min(r[1] for _, r in self.shapes),
                max(r[2] for _, r in self.shapes), max(r[3] for _, r in self.shapes))

    def edges(self, die):
        found = set()
        for _, (x1, y1, x2, y2) in self.shapes:
            if x1 <= die[0] + EDGE_REACH:
                found.add("W")
            if x2 >= die[2] - EDGE_REACH:
                found.add("E")
            if y1 <= die[1] + EDGE_REACH:
                found.add("S")
            if y2 >= die[3] - EDGE_REACH:
                found.add("N")
        return "".join(edge for edge in "NSEW" if edge in found) or "inside"


def read_lef(path, macro):
    with open(path) as handle:
        words = re.findall(r"[^\s;]+|;", handle.read())
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise ParseError(f"{path}: ends inside MACRO {macro}")
        chunk = words[position:position + count]
        position += count
        return chunk

    while position < len(words) and words[position:position + 2] != ["MACRO", macro]:
        position += 1
    if position >= len(words):
        raise ParseError(f"{path}: no MACRO {macro}")
    position += 2
    origin = (0.0, 0.0)
    size = None
    pins = {}
    while True:
        word = take()[0]
        if word == "END" and words[position] == macro:
            break
        if word == "ORIGIN":
            x, y, _ = take(3)
            origin = (float(x), float(y))
        elif word == "SIZE":
            width, _, height, _ = take(4)
            size = (float(width), float(height))
        elif word == "PIN":
            name = take()[0]
            pin = Pin(name)
            layer = None
            while True:
                word = take()[0]
                if word == "END" and words[position] == name:
                    position += 1
                    break
                if word == "DIRECTION":
                    pin.direction = take()[0]
                elif word == "USE":
                    pin.use = take()[0]
                elif word == "LAYER":
                    layer = take()[0]
                elif word == "RECT":
                    values = take(4)
                    if "MASK" in values or "ITERATE" in values:
                        raise ParseError(f"{path}: pin {name}: RECT form not read: {' '.join(values)}")
                    x1, y1, x2, y2 = (float(value) for value in values)
                    pin.shapes.append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
                elif word in ("POLYGON", "VIA"):
                    raise ParseError(f"{path}: pin {name}: {word} shapes are not read")
            pins[name] = pin
    if size is None:
        raise ParseError(f"{path}: MACRO {macro} has no SIZE")
    return (0.0, 0.0, size[0], size[1]), pins


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise ParseError(f"{path}: no END PINS")
                break
        else:
            raise ParseError(f"{path}: no PINS section")
    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    die = tuple(value / units for value in die)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: unexpected pin entry: {' '.join(words[:6])}")
        pin = Pin(words[1])
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin.direction = words[index + 2]
                elif key == "USE":
                    pin.use = words[index + 2]
                elif key == "PORT":
                    ports.append({"shapes": [], "place": None})
                elif key == "LAYER":
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    # the two corners in parentheses, after any MASK, SPACING or DESIGNRULEWIDTH
                    start = words.index("(", index)
                    numbers = [float(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
                    if len(numbers) < 4 or words[start + 3] != ")":
                        raise ParseError(f"{path}: pin {pin.name}: unreadable LAYER shape")
                    ports[-1]["shapes"].append((words[index + 2], numbers[:4]))
                elif key in ("FIXED", "PLACED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    x, y, orientation = float(words[index + 3]), float(words[index + 4]), words[index + 6]
                    if orientation not in ORIENTATIONS:
                        raise ParseError(f"{path}: pin {pin.name}: orientation {orientation}")
                    ports[-1]["place"] = (x, y, orientation)
                elif key in ("POLYGON", "VIA"):
                    raise ParseError(f"{path}: pin {pin.name}: {key} shapes are not read")
            index += 1
        for port in ports:
            if port["place"] is None:
                raise ParseError(f"{path}: pin {pin.name} has an unplaced port")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [turn(x1, y1), turn(x2, y2)]
                pin.shapes.append((layer, (
                    (x + min(c[0] for c in corners)) / units, (y + min(c[1] for c in corners)) / units,
                    (x + max(c[0] for c in corners)) / units, (y + max(c[1] for c in corners)) / units)))
        pins[pin.name] = pin
    return die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", default="efpga_top")
    arguments = parser.parse_args()
    try:
        lef_die, lef_pins = read_lef(arguments.lef, arguments.macro)
        def_die, def_pins = read_def(arguments.def_file)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"failure pins unreadable: {error}")
        print("figure pins unread")
        return 1

    failures = []
    if any(abs(a - b) > PLACE_TOLERANCE for a, b in zip(lef_die, def_die)):
        failures.append(f"outline LEF {lef_die} against DEF {def_die}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} not in the layout")
    supply = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, view = def_pins[name], lef_pins[name]
        if not layout.shapes or not view.shapes:
            failures.append(f"pin {name} has no shape in the {'DEF' if not layout.shapes else 'LEF'}")
            continue
        signal = layout.use not in ("POWER", "GROUND")
        supply += not signal
        if (layout.direction, layout.use) != (view.direction, view.use):
            failures.append(f"pin {name} is {view.direction} {view.use} in the LEF, {layout.direction} {layout.use} in the layout")
        if layout.layers() != view.layers():
            failures.append(f"pin {name} on {','.join(view.layers())} in the LEF, {','.join(layout.layers())} in the layout")
        if layout.edges(def_die) != view.edges(lef_die):
            failures.append(f"pin {name} on edge {view.edges(lef_die)} in the LEF, {layout.edges(def_die)} in the layout")
        # supply pins may gain bump footprints in the abstract, so only their layers and edges count
        if signal and any(abs(a - b) > PLACE_TOLERANCE for a, b in zip(layout.box(), view.box())):
            box = ", ".join(f"{value:.3f}" for value in view.box())
            failures.append(f"pin {name} at ({box}) in the LEF, not where the layout has it")

    for failure in failures:
        print(f"failure {failure}")
    print(f"figure pins layout {len(def_pins)} view {len(lef_pins)} supply {supply} failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
