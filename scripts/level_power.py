#!/usr/bin/env python3
"""Power of one level of the derivative from that level's sign-off power run, in mW."""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"level_power: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run that holds its power check")
    parser.add_argument("--blocks", nargs="*", default=[], help="instances of hardened blocks in the level")
    parser.add_argument("--part", choices=("level", "own"), default="level",
                        help="the whole level, or the level without its blocks")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report: {error}")
    power_check = report.get("checks", {}).get("power")
    if not isinstance(power_check, dict):
        fail(f"{run / 'report.json'} holds no power check")
    if power_check.get("status") != "pass":
        fail(f"the power check of {run} did not pass ({power_check.get('status')})")
    level_mw = power_check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(level_mw, (int, float)) or level_mw <= 0:
        fail(f"{run / 'report.json'} gives no power_mw")

    if args.part == "level":
        print(f"{level_mw:.3f}")
        return 0
    if not args.blocks:
        fail("--blocks names no instance")

    # A block's row holds the power that the run gave it, which is its own
    # run's where the sign-off found that run and 0 where it did not
    block_mw = {}
    try:
        with open(run / "power" / "instances.tsv", newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["instance"] in args.blocks:
                    block_mw[row["instance"]] = 1e3 * float(row["total_w"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {run / 'power' / 'instances.tsv'}: {error}")
    missing = [name for name in args.blocks if name not in block_mw]
    if missing:
        fail(f"{run / 'power' / 'instances.tsv'} has no row for {', '.join(missing)}")

    own = level_mw - sum(block_mw.values())
    if own <= 0:
        fail(f"the blocks draw {sum(block_mw.values()):.3f} mW of the level's {level_mw:.3f} mW")
    print(f"{own:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
