#!/usr/bin/env python3
"""Routing faults that laypnr reports itself: DRC violations, unrouted nets and open nets."""

import argparse
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:")
BOX = re.compile(r"^\s+bbox = \(.+\) - \(.+\) on Layer (\S+)$")
LOG_START = re.compile(r"^\[INFO DRT-0194\] Start detail routing\.")
LOG_COUNT = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
LOG_DONE = re.compile(r"^\[INFO DRT-0198\] Complete detail routing\.")
LOG_UNCOUNTED = re.compile(r"^\[INFO DRT-9951\] Not counted as violations: (.+)$")
UNROUTED = re.compile(r"^\[WARNING ODB-0232\] Net (\S+) is not routed\.")
OPEN = re.compile(r"^\[WARNING ODB-9630\] Net (\S+) is open: (.+)$")
ROUTED = re.compile(r"^design_is_routed ([01])$")


class InputError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read(path, what):
    file = Path(path)
    if not file.is_file():
        raise InputError(f"{what} {path} is missing")
    return file.read_text(errors="replace").splitlines()


def drc_report(path):
    """Violations of one report by type and layer; an empty report is a clean route."""
    found = Counter()
    kind = None
    for number, line in enumerate(read(path, "DRC report"), 1):
        if not line.strip():
            continue
        if match := VIOLATION.match(line):
            if kind is not None:
                raise InputError(f"DRC report {path} line {number}: violation without a box")
            kind = match.group(1)
        elif SOURCES.match(line) and kind is not None:
            continue
        elif (match := BOX.match(line)) and kind is not None:
            found[(kind, match.group(1))] += 1
            kind = None
        else:
            raise InputError(f"DRC report {path} line {number} can't be read: {line.strip()[:80]}")
    if kind is not None:
        raise InputError(f"DRC report {path} ends inside a violation")
    return found


def route_log(path):
    """Violations left at the end of each detailed route in one log, and what the router did not count."""
    routes = []
    last = None
    uncounted = []
    started = 0
    unfinished = False
    for line in read(path, "route log"):
        if LOG_START.match(line):
            started += 1
            unfinished = True
        elif match := LOG_COUNT.match(line):
            last = int(match.group(1))
        elif LOG_DONE.match(line):
            if last is None:
                raise InputError(f"route log {path}: a detailed route ends without a violation count")
            routes.append(last)
            last = None
            unfinished = False
        elif match := LOG_UNCOUNTED.match(line):
            uncounted.append(match.group(1))
    if not routes:
        raise InputError(f"route log {path} holds no finished detailed route")
    # The router may start a route again before it reports the last one
    # complete, as when it repairs antennas; only a log that ends inside a
    # route leaves the result unknown
    if unfinished:
        raise InputError(f"route log {path}: {started} detailed routes start and {len(routes)} finish")
    return routes, uncounted


def other_routes(logs, reports, given):
    """Logs of further steps that route in detail, and DRC reports beside the given ones, but not the
    router's reports of single iterations (FILE-N.rpt)"""
    known = {Path(path).resolve() for path in given}
    found = []
    for folder in (logs, reports):
        if folder and not Path(folder).is_dir():
            raise InputError(f"folder {folder} is missing")
    if logs:
        for path in sorted(Path(logs).glob("*.log")):
            if path.resolve() not in known and any(LOG_START.match(line) for line in read(path, "log")):
                found.append(("log", str(path)))
    if reports:
        for path in sorted(Path(reports).glob("*drc*.rpt")):
            if path.resolve() not in known and not re.search(r"\.rpt-\d+\.rpt$", path.name):
                found.append(("drc", str(path)))
    return found


def routed_log(path):
    unrouted, opens, result = [], [], None
    for line in read(path, "routed check"):
        if match := UNROUTED.match(line):
            unrouted.append(match.group(1))
        elif match := OPEN.match(line):
            opens.append(f"{match.group(1)} ({match.group(2)})")
        elif match := ROUTED.match(line):
            result = match.group(1) == "1"
    if result is None:
        raise InputError(f"routed check {path} gives no result")
    return result, unrouted, opens


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", action="append", default=[], help="DRC report of a detailed route")
    parser.add_argument("--log", action="append", default=[], help="log of a step with detailed routes")
    parser.add_argument("--logs", help="folder of the stage logs, where any other log that routes in detail is read too")
    parser.add_argument("--reports", help="folder of the stage reports, where any other DRC report is read too")
    parser.add_argument("--routed", required=True, help="log of the routed check on the final database")
    parser.add_argument("--report", help="summary file")
    args = parser.parse_args()

    lines, violations, broken = [], 0, False
    drc_reports, logs = list(args.drc), list(args.log)

    def fail(text):
        nonlocal broken
        broken = True
        lines.append(f"FAIL {text}")

    try:
        for kind, path in other_routes(args.logs, args.reports, args.drc + args.log):
            (drc_reports if kind == "drc" else logs).append(path)
    except InputError as error:
        fail(str(error))

    for path in drc_reports:
        try:
            found = drc_report(path)
        except InputError as error:
            fail(str(error))
            continue
        total = sum(found.values())
        violations += total
        lines.append(f"{'FAIL ' if total else ''}{path}: {plural(total, 'violation')}")
        for (kind, layer), count in sorted(found.items()):
            lines.append(f"  {kind} on {layer}: {count}")

    for path in logs:
        try:
            routes, uncounted = route_log(path)
        except InputError as error:
            fail(str(error))
            continue
        left = ", ".join(map(str, routes))
        lines.append(f"{'FAIL ' if sum(routes) else ''}{path}: {plural(len(routes), 'detailed route')}, violations left {left}")
        violations += sum(routes)
        for text in uncounted:
            lines.append(f"  not counted by the router: {text}")

    try:
        result, unrouted, opens = routed_log(args.routed)
        lines.append(f"{args.routed}: {plural(len(unrouted), 'unrouted net')}, {plural(len(opens), 'open net')}")
        for name in unrouted[:20]:
            lines.append(f"  unrouted {name}")
        for text in opens[:20]:
            lines.append(f"  open {text}")
        if not result or unrouted or opens:
            fail(f"{plural(len(unrouted), 'net')} not routed and {plural(len(opens), 'net')} open")
    except InputError as error:
        fail(str(error))

    if not args.drc or not args.log:
        fail("a DRC report and a route log are both needed")
    # Violations alone exit with 1, which signoff/pending may cover, and
    # anything else with 2, which it never may
    status = 2 if broken else 1 if violations else 0
    lines.append(f"route report: {'passed' if status == 0 else 'FAILED'} (exit {status})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).write_text(text)
    return status


if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("route report: FAILED, stopped before a verdict (exit 2)")
        status = 2
    sys.exit(status)
