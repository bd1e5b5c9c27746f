#!/usr/bin/env python3
"""Width and spacing of the metal fill in a GDS, layer by layer, against the kit's fill rules (MFil.a1, MFil.b)."""
import argparse
import sys

import klayout.db as db

# Filler layer (GDS layer, datatype), least width and least space in um
RULES = {
    "Metal1": ((8, 22), 1.0, 0.42),
    "Metal2": ((10, 22), 1.0, 0.42),
    "Metal3": ((30, 22), 1.0, 0.42),
    "Metal4": ((50, 22), 1.0, 0.42),
    "Metal5": ((67, 22), 1.0, 0.42),
    "TopMetal1": ((126, 22), 5.0, 3.0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", help="the cell to check, the top cell by default")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_fill_space: {error}", file=sys.stderr)
        return 2
    cell = layout.cell(args.cell) if args.cell else layout.top_cell()
    if cell is None:
        print(f"check_fill_space: no cell {args.cell} in {args.gds}", file=sys.stderr)
        return 2

    lines = []
    failures = 0
    shapes = 0
    for name, ((number, datatype), width, space) in RULES.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            lines.append(f"{name}: no fill")
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        shapes += region.count()
        region.merge()
        narrow = region.width_check(round(width / layout.dbu))
        close = region.space_check(round(space / layout.dbu))
        lines.append(f"{name}: {region.count()} merged fill shapes, {narrow.count()} under {width} um wide, "
                     f"{close.count()} closer than {space} um")
        for kind, pairs in (("width", narrow), ("space", close)):
            for pair in list(pairs.each())[:5]:
                box = pair.bbox().to_dtype(layout.dbu)
                lines.append(f"  {name} {kind} at ({box.center().x:.3f}, {box.center().y:.3f})")
        failures += narrow.count() + close.count()
    verdict = "FAIL" if failures else "PASS"
    lines.insert(0, f"fill: {shapes} fill shapes in {cell.name}, {failures} faults: {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
