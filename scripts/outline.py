#!/usr/bin/env python3
"""Outline of the four-lane derivative from the synthesized netlists of both levels."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import read_lef  # noqa: E402

LANE_MODULE = "glrt_lane"

# Units of the top, first match wins; names are taken below u_glrt
UNITS = [
    ("estimator", r"^u_front\.u_estimator\."),
    ("store", r"^u_front\.u_store\."),
    ("tile writer", r"^u_front\.u_writer\."),
    ("front end", r"^u_front\."),
    ("register port", r"^u_reg\."),
    ("pull", r"^u_pull\."),
    ("dispatch", r"^u_dispatch\."),
    ("output stage", r"^u_output\."),
    ("glue", r""),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")


def snap(value, pitch, rounding=round):
    """A whole number of pitches, kept to the nanometre."""
    slack = {math.ceil: -1e-6, math.floor: 1e-6}.get(rounding, 0.0)
    return round(rounding(value / pitch + slack) * pitch, 3)


def is_flop(master):
    return re.match(r"^sg13g2_s?df", master) is not None


def scan_growth(master, masters):
    """Area that the scan swap adds to a flop, from the twin's size in the LEF."""
    twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
    if twin == master or twin not in masters:
        return 0.0
    return area(masters[twin]) - area(masters[master])


def area(master):
    return master.width * master.height


def read_netlist(path, masters):
    """Instances of a flat netlist as (name, master) pairs."""
    instances = []
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and (match.group(1) in masters or match.group(1) == LANE_MODULE):
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if modules != 1:
        sys.exit(f"outline: {path} holds {modules} modules, not one flat module")
    if not instances:
        sys.exit(f"outline: no cells found in {path}")
    return instances


class Count:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.scan = 0.0

    def add(self, master, masters):
        self.cells += 1
        self.area += area(masters[master])
        if is_flop(master):
            self.flops += 1
            self.scan += scan_growth(master, masters)

    @property
    def ready(self):
        return self.area + self.scan


def count_top(instances, masters, sram):
    units = {name: Count() for name, _ in UNITS}
    lanes = []
    macros = []
    for name, master in instances:
        if master == LANE_MODULE:
            lanes.append(name)
            continue
        if master == sram:
            macros.append(name)
            continue
        local = re.sub(r"^u_glrt\.", "", name)
        for unit, pattern in UNITS:
            if re.search(pattern, local):
                units[unit].add(master, masters)
                break
    return units, sorted(lanes), sorted(macros)


def count_lane(instances, masters):
    lane = Count()
    for _, master in instances:
        if masters[master].kind == "BLOCK":
            sys.exit(f"outline: the lane holds a macro, {master}")
        lane.add(master, masters)
    return lane


def derive(args, top, lane, lanes, macro_count, masters, site):
    sram = masters[args.sram]
    macro_area = macro_count * area(sram)
    top_ready = sum(unit.ready for unit in top.values())
    used = len(lanes) * lane.ready + top_ready + macro_area
    row = site.height
    pitch = site.width

    # Top core at the target utilization and aspect
    core_area = used / (args.utilization / 100.0)
    height = snap(math.sqrt(core_area / args.aspect), row)
    width = snap(args.aspect * height, pitch)
    margin_x = snap(args.margin, pitch, math.ceil)
    margin_y = snap(args.margin, row, math.ceil)

    # Lanes two at each end, a channel between them
    lane_height = snap((height - args.channel) / 2.0, row, math.floor)
    channel = height - 2 * lane_height
    lane_margin_x = snap(args.lane_margin, pitch, math.ceil)
    lane_margin_y = snap(args.lane_margin, row, math.ceil)
    lane_core_height = lane_height - 2 * lane_margin_y
    lane_core_width = snap(lane.ready / (args.lane_packing / 100.0) / lane_core_height, pitch, math.ceil)
    lane_width = lane_core_width + 2 * lane_margin_x

    # Macro rows in the middle, with a pin gap at the centre of each row
    halo_x, halo_y = args.macro_halo
    middle = width - 2 * lane_width
    per_row = int((middle - args.pin_gap - 2 * args.end_clearance) // (sram.width + 2 * halo_x))
    if per_row < 2:
        sys.exit(f"outline: the middle of {middle:.2f} um takes fewer than two macros a row")
    per_row -= per_row % 2
    rows = math.ceil(macro_count / per_row)
    if rows * (sram.height + 2 * halo_y) > height:
        sys.exit(f"outline: {rows} macro rows do not fit a core {height:.2f} um high")
    # Each half row keeps two halos between its macros
    end_clearance = (middle - per_row * sram.width - args.pin_gap - (per_row - 2) * 2 * halo_x) / 2.0

    # Logic bands between the rows, which each lane's pin edge must face;
    # the middle row stands on a row boundary
    band_low = sram.height + halo_y
    middle_row = snap((height - sram.height) / 2.0, row) - halo_y if rows == 3 else height - sram.height - halo_y
    pin_band = (band_low, min(middle_row, lane_height))

    # The lane stitches its flops into chains of equal count
    chains = args.lane_chains
    chain_flops = [lane.flops * (chain + 1) // chains - lane.flops * chain // chains for chain in range(chains)]

    middle_free = middle * height - macro_count * (sram.width + 2 * halo_x) * (sram.height + 2 * halo_y)
    return {
        "utilization_target_pct": args.utilization,
        "aspect": args.aspect,
        "lanes": len(lanes),
        "lane_instances": lanes,
        "lane_ready_um2": lane.ready,
        "top_ready_um2": top_ready,
        "macro_area_um2": macro_area,
        "macros": macro_count,
        "used_um2": used,
        "core_width": width,
        "core_height": height,
        "core_margin": [margin_x, margin_y],
        "die_width": width + 2 * margin_x,
        "die_height": height + 2 * margin_y,
        "utilization_pct": 100.0 * used / (width * height),
        "channel": channel,
        "lane_width": lane_width,
        "lane_height": lane_height,
        "lane_core_width": lane_core_width,
        "lane_core_height": lane_core_height,
        "lane_margin": [lane_margin_x, lane_margin_y],
        "lane_packing_pct": 100.0 * lane.ready / (lane_core_width * lane_core_height),
        "lane_pin_band": list(pin_band),
        "middle_width": middle,
        "macro_rows": rows,
        "macros_per_row": per_row,
        "macro_halo": [halo_x, halo_y],
        "pin_gap": args.pin_gap,
        "end_clearance": end_clearance,
        "middle_cell_density_pct": 100.0 * top_ready / middle_free,
        "lane_chain_flops": chain_flops,
    }


def write_make(path, outline, sources):
    core_x, core_y = outline["core_margin"]
    lane_x, lane_y = outline["lane_margin"]
    values = [
        ("L4_DIE_AREA", f"0 0 {outline['die_width']:.2f} {outline['die_height']:.2f}"),
        ("L4_CORE_AREA", f"{core_x:.2f} {core_y:.2f} {core_x + outline['core_width']:.2f} "
                         f"{core_y + outline['core_height']:.2f}"),
        ("L4_CHANNEL", f"{outline['channel']:.2f}"),
        ("L4_MACRO_ROWS", str(outline["macro_rows"])),
        ("L4_MACROS_PER_ROW", str(outline["macros_per_row"])),
        ("L4_PIN_GAP", f"{outline['pin_gap']:.2f}"),
        ("LANE_DIE_AREA", f"0 0 {outline['lane_width']:.2f} {outline['lane_height']:.2f}"),
        ("LANE_CORE_AREA", f"{lane_x:.2f} {lane_y:.2f} {lane_x + outline['lane_core_width']:.2f} "
                           f"{lane_y + outline['lane_core_height']:.2f}"),
        ("LANE_CORE_WIDTH", f"{outline['lane_core_width']:.2f}"),
        ("LANE_CORE_HEIGHT", f"{outline['lane_core_height']:.2f}"),
        ("LANE_PIN_BAND", " ".join(f"{value:.2f}" for value in outline["lane_pin_band"])),
        ("LANE_CHAIN_FLOPS", " ".join(str(length) for length in outline["lane_chain_flops"])),
    ]
    header = f"# Generated by scripts/outline.py from {', '.join(sources)}; do not edit"
    lines = [header] + [f"export {name} = {value}" for name, value in values]
    Path(path).write_text("\n".join(lines) + "\n")

    # The lane's layout reads its own part
    lane = [header] + [f"export {name} = {value}" for name, value in values if name.startswith("LANE_")]
    (Path(path).parent / "lane.mk").write_text("\n".join(lane) + "\n")


def report(outline, top, lane, lane_source):
    lines = ["Cells of the top by unit (lanes and macros apart)", ""]
    lines.append(f"{'unit':<16} {'cells':>8} {'registers':>10} {'area_um2':>12} {'scan_ready_um2':>15}")
    total = Count()
    for unit, count in top.items():
        lines.append(f"{unit:<16} {count.cells:>8} {count.flops:>10} {count.area:>12.0f} {count.ready:>15.0f}")
        total.cells += count.cells
        total.flops += count.flops
        total.area += count.area
        total.scan += count.scan
    lines.append(f"{'top':<16} {total.cells:>8} {total.flops:>10} {total.area:>12.0f} {total.ready:>15.0f}")
    lines.append(f"{'lane':<16} {lane.cells:>8} {lane.flops:>10} {lane.area:>12.0f} {lane.ready:>15.0f}"
                 f"   ({lane_source})")
    lines += ["", "Outline", ""]
    o = outline
    lines += [
        f"scan-ready area   {o['lanes']} x {o['lane_ready_um2'] / 1e6:.4f} + {o['top_ready_um2'] / 1e6:.4f} "
        f"+ {o['macro_area_um2'] / 1e6:.4f} = {o['used_um2'] / 1e6:.4f} mm2",
        f"core              {o['core_width']:.2f} x {o['core_height']:.2f} um, "
        f"{o['core_width'] / o['core_height']:.3f}:1, utilization {o['utilization_pct']:.2f} %",
        f"die               {o['die_width']:.2f} x {o['die_height']:.2f} um",
        f"lane              {o['lane_width']:.2f} x {o['lane_height']:.2f} um "
        f"(core {o['lane_core_width']:.2f} x {o['lane_core_height']:.2f} um, packing {o['lane_packing_pct']:.2f} %)",
        f"channel           {o['channel']:.2f} um",
        f"middle            {o['middle_width']:.2f} um wide, {o['macro_rows']} rows of {o['macros_per_row']} macros, "
        f"{o['end_clearance']:.2f} um from each row end to the lanes, "
        f"cells at {o['middle_cell_density_pct']:.1f} % of the free area",
        f"lane pin band     {o['lane_pin_band'][0]:.2f} to {o['lane_pin_band'][1]:.2f} um from the lane's outer edge",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    parser.add_argument("--top", required=True, help="the top's synthesized netlist, lanes as black boxes")
    parser.add_argument("--lane", required=True, help="the lane's synthesized netlist")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--aspect", type=float, default=4.5)
    parser.add_argument("--channel", type=float, default=50.0, help="least channel between the lanes of an end")
    parser.add_argument("--lane-packing", type=float, default=68.0)
    parser.add_argument("--margin", type=float, default=4.2, help="die to core, snapped up to sites and rows")
    parser.add_argument("--lane-margin", type=float, default=3.78)
    parser.add_argument("--macro-halo", type=float, nargs=2, default=[10.0, 20.0])
    parser.add_argument("--pin-gap", type=float, default=100.0, help="gap at the centre of a macro row")
    parser.add_argument("--end-clearance", type=float, default=60.0, help="least room from a row end to a lane")
    parser.add_argument("--lane-chains", type=int, default=3)
    parser.add_argument("--out", required=True, help="folder for outline.mk, lane.mk, outline.json and outline.txt")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    site = next(master for master in masters.values() if master.kind == "SITE")
    if args.sram not in masters:
        sys.exit(f"outline: no LEF for {args.sram}")
    top, lanes, macros = count_top(read_netlist(args.top, masters), masters, args.sram)
    if not lanes:
        sys.exit(f"outline: {args.top} has no {LANE_MODULE} instance")
    lane = count_lane(read_netlist(args.lane, masters), masters)
    outline = derive(args, top, lane, lanes, len(macros), masters, site)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "outline.mk", outline, [args.top, args.lane])
    outline["units"] = {unit: vars(count) | {"scan_ready_um2": count.ready} for unit, count in top.items()}
    outline["lane"] = vars(lane) | {"scan_ready_um2": lane.ready}
    (out / "outline.json").write_text(json.dumps(outline, indent=2) + "\n")
    text = report(outline, top, lane, args.lane)
    (out / "outline.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
