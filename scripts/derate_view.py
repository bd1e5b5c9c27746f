"""Derate the block's slow timing model to the long-life grade, arc by arc."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_view_arcs import block_arcs, interpolate, numbers  # noqa: E402

REFERENCE = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
CLOCK_SIDE = {"related_pin_transition", "input_net_transition"}
TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*$")
EDGES = {"cell_rise": "rise", "rise_constraint": "rise", "cell_fall": "fall", "fall_constraint": "fall"}
ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": None, "max_clock_tree_path": "latency_late",
        "min_clock_tree_path": "latency_early"}

# Derate of the clock side and of the other side of each kind of arc. The
# layout tool's setup and hold arcs already carry the derates (late data and
# early capture latency for setup, the reverse for hold), so their slopes stay
# as written and only their values are anchored. Its clock-to-output and
# latency arcs do not, so their slopes take the derate of their side.
SIDES = {"setup": lambda late, early: (1.0, 1.0), "hold": lambda late, early: (1.0, 1.0),
         "late": lambda late, early: (late, late), "early": lambda late, early: (early, early),
         "latency_late": lambda late, early: (late, late), "latency_early": lambda late, early: (early, early)}


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        axes = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[name] = ([variables.get("variable_1"), variables.get("variable_2")],
                           [axes.get("index_1", []), axes.get("index_2", [])])
    return templates


def at(rows, axes, point):
    """Table value at a point of its axes, interpolated as a timer does."""
    if not axes[0]:
        return rows[0][0]
    if not axes[1]:
        return interpolate(axes[0], rows[0], point[0])
    return interpolate(axes[0], [interpolate(axes[1], row, point[1]) for row in rows], point[0])


def derate_table(rows, axes, factors, wanted, target):
    """Rows of a table that equals target at the reference point, with each slope scaled by its side's derate.

    Each slope of a port arc is the delay of one cell on one side of the arc:
    the clock buffer that the clock pin's slew drives, the first cell after a
    data input, or the output's driver. factors gives the derate of each axis."""
    reference = at(rows, axes, wanted)
    if not axes[0]:
        return [[target]]
    if not axes[1]:
        return [[target + factors[0] * (value - reference) for value in rows[0]]]
    result = []
    for i, row in enumerate(rows):
        first = at(rows, axes, [axes[0][i], wanted[1]]) - reference
        new_row = []
        for j, value in enumerate(row):
            second = at(rows, axes, [wanted[0], axes[1][j]]) - reference
            cross = value - reference - first - second
            new_row.append(target + factors[0] * first + factors[1] * second + cross)
        result.append(new_row)
    return result


def read_tables(lines, templates, load):
    """Every delay and constraint table of the model's port arcs, with its arc and its value at the reference.

    An output's tables are indexed by the whole net's capacitance, the pin's
    own capacitance and the port's load, as a timer sums them."""
    tables = []
    pin = related = kind = None
    early_group = False
    capacitance = 0.0
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            capacitance = 0.0
        found = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", line)
        if found:
            capacitance = float(found.group(1))
        if re.match(r"\s*timing\(\)\s*\{", line):
            related, kind, early_group = None, None, False
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            early_group = True
        table = TABLE.match(line)
        if not table or kind not in ARCS:
            index += 1
            continue
        end = index + 1
        while not lines[end].strip().startswith("}"):
            end += 1
        body = " ".join(lines[index + 1:end])
        values = re.search(r"values\s*\((.*)\)\s*;", body, re.S)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
        variables, axes = templates.get(table.group(3), ([None, None], [[], []]))
        if table.group(3) == "scalar":
            axes = [[], []]
        arc = ARCS[kind] if kind != "rising_edge" else ("early" if early_group else "late")
        if related is None:
            related = pin
        wanted = [REFERENCE.get(variable, load + capacitance) for variable in variables]
        tables.append({"start": index, "end": end, "key": (pin, related, arc, EDGES[table.group(2)]),
                       "rows": rows, "axes": axes, "variables": variables, "wanted": wanted,
                       "capacitance": capacitance, "reference": at(rows, axes, wanted)})
        index = end + 1
    return tables


def read_sweeps(path, reference):
    """Sweeps of the block's arcs, one variable at a time from the reference point.

    Returns, for each arc, the points of each variable (clock slew, data slew,
    load) with their values, the reference point included in every sweep."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("clock_slew data_slew load port "):
        raise ValueError(f"{path}: not a sweep of arcs")
    sweeps = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) < 8:
            continue
        point = [float(word) for word in words[:3]]
        key = tuple(words[3:7])
        moved = [n for n in range(3) if abs(point[n] - reference[n]) > 1e-9]
        if len(moved) > 1:
            continue
        curves = sweeps.setdefault(key, [{}, {}, {}])
        for n in (moved if moved else range(3)):
            curves[n][point[n]] = float(words[7])
    return sweeps


def swept(curves, reference, point):
    """Arc at a point, from the reference value and the change that each variable's sweep gives alone."""
    base = curves[0].get(reference[0])
    value = base
    for n, curve in enumerate(curves):
        if len(curve) > 1:
            axis = sorted(curve)
            value += interpolate(axis, [curve[x] for x in axis], min(max(point[n], axis[0]), axis[-1])) - base
    return value


# Sweep variable of each table variable: the clock pin's slew, the data pin's
# slew, and the port's load, which is the net's capacitance less the pin's own
SWEPT = {"related_pin_transition": 0, "input_net_transition": 0, "constrained_pin_transition": 1,
         "total_output_net_capacitance": 2}


def sweep_table(table, curves, reference):
    """Index points and rows of a table filled from the sweeps.

    The table takes the sweep's own points as its index, because the layout
    tool's load index is too coarse for the bend in some outputs' delay."""
    variables = [variable for variable in table["variables"] if variable]
    axes = []
    for variable in variables:
        n = SWEPT[variable]
        points = sorted(curves[n])
        axes.append([x + table["capacitance"] for x in points] if n == 2 else points)

    def point(values):
        result = list(reference)
        for variable, value in zip(variables, values):
            n = SWEPT[variable]
            result[n] = max(value - table["capacitance"], 0.0) if n == 2 else value
        return result

    if not axes:
        return axes, [[swept(curves, reference, reference)]]
    if len(axes) == 1:
        return axes, [[swept(curves, reference, point([x])) for x in axes[0]]]
    return axes, [[swept(curves, reference, point([x, y])) for y in axes[1]] for x in axes[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slow timing model as the layout tool wrote it")
    parser.add_argument("--arcs", required=True, help="port arcs of the block under the grade (scripts/view_arcs.tcl)")
    parser.add_argument("--grade", required=True, help="grade.json of scripts/grade.py")
    parser.add_argument("--load", type=float, default=0.020, help="output load of the constraints, pF")
    parser.add_argument("--sweep", help="the block's arcs swept one variable at a time from the reference point "
                        "(scripts/view_arcs.tcl); each arc it holds takes its tables from it")
    parser.add_argument("--nominal", action="store_true",
                        help="a typical or fast model, whose arcs come from timing without derates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    derates = json.loads(Path(args.grade).read_text())["derates"]["slow"]
    late, early = derates["cell_late"], derates["cell_early"]
    if args.nominal:
        late, early = 1.0, 1.0
    measured = block_arcs(args.arcs, (0.0, 0.0, args.load))
    text = Path(args.model).read_text()
    lines = text.split("\n")
    tables = read_tables(lines, read_templates(text), args.load)

    # Arcs that the sweeps cover take every table value from them
    reference = (0.0, 0.0, args.load)
    sweeps = read_sweeps(args.sweep, reference) if args.sweep else {}

    # Shift that the grade gives each measured arc; the edge that was not
    # measured moves with it, since both edges run through the same cells
    shifts = {}
    for table in tables:
        if table["key"] in measured:
            shifts[table["key"][:3]] = measured[table["key"]] - table["reference"]

    counts = {"swept": 0, "anchored": 0, "shifted": 0, "scaled": 0}
    replaced = {}
    for table in tables:
        pin, related, arc, edge = table["key"]
        curves = sweeps.get(table["key"])
        variables = [variable for variable in table["variables"] if variable]
        if curves and reference[0] in curves[0] and all(
                variable in SWEPT and len(curves[SWEPT[variable]]) > 1 for variable in variables):
            axes, rows = sweep_table(table, curves, reference)
            text_rows = ",\\\n ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
            index = "".join(f' index_{n + 1}("' + ",".join(f"{x:.6g}" for x in axis) + '");\n'
                            for n, axis in enumerate(axes))
            replaced[table["start"]] = (table["end"], f"{index} values({text_rows});")
            counts["swept"] += 1
            continue
        side = SIDES[arc](late, early)
        factors = [side[0] if variable in CLOCK_SIDE else side[1] for variable in table["variables"]]
        if table["key"] in measured:
            target = measured[table["key"]]
            counts["anchored"] += 1
        elif (pin, related, arc) in shifts:
            target = table["reference"] + shifts[(pin, related, arc)]
            counts["shifted"] += 1
        else:
            # An arc that the block's timing did not report keeps its value
            # if it is a check, and otherwise takes its side's derate
            target = table["reference"] * side[0]
            counts["scaled"] += 1
        rows = derate_table(table["rows"], table["axes"], factors, table["wanted"], target)
        text_rows = ",\\\n ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
        replaced[table["start"]] = (table["end"], f" values({text_rows});")

    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, values = replaced[index]
            output += [lines[index], values, lines[end]]
            index = end + 1
            continue
        output.append(lines[index])
        index += 1
    if args.nominal:
        output.insert(1, "/* Port arcs taken by scripts/derate_view.py from the block's own timing without "
                         "derates, swept over each table's index points where the sweep holds them. */")
    else:
        output.insert(1, f"/* Derated to the long-life grade by scripts/derate_view.py: cell delays {late} late and "
                         f"{early} early. Port arcs come from the block's own timing under the grade, swept over "
                         f"each table's index points where the sweep holds them. */")
    Path(args.out).write_text("\n".join(output))
    report = [f"Derated {args.model} to {args.out}", "",
              f"late cell derate {late}, early {early}, reference load {args.load} pF",
              f"tables filled from the sweeps {counts['swept']}, "
              f"anchored to a measured arc {counts['anchored']}, shifted with the other edge "
              f"{counts['shifted']}, scaled whole {counts['scaled']}"]
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"derate_view: {counts['swept']} tables from the sweeps, {counts['anchored']} anchored, {counts['shifted']} shifted, "
          f"{counts['scaled']} scaled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
