#!/usr/bin/env python3
"""Hold and setup slack of one level's routed stages at each corner, and the shift from the repaired route."""

import argparse
import re
import sys
from pathlib import Path

STAGES = {
    "5_3_fillcell.odb": "routed repair",
    "5_4_trunk_eco.odb": "trunk ECO",
    "5_route.odb": "trunk ECO and repair",
    "6_final.odb": "metal fill",
}


def read_stage(path):
    """Stage name and {(kind, corner): slack} of one stage file."""
    stage = None
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "stage":
            stage = words[1]
        elif len(words) == 3 and words[0] in ("hold", "setup") and re.fullmatch(r"-?\d+(\.\d+)?", words[2]):
            slacks[(words[0], words[1])] = float(words[2])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if stage is None or not slacks:
        raise ValueError(f"{path}: no stage or no slack")
    return stage, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="stage files in flow order, the repaired one first")
    parser.add_argument("--classes", help="classes of the padded endpoints")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        stages = [read_stage(path) for path in args.stages]
    except (OSError, ValueError) as error:
        print(f"hold_shift: {error}")
        return 2
    corners = sorted({corner for _, slacks in stages for kind, corner in slacks})
    missing = [(stage, corner) for stage, slacks in stages for corner in corners if ("hold", corner) not in slacks]
    if missing:
        print(f"hold_shift: no hold slack for {missing}")
        return 2

    first = stages[0][1]
    lines = [f"Hold of {args.level} by routed stage (ns), the shift counted from the routed repair",
             f"{'stage':<28}" + "".join(f"{'hold ' + corner:>12}{'shift':>9}" for corner in corners) +
             "".join(f"{'setup ' + corner:>13}" for corner in corners)]
    for stage, slacks in stages:
        row = f"{STAGES.get(stage, stage):<28}"
        for corner in corners:
            hold = slacks[("hold", corner)]
            row += f"{hold:12.3f}{hold - first[('hold', corner)]:+9.3f}"
        for corner in corners:
            row += f"{slacks.get(('setup', corner), float('nan')):13.3f}"
        lines.append(row)
    worst = min(slacks[("hold", corner)] - first[("hold", corner)] for _, slacks in stages for corner in corners)
    lines.append(f"largest hold loss after the repair: {max(0.0, -worst):.3f} ns")
    if args.classes:
        try:
            lines += ["", "Endpoints padded by hold buffers, by class and by the stage that put in the buffer",
                      Path(args.classes).read_text().rstrip()]
        except OSError as error:
            print(f"hold_shift: {error}")
            return 2
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
