"""Port arcs of a block timing view against the block's own timing at the same corner."""

import argparse
import re
import sys
import traceback
from bisect import bisect_right
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_view_liberty import parse_liberty  # noqa: E402

GROUPS = [
    ("sample stream in", r"^smp_(valid|first|last|data)"),
    ("sample stream out", r"^smp_ready$"),
    ("detections in", r"^det_ready$"),
    ("detections out", r"^det_"),
    ("register port in", r"^reg_(req|write|addr|wdata)"),
    ("register port out", r"^reg_(ack|rdata)"),
    ("scan in", r"^scan_in"),
    ("scan out", r"^scan_out"),
    ("resets", r"^(rst_n|reg_rst_n)$"),
    ("clocks", r"^(clk|reg_clk)$"),
]
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "max_clock_tree_path": "latency_late",
               "min_clock_tree_path": "latency_early"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "late": ("cell_rise", "cell_fall"), "early": ("cell_rise", "cell_fall"),
          "latency_late": ("cell_rise", "cell_fall"), "latency_early": ("cell_rise", "cell_fall")}


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, point):
    """Value of a one- or two-dimensional table at the operating point, interpolated as a timer does."""
    rows = [numbers(row) for row in table.attributes["values"]]
    template = next((group for group in library.groups
                     if group.kind == "lu_table_template" and group.arguments == table.arguments), None)
    if table.arguments == ["scalar"] or template is None:
        return rows[0][0]
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers(" ".join(table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}", ["0"]))))
            for n in (1, 2)]
    wanted = [point[variable] if variable else 0.0 for variable in variables]
    if variables[1] is None:
        return interpolate(axes[0], rows[0], wanted[0])
    column = [interpolate(axes[1], row, wanted[1]) for row in rows]
    return interpolate(axes[0], column, wanted[0])


def pin_capacitance(pin):
    value = pin.attributes.get("capacitance")
    return float(value[0] if isinstance(value, list) else value) if value is not None else 0.0


# A timer takes the worst of several arcs of one kind between the same pins
WORST = {"setup": max, "hold": max, "late": max, "early": min, "latency_late": max, "latency_early": min}


def model_arcs(library, cell_name, slew, load, clock_slew=None):
    """Setup, hold, late, early and latency arcs of each port at the given input slew and output load.

    With a clock slew of its own, the clock side of every arc (the related
    pin, and the input of a clock pin's own arcs) takes that slew.

    An output's tables are indexed by the whole net's capacitance, which is
    the pin's own capacitance and the load on the port, as a timer sums them."""
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library has no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [pin for pin in group.groups if pin.kind == "pin"]
    arcs = {}
    for pin in pins:
        clock = slew if clock_slew is None else clock_slew
        point = {"related_pin_transition": clock, "constrained_pin_transition": slew, "input_net_transition": clock,
                 "total_output_net_capacitance": load + pin_capacitance(pin)}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type")
            if kind in CHECK_TYPES:
                kind = CHECK_TYPES[kind]
            elif kind == "rising_edge":
                # The writer puts the early times in the groups with an sdf_cond
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            else:
                continue
            for edge, table_name in zip(("rise", "fall"), TABLES[kind]):
                tables = [table for table in timing.groups if table.kind == table_name]
                if tables:
                    key = (pin.arguments[0], timing.attributes.get("related_pin", pin.arguments[0]), kind, edge)
                    value = table_value(library, tables[0], point)
                    arcs[key] = WORST[kind](arcs[key], value) if key in arcs else value
    return arcs


def block_arcs(path, point=None):
    """Arcs that a timer gave at one point: port, clock port, kind and edge to value in ns.

    A table of one point starts with the port column. A table of several
    starts with the point (clock slew, data slew and load), and point picks
    the rows of one of them."""
    arcs = {}
    lines = Path(path).read_text().splitlines()
    if lines and lines[0].startswith("port "):
        width = 0
    elif lines and lines[0].startswith("clock_slew data_slew load port "):
        width = 3
    else:
        raise ValueError(f"{path}: not a table of arcs")
    for line in lines[1:]:
        words = line.split()
        if len(words) < width + 5:
            continue
        if width and point is not None and any(abs(float(words[n]) - point[n]) > 1e-9 for n in range(3)):
            continue
        port, clock, kind, edge, value = words[width:width + 5]
        arcs[(port, clock, kind, edge)] = float(value)
    if not arcs:
        raise ValueError(f"{path}: no arcs" + (f" at {point}" if point is not None else ""))
    return arcs


def table_points(path):
    """Every point (clock slew, data slew and load) of a table of several points."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("clock_slew data_slew load port "):
        raise ValueError(f"{path}: not a table of arcs at several points")
    points = []
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 8:
            point = tuple(float(word) for word in words[:3])
            if point not in points:
                points.append(point)
    if not points:
        raise ValueError(f"{path}: no arcs")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="timing view of the block")
    parser.add_argument("--arcs", required=True, help="arcs of the block's own timing (scripts/view_arcs.tcl)")
    parser.add_argument("--slew", type=float, default=0.0, help="input slew that the arcs were timed at, ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load that the arcs were timed at, pF")
    parser.add_argument("--grid", action="store_true", help="compare at every point of the block's table, "
                        "with the view timed at the same points (--model-arcs)")
    parser.add_argument("--rising-latency", action="store_true",
                        help="compare the rise latency arcs alone: the block's own timing gives its registers' "
                        "rising-edge arrival for both edges, and the view's fall tables hold the falling edge's")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest mismatch as a share of the arc")
    parser.add_argument("--floor", type=float, default=0.005, help="mismatch allowed on any arc, ns")
    parser.add_argument("--model-arcs", help="arcs of the view as a timer gives them (scripts/view_arcs.tcl on the "
                        "view alone); the latency arcs, which a timer does not apply, still come from the tables")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    try:
        if args.grid and not args.model_arcs:
            raise ValueError("--grid needs the view timed at the same points (--model-arcs)")
        library = parse_liberty(args.liberty)
        points = table_points(args.arcs) if args.grid else [(args.slew, args.slew, args.load)]
        for point in points:
            clock_slew, data_slew, load = point
            model = model_arcs(library, args.cell, data_slew, load, clock_slew)
            if args.model_arcs:
                timed = block_arcs(args.model_arcs, point)
                model = {key: value for key, value in model.items() if key[2].startswith("latency")}
                model.update({key: value for key, value in timed.items() if not key[2].startswith("latency")})
            measured = block_arcs(args.arcs, point)
            at = f" at {clock_slew:g}/{data_slew:g} ns, {load:g} pF" if args.grid else ""
            for (port, clock, kind, edge), value in sorted(measured.items()):
                key = (port, clock, kind, edge)
                if args.rising_latency and kind.startswith("latency") and edge == "fall":
                    continue
                if key not in model:
                    failures.append(f"{port} {kind} {edge} to {key[1]}{at}: {value:.3f} ns in the block, "
                                    f"no arc in the view")
                    continue
                mismatch = model[key] - value
                allowed = max(args.tolerance * abs(value), args.floor)
                rows.append((group_of(port), port, key[1], kind, edge, value, model[key], mismatch, allowed))
                if abs(mismatch) > allowed:
                    failures.append(f"{port} {kind} {edge} to {key[1]}{at}: view {model[key]:.4f}, block {value:.4f} ns "
                                    f"({mismatch:+.4f}, {100 * mismatch / abs(value) if value else 0:+.2f}%)")
    except (OSError, ValueError, KeyError) as error:
        print(f"check_view_arcs: {error}", file=sys.stderr)
        print("view arcs: FAIL, inputs not read")
        return 2

    source = f"timed in {args.model_arcs}" if args.model_arcs else "read from its tables"
    where = (f"{len(points)} points (clock slew, data slew, load) of the block's table" if args.grid
             else f"Input slew {args.slew} ns, output load {args.load} pF")
    lines = [f"View {args.liberty} ({source}) against {args.arcs}", where,
             f"Allowed mismatch: {100 * args.tolerance:g}% of the arc, at least {1000 * args.floor:g} ps",
             "", f"{'group':<18} {'kind':<6} {'arcs':>5} {'worst port':<16} {'block':>8} {'view':>8} "
             f"{'mismatch':>9} {'share':>7}"]
    summary = {}
    for row in rows:
        group, port, clock, kind, edge, value, view, mismatch, allowed = row
        key = (group, kind)
        count = summary.get(key, (0, None))[0] + 1
        worst = summary.get(key, (0, None))[1]
        if worst is None or abs(mismatch) / allowed > abs(worst[7]) / worst[8]:
            worst = row
        summary[key] = (count, worst)
    for (group, kind), (count, worst) in sorted(summary.items()):
        value, view, mismatch = worst[5], worst[6], worst[7]
        share = 100 * mismatch / abs(value) if value else 0.0
        lines.append(f"{group:<18} {kind:<6} {count:>5} {worst[1] + ' ' + worst[4]:<16} {value:>8.4f} {view:>8.4f} "
                     f"{mismatch:>+9.4f} {share:>+6.2f}%")
    worst_share = max((abs(row[7]) / abs(row[5]) for row in rows if row[5]), default=0.0)
    lines += ["", f"Arcs compared: {len(rows)}, worst mismatch {100 * worst_share:.2f}% of its arc", ""]
    lines.append("FAIL" if failures else "PASS")
    lines += [f"  {failure}" for failure in (failures if args.grid else failures[:40])]
    if len(failures) > 40 and not args.grid:
        lines.append(f"  {len(failures) - 40} more arcs outside the tolerance")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"view arcs: {len(rows)} arcs, worst mismatch {100 * worst_share:.2f}%, "
          f"{len(failures)} outside {100 * args.tolerance:g}%: {'FAIL' if failures else 'PASS'}")
    for failure in failures[:10]:
        print(f"view arcs: {failure}")
    return 1 if failures else 0

if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("view arcs: FAIL, stopped before a verdict")
        status = 2
    sys.exit(status)
