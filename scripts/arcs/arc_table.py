#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

HEADER = ["arc", "position", "block", "output", "select", "from", "to", "min_ps", "max_ps",
          "min_rise_ps", "min_fall_ps", "max_rise_ps", "max_fall_ps"]
DELAYS = HEADER[7:]
LONGEST_PS = 10000.0


class TableError(Exception):
    pass


def package_parameters(path, clusters=None):
    text = Path(path).read_text()
    define = re.search(r"`define\s+EFPGA_CLUSTERS\s+(\d+)", text)
    if not define:
        raise TableError(f"{path} has no default for EFPGA_CLUSTERS")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = expression.replace("`EFPGA_CLUSTERS", str(clusters or define.group(1)))
        expression = re.sub(r"\((.+?)\)\s*\?\s*(\w+)\s*:\s*(\w+)", r"(\2 if (\1) else \3)", expression)
        expression = expression.replace("/", "//")
        values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    return values


def expected_arcs(parameters):
    tracks = parameters["TRACKS"]
    sides = parameters["SIDES"]
    columns = parameters["GRID_COLS"]
    rows = parameters["GRID_ROWS"]
    clusters = parameters["CLUSTERS"]
    selects = 2 ** parameters["SB_SEL"]
    arcs = set()
    for position in range(parameters["POSITIONS"]):
        x = position % columns
        y = position // columns
        leaves = {0: y == rows - 1, 1: x == columns - 1, 2: y == 0, 3: x == 0}
        for direction in range(sides):
            for track in range(tracks):
                out = tracks * direction + track
                for select in range(1, sides):
                    arcs.add(("turn", position, "sbox", out, select))
                if position < clusters:
                    for select in range(sides, selects):
                        arcs.add(("register", position, "sbox", out, select))
                if leaves[direction]:
                    arcs.add(("exit", position, "sbox", out, 0))
    inputs = parameters["CB_INPUTS"]
    for position in range(clusters):
        for block, first in (("cbx", 0), ("cby", inputs)):
            for index in range(inputs):
                for select in range(2 ** parameters["CB_SEL"]):
                    arcs.add(("connection", position, block, first + index, select))
    return arcs


def check_table(path, expected):
    if not Path(path).is_file():
        raise TableError(f"missing table {path}")
    found = Counter()
    worst = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise TableError(f"{path}: unexpected header")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise TableError(f"{path}:{line}: {len(row)} fields")
            try:
                key = (row[0], int(row[1]), row[2], int(row[3]), int(row[4]))
                delays = dict(zip(DELAYS, (float(value) for value in row[7:])))
            except ValueError:
                raise TableError(f"{path}:{line}: unparsed row {','.join(row)[:100]}")
            if key not in expected:
                raise TableError(f"{path}:{line}: arc {key} is not in the RTL")
            if not all(math.isfinite(value) and 0.0 < value < LONGEST_PS for value in delays.values()):
                raise TableError(f"{path}:{line}: delay out of range")
            if delays["min_ps"] > delays["max_ps"] or not row[5] or not row[6]:
                raise TableError(f"{path}:{line}: inconsistent row")
            found[key] += 1
            worst = max(worst, delays["max_ps"])
    duplicates = [key for key, number in found.items() if number > 1]
    if duplicates:
        raise TableError(f"{path}: {len(duplicates)} arcs repeated, first {duplicates[0]}")
    missing = sorted(expected - set(found))
    if missing:
        raise TableError(f"{path}: {len(missing)} arcs missing, first {missing[0]}")
    kinds = Counter(key[0] for key in found)
    return sum(found.values()), kinds, worst


def parasitics_for(folder, corner):
    own = Path(folder) / f"{corner}.spef"
    if own.is_file():
        return own
    # ASAP7 has one set of extraction rules, so every corner's file holds the same parasitics
    others = sorted(Path(folder).glob("*.spef"))
    if not others:
        raise TableError(f"no parasitics in {folder}")
    return others[0]


def generate(args, parameters, corner):
    spef = parasitics_for(args.parasitics, corner)
    output = Path(args.out) / f"efpga_tile_arcs_{corner}.csv"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, LIB_CORNER=corner, ASAP7_USE_VT=args.vt, INPUT=args.odb,
                       SPEF=str(spef), OUTPUT=str(output),
                       TRACKS=str(parameters["TRACKS"]), GRID_COLUMNS=str(parameters["GRID_COLS"]),
                       GRID_ROWS=str(parameters["GRID_ROWS"]), CLUSTERS=str(parameters["CLUSTERS"]),
                       CB_INPUTS=str(parameters["CB_INPUTS"]), CB_SELECT_BITS=str(parameters["CB_SEL"]),
                       ROUTE_FIRST_WORD=str(parameters["ROUTE_FIRST_WORD"]),
                       WORD_BITS=str(parameters["WORD_BITS"]))
    log = Path(args.out) / f"efpga_tile_arcs_{corner}.log"
    print(f"{corner}: {args.odb} with {spef}, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-exit", "-no_init",
                                 str(Path(__file__).with_name("arc_table.tcl"))],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        lines = [line for line in log.read_text().splitlines() if "FAIL" in line or "Error" in line]
        raise TableError(f"{corner}: openroad exit {result.returncode}: {lines[-1] if lines else 'see log'}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/common/efpga_pkg.sv")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--odb", help="routed tile database; without it the tables in --out are checked")
    parser.add_argument("--parasitics", help="folder of the tile's extracted SPEF")
    parser.add_argument("--vt", default="RVT LVT SLVT")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        parameters = package_parameters(args.package)
        expected = expected_arcs(parameters)
        Path(args.out).mkdir(parents=True, exist_ok=True)
        if args.odb:
            if not Path(args.odb).is_file():
                raise TableError(f"missing database {args.odb}")
            if not args.parasitics or not Path(args.parasitics).is_dir():
                raise TableError(f"missing parasitics folder {args.parasitics}")
        summary = []
        for corner in args.corners:
            table = generate(args, parameters, corner) if args.odb else Path(args.out) / f"efpga_tile_arcs_{corner}.csv"
            rows, kinds, worst = check_table(table, expected)
            print(f"{corner}: {rows} rows, " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds))
                  + f", longest {worst:.1f} ps")
            summary.append(f"{corner} {worst:.1f}")
    except (TableError, OSError, KeyError, SyntaxError, NameError) as error:
        print(f"ARC TABLE FAIL: {error}")
        return 1

    print(f"ARC TABLE PASS: {len(expected)} arcs from the RTL, each once in every table; longest arc"
          f" (ps) {', '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
