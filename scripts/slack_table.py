#!/usr/bin/env python3
"""Setup and hold slack of several timing runs side by side, by mode and corner."""

import argparse
import json
import sys
from pathlib import Path

CORNERS = (("slow", "slow_"), ("typical", "typ_"), ("fast", "fast_"))
MODES = ("func", "shift")
CHECKS = ("setup", "hold")


def signoff_figures(folder):
    """Worst setup and hold slack of a sign-off run's slack check, by mode and corner."""
    report = json.loads((folder / "report.json").read_text())
    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict):
        raise ValueError(f"{folder / 'report.json'} holds no slack check")
    if slack.get("status") != "pass":
        raise ValueError(f"the slack check of {folder} did not pass ({slack.get('status')})")
    figures = {name: figure.get("value") for name, figure in slack.get("figures", {}).items()}
    values = {}
    for corner, prefix in CORNERS:
        for mode in MODES:
            for check in CHECKS:
                names = [name for name in figures if name.startswith(f"{check}_slack_{mode}_{prefix}")]
                if len(names) != 1 or not isinstance(figures[names[0]], (int, float)):
                    raise ValueError(f"{folder / 'report.json'} gives no {check} slack of {mode} at {corner}")
                values[(mode, corner, check)] = float(figures[names[0]])
    return values


def flat_figures(path):
    """Worst setup and hold slack of the flat timing's figure table."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["corner", "mode", "setup_ns", "tns_ns"]:
        raise ValueError(f"{path} is not a table of flat timing figures")
    values = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 8:
            raise ValueError(f"{path}: cannot read the line '{line}'")
        values[(words[1], words[0], "setup")] = float(words[2])
        values[(words[1], words[0], "hold")] = float(words[5])
    missing = [key for key in ((mode, corner, check) for corner, _ in CORNERS for mode in MODES for check in CHECKS)
               if key not in values]
    if missing:
        raise ValueError(f"{path} gives no {missing[0][2]} slack of {missing[0][0]} at {missing[0][1]}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", action="append", required=True,
                        help="NAME=SOURCE, a sign-off run's folder or a flat figure table")
    parser.add_argument("--change", action="append", default=[],
                        help="NAME=BEFORE,AFTER, a column of AFTER less BEFORE")
    parser.add_argument("--title", default="Slack by mode and corner (ns)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    columns = {}
    try:
        for item in args.column:
            name, _, source = item.partition("=")
            path = Path(source)
            columns[name] = signoff_figures(path) if path.is_dir() else flat_figures(path)
        for item in args.change:
            name, _, pair = item.partition("=")
            before, _, after = pair.partition(",")
            if before not in columns or after not in columns:
                raise ValueError(f"--change {item} names a column that is not given")
            columns[name] = {key: columns[after][key] - columns[before][key] for key in columns[before]}
    except (OSError, ValueError) as error:
        print(f"slack table: {error}")
        return 2

    width = max(9, *(len(name) + 1 for name in columns))
    lines = [args.title, ""]
    lines += [f"  {name}: {item.partition('=')[2]}" for name, item in zip(columns, args.column)]
    lines += ["", f"{'mode':<6} {'corner':<8} {'check':<6}" + "".join(f"{name:>{width}}" for name in columns)]
    for mode in MODES:
        for corner, _ in CORNERS:
            for check in CHECKS:
                lines.append(f"{mode:<6} {corner:<8} {check:<6}" +
                             "".join(f"{columns[name][(mode, corner, check)]:>{width}.3f}" for name in columns))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[len(args.column) + 3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
