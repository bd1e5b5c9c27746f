#!/usr/bin/env python3
"""Overflow of a global-route stage from laypnr's log and its last congestion report.

Exits 0 with no overflow, 1 with an overflow, and 2 where the log or the
report cannot be judged.
"""

import argparse
import re
import sys
import traceback
from pathlib import Path

TABLE = "Final congestion report:"
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
OVER = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
MARKER = re.compile(r"^violation type: (\S+) congestion$")
MARKER_LINE = re.compile(r"^\s*(srcs:|comment: capacity:\d+ usage:\d+ congestion:\d+|bbox = \(.*\) on Layer)")


def read_log(path):
    """Overflow of the last full route's table, and the edges over after it, from the stage log."""
    lines = Path(path).read_text().splitlines()
    table = None
    for number, line in enumerate(lines):
        if TABLE in line:
            table = number
    if table is None:
        raise ValueError(f"{path}: no final congestion table")
    for line in lines[table:]:
        match = TOTAL.match(line.strip())
        if match:
            overflow = int(match.group(3))
            break
    else:
        raise ValueError(f"{path}: the final congestion table has no total row")
    later = 0
    for line in lines[table:]:
        match = OVER.search(line)
        if match:
            later = int(match.group(2))
    return overflow, later


def read_report(path):
    """Congestion markers of the report, by kind; a report that the route did not write holds none."""
    kinds = {}
    if not Path(path).exists():
        return kinds
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = MARKER.match(line)
        if match:
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
        elif not MARKER_LINE.match(line):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the global-route stage's log")
    parser.add_argument("--report", required=True, help="the congestion report of the stage's last route")
    args = parser.parse_args()

    try:
        overflow, later = read_log(args.log)
        markers = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"global route: cannot judge: {error}")
        return 2
    marked = sum(markers.values())
    print(f"global route: {overflow} tracks over in the full route, {later} after the incremental routes, "
          f"{marked} congestion markers ({', '.join(f'{count} {kind.lower()}' for kind, count in markers.items()) or 'none'})")
    failures = []
    if overflow:
        failures.append(f"{args.log}: the full route leaves {overflow} tracks over the adjusted capacity")
    if later:
        failures.append(f"{args.log}: the incremental routes leave {later} tracks over the adjusted capacity")
    if marked:
        failures.append(f"{args.report}: {marked} congestion markers")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("global route: cannot judge: stopped before a verdict")
        status = 2
    sys.exit(status)
