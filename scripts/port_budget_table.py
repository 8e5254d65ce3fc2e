#!/usr/bin/env python3
"""Partition port budget table

Summarize the flat check's port budget reports (make flat-timing) by port group
as a reStructuredText table for the integration notes: the latest arrival at
the slow corner and the earliest at the fast corner, in ps from the
partition's mean clock arrival, against the specification's budgets.

    port_budget_table.py SLOW_REPORT FAST_REPORT
"""
import re
import sys

BUDGET = {"input": (666.0, -40.0), "output": (1066.67 - 32.0 - 666.0, 0.0)}
LINE = re.compile(r"^(\S+)/(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(.*)$")


def read_report(path):
    # Read each port's earliest and latest arrival
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("Pin"):
        raise ValueError(f"{path}: no port budget header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        level, pin, way, earliest, latest, verdict = match.groups()
        if earliest == "-":
            continue
        # Take failing ports too, since the table shows each group's arrival against its budget
        if verdict not in ("pass", "FAIL"):
            raise ValueError(f"{path}: {level}/{pin} has no verdict: {verdict}")
        kind = "lane" if level.startswith("u_lane") else level.removeprefix("u_")
        group = re.sub(r"\[\d+\]$", "", pin)
        rows[(kind, group, way, level, pin)] = (float(earliest), float(latest))
    if not rows:
        raise ValueError(f"{path}: no port with an arrival")
    return rows


def main(slow_path, fast_path):
    slow = read_report(slow_path)
    fast = read_report(fast_path)
    groups = {}
    for key, (_, latest) in slow.items():
        kind, group, way = key[:3]
        entry = groups.setdefault((kind, group, way), [float("inf"), float("-inf"), 0])
        entry[1] = max(entry[1], latest)
        entry[2] += 1
    for key, (earliest, _) in fast.items():
        kind, group, way = key[:3]
        if (kind, group, way) not in groups:
            raise ValueError(f"{fast_path}: {key[3]}/{key[4]} has no slow-corner arrival")
        groups[(kind, group, way)][0] = min(groups[(kind, group, way)][0], earliest)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 12 26 10 8 14 14")
    print()
    print("   * - Level")
    print("     - Ports")
    print("     - Way")
    print("     - Pins")
    print("     - Latest, slow (budget)")
    print("     - Earliest, fast (budget)")
    for (kind, group, way), (earliest, latest, count) in sorted(groups.items()):
        latest_budget, earliest_budget = BUDGET[way]
        print(f"   * - {kind}")
        print(f"     - ``{group}``")
        print(f"     - {way}")
        print(f"     - {count}")
        print(f"     - {latest:.1f} ({latest_budget:.1f})")
        print(f"     - {earliest:.1f} ({earliest_budget:.1f})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        main(sys.argv[1], sys.argv[2])
    except (OSError, ValueError) as error:
        sys.exit(f"Port budget table: {error}")
