#!/usr/bin/env python3
"""Utilization of the routed four-lane derivative as the outline counts it, and the lane's own packing."""

import argparse
import json
import re
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import Design, read_lef  # noqa: E402
from outline import area, is_flop, scan_growth  # noqa: E402

ROW_HEIGHT = 3.78


class Cells:
    """Standard cells of one level, fill and decap apart, every plain flop counted as its scan twin."""

    def __init__(self, design, masters, skip):
        self.count = 0
        self.area = 0.0
        self.scan = 0.0
        self.plain_flops = 0
        self.skipped = {}
        self.blocks = []
        self.unknown = set()
        self.unplaced = []
        for component in design.components.values():
            master = masters.get(component.master)
            if master is None:
                self.unknown.add(component.master)
                continue
            if component.status not in ("PLACED", "FIXED", "COVER"):
                self.unplaced.append(component.name)
            if master.kind == "BLOCK":
                self.blocks.append(component)
                continue
            if master.spacer or skip.match(component.master):
                self.skipped[component.master] = self.skipped.get(component.master, 0) + 1
                continue
            self.count += 1
            self.area += area(master)
            if is_flop(component.master) and not component.master.startswith("sg13g2_sdf"):
                self.plain_flops += 1
                self.scan += scan_growth(component.master, masters)

    @property
    def ready(self):
        return self.area + self.scan


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and lane LEFs")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane", default="glrt_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--sram", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--srams", type=int, default=12)
    parser.add_argument("--outline", help="outline.json, whose core the top's must match")
    parser.add_argument("--target", type=float, default=62.0, help="the outline's utilization, percent")
    parser.add_argument("--skip", default=r"^sg13g2_(fill|decap)_", help="physical cells left out")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    try:
        masters = read_lef(args.lef)
        top = Design(args.top_def, ROW_HEIGHT)
        lane = Design(args.lane_def, ROW_HEIGHT)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"routed_utilization: cannot read the inputs: {error}")
        return 2
    if args.lane not in masters:
        print(f"routed_utilization: no LEF of {args.lane}")
        return 2
    if not top.rows or not lane.rows:
        print("routed_utilization: a DEF has no rows")
        return 2
    skip = re.compile(args.skip)
    top_cells = Cells(top, masters, skip)
    lane_cells = Cells(lane, masters, skip)

    # Inputs that would make the figures wrong
    for name, cells in (("top", top_cells), ("lane", lane_cells)):
        if cells.unknown:
            failures.append(f"the {name} DEF uses masters without LEF: {', '.join(sorted(cells.unknown))}")
        if cells.unplaced:
            failures.append(f"the {name} DEF has {len(cells.unplaced)} unplaced cells, "
                            f"such as {cells.unplaced[0]}")
    lanes = [component for component in top_cells.blocks if component.master == args.lane]
    srams = [component for component in top_cells.blocks if component.master == args.sram]
    others = [component for component in top_cells.blocks if component.master not in (args.lane, args.sram)]
    if len(lanes) != args.lanes:
        failures.append(f"the top holds {len(lanes)} instances of {args.lane}, not {args.lanes}")
    if len(srams) != args.srams:
        failures.append(f"the top holds {len(srams)} instances of {args.sram}, not {args.srams}")
    if others:
        failures.append(f"the top holds other macros: {', '.join(sorted({c.master for c in others}))}")
    if lane_cells.blocks:
        failures.append(f"the lane holds macros: {', '.join(sorted({c.master for c in lane_cells.blocks}))}")
    lane_master = masters[args.lane]
    lane_die = (lane.die[2] - lane.die[0], lane.die[3] - lane.die[1])
    if abs(lane_die[0] - lane_master.width) > 0.001 or abs(lane_die[1] - lane_master.height) > 0.001:
        failures.append(f"the lane DEF's die is {lane_die[0]:.3f} x {lane_die[1]:.3f} um, its LEF "
                        f"{lane_master.width:.3f} x {lane_master.height:.3f} um")
    top_core = top.core()
    lane_core = lane.core()
    if args.outline:
        outline = json.load(open(args.outline))
        left, bottom = outline["core_margin"]
        core = (left, bottom, left + outline["core_width"], bottom + outline["core_height"])
        if any(abs(top_core[index] - core[index]) > 0.001 for index in range(4)):
            failures.append("the top's core ({:.2f}, {:.2f}, {:.2f}, {:.2f}) is not the outline's "
                            "({:.2f}, {:.2f}, {:.2f}, {:.2f})".format(*top_core, *core))

    # Figures
    sram_area = sum(area(masters[component.master]) for component in srams)
    lane_area = len(lanes) * lane_cells.ready
    total = top_cells.ready + lane_area + sram_area
    utilization = 100.0 * total / box_area(top_core)
    packing = 100.0 * lane_cells.ready / box_area(lane_core)

    def level_line(name, cells, core):
        skipped = ", ".join(f"{count} {master}" for master, count in sorted(cells.skipped.items()))
        return [f"{name}: {cells.count} standard cells, {cells.area:.1f} um2, "
                f"{cells.plain_flops} flops without scan twin (+{cells.scan:.1f} um2)",
                f"  core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, {box_area(core):.1f} um2",
                f"  left out: {skipped or 'none'}"]

    lines = ["Utilization of the routed derivative", "",
             f"Top: {args.top_def}", f"Lane: {args.lane_def}", ""]
    lines += level_line("top", top_cells, top_core)
    lines += level_line("lane", lane_cells, lane_core)
    lines += ["",
              f"{'part':<34} {'area (um2)':>14}",
              f"{'top standard cells, scan-ready':<34} {top_cells.ready:>14.1f}",
              f"{f'{len(lanes)} lanes, scan-ready':<34} {lane_area:>14.1f}",
              f"{f'{len(srams)} SRAM macros':<34} {sram_area:>14.1f}",
              f"{'total':<34} {total:>14.1f}",
              f"{'top core':<34} {box_area(top_core):>14.1f}",
              "",
              f"utilization as the outline counts it: {utilization:.2f} % (outline {args.target:.2f} %, "
              f"{utilization - args.target:+.2f} points)",
              f"lane packing, the lane's cells over its core: {packing:.2f} %",
              ""]
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")

    verdict = "FAIL" if failures else "PASS"
    print(f"utilization: {utilization:.2f} % as the outline counts it ({args.target:.2f} % planned), "
          f"lane packing {packing:.2f} %, top {top_cells.count} and lane {lane_cells.count} cells: {verdict}")
    for failure in failures:
        print(f"utilization: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("routed_utilization: stopped before a verdict")
        status = 2
    sys.exit(status)
