"""Metal fill packed into the room between a routed layout's wires.

The shapes follow the kit's fill rules (MFil.a1, MFil.a2, MFil.b, MFil.c):
at least 1.0 um wide, no side over 5.0 um, 0.42 um from each other and from
drawn metal. They are written as one line per shape, layer and box in um, for
the fill stage to draw in place of the platform fill on those layers.
"""

import argparse
import re
import sys
import time

import klayout.db as db

# GDS layer and routing direction of each thin metal
METALS = {"Metal1": (8, "horizontal"), "Metal2": (10, "vertical"), "Metal3": (30, "horizontal"),
          "Metal4": (50, "vertical"), "Metal5": (67, "horizontal")}
FILL_DATATYPE = 22
LABEL_DATATYPE = 25

SPACE = 0.42
WIDTH_MIN = 1.0
WIDTH_MAX = 5.0

# Bands across the routing direction, each a shape length and an offset, in um.
# Long shapes go first; the shorter and shifted bands then take the room that
# a short obstacle left in a longer band.
BANDS = [(5.0, 0.0), (5.0, 2.71), (4.0, 1.35), (3.0, 0.0), (3.0, 1.5), (2.0, 0.0), (2.0, 1.0), (1.5, 0.0),
         (1.5, 0.75), (1.0, 0.0), (1.0, 0.5), (1.0, 0.25), (1.0, 0.75)]


def die_area(def_path):
    """The DEF's die box and its units."""
    units = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    break
                return units, tuple(numbers)
    sys.exit(f"fill_pack: no units or die area in {def_path}")


def pack_interval(start, end, space, width_min, width_max):
    """Pieces across a free interval, each width_min to width_max wide, space apart."""
    pieces = []
    position = start
    while end - position >= width_min:
        rest = end - position
        if rest <= width_max:
            pieces.append((position, end))
            break
        width = width_max
        # Leave a last piece of at least the least width
        tail = rest - width_max - space
        if 0 < tail < width_min:
            width = max(width_min, rest - space - width_min)
        pieces.append((position, position + width))
        position += width + space
    return pieces


def fill_layer(forbidden, core, vertical, um):
    space = um(SPACE)
    width_min, width_max = um(WIDTH_MIN), um(WIDTH_MAX)
    shapes = db.Region()
    forbidden = forbidden.dup()
    forbidden.merge()
    across = (core.left, core.right) if vertical else (core.bottom, core.top)
    along = (core.bottom, core.top) if vertical else (core.left, core.right)
    for length, offset in BANDS:
        extent = um(length)
        position = along[0] + um(offset)
        placed = []
        while position + extent <= along[1]:
            if vertical:
                band = db.Box(across[0], position, across[1], position + extent)
            else:
                band = db.Box(position, across[0], position + extent, across[1])
            blocked = []
            for polygon in (forbidden & db.Region(band)).each():
                box = polygon.bbox()
                blocked.append((box.left, box.right) if vertical else (box.bottom, box.top))
            blocked.sort()
            free_from = across[0]
            for start, end in blocked + [(across[1], across[1])]:
                if start - free_from >= width_min:
                    for low, high in pack_interval(free_from, start, space, width_min, width_max):
                        if vertical:
                            placed.append(db.Box(low, position, high, position + extent))
                        else:
                            placed.append(db.Box(position, low, position + extent, high))
                free_from = max(free_from, end)
            position += extent + space
        new = db.Region(placed)
        shapes += new
        forbidden += new.sized(space, space, 5)
        forbidden.merge()
    return shapes


def rule_faults(shapes, drawn, um):
    """Counts of shapes that break each fill rule, empty when none does."""
    faults = {
        "spacing": shapes.space_check(um(SPACE)).count(),
        "to metal": drawn.separation_check(shapes, um(SPACE)).count(),
        "overlap": (shapes & drawn).count(),
        "width": shapes.width_check(um(WIDTH_MIN)).count(),
        "length": sum(1 for polygon in shapes.each() if max(polygon.bbox().width(), polygon.bbox().height()) > um(5.0)),
    }
    return {rule: count for rule, count in faults.items() if count}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF, in the flow's results folder")
    parser.add_argument("--lyt", required=True, help="the flow's KLayout technology of this design")
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(METALS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    units, die = die_area(args.design)
    technology = db.Technology()
    technology.load(args.lyt)
    layout = db.Layout()
    layout.read(args.design, technology.load_layout_options)
    top = layout.top_cell()
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # Fill stays SPACE inside the die's edge, where the top's wires may pass
    # at their least spacing from the abstract's outline
    scale = 1.0 / (units * dbu)
    die_box = db.Box(*(int(round(value * scale)) for value in die))
    area = die_box.area()
    core = die_box.enlarged(-um(SPACE), -um(SPACE))

    lines = []
    for name in args.layers:
        number, direction = METALS[name]
        drawn = db.Region()
        found = False
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number or info.datatype in (FILL_DATATYPE, LABEL_DATATYPE):
                continue
            found = True
            drawn += db.Region(top.begin_shapes_rec(index))
        if not found:
            sys.exit(f"fill_pack: {args.design} has no {name} shapes")
        drawn.merge()
        forbidden = drawn.sized(um(SPACE), um(SPACE), 5)
        shapes = fill_layer(forbidden, core, direction == "vertical", um)

        faults = rule_faults(shapes, drawn, um)
        if faults:
            sys.exit(f"fill_pack: {name} breaks the fill rules: {faults}")
        for polygon in shapes.each():
            box = polygon.bbox()
            lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                         f"{box.top * dbu:.3f}")
        print(f"fill_pack: {name} drawn {100.0 * drawn.area() / area:.2f}%, fill {100.0 * shapes.area() / area:.2f}% "
              f"of the die in {shapes.count()} shapes")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"fill_pack: {len(lines)} shapes in {args.out}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
