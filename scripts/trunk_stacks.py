"""Straight via stacks from each clock trunk pin to Metal4, as a Tcl list for the trunk ECO."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import read_lef  # noqa: E402
from trunk_causes import BIN, lef_shapes, transform, trunk_routing  # noqa: E402
from trunk_report import TREE_BLOCKS, RoutedDesign, read_technology, trunk_nets  # noqa: E402
from trunk_repair import Shapes  # noqa: E402

TRACK_X = 480
TRACK_Y = 420
STACK_VIAS = ("Via2_YX", "Via3_XY")
METAL_SPACING = 210
CUT_SPACING = 220
TRUNK_HALF_WIDTH = 200
TRUNK_SPACING = 420


def placed(shapes, x, y):
    return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in shapes]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--ports", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--tree-cells", default=r"^sg13g2_(buf|inv|slgcp|lgcp)_")
    parser.add_argument("--tree-blocks", default=TREE_BLOCKS)
    args = parser.parse_args()

    layers, technology_vias, _ = read_technology(args.lef)
    masters = read_lef(args.lef)
    lef_vias, cells = lef_shapes(args.lef)
    design = RoutedDesign(args.def_path, layers, technology_vias)
    tree_block = re.compile(args.tree_blocks)
    _, trunk = trunk_nets(design, masters, args.ports, re.compile(args.tree_cells), tree_block)
    routes = trunk_routing(args.def_path, set(trunk))

    # Where the router put each pin's first via
    first_vias = {}
    for net_name, (_, vias) in routes.items():
        for name, layer, point in vias:
            if name.startswith("Via1"):
                first_vias.setdefault(net_name, []).append(point)

    component_places = {}
    with open(args.def_path) as source:
        in_components = False
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and ("PLACED" in line or "FIXED" in line):
                words = line.split()
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                component_places[words[1]] = (words[2], (int(words[at + 2]), int(words[at + 3])), words[at + 5])

    pins = []
    for net_name in trunk:
        for component, pin in design.nets[net_name]["pins"]:
            if component == "PIN":
                continue
            master, location, orientation = component_places[component]
            # A block's clock pin is on the trunk layers already and takes no stack
            if tree_block.match(master):
                continue
            if master not in cells or pin not in cells[master]["pins"]:
                continue
            rects = [transform(box, location, orientation, cells[master]["size"])
                     for layer, box in cells[master]["pins"][pin] if layer == "Metal1"]
            pins.append((net_name, component, pin, rects))

    points = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for _, _, _, rects in pins for rect in rects]
    # Special wires are read past their SHAPE keywords, so that power straps on
    # the stacks' layers, as the lane's Metal4, keep the stacks off
    geometry = Shapes(args.def_path, lef_vias, cells, points, 4000)

    chosen = []
    missing = []
    taken = defaultdict(list)
    rerouted = set()

    def take(net_name, layer, box):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                taken[(bx, by)].append((net_name, layer, box))

    def nearby(layer, box, spacing):
        found = set()
        for bx in range((box[0] - spacing) // BIN, (box[2] + spacing) // BIN + 1):
            for by in range((box[1] - spacing) // BIN, (box[3] + spacing) // BIN + 1):
                for entry in taken.get((bx, by), ()):
                    if entry[1] == layer:
                        found.add(entry)
        return found

    def clear(net_name, shapes):
        for layer, box in shapes:
            spacing = CUT_SPACING if layer.startswith("Via") else METAL_SPACING
            for distance, shape in geometry.near(layer, box, spacing):
                kind = shape[3]
                if shape[2] == net_name:
                    continue
                # Power, ports, macros and other cells' pins stay; signal routing is redone around the stacks
                if kind.startswith("special") or kind in ("pin", "obstruction", "port"):
                    if layer != "Metal1" or kind != "pin":
                        return False
            for other_net, other_layer, other_box in nearby(layer, box, spacing):
                if other_net != net_name and gap(box, other_box) < spacing:
                    return False
        return True

    for net_name, component, pin, rects in pins:
        anchors = [point for point in first_vias.get(net_name, [])
                   if any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3] for rect in rects)]
        centre = anchors[0] if anchors else ((rects[0][0] + rects[0][2]) // 2, (rects[0][1] + rects[0][3]) // 2)
        candidates = []
        for rect in rects:
            for x in range(-(-rect[0] // TRACK_X) * TRACK_X, rect[2] + 1, TRACK_X):
                for y in range(-(-rect[1] // TRACK_Y) * TRACK_Y, rect[3] + 1, TRACK_Y):
                    for via in ("Via1_XY", "Via1_YX"):
                        bottom = [box for layer, box in placed(lef_vias[via], x, y) if layer == "Metal1"][0]
                        if inside(bottom, rect):
                            candidates.append((abs(x - centre[0]) + abs(y - centre[1]), x, y, via))
        # Pins too small for a via on both grids take one on the Metal2 and
        # Metal4 track but between Metal3 tracks
        if not candidates:
            for rect in rects:
                for x in range(-(-rect[0] // TRACK_X) * TRACK_X, rect[2] + 1, TRACK_X):
                    for y in range(rect[1] - rect[1] % 10, rect[3] + 1, 10):
                        for via in ("Via1_YX", "Via1_XY"):
                            bottom = [box for layer, box in placed(lef_vias[via], x, y) if layer == "Metal1"][0]
                            if inside(bottom, rect):
                                off = min(y % TRACK_Y, TRACK_Y - y % TRACK_Y)
                                candidates.append((100000 + off, x, y, via))
        for _, x, y, via in sorted(candidates):
            shapes = placed(lef_vias[via], x, y)
            for stack_via in STACK_VIAS:
                shapes += placed(lef_vias[stack_via], x, y)
            shapes = [(layer, box) for layer, box in shapes if layer != "Metal1"]
            if not clear(net_name, shapes):
                continue
            # A rule-width Metal4 stub one track long leaves the stack, up or
            # down, so that the trunk's wide wire starts clear of the pin
            stub = None
            for direction in (1, -1) if y % TRACK_Y <= TRACK_Y // 2 else (-1, 1):
                # The stub ends on a Metal3 track, where the router's wide wire can start
                if direction > 0:
                    end = -(-(y + TRACK_Y) // TRACK_Y) * TRACK_Y
                else:
                    end = (y - TRACK_Y) // TRACK_Y * TRACK_Y
                wide = ("Metal4", (x - TRUNK_HALF_WIDTH, min(y, end) - TRUNK_HALF_WIDTH,
                                   x + TRUNK_HALF_WIDTH, max(y, end) + TRUNK_HALF_WIDTH))
                if any(other_net != net_name and gap(wide[1], other_box) < TRUNK_SPACING
                       for other_net, other_layer, other_box in nearby("Metal4", wide[1], TRUNK_SPACING)):
                    continue
                if not clear(net_name, [wide]):
                    continue
                blocked = False
                for distance, shape in geometry.near("Metal4", wide[1], TRUNK_SPACING):
                    if shape[2] != net_name and (shape[3].startswith("special") or shape[3] in ("pin", "obstruction", "port")):
                        blocked = True
                if not blocked:
                    stub = (wide, end)
                    break
            if stub is None:
                continue
            wide, end = stub
            for layer, box in shapes + [wide]:
                take(net_name, layer, box)
                spacing = TRUNK_SPACING if layer == "Metal4" else METAL_SPACING
                for distance, shape in geometry.near(layer, box, spacing):
                    if shape[2] != net_name and shape[3].startswith("net"):
                        rerouted.add(shape[2])
            chosen.append((net_name, component, pin, x, y, via, end))
            break
        else:
            missing.append((net_name, component, pin))

    # Rule-width wire over each clock port's pin, out to the next track, since
    # the router tapers a wire where it runs over the pin that it joins
    port_wires = []
    die = None
    with open(args.def_path) as source:
        statement = []
        in_pins = False
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[1] not in args.ports:
                continue
            at = words.index("LAYER")
            layer = words[at + 1]
            x1, y1, x2, y2 = (int(words[at + index]) for index in (3, 4, 7, 8))
            place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            x, y = int(words[place + 2]), int(words[place + 3])
            if die is None:
                print("trunk stacks: the DEF has no DIEAREA ahead of its pins")
                return 1
            # The wire runs inward, from a pin on the top or east edge too
            if x2 - x1 < y2 - y1:
                if y + y2 >= die[3]:
                    start = y + y2 - TRUNK_HALF_WIDTH
                    end = (y + y1 - TRACK_Y) // TRACK_Y * TRACK_Y
                else:
                    start = y + y1 + TRUNK_HALF_WIDTH
                    end = -(-(y + y2 + TRACK_Y) // TRACK_Y) * TRACK_Y
                port_wires.append((design.port_nets[words[1]], layer, x, start, x, end))
            else:
                if x + x2 >= die[2]:
                    start = x + x2 - TRUNK_HALF_WIDTH
                    end = (x + x1 - TRACK_X) // TRACK_X * TRACK_X
                else:
                    start = x + x1 + TRUNK_HALF_WIDTH
                    end = -(-(x + x2 + TRACK_X) // TRACK_X) * TRACK_X
                port_wires.append((design.port_nets[words[1]], layer, start, y, end, y))
    if len(port_wires) != len(args.ports):
        print(f"trunk stacks: found {len(port_wires)} of {len(args.ports)} clock ports")
        return 1

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# {len(chosen)} stacks; generated by scripts/trunk_stacks.py from {Path(args.def_path).name}\n")
        tcl.write("set trunk_stacks {\n")
        for net_name, component, pin, x, y, via, end in chosen:
            tcl.write(f"  {{{net_name} {component} {pin} {x} {y} {via} {end}}}\n")
        tcl.write("}\n")
        tcl.write("set trunk_port_wires {\n")
        for wire in port_wires:
            tcl.write("  {" + " ".join(str(value) for value in wire) + "}\n")
        tcl.write("}\n")
        tcl.write("set trunk_rerouted_nets {\n")
        for net_name in sorted(rerouted - set(trunk)):
            tcl.write(f"  {{{net_name}}}\n")
        tcl.write("}\n")
    print(f"trunk stacks: {len(chosen)} of {len(pins)} pins, {len(missing)} without a clear point, "
          f"{len(rerouted - set(trunk))} other nets to reroute")
    for net_name, component, pin in missing[:20]:
        print(f"  no clear point: {component}/{pin} on {net_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
