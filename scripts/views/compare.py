#!/usr/bin/env python3
"""Compare the port timing of a macro's views in their wrapper with flat timing of its layout."""

import argparse
import sys

# port groups, each with the modes in which a session must time it at both ends
FUNCTIONAL = ("func", "load")
GROUPS = (
    ("fio_in", lambda name: name.startswith("fio_in["), FUNCTIONAL),
    ("fio_out", lambda name: name.startswith("fio_out["), FUNCTIONAL),
    ("cfg_in", lambda name: name.startswith("cfg_data[") or name == "cfg_valid", FUNCTIONAL),
    ("cfg_out", lambda name: name == "cfg_ready", FUNCTIONAL),
    ("reg_in", lambda name: name in ("reg_req", "reg_we") or name.startswith(("reg_addr[", "reg_wdata[")), FUNCTIONAL),
    ("reg_out", lambda name: name == "reg_ack" or name.startswith("reg_rdata["), FUNCTIONAL),
    # outside shift, only the chain ends that reach functional logic are timed
    ("scan_in", lambda name: name.startswith("scan_in["), ("shift",)),
    ("scan_out", lambda name: name.startswith("scan_out["), ("shift",)),
    # one line for each clock whose checks scan_en reaches
    ("scan_en", lambda name: name.startswith("scan_en@"), ("shift",)),
)

# figures of a port line, after its name and direction
FIGURES = ("clock", "setup", "hold", "late", "early")


class TableError(Exception):
    pass


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 + len(FIGURES) or fields[1] not in ("input", "output"):
                raise TableError(f"{path}:{number}: unreadable line: {line.strip()}")
            values = [None if field == "none" else float(field) for field in fields[3:]]
            table[fields[0]] = dict(zip(FIGURES, [fields[2]] + values), direction=fields[1])
    if not table:
        raise TableError(f"{path}: no ports")
    return table


def group_of(name):
    for group, member, _ in GROUPS:
        if member(name):
            return group
    return None


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def highest(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a port's figure (ps)")
    arguments = parser.parse_args()
    try:
        flat = read_table(arguments.flat)
        view = read_table(arguments.view)
    except (TableError, OSError, ValueError) as error:
        print(f"failure tables unreadable: {error}")
        return 1

    failures = []
    for name in sorted(set(flat) ^ set(view)):
        failures.append(f"port {name} only in the {'flat' if name in flat else 'view'} table")
    required = {group: arguments.mode in modes for group, _, modes in GROUPS}
    rows = {group: [] for group, _, _ in GROUPS}
    for name in sorted(set(flat) & set(view)):
        group = group_of(name)
        if group is None:
            failures.append(f"port {name} in no group")
            continue
        layout = flat[name]
        model = view[name]
        # an output's late and early arrival are its longest and shortest clock-to-output
        checks = ("setup", "hold", "late", "early") if layout["direction"] == "output" else ("setup", "hold")
        differences = []
        for check in checks:
            if (layout[check] is None) != (model[check] is None):
                failures.append(f"port {name} {check} timed only in the {'flat design' if model[check] is None else 'view'}")
            elif layout[check] is None and required[group]:
                failures.append(f"port {name} {check} timed at neither end")
            elif layout[check] is not None:
                difference = model[check] - layout[check]
                differences.append(difference)
                if abs(difference) > arguments.tolerance:
                    failures.append(f"port {name} {check} view {model[check]:.1f} flat {layout[check]:.1f} "
                                    f"differ by {difference:+.1f}")
        if layout["hold"] is not None and layout["hold"] < 0:
            failures.append(f"port {name} hold slack {layout['hold']:.1f} in the flat design")
        rows[group].append((layout, model, max(differences, key=abs, default=None)))

    worst_difference = 0.0
    print(f"{'group':9} {'ports':>5} {'timed':>5} {'view setup':>10} {'flat setup':>10} {'view hold':>10} "
          f"{'flat hold':>10} {'flat shortest':>13} {'flat longest':>12} {'largest difference':>18}")
    summary = {}
    for group, _, _ in GROUPS:
        members = rows[group]
        timed = sum(1 for layout, model, _ in members if layout["setup"] is not None or model["setup"] is not None)
        largest = max((row[2] for row in members if row[2] is not None), key=abs, default=None)
        if largest is not None and abs(largest) > abs(worst_difference):
            worst_difference = largest
        setup = lowest(model["setup"] for _, model, _ in members)
        hold = lowest(model["hold"] for _, model, _ in members)
        shortest = lowest(layout["early"] for layout, _, _ in members)
        longest = highest(layout["late"] for layout, _, _ in members)
        summary[group] = (setup, hold, shortest, longest)
        print(f"{group:9} {len(members):5} {timed:5} {text(setup):>10} "
              f"{text(lowest(layout['setup'] for layout, _, _ in members)):>10} {text(hold):>10} "
              f"{text(lowest(layout['hold'] for layout, _, _ in members)):>10} {text(shortest):>13} "
              f"{text(longest):>12} {text(largest):>18}")
        for check, value in (("setup", setup), ("hold", hold)):
            if value is not None and value < 0:
                failures.append(f"group {group} {check} slack {value:.1f} in the view, below the budget")
        if required[group] and not timed:
            failures.append(f"group {group} not timed in {arguments.mode}")

    for failure in failures:
        print(f"failure {failure}")
    setups = [(value[0], group) for group, value in summary.items() if value[0] is not None]
    holds = [(value[1], group) for group, value in summary.items() if value[1] is not None]
    shortest = lowest(value[2] for value in summary.values())
    longest = highest(value[3] for value in summary.values())
    if not setups or not holds or shortest is None:
        print("failure no timed port or no timed output")
        return 1
    print(f"figure mode {arguments.mode} corner {arguments.corner} setup {min(setups)[0]:.1f} {min(setups)[1]} "
          f"hold {min(holds)[0]:.1f} {min(holds)[1]} difference {worst_difference:+.1f} "
          f"tolerance {arguments.tolerance:.1f} clock_to_output {shortest:.1f} {longest:.1f} failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
