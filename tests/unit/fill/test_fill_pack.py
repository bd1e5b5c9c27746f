"""Packed fill on a small routed patch, and the rule check on a broken copy."""

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import fill_pack  # noqa: E402

DBU = 0.001


def um(value):
    return int(round(value / DBU))


def patch():
    """Vertical wires on a 0.48 um pitch with gaps, a jog and a via pad."""
    wires = db.Region()
    for track in (0, 1, 2, 7, 8, 14, 22, 23):
        x = um(0.24 + 0.48 * track)
        wires.insert(db.Box(x - um(0.1), 0, x + um(0.1), um(30.0)))
    wires.insert(db.Box(um(5.0), um(12.0), um(8.0), um(12.2)))
    wires.insert(db.Box(um(9.0), um(20.0), um(9.4), um(20.4)))
    wires.merge()
    return wires


def main():
    failures = []
    drawn = patch()
    core = db.Box(0, 0, um(12.0), um(30.0))
    shapes = fill_pack.fill_layer(drawn.sized(um(fill_pack.SPACE), um(fill_pack.SPACE), 5), core, True, um)
    faults = fill_pack.rule_faults(shapes, drawn, um)
    if faults:
        failures.append(f"packed fill breaks the rules: {faults}")
    share = shapes.area() / (core.area() - drawn.area())
    if share < 0.40:
        failures.append(f"packed fill covers only {share:.1%} of the free patch")

    # Bad cases: one shape moved onto a wire's spacing, one too narrow, one too long
    broken = {
        "to metal": db.Box(um(0.24 + 0.1 + 0.30), um(1.0), um(0.24 + 0.1 + 1.30), um(3.0)),
        "width": db.Box(um(10.0), um(25.0), um(10.8), um(27.0)),
        "length": db.Box(um(4.0), um(13.0), um(6.0), um(19.0)),
    }
    for rule, box in broken.items():
        found = fill_pack.rule_faults(db.Region(box), drawn, um)
        if rule not in found:
            failures.append(f"the check misses a shape that breaks '{rule}': {found}")

    for failure in failures:
        print(f"FAIL fill_pack: {failure}")
    if failures:
        sys.exit(1)
    print(f"fill_pack: {shapes.count()} shapes cover {share:.1%} of the free patch, and the check fails each of "
          f"{len(broken)} broken shapes")


if __name__ == "__main__":
    main()
