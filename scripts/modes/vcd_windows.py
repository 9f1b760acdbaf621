#!/usr/bin/env python3
import argparse
import re
import sys


class VcdError(Exception):
    pass


def read_header(handle):
    lines = []
    for line in handle:
        # OpenSTA finds a cell whose name holds a '/' and a bus index, such as the flat top's
        # u_clock_ctrl/edges[0]$_SDFFE_PP0P_, only with the '/' escaped.
        if line.startswith(b"$scope"):
            line = line.replace(b"\\/", b"/").replace(b"/", b"\\/")
        lines.append(line)
        if line.startswith(b"$enddefinitions"):
            break
    else:
        raise VcdError("no $enddefinitions")
    match = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", b"".join(lines))
    if not match:
        raise VcdError("no readable $timescale")
    scale = int(match.group(1)) * {b"s": 10**15, b"ms": 10**12, b"us": 10**9, b"ns": 10**6, b"ps": 10**3,
                                    b"fs": 1}[match.group(2)]
    ids = set(re.findall(rb"\$var\s+\S+\s+\d+\s+(\S+)\s", b"".join(lines)))
    return lines, scale, ids


def change(line):
    """Identifier and value of a value-change line, or None for a keyword."""
    first = line[:1]
    if first in b"01xzXZ":
        return line[1:].strip(), line[:1]
    if first in b"bBrR":
        value, _, ident = line.partition(b" ")
        return ident.strip(), value
    return None


def split(path, windows, out):
    """Write one VCD for each window [start, end) in ns, with every value at its start."""
    results = []
    with open(path, "rb") as handle:
        header, scale, ids = read_header(handle)
        windows = [(name, round(start * 10**6 / scale), round(end * 10**6 / scale)) for name, start, end in windows]
        values = {}
        dumping = False
        dumping_since = None
        block = None
        time = 0
        pending = list(windows)
        active = None
        writer = None
        transitions = 0
        toggled = set()

        def open_window():
            nonlocal active, writer, transitions, toggled
            name, start, end = pending.pop(0)
            if not dumping or dumping_since > start:
                raise VcdError(f"window {name} starts at {start} while the dump is off")
            missing = len(ids - set(values))
            if missing:
                raise VcdError(f"window {name}: {missing} signals have no value at its start")
            unknown = {ident for ident, value in values.items() if value in (b"x", b"X", b"z", b"Z")
                       or (value[:1] in b"bB" and re.search(rb"[xXzZ]", value))}
            writer = open(f"{out}/{name}.vcd", "wb")
            writer.write(b"".join(header))
            writer.write(b"#%d\n$dumpvars\n" % start)
            for ident, value in values.items():
                writer.write(value + (b" " if len(value) > 1 else b"") + ident + b"\n")
            writer.write(b"$end\n")
            active = (name, start, end, unknown)
            transitions = 0
            toggled = set()

        def close_window():
            nonlocal active, writer
            name, start, end, unknown = active
            writer.write(b"#%d\n" % end)
            writer.close()
            results.append((name, start * scale / 10**6, end * scale / 10**6, transitions, len(toggled), len(ids),
                            len(unknown), len(unknown & toggled)))
            active = None
            writer = None

        # a window opens at the first line after the time step that reaches its start, so that a
        # $dumpon block in that step counts as the value at the start.
        opening = False
        for line in handle:
            is_time = line.startswith(b"#")
            if opening and not (line.startswith(b"$") or (block and change(line))):
                open_window()
                opening = False
                if time > active[1]:
                    writer.write(b"#%d\n" % time)
            if is_time:
                time = int(line[1:])
                if active and time >= active[2]:
                    close_window()
                if pending and not active and time >= pending[0][1]:
                    if time >= pending[0][2]:
                        raise VcdError(f"window {pending[0][0]} holds no time step")
                    opening = True
                elif active:
                    writer.write(line)
                continue
            if line.startswith(b"$"):
                word = line.split()[0]
                if word in (b"$dumpoff", b"$dumpon", b"$dumpvars", b"$dumpall"):
                    block = word
                    if word == b"$dumpoff":
                        if active:
                            raise VcdError(f"the dump stops inside window {active[0]}")
                        dumping = False
                    elif not dumping:
                        dumping = True
                        dumping_since = time
                elif word == b"$end":
                    block = None
                continue
            parsed = change(line)
            if parsed is None:
                if line.strip():
                    raise VcdError(f"unreadable line: {line[:80]!r}")
                continue
            if block == b"$dumpoff":
                continue
            ident, value = parsed
            if ident not in ids:
                raise VcdError(f"unknown identifier {ident!r}")
            if active:
                if values.get(ident) != value:
                    transitions += 1
                    toggled.add(ident)
                writer.write(line)
            values[ident] = value
        if opening:
            open_window()
        if active:
            if time < active[2] and dumping:
                raise VcdError(f"the dump ends at {time} inside window {active[0]}")
            close_window()
        if pending:
            raise VcdError(f"window {pending[0][0]} lies beyond the dump")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("out")
    parser.add_argument("windows", nargs="+", help="name:start_ns:end_ns")
    args = parser.parse_args()
    windows = []
    for text in args.windows:
        name, start, end = text.split(":")
        windows.append((name, float(start), float(end)))
    windows.sort(key=lambda window: window[1])
    try:
        for before, after in zip(windows, windows[1:]):
            if after[1] < before[2]:
                raise VcdError(f"windows {before[0]} and {after[0]} overlap")
        results = split(args.vcd, windows, args.out)
    except (VcdError, OSError, ValueError) as error:
        print(f"vcd: fail ({error})")
        return 1
    for name, start, end, transitions, toggled, signals, unknown, changed in results:
        print(f"vcd: window {name} {start:.3f} to {end:.3f} ns, {transitions} transitions on {toggled} of "
              f"{signals} signals, {unknown} unknown at the start, {changed} of them changing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
