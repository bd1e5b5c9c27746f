#!/usr/bin/env python3
"""Cells, registers and scan-ready area of the synthesized lane, by unit."""

import argparse
import re
import sys
from collections import defaultdict

# Units by the first part of a flat instance name
UNITS = [
    ("recursion (u_levinson)", re.compile(r"^u_levinson\.")),
    ("whitening and test (u_whiten)", re.compile(r"^u_whiten\.")),
    ("load pin registers (ld_*)", re.compile(r"^(pin_|ld_ready)")),
    ("CUT bank", re.compile(r"^(g_bank\[|u_header_gate|work_)")),
    ("result registers (res_*)", re.compile(r"^res_")),
]
OTHER = "state and control"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\(")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path, errors="replace") as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def scan_twin(cell):
    found = re.match(r"^sg13g2_(df\w+)$", cell)
    return f"sg13g2_s{found.group(1)}" if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="slow-corner cell library, for the areas")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    cells = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    scan_area = defaultdict(float)

    module = None
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if module != args.top:
                continue
            found = INSTANCE.match(line)
            if not found:
                continue
            cell, name = found.groups()
            name = name.lstrip("\\")
            if cell not in areas:
                sys.exit(f"lane_counts: {cell} is not in {args.liberty}")
            unit = next((label for label, pattern in UNITS if pattern.match(name)), OTHER)
            cells[unit] += 1
            area[unit] += areas[cell]
            scan_area[unit] += areas[cell]
            twin = scan_twin(cell)
            if twin:
                if twin not in areas:
                    sys.exit(f"lane_counts: {cell} has no scan twin in the library")
                registers[unit] += 1
                scan_area[unit] += areas[twin] - areas[cell]

    if not cells:
        sys.exit(f"lane_counts: no cells of module {args.top} in {args.netlist}")

    print(f"# Written by scripts/lane_counts.py from {args.netlist}")
    print(f"{'unit':34s} {'cells':>8s} {'registers':>10s} {'area_um2':>11s} {'scan_ready_um2':>15s}")
    order = [label for label, _ in UNITS] + [OTHER]
    for unit in order:
        print(f"{unit:34s} {cells[unit]:8d} {registers[unit]:10d} {area[unit]:11.1f} {scan_area[unit]:15.1f}")
    total = [sum(table.values()) for table in (cells, registers, area, scan_area)]
    print(f"{'total':34s} {total[0]:8d} {total[1]:10d} {total[2]:11.1f} {total[3]:15.1f}")


if __name__ == "__main__":
    main()
