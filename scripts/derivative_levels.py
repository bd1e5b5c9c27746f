#!/usr/bin/env python3
"""Figures of the four-lane derivative's two levels put together: the clock trunk and the static drop."""

import argparse
import json
import re
import sys
import traceback
from pathlib import Path

SHARE = re.compile(r"^Share on (.+) at the rule's width: ([\d.]+) % \(([\d.]+) of ([\d.]+) um\)$", re.M)
TRUNK_NETS = re.compile(r"^Trunk nets \(.*\): (\d+)$", re.M)
VERDICT = re.compile(r"^(PASS|FAIL: \d+ failures)$", re.M)
BLOCK_PINS = re.compile(r"^Hardened block clock pins on the trunk: (\d+)", re.M)


def read_trunk(path):
    text = Path(path).read_text()
    share = SHARE.search(text)
    nets = TRUNK_NETS.search(text)
    verdict = VERDICT.search(text)
    if not (share and nets and verdict):
        raise ValueError(f"{path} is not a complete trunk report")
    block_pins = BLOCK_PINS.search(text)
    return {"nets": int(nets.group(1)), "on_rule": float(share.group(3)), "length": float(share.group(4)),
            "layers": share.group(1), "verdict": verdict.group(1),
            "block_pins": int(block_pins.group(1)) if block_pins else None}


def trunk(args):
    try:
        lane = read_trunk(args.lane)
        top = read_trunk(args.top)
    except (OSError, ValueError) as error:
        print(f"trunk levels: {error}")
        return 2
    rows = [("lane, once", lane["nets"], lane["on_rule"], lane["length"], lane["verdict"]),
            ("top", top["nets"], top["on_rule"], top["length"], top["verdict"])]
    whole = (f"top and {args.lanes} lanes", top["nets"] + args.lanes * lane["nets"],
             top["on_rule"] + args.lanes * lane["on_rule"], top["length"] + args.lanes * lane["length"])
    lines = ["Clock trunk of both levels", "", f"Lane: {args.lane}", f"Top: {args.top}", "",
             f"{'level':<20} {'nets':>6} {'length (um)':>14} {'on the rule (um)':>17} {'share':>9}  report"]
    for name, nets, good, length, verdict in rows + [whole + ("",)]:
        share = 100.0 * good / length if length else 0.0
        lines.append(f"{name:<20} {nets:>6} {length:>14.2f} {good:>17.2f} {share:>8.3f}%  {verdict}")
    failures = [f"the {level} trunk report says {verdict}" for level, (_, _, _, _, verdict) in zip(("lane", "top"), rows)
                if verdict != "PASS"]
    if whole[3] <= 0:
        failures.append("no trunk length at either level")
    # The top's nets into the lanes' clock pins belong to the trunk, so the
    # top's report must have counted every lane's pin
    if top["block_pins"] is None:
        failures.append("the top trunk report does not say which lane clock pins it counts")
    elif top["block_pins"] != args.lanes:
        failures.append(f"the top trunk report counts {top['block_pins']} lane clock pins, not {args.lanes}")
    lines += [""] + ([f"FAIL: {failure}" for failure in failures] or ["PASS"])
    Path(args.report).write_text("\n".join(lines) + "\n")
    share = 100.0 * whole[2] / whole[3] if whole[3] else 0.0
    print(f"trunk levels: {whole[1]} nets, {whole[3]:.1f} um in the top and {args.lanes} lanes, "
          f"{share:.3f} % at the rule's width on {top['layers']}: {'FAIL' if failures else 'PASS'}")
    for failure in failures:
        print(f"trunk levels: {failure}")
    return 1 if failures else 0


def drop(args):
    try:
        lane = json.loads(Path(args.lane).read_text())
        top = json.loads(Path(args.top).read_text())
    except (OSError, ValueError) as error:
        print(f"drop levels: cannot read {error}")
        return 2
    lines = ["Static drop of both levels", "", f"Lane: {args.lane} ({lane['power_mw']:.2f} mW)",
             f"Top: {args.top} ({top['power_mw']:.2f} mW of its own)", "",
             f"{'net':<6} {'lane (%)':>10} {'top to the lanes (%)':>21} {'sum (%)':>9} {'limit (%)':>10}"]
    failures = []
    worst = 0.0
    headroom = float("inf")
    for use in ("POWER", "GROUND"):
        lane_nets = [name for name, net in lane["nets"].items() if net["use"] == use and " " not in name]
        top_nets = [name for name, net in top["nets"].items() if net["use"] == use and name.endswith(" at the blocks")]
        if len(lane_nets) != 1 or len(top_nets) != 1:
            failures.append(f"no single {use} net with its drop at both levels")
            continue
        net = lane_nets[0]
        inside = lane["nets"][net]["worst_pct"]
        outside = top["nets"][top_nets[0]]["worst_pct"]
        total = inside + outside
        worst = max(worst, total)
        for figure, limit in ((inside, lane["limit_pct"]), (outside, top["limit_pct"]), (total, args.limit)):
            if figure > 0:
                headroom = min(headroom, float(limit) / figure)
        lines.append(f"{net:<6} {inside:>10.4f} {outside:>21.4f} {total:>9.4f} {args.limit:>10.2f}")
        if total > args.limit:
            failures.append(f"{net} drops {total:.4f} % from the top's sources to a lane's cells, above {args.limit:.2f} %")
    for level in (lane, top):
        if level["verdict"] != "PASS":
            failures.append(f"{level['level']} fails its own limit of {level['limit_pct']} %")
    if headroom != float("inf"):
        lines += ["", f"The drop is linear in the power, so every level and the sum stay within their limits "
                  f"up to {headroom:.1f} times the power that each level was given."]
    lines += [""]
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"drop levels: worst sum {worst:.4f} %, limit {args.limit:.2f} %: {'FAIL' if failures else 'PASS'}")
    for failure in failures:
        print(f"drop levels: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trunk_parser = commands.add_parser("trunk", help="trunk reports of scripts/trunk_report.py")
    trunk_parser.add_argument("--lanes", type=int, default=4)
    drop_parser = commands.add_parser("drop", help="drop.json of scripts/static_drop.tcl")
    drop_parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, both levels added")
    for command in (trunk_parser, drop_parser):
        command.add_argument("--lane", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--report", required=True)
    args = parser.parse_args()
    return trunk(args) if args.command == "trunk" else drop(args)


if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("derivative_levels: stopped before a verdict")
        status = 2
    sys.exit(status)
