"""Timing views of the block: its ports, and the corners in order of operating point and clock-to-output delay."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    """Groups and attributes of a Liberty file, as far as this check needs them."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                position = end + 2 if after == ";" else end + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cell_pins(library, cell_name):
    """Pin name to direction of the cell, bus bits included."""
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {library.arguments} has no cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group.attributes.get("direction")
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            for pin in group.groups:
                if pin.kind == "pin":
                    pins[pin.arguments[0]] = pin.attributes.get("direction", direction)
    return pins


def clock_to_output(library, cell_name):
    """Late clock-to-output delay of each output pin: the largest table value of its edge arcs."""
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"library {library.arguments} has no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group, group.attributes.get("direction")))
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            pins += [(pin, pin.attributes.get("direction", direction)) for pin in group.groups if pin.kind == "pin"]
    delays = {}
    for pin, direction in pins:
        if direction != "output":
            continue
        for timing in pin.groups:
            if timing.kind != "timing" or timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = [float(value) for row in table.attributes["values"] for value in row.split(",")]
                key = (pin.arguments[0], timing.attributes["related_pin"])
                delays[key] = max(delays.get(key, float("-inf")), max(values))
    if not delays:
        raise ValueError(f"cell {cell_name} has no clock-to-output arc")
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    corners = [("slow", args.slow), ("typical", args.typical), ("fast", args.fast)]
    views = {}
    pins = {}
    try:
        ports = rtl_ports(args.rtl, args.cell)
        for corner, path in corners:
            library = parse_liberty(path)
            voltage = float(library.attributes["nom_voltage"])
            temperature = float(library.attributes["nom_temperature"])
            views[corner] = (path, voltage, temperature, clock_to_output(library, args.cell))
            pins[corner] = cell_pins(library, args.cell)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_view_liberty: {error}", file=sys.stderr)
        print("liberty: FAIL, Liberty not read")
        return 2

    failures = []

    # Ports of the block in every view
    for corner, found in pins.items():
        missing = sorted(set(ports) - set(found))
        turned = sorted(name for name in set(ports) & set(found) if found[name] != ports[name])
        for name in missing[:5]:
            failures.append(f"{corner} view has no pin {name}")
        if len(missing) > 5:
            failures.append(f"{corner} view lacks {len(missing) - 5} more ports")
        for name in turned[:5]:
            failures.append(f"{corner} view has {name} as {found[name]}, the RTL as {ports[name]}")
        for name in sorted(set(found) - set(ports))[:5]:
            failures.append(f"{corner} view has pin {name}, which the RTL does not")
    lines = ["Timing views by corner", ""]
    lines.append(f"{'corner':<8} {'voltage':>7} {'temp':>6} {'arcs':>5} {'worst clock-to-output':>22}  file")
    for corner, (path, voltage, temperature, delays) in views.items():
        worst = max(delays.items(), key=lambda item: item[1])
        lines.append(f"{corner:<8} {voltage:>7.2f} {temperature:>6.1f} {len(delays):>5} "
                     f"{worst[1]:>18.3f} ns  {path} ({worst[0][1]} to {worst[0][0]})")

    # Operating points
    slow, typical, fast = (views[corner] for corner in ("slow", "typical", "fast"))
    if not slow[1] < typical[1] < fast[1]:
        failures.append(f"nominal voltages {slow[1]}, {typical[1]}, {fast[1]} V do not rise from slow to fast")

    # Delays, arc by arc
    arcs = set(slow[3]) | set(typical[3]) | set(fast[3])
    missing = sorted(arc for arc in arcs if not all(arc in view[3] for view in (slow, typical, fast)))
    for pin, clock in missing[:10]:
        failures.append(f"arc {clock} to {pin} is not in every view")
    out_of_order = []
    for arc in sorted(arcs):
        if arc in missing:
            continue
        values = (slow[3][arc], typical[3][arc], fast[3][arc])
        if not values[0] > values[1] > values[2]:
            out_of_order.append((arc, values))
    for (pin, clock), values in out_of_order[:10]:
        failures.append(f"{clock} to {pin}: slow {values[0]:.3f}, typical {values[1]:.3f}, fast {values[2]:.3f} ns "
                        f"is not slowest to fastest")
    if len(out_of_order) > 10:
        failures.append(f"{len(out_of_order) - 10} more arcs out of corner order")

    lines += ["", f"Clock-to-output arcs compared: {len(arcs) - len(missing)}", ""]
    lines.append("FAIL" if failures else "PASS")
    lines += [f"  {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    ratio = max(fast[3].values()) / max(slow[3].values())
    print(f"liberty: {len(arcs) - len(missing)} clock-to-output arcs, worst slow {max(slow[3].values()):.3f} ns, "
          f"typical {max(typical[3].values()):.3f} ns, fast {max(fast[3].values()):.3f} ns "
          f"(fast/slow {ratio:.2f}): {'FAIL' if failures else 'PASS'}")
    for failure in failures:
        print(f"liberty: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
