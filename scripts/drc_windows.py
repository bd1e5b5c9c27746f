#!/usr/bin/env python3
"""Split a GDS into overlapping windows for DRC, and merge the windows' markers."""
import argparse
import json
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def window_boxes(region, die, count, halo):
    step = region.width() / count
    boxes = []
    for index in range(count):
        core = db.DBox(region.left + index * step, region.bottom,
                       region.left + (index + 1) * step, region.top)
        outer = db.DBox(max(die.left, core.left - halo), die.bottom,
                        min(die.right, core.right + halo), die.top)
        boxes.append((core, outer))
    return boxes


def clip(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    region = die if args.box is None else db.DBox(*args.box)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    plan = []
    for offset, (core, outer) in enumerate(window_boxes(region, die, args.count, args.halo)):
        index = args.first + offset
        cell = layout.clip(top.cell_index(), outer)
        layout.cell(cell).name = f"{top.name}_w{index}"
        options = db.SaveLayoutOptions()
        options.select_cell(cell)
        path = out / f"w{index}.gds"
        layout.write(str(path), options)
        plan.append({"window": index, "gds": path.name, "cell": layout.cell(cell).name,
                     "core": [core.left, core.bottom, core.right, core.top],
                     "outer": [outer.left, outer.bottom, outer.right, outer.top]})
        print(f"w{index}: core {core} outer {outer}")

    (out / "windows.json").write_text(json.dumps({"gds": args.gds, "halo": args.halo,
                                                  "windows": plan}, indent=1) + "\n")


def marker_centers(report):
    """Yield (rule, centre) for every marker of a KLayout report database."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                shape = value.box()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            else:
                raise ValueError(f"{report}: marker of rule {rule} has no geometry")
            yield rule, shape.center()
            break


def kit_markers(args):
    """The kit's own markers of its cell, placed at every instance of that cell in the block's GDS."""
    if not args.kit_cell:
        return {}, {}
    layout = db.Layout()
    layout.read(args.kit_gds)
    cell = layout.cell(args.kit_cell)
    if cell is None:
        raise SystemExit(f"{args.kit_gds}: no cell {args.kit_cell}")
    own = [(rule, centre) for rule, centre in marker_centers(args.kit_report)]
    expected = {}
    instances = {}
    top = layout.top_cell()
    for index, instance in enumerate(top.each_inst()):
        if instance.cell_index != cell.cell_index():
            continue
        trans = instance.dcplx_trans
        name = f"{args.kit_cell} at ({trans.disp.x:.3f}, {trans.disp.y:.3f})"
        instances[name] = (trans * cell.dbbox(), len(own))
        for rule, centre in own:
            point = trans * centre
            expected[(rule, round(point.x, 3), round(point.y, 3))] = name
    return expected, instances


def merge(args):
    plan = json.loads(Path(args.plan).read_text())
    totals = {}
    examples = {}
    failed = []
    expected, instances = kit_markers(args)
    found = {name: 0 for name in instances}
    for window in plan["windows"]:
        folder = Path(args.runs) / f"w{window['window']}"
        reports = sorted(folder.glob("*_full.lyrdb"))
        log = folder / "run.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        # Both rule sets must have run to their end
        finished = [marker in text for marker in ("KLayout DRC run for tables 'main' completed",
                                                  "KLayout DRC run for maximum ruleSet completed")]
        if len(reports) != 1 or not all(finished):
            failed.append(f"w{window['window']}: report {len(reports)}, main and extra rules finished {finished}")
            continue
        left, bottom, right, top = window["core"]
        for report in reports:
            for rule, centre in marker_centers(report):
                # Each marker belongs to the window whose core holds its centre
                x, y = centre.x, centre.y
                if not (left <= x < right and bottom <= y <= top):
                    continue
                # A marker of the kit's own cell, where the kit's GDS of that cell has it
                owner = expected.get((rule, round(x, 3), round(y, 3)))
                if owner is not None:
                    found[owner] += 1
                    continue
                totals[rule] = totals.get(rule, 0) + 1
                examples.setdefault(rule, (round(x, 3), round(y, 3)))

    for name, (box, count) in sorted(instances.items()):
        print(f"kit cell {name}: {found[name]} of the kit's {count} markers")
        if found[name] != count:
            failed.append(f"{name}: {found[name]} markers where the kit's own GDS of the cell has {count}")
    for line in failed:
        print(f"FAILED {line}")
    for rule in sorted(totals):
        print(f"{rule:24s} {totals[rule]:8d}  first at {examples[rule]}")
    print(f"markers: {sum(totals.values())} in {len(totals)} rules, {len(plan['windows'])} windows")
    return 1 if failed or totals else 0


def part(args):
    """Markers of a part of the deck that ran on the whole GDS."""
    folder = Path(args.run)
    reports = sorted(folder.glob("*.lyrdb"))
    log = folder / "run.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    if len(reports) != 1 or args.done not in text:
        print(f"FAILED {folder.name}: report {len(reports)}, finished {args.done in text}")
        return 1
    totals = {}
    chip = {}
    for rule, centre in marker_centers(reports[0]):
        # Rules of layers that only the chip draws are the chip's to meet
        found = chip if rule in args.chip else totals
        found.setdefault(rule, []).append((round(centre.x, 3), round(centre.y, 3)))
    for rule in sorted(chip):
        print(f"chip's rule {rule}: {len(chip[rule])} markers, first at {chip[rule][0]}")
    for rule in sorted(totals):
        print(f"{rule:24s} {len(totals[rule]):8d}  first at {totals[rule][0]}")
    print(f"markers: {sum(len(found) for found in totals.values())} in {len(totals)} rules, {folder.name}")
    return 1 if totals else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    clip_parser = sub.add_parser("clip")
    clip_parser.add_argument("--gds", required=True)
    clip_parser.add_argument("--out", required=True)
    clip_parser.add_argument("--count", type=int, required=True)
    clip_parser.add_argument("--halo", type=float, required=True)
    clip_parser.add_argument("--box", type=float, nargs=4, help="region to split, the whole die by default")
    clip_parser.add_argument("--first", type=int, default=0, help="number of the first window")
    merge_parser = sub.add_parser("merge")
    merge_parser.add_argument("--plan", required=True)
    merge_parser.add_argument("--runs", required=True)
    merge_parser.add_argument("--kit-gds", help="the block's GDS, for the instances of the kit's cell")
    merge_parser.add_argument("--kit-cell", help="a cell of the kit whose own markers are the kit's")
    merge_parser.add_argument("--kit-report", help="the deck's report on the kit's GDS of that cell")
    part_parser = sub.add_parser("part")
    part_parser.add_argument("--run", required=True, help="the driver's run folder")
    part_parser.add_argument("--done", required=True, help="the log line that ends the part")
    part_parser.add_argument("--chip", nargs="*", default=[], help="rules of layers that only the chip draws")
    args = parser.parse_args()
    if args.command == "part":
        return part(args)
    if args.command == "clip":
        clip(args)
        return 0
    return merge(args)


if __name__ == "__main__":
    sys.exit(main())
