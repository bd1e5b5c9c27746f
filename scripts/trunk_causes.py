"""What stands where a straight via stack would land at each off-rule piece of the clock trunk."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import read_lef  # noqa: E402
from trunk_report import InputError, RoutedDesign, read_technology, trunk_nets  # noqa: E402

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
CUT_SPACING = 220
BIN = 2000


def lef_shapes(paths):
    """Fixed vias of the technology LEF and the pin and obstruction rectangles of each cell, in DEF units of 1000."""
    vias = {}
    cells = {}
    for path in paths:
        via = None
        cell = None
        pin = None
        layer = None
        obstruction = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "VIA" and not line[0].isspace():
                    via = (words[1], [])
                    layer = None
                    continue
                if keyword == "MACRO":
                    cell = {"size": (0, 0), "pins": defaultdict(list), "obs": []}
                    cells[words[1]] = cell
                    continue
                if via is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == via[0]:
                        vias[via[0]] = via[1]
                        via = None
                    elif keyword == "LAYER":
                        layer = words[1]
                    elif keyword == "RECT" and layer:
                        box = [round(float(value) * 1000) for value in words[1:5]]
                        via[1].append((layer, tuple(box)))
                    continue
                if cell is None:
                    continue
                if keyword == "SIZE":
                    cell["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif keyword == "PIN":
                    pin = words[1]
                elif keyword == "OBS":
                    obstruction = True
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and (pin or obstruction):
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                    if obstruction:
                        cell["obs"].append((layer, box))
                    else:
                        cell["pins"][pin].append((layer, box))
                elif keyword == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] in cells:
                        cell = None
                        obstruction = False
                elif keyword == "END" and obstruction:
                    obstruction = False
    return vias, cells


def transform(box, location, orientation, size):
    """A cell rectangle placed at location with orientation N, S, FN or FS."""
    x1, y1, x2, y2 = box
    width, height = size
    if orientation in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orientation in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x1 + location[0], y1 + location[1], x2 + location[0], y2 + location[1])


def array_via(words):
    """Rectangles of a DEF via that a via rule generates."""
    def after(key, count):
        at = words.index(key)
        return [int(value) for value in words[at + 1:at + 1 + count]]
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = after("CUTSIZE", 2)
    space_x, space_y = after("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = after("ENCLOSURE", 4)
    rows, columns = after("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(cut, (-width // 2, -height // 2, width // 2, height // 2)),
              (bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)),
              (top, (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))]
    return shapes


class Geometry:
    """Shapes of the DEF's nets, special nets, pins and cells near a set of points, by layer."""

    def __init__(self, def_path, lef_vias, cells, points, reach):
        self.lef_vias = lef_vias
        self.cells = cells
        self.def_vias = {}
        self.bins = defaultdict(list)
        self.wanted = set()
        self.components = {}
        for x, y in points:
            for bx in range((x - reach) // BIN, (x + reach) // BIN + 1):
                for by in range((y - reach) // BIN, (y + reach) // BIN + 1):
                    self.wanted.add((bx, by))
        self._read(def_path)

    def _add(self, owner, kind, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                if (bx, by) in self.wanted:
                    self.bins[(bx, by)].append((layer, box, owner, kind))

    def near(self, layer, box, gap):
        x1, y1, x2, y2 = box
        seen = set()
        found = []
        for bx in range((x1 - gap) // BIN, (x2 + gap) // BIN + 1):
            for by in range((y1 - gap) // BIN, (y2 + gap) // BIN + 1):
                for shape in self.bins.get((bx, by), ()):
                    if shape[0] != layer or id(shape) in seen:
                        continue
                    seen.add(id(shape))
                    other = shape[1]
                    dx = max(other[0] - x2, x1 - other[2], 0)
                    dy = max(other[1] - y2, y1 - other[3], 0)
                    distance = (dx * dx + dy * dy) ** 0.5
                    if distance < gap:
                        found.append((distance, shape))
        return sorted(found, key=lambda item: item[0])

    def via_shapes(self, name):
        if name in self.def_vias:
            return self.def_vias[name]
        return self.lef_vias[name]

    def _read(self, path):
        section = None
        statement = []
        with open(path) as source:
            for line in source:
                stripped = line.strip()
                if not stripped:
                    continue
                if section is None:
                    word = stripped.split()[0]
                    if word in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = word
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    words = " ".join(statement).replace(";", " ; ").split()
                    statement = []
                    if section == "VIAS":
                        self.def_vias[words[1]] = array_via(words)
                    elif section == "COMPONENTS":
                        self._component(words)
                    elif section == "PINS":
                        self._pin(words)
                    else:
                        self._net(words, section == "SPECIALNETS")

    def _component(self, words):
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            location = (int(words[at + 2]), int(words[at + 3]))
            orientation = words[at + 5]
            self.components[name] = (master, location, orientation)
            cell = self.cells.get(master)
            if cell is None:
                return
            for pin, shapes in cell["pins"].items():
                for layer, box in shapes:
                    self._add(f"{name}/{pin}", "pin", layer, transform(box, location, orientation, cell["size"]))
            for layer, box in cell["obs"]:
                self._add(name, "obstruction", layer, transform(box, location, orientation, cell["size"]))

    def _pin(self, words):
        if "LAYER" not in words or "PLACED" not in words and "FIXED" not in words:
            return
        at = words.index("LAYER")
        layer = words[at + 1]
        box = [int(words[at + index]) for index in (3, 4, 7, 8)]
        place = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y = int(words[place + 2]), int(words[place + 3])
        self._add(f"port {words[1]}", "port", layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))

    def _net(self, words, special):
        name = words[1]
        at = 2
        while at < len(words) and words[at] != "+" and words[at] != ";":
            at += 1
        kind = "special" if special else "net"
        while at < len(words) and words[at] != ";":
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                at = self._routing(words, at + 2, name, kind, special)
            else:
                at += 1

    def _routing(self, words, at, name, kind, special):
        layer = words[at]
        width = None
        at += 1
        if special:
            width = int(words[at])
            at += 1
        point = None
        while at < len(words) and words[at] not in ("+", ";"):
            word = words[at]
            if word == "NEW":
                layer = words[at + 1]
                at += 2
                if special:
                    width = int(words[at])
                    at += 1
                point = None
            elif word in ("TAPER",):
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                at += 2
            elif word == "RECT":
                values = [int(value) for value in words[at + 2:at + 6]]
                box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                self._add(name, kind + " patch", layer, box)
                at += 7
            elif word == "(":
                x = point[0] if words[at + 1] == "*" else int(words[at + 1])
                y = point[1] if words[at + 2] == "*" else int(words[at + 2])
                end = words.index(")", at)
                if point is not None:
                    half = (width if width is not None else 200) // 2
                    box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                    self._add(name, kind + " wire", layer, box)
                point = (x, y)
                at = end + 1
            else:
                shapes = self.def_vias.get(word) or self.lef_vias.get(word)
                if shapes is None:
                    raise InputError(f"unknown via {word} in net {name}")
                for via_layer, box in shapes:
                    self._add(name, kind + " via " + word, via_layer,
                              (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]))
                at += 1
        return at


def trunk_routing(def_path, names):
    """Wires and vias of the named nets with their coordinates."""
    routes = {}
    section = False
    statement = []
    with open(def_path) as source:
        for line in source:
            stripped = line.strip()
            if not section:
                section = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).replace(";", " ; ").split()
            statement = []
            if words[1] not in names:
                continue
            wires = []
            vias = []
            at = words.index("ROUTED") + 1 if "ROUTED" in words else len(words)
            layer = None
            taper = False
            point = None
            while at < len(words) and words[at] not in ("+", ";"):
                word = words[at]
                if word == "NEW" or layer is None:
                    layer = words[at + 1] if word == "NEW" else word
                    taper = False
                    point = None
                    at += 2 if word == "NEW" else 1
                elif word == "TAPER":
                    taper = True
                    at += 1
                elif word == "RECT":
                    at += 7
                elif word == "(":
                    x = point[0] if words[at + 1] == "*" else int(words[at + 1])
                    y = point[1] if words[at + 2] == "*" else int(words[at + 2])
                    if point is not None:
                        wires.append((layer, taper, point, (x, y)))
                    point = (x, y)
                    at = words.index(")", at) + 1
                else:
                    vias.append((word, layer, point))
                    at += 1
            routes[words[1]] = (wires, vias)
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ports", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--tree-cells", default=r"^sg13g2_(buf|inv|slgcp|lgcp)_")
    parser.add_argument("--cases", type=int, default=12, help="cases listed of each kind")
    parser.add_argument("--rst", help="the listed cases as a reStructuredText table")
    args = parser.parse_args()

    layers, technology_vias, _ = read_technology(args.lef)
    masters = read_lef(args.lef)
    lef_vias, cells = lef_shapes(args.lef)
    design = RoutedDesign(args.def_path, layers, technology_vias)
    _, trunk = trunk_nets(design, masters, args.ports, re.compile(args.tree_cells))
    routes = trunk_routing(args.def_path, set(trunk))

    # Off-rule pieces, joined into runs on one layer, and the point where a
    # straight stack would have landed
    pieces = []
    for net_name, (wires, vias) in routes.items():
        via_points = defaultdict(set)
        for name, layer, point in vias:
            via_points[point].add(name)
        port, _, level = trunk[net_name]
        links = defaultdict(list)
        for layer, taper, start, end in wires:
            if start != end and (layer in ("Metal2", "Metal3") or taper):
                links[(layer, start)].append((end, start, end))
                links[(layer, end)].append((start, start, end))
        seen = set()
        for (layer, point) in list(links):
            if (layer, point) in seen:
                continue
            run = []
            pending = [point]
            seen.add((layer, point))
            while pending:
                current = pending.pop()
                run.append(current)
                for other, start, end in links[(layer, current)]:
                    if (layer, other) not in seen:
                        seen.add((layer, other))
                        pending.append(other)
            segments = {(start, end) for current in run for _, start, end in links[(layer, current)]}
            length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for start, end in segments)
            ends = [current for current in run if len(links[(layer, current)]) == 1] or run[:1]
            pieces.append({"net": net_name, "port": port, "level": level, "layer": layer,
                           "taper": layer in ("Metal4", "Metal5"), "start": ends[0], "end": ends[-1],
                           "length": length, "points": run,
                           "vias": {current: sorted(via_points.get(current, ())) for current in run}})

    points = [piece["start"] for piece in pieces] + [piece["end"] for piece in pieces]
    geometry = Geometry(args.def_path, lef_vias, cells, points, 3000)

    # The sink or driver pin nearest each piece
    def nearest_pin(net_name, point):
        best = None
        for component, pin in design.nets[net_name]["pins"]:
            if component == "PIN":
                continue
            master, location, orientation = geometry.components[component]
            for layer, box in cells[master]["pins"].get(pin, []):
                placed = transform(box, location, orientation, cells[master]["size"])
                dx = max(placed[0] - point[0], point[0] - placed[2], 0)
                dy = max(placed[1] - point[1], point[1] - placed[3], 0)
                distance = dx + dy
                if best is None or distance < best[0]:
                    best = (distance, component, master, pin, placed)
        return best

    stack_via = {"Metal2": "Via2_YX", "Metal3": "Via3_XY"}

    def blockers(net_name, point, layer):
        """Other nets' shapes within spacing of the vias that a straight stack would put at point."""
        found = []
        names = ["Via2_YX", "Via3_XY"] if layer == "Metal2" else ["Via3_XY"]
        for name in names:
            for via_layer, box in lef_vias[name]:
                placed = (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
                gap = CUT_SPACING if via_layer.startswith("Via") else 210
                if via_layer == "Metal4":
                    continue
                for distance, shape in geometry.near(via_layer, placed, gap):
                    if shape[2] != net_name:
                        found.append((via_layer, distance, shape))
        # The wide wire leaves the stack on Metal4
        box = (point[0] - 200, point[1] - 200, point[0] + 200, point[1] + 200)
        for distance, shape in geometry.near("Metal4", box, 420):
            if shape[2] != net_name:
                found.append(("Metal4", distance, shape))
        return sorted(found, key=lambda item: item[1])

    port_nets = {design.port_nets.get(port) for port in args.ports}

    def kind_of(piece, pin):
        layer = "single width" if piece["layer"] in ("Metal4", "Metal5") else f"{piece['layer']} step"
        if piece["net"] in port_nets:
            return f"port net, {layer}"
        if pin and pin[2].startswith("sg13g2_slgcp"):
            return f"clock gate {pin[3]}, {layer}"
        return layer

    def wide_blockers(net_name, piece):
        """Other nets' shapes within the rule's spacing of the piece drawn at the rule's width."""
        (x1, y1), (x2, y2) = piece["start"], piece["end"]
        box = (min(x1, x2) - 200, min(y1, y2) - 200, max(x1, x2) + 200, max(y1, y2) + 200)
        return [(piece["layer"], distance, shape) for distance, shape in geometry.near(piece["layer"], box, 420)
                if shape[2] != net_name]

    rows = []
    for piece in pieces:
        # The stack point is the end that holds the lower via, or else the end nearer the pin
        lower = {"Metal2": "Via1", "Metal3": "Via2"}.get(piece["layer"])
        ends = [point for point in piece["points"]
                if lower and any(name.startswith(lower) for name in piece["vias"][point])]
        if ends:
            stack_point = ends[0]
        else:
            stack_point = min((piece["start"], piece["end"]), key=lambda point: nearest_pin(piece["net"], point)[0])
        pin = nearest_pin(piece["net"], stack_point)
        kind = kind_of(piece, pin)
        if piece["layer"] in stack_via:
            causes = blockers(piece["net"], stack_point, piece["layer"])
        else:
            causes = wide_blockers(piece["net"], piece)
        on_track = stack_point[1] % 420 == 0 and stack_point[0] % 480 == 0
        rows.append((kind, piece, pin, stack_point, causes, on_track))

    def describe(cause):
        layer, distance, (_, box, owner, shape_kind) = cause
        return f"{shape_kind} of {owner} on {layer} at {distance / 1000:.3f} um"

    def cause_class(causes, on_track):
        if not on_track:
            return "access point off the track grid"
        if not causes:
            return "nothing within spacing"
        kinds = set()
        for layer, distance, (_, box, owner, shape_kind) in causes:
            if shape_kind.startswith("special"):
                kinds.add("power")
            elif shape_kind in ("pin", "obstruction", "port"):
                kinds.add("cell " + shape_kind)
            elif " via Via1" in shape_kind:
                kinds.add("neighbour's access via")
            elif " via " in shape_kind:
                kinds.add("other net's via")
            else:
                kinds.add("other net's wire")
        return " + ".join(sorted(kinds))

    stages = {"other net's wire": "signal routing", "other net's via": "signal routing",
              "neighbour's access via": "signal routing (pin access)", "power": "power grid",
              "cell pin": "placement", "cell obstruction": "placement", "cell port": "pin placement",
              "access point off the track grid": "pin shape against the track grid",
              "nothing within spacing": "none left in the final route"}

    def stage_of(name):
        return " + ".join(sorted({stages.get(part, part) for part in name.split(" + ")}))

    with open(args.report, "w") as report:
        totals = defaultdict(lambda: [0, 0])
        classes = defaultdict(Counter)
        for kind, piece, pin, point, causes, on_track in rows:
            totals[kind][0] += 1
            totals[kind][1] += piece["length"]
            classes[kind][cause_class(causes, on_track)] += 1
        report.write("Off-rule pieces of the trunk by kind\n")
        for kind, (count, length) in sorted(totals.items()):
            report.write(f"  {kind:22s} {count:5d} pieces {length / 1000:9.2f} um\n")
            for name, number in classes[kind].most_common():
                report.write(f"      {number:5d}  {name:40s} stage: {stage_of(name)}\n")
        report.write("\nCases\n")
        listed = Counter()
        for kind, piece, pin, point, causes, on_track in rows:
            if listed[kind] >= args.cases:
                continue
            listed[kind] += 1
            report.write(f"{kind}: net {piece['net']} level {piece['level']}, {piece['layer']} "
                         f"{'taper ' if piece['taper'] else ''}from ({piece['start'][0] / 1000:.2f} {piece['start'][1] / 1000:.2f}) "
                         f"to ({piece['end'][0] / 1000:.2f} {piece['end'][1] / 1000:.2f}), {piece['length'] / 1000:.2f} um\n")
            if pin:
                report.write(f"    pin {pin[1]} ({pin[2]}) {pin[3]}, {pin[0] / 1000:.2f} um away, "
                             f"shape x {pin[4][0] / 1000:.2f}..{pin[4][2] / 1000:.2f} y {pin[4][1] / 1000:.2f}..{pin[4][3] / 1000:.2f}\n")
            report.write(f"    stack point ({point[0] / 1000:.2f} {point[1] / 1000:.2f}), "
                         f"{'on' if on_track else 'off'} the track grid; vias there {piece['vias'].get(point)}\n")
            report.write(f"    cause: {cause_class(causes, on_track)} (stage: {stage_of(cause_class(causes, on_track))})\n")
            for cause in causes[:6]:
                report.write(f"      {describe(cause)}\n")
    if args.rst:
        listed = Counter()
        lines = []
        for kind, piece, pin, point, causes, on_track in rows:
            if listed[kind] >= args.cases:
                continue
            listed[kind] += 1
            name = cause_class(causes, on_track)
            stands = describe(causes[0]) if causes else ("the pin's shape holds no via on both track grids"
                                                         if not on_track else "nothing of another net")
            where = f"{pin[1]}/{pin[3]}" if pin else "-"
            lines.append((kind, f"{piece['layer']} {piece['length'] / 1000:.2f} um",
                          where, f"({point[0] / 1000:.2f}, {point[1] / 1000:.2f})", stands, stage_of(name)))
        header = ("kind", "piece", "pin", "stack point (um)", "what stands there", "stage")
        widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(6)]
        rule = "  ".join("=" * width for width in widths)
        with open(args.rst, "w") as table:
            table.write(f".. generated by scripts/trunk_causes.py from {Path(args.def_path).name}\n\n")
            table.write(rule + "\n" + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
            table.write(rule + "\n")
            for line in lines:
                table.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
            table.write(rule + "\n")
    print(f"trunk causes: {len(rows)} off-rule pieces, {sum(piece['length'] for _, piece, *_ in rows) / 1000:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
