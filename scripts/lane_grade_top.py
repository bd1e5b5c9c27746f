#!/usr/bin/env python3
"""Top with the block's ports, its twelve macros and one lane view, to read the top's constraints on a lane arc."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402

MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MACROS = 12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL of the top whose constraints are read")
    parser.add_argument("--module", default="jarvis_glrt")
    parser.add_argument("--top", default="grade_top")
    parser.add_argument("--lane", default="glrt_lane")
    parser.add_argument("--lane-rtl", default="rtl/glrt_lane.sv")
    parser.add_argument("--output", default="res_hit[0]", help="lane output under test")
    parser.add_argument("--port", default="det_data[0]", help="top output that the lane output drives")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.module)
    except (OSError, ValueError) as error:
        print(f"lane_grade_top: {error}", file=sys.stderr)
        return 2
    if ports.get(args.port) != "output":
        print(f"lane_grade_top: {args.module} has no output {args.port}", file=sys.stderr)
        return 2

    buses = {}
    for bit, direction in ports.items():
        found = re.match(r"(\w+)\[(\d+)\]$", bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)

    lines = [f"module {args.top} ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")

    # The constraints count the corner-turn macros, so all twelve stand here unconnected
    for index in range(MACROS):
        lines.append(f"  {MACRO} u_store_{index} ();")

    found = re.match(r"(\w+)\[(\d+)\]$", args.output)
    if not found:
        print(f"lane_grade_top: {args.output} is not a bit of a lane bus", file=sys.stderr)
        return 2
    bus, bit = found.group(1), int(found.group(2))
    try:
        lane_ports = rtl_ports(args.lane_rtl, args.lane)
    except (OSError, ValueError) as error:
        print(f"lane_grade_top: {error}", file=sys.stderr)
        return 2
    if lane_ports.get(args.output) != "output":
        print(f"lane_grade_top: {args.lane} has no output {args.output}", file=sys.stderr)
        return 2
    width = sum(1 for name in lane_ports if name.startswith(f"{bus}["))
    lines.append(f"  wire [{width - 1}:0] lane_{bus};")
    lines.append(f"  assign {args.port} = lane_{bus}[{bit}];")
    lines.append(f"  {args.lane} u_lane (.clk(clk), .rst_n(rst_n), .{bus}(lane_{bus}));")
    lines += ["endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"lane_grade_top: {args.lane} output {args.output} drives {args.port} of {args.top}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
