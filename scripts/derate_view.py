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
    """Every delay and constraint table of the model's port arcs, with its arc and its value at the reference."""
    tables = []
    pin = related = kind = None
    early_group = False
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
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
        wanted = [REFERENCE.get(variable, load) for variable in variables]
        tables.append({"start": index, "end": end, "key": (pin, related, arc, EDGES[table.group(2)]),
                       "rows": rows, "axes": axes, "variables": variables, "wanted": wanted,
                       "reference": at(rows, axes, wanted)})
        index = end + 1
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="slow timing model as the layout tool wrote it")
    parser.add_argument("--arcs", required=True, help="port arcs of the block under the grade (scripts/view_arcs.tcl)")
    parser.add_argument("--grade", required=True, help="grade.json of scripts/grade.py")
    parser.add_argument("--load", type=float, default=0.020, help="output load of the constraints, pF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    derates = json.loads(Path(args.grade).read_text())["derates"]["slow"]
    late, early = derates["cell_late"], derates["cell_early"]
    measured = block_arcs(args.arcs)
    text = Path(args.model).read_text()
    lines = text.split("\n")
    tables = read_tables(lines, read_templates(text), args.load)

    # Shift that the grade gives each measured arc; the edge that was not
    # measured moves with it, since both edges run through the same cells
    shifts = {}
    for table in tables:
        if table["key"] in measured:
            shifts[table["key"][:3]] = measured[table["key"]] - table["reference"]

    counts = {"anchored": 0, "shifted": 0, "scaled": 0}
    replaced = {}
    for table in tables:
        pin, related, arc, edge = table["key"]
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
    output.insert(1, f"/* Derated to the long-life grade by scripts/derate_view.py: cell delays {late} late and "
                     f"{early} early, anchored to the block's own port arcs under the grade. */")
    Path(args.out).write_text("\n".join(output))
    report = [f"Derated {args.model} to {args.out}", "",
              f"late cell derate {late}, early {early}, reference load {args.load} pF",
              f"tables anchored to a measured arc {counts['anchored']}, shifted with the other edge "
              f"{counts['shifted']}, scaled whole {counts['scaled']}"]
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"derate_view: {counts['anchored']} tables anchored, {counts['shifted']} shifted, "
          f"{counts['scaled']} scaled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
