#!/usr/bin/env python3
"""Bad case: the lane's slow view with its delays scaled by the grade, as a hand-off view carries it."""

import argparse
import re
import sys

TABLE = re.compile(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()([^)]*)\)")
ROW = re.compile(r'"([^"]*)"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.view).read()

    def row(match):
        return '"' + ",".join(f"{float(value) * args.scale:.5f}" for value in match.group(1).split(",")) + '"'

    def scaled(match):
        return match.group(1) + ROW.sub(row, match.group(2)) + ")"

    text, count = TABLE.subn(scaled, text)
    if count == 0:
        sys.exit(f"graded_view: no delay tables in {args.view}")
    open(args.out, "w").write(text)
    print(f"graded_view: {count} delay tables scaled by {args.scale}, written to {args.out}")


if __name__ == "__main__":
    main()
