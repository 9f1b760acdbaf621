#!/usr/bin/env python3
"""Compare the port slacks of a macro's timing view in its wrapper with flat timing of its layout."""

import argparse
import sys

# port groups, each with the ports that a func session must time at both ends of the check
GROUPS = (
    ("fio_in", lambda name: name.startswith("fio_in["), True),
    ("fio_out", lambda name: name.startswith("fio_out["), True),
    ("cfg_in", lambda name: name.startswith("cfg_data[") or name == "cfg_valid", True),
    ("cfg_out", lambda name: name == "cfg_ready", True),
    ("reg_in", lambda name: name in ("reg_req", "reg_we") or name.startswith(("reg_addr[", "reg_wdata[")), True),
    ("reg_out", lambda name: name == "reg_ack" or name.startswith("reg_rdata["), True),
    # only the chain ends that reach functional logic are timed outside shift
    ("scan_in", lambda name: name.startswith("scan_in["), False),
    ("scan_out", lambda name: name.startswith("scan_out["), False),
)


class TableError(Exception):
    pass


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("input", "output"):
                raise TableError(f"{path}:{number}: unreadable line: {line.strip()}")
            setup, hold, longest = (None if field == "none" else float(field) for field in fields[2::2])
            table[fields[0]] = (fields[1], setup, hold, longest)
    if not table:
        raise TableError(f"{path}: no ports")
    return table


def group_of(name):
    for group, member, _ in GROUPS:
        if member(name):
            return group
    return None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a port's slack (ps)")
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
    required = {group: timed for group, _, timed in GROUPS}
    rows = {group: [] for group, _, _ in GROUPS}
    for name in sorted(set(flat) & set(view)):
        group = group_of(name)
        if group is None:
            failures.append(f"port {name} in no group")
            continue
        direction, flat_setup, flat_hold, flat_longest = flat[name]
        _, view_setup, view_hold, _ = view[name]
        # the view's output hold stands for the longest path, and the gap to the shortest is reported
        layout_hold = flat_longest if direction == "output" else flat_hold
        for check, layout, model in (("setup", flat_setup, view_setup), ("hold", layout_hold, view_hold)):
            if (layout is None) != (model is None):
                failures.append(f"port {name} {check} timed only in the {'flat design' if model is None else 'view'}")
            elif layout is None and required[group]:
                failures.append(f"port {name} {check} timed at neither end")
            elif layout is not None and abs(model - layout) > arguments.tolerance:
                failures.append(f"port {name} {check} view {model:.1f} flat {layout:.1f} differ by {model - layout:+.1f}")
        if flat_hold is not None and flat_hold < 0:
            failures.append(f"port {name} hold slack {flat_hold:.1f} in the flat design")
        gap = view_hold - flat_hold if direction == "output" and None not in (view_hold, flat_hold) else None
        rows[group].append((flat_setup, layout_hold, view_setup, view_hold, gap))

    worst_difference = 0.0
    worst_gap = 0.0
    print(f"{'group':9} {'ports':>5} {'timed':>5} {'view setup':>10} {'flat setup':>10} {'view hold':>10} "
          f"{'flat hold':>10} {'largest difference':>18} {'output hold gap':>15}")
    summary = {}
    for group, _, _ in GROUPS:
        members = rows[group]
        timed = sum(1 for row in members if row[0] is not None or row[2] is not None)
        differences = [model - layout for row in members
                       for layout, model in ((row[0], row[2]), (row[1], row[3]))
                       if layout is not None and model is not None]
        largest = max(differences, key=abs) if differences else None
        if largest is not None and abs(largest) > abs(worst_difference):
            worst_difference = largest
        gap = max((row[4] for row in members if row[4] is not None), default=None)
        if gap is not None:
            worst_gap = max(worst_gap, gap)
        setup = worst(row[2] for row in members)
        hold = worst(row[3] for row in members)
        summary[group] = (setup, hold)
        print(f"{group:9} {len(members):5} {timed:5} {text(setup):>10} {text(worst(row[0] for row in members)):>10} "
              f"{text(hold):>10} {text(worst(row[1] for row in members)):>10} {text(largest):>18} {text(gap):>15}")
        for check, value in (("setup", setup), ("hold", hold)):
            if value is not None and value < 0:
                failures.append(f"group {group} {check} slack {value:.1f} in the view, below the budget")

    for failure in failures:
        print(f"failure {failure}")
    setups = [value[0] for value in summary.values() if value[0] is not None]
    holds = [value[1] for value in summary.values() if value[1] is not None]
    if not setups or not holds:
        print("failure no timed port")
        return 1
    setup_group = min((value[0], group) for group, value in summary.items() if value[0] is not None)
    hold_group = min((value[1], group) for group, value in summary.items() if value[1] is not None)
    print(f"figure corner {arguments.corner} setup {setup_group[0]:.1f} {setup_group[1]} hold {hold_group[0]:.1f} "
          f"{hold_group[1]} difference {worst_difference:+.1f} tolerance {arguments.tolerance:.1f} "
          f"output_hold_gap {worst_gap:.1f} failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
