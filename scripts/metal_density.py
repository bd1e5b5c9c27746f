"""Metal density of a GDS per layer, over the die and over each instance of a cell.

Density counts drawn metal and metal fill together, as the kit's density
rules do. It is a measure only: the sign-off's DRC judges the rules.
"""

import argparse
import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWN = 0
FILL = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window-cell", help="report each instance of this cell as a window too")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    dbu2 = layout.dbu * layout.dbu

    windows = []
    if args.window_cell:
        cell = layout.cell(args.window_cell)
        if cell is None:
            sys.exit(f"metal_density: {args.gds} has no cell {args.window_cell}")
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                windows.append(instance.bbox())
        if not windows:
            sys.exit(f"metal_density: {args.window_cell} is not placed in {top.name}")
        windows.sort(key=lambda box: (box.left, box.bottom))

    header = ["layer", "die"] + [f"{args.window_cell} {index}" for index in range(len(windows))]
    print(" | ".join(header))
    for name in args.layers:
        number = LAYERS[name]
        metal = db.Region()
        found = False
        for datatype in (DRAWN, FILL):
            index = layout.find_layer(number, datatype)
            if index is not None:
                found = True
                metal += db.Region(top.begin_shapes_rec(index))
        if not found:
            sys.exit(f"metal_density: {args.gds} has no {name}")
        metal.merge()
        figures = [f"{100.0 * metal.area() / die.area():.2f}%"]
        for window in windows:
            inside = metal & db.Region(window)
            figures.append(f"{100.0 * inside.area() / window.area():.2f}%")
        print(" | ".join([name] + figures))
    print(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{die.area() * dbu2:.0f} um2")


if __name__ == "__main__":
    main()
