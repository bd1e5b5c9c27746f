"""Off-rule pieces of the clock trunk after the trunk ECO, redrawn at the rule as a Tcl list for the repair stage."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import read_lef  # noqa: E402
from trunk_causes import Geometry, lef_shapes, trunk_routing  # noqa: E402
from trunk_report import TREE_BLOCKS, RoutedDesign, read_technology, trunk_nets  # noqa: E402

TRUNK_LAYERS = ("Metal4", "Metal5")
HALF_WIDTH = {"Metal2": 100, "Metal3": 100, "Metal4": 200, "Metal5": 200}
DEFAULT_HALF_WIDTH = 100
DEFAULT_SPACING = 210
TRUNK_SPACING = 420
CUT_SPACING = 220
TURN_VIA = "Via4_YX"
# Horizontal steps up to two Metal4 pitches stay on Metal4, as the router
# draws them; longer ones go up to Metal5
METAL4_STEP = 960
METAL4_PITCH = 480


class Shapes(Geometry):
    """Geometry with the special wires read past their SHAPE keywords and ending flush, as DEF draws them."""

    def _routing(self, words, at, name, kind, special):
        if not special:
            return super()._routing(words, at, name, kind, special)
        layer, width = words[at], int(words[at + 1])
        at += 2
        point = None
        while at < len(words) and words[at] != ";" and not (words[at] == "+" and words[at + 1] != "SHAPE"):
            word = words[at]
            if word == "+":
                at += 3
            elif word == "NEW":
                layer, width, point = words[at + 1], int(words[at + 2]), None
                at += 3
            elif word == "(":
                x = point[0] if words[at + 1] == "*" else int(words[at + 1])
                y = point[1] if words[at + 2] == "*" else int(words[at + 2])
                if point is not None:
                    half = width // 2
                    if y == point[1]:
                        box = (min(point[0], x), y - half, max(point[0], x), y + half)
                    else:
                        box = (x - half, min(point[1], y), x + half, max(point[1], y))
                    self._add(name, kind + " wire", layer, box)
                point = (x, y)
                at = words.index(")", at) + 1
            else:
                for via_layer, box in self.via_shapes(word):
                    self._add(name, kind + " via " + word, via_layer,
                              (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]))
                at += 1
        return at


def read_paths(def_path, names):
    """Every path of the named nets as (status, layer, taper, items), items being points, vias and patches."""
    nets = {}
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
            paths = []
            status = None
            path = None
            at = 2
            while at < len(words) and words[at] != ";":
                word = words[at]
                if word == "+" and words[at + 1] in ("ROUTED", "FIXED"):
                    status = words[at + 1]
                    path = {"status": status, "layer": words[at + 2], "taper": False, "items": []}
                    paths.append(path)
                    at += 3
                elif word == "+":
                    path = None
                    at += 2
                elif path is None:
                    at += 1
                elif word == "NEW":
                    path = {"status": status, "layer": words[at + 1], "taper": False, "items": []}
                    paths.append(path)
                    at += 2
                elif word == "TAPER":
                    path["taper"] = True
                    at += 1
                elif word == "(":
                    last = next((item for item in reversed(path["items"]) if item[0] == "point"), None)
                    x = last[1] if words[at + 1] == "*" else int(words[at + 1])
                    y = last[2] if words[at + 2] == "*" else int(words[at + 2])
                    path["items"].append(("point", x, y))
                    at = words.index(")", at) + 1
                elif word == "RECT":
                    path["items"].append(("rect", *(int(value) for value in words[at + 2:at + 6])))
                    at += 7
                else:
                    path["items"].append(("via", word))
                    at += 1
            nets[words[1]] = paths
    return nets


def segments(path):
    points = [item[1:] for item in path["items"] if item[0] == "point"]
    return list(zip(points, points[1:])) if not any(item[0] == "via" for item in path["items"]) else []


def wire_box(first, second, half):
    return (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
            max(first[0], second[0]) + half, max(first[1], second[1]) + half)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def subtract(box, cut):
    """Parts of box outside cut."""
    if cut[0] >= box[2] or cut[2] <= box[0] or cut[1] >= box[3] or cut[3] <= box[1]:
        return [box]
    parts = []
    if cut[1] > box[1]:
        parts.append((box[0], box[1], box[2], cut[1]))
    if cut[3] < box[3]:
        parts.append((box[0], cut[3], box[2], box[3]))
    low, high = max(box[1], cut[1]), min(box[3], cut[3])
    if cut[0] > box[0]:
        parts.append((box[0], low, cut[0], high))
    if cut[2] < box[2]:
        parts.append((cut[2], low, box[2], high))
    return parts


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
    nets = read_paths(args.def_path, set(trunk))

    def via_pads(name, x, y, wanted):
        return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                for layer, box in lef_vias[name] if layer in wanted]

    # Trunk shapes on Metal4 and Metal5 as drawn; a point may carry its own end extension
    def path_shapes(path):
        shapes = []
        layer = path["layer"]
        if layer in TRUNK_LAYERS:
            half = DEFAULT_HALF_WIDTH if path["taper"] else HALF_WIDTH[layer]
            for first, second in segments(path):
                box = list(wire_box(first[:2], second[:2], half))
                for end in (first, second):
                    if len(end) > 2:
                        other = second if end is first else first
                        axis = 0 if end[1] == other[1] else 1
                        if end[axis] <= other[axis]:
                            box[axis] = end[axis] - end[2]
                        else:
                            box[axis + 2] = end[axis] + end[2]
                shapes.append((layer, tuple(box)))
        point = None
        for item in path["items"]:
            if item[0] == "point":
                point = item[1:3]
            elif item[0] == "via" and point is not None:
                shapes += via_pads(item[1], *point, TRUNK_LAYERS)
            elif item[0] == "rect" and layer in TRUNK_LAYERS and point is not None:
                shapes.append((layer, (point[0] + item[1], point[1] + item[2], point[0] + item[3], point[1] + item[4])))
        return shapes

    def wire(layer, first, second):
        return {"status": "FIXED", "layer": layer, "taper": False,
                "items": [("point", *first), ("point", *second)]}

    def turn(point):
        return {"status": "FIXED", "layer": "Metal4", "taper": False, "items": [("point", *point), ("via", TURN_VIA)]}

    turn_cut = [box for layer, box in lef_vias[TURN_VIA] if layer == TURN_VIA.split("_")[0]][0]
    turn_pitch = turn_cut[2] - turn_cut[0] + CUT_SPACING

    def length_of(path):
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments(path))

    # Every off-rule piece with the ways to redraw it, best first. A way
    # names the paths that it drops and the paths that it adds.
    pieces = []
    shared_vias = defaultdict(set)
    for net_name, paths in nets.items():
        detour = []
        for index, path in enumerate(paths):
            layer = path["layer"]
            kinds = [item[0] for item in path["items"]]
            if layer == "Metal1" or "rect" in kinds:
                continue
            if layer in TRUNK_LAYERS and path["taper"] and len(segments(path)) == 1:
                (first, second), = segments(path)
                length = length_of(path)
                ways = []
                # A join the length of a via's offset: the rule-width wire
                # that goes on from it takes over its end, with the end
                # extension that it had, so no metal moves
                # Fixed stubs first, so that a stub ends where the router's wire meets it
                order = sorted(range(len(paths)), key=lambda other_index: paths[other_index]["status"] != "FIXED")
                for other_index in order:
                    other = paths[other_index]
                    if other_index == index or other["layer"] != layer or other["taper"] or len(segments(other)) != 1:
                        continue
                    (a, b), = segments(other)
                    for near, far in ((a, b), (b, a)):
                        for start, end in ((first, second), (second, first)):
                            if near[:2] != end[:2] or len(near) > 2:
                                continue
                            straight = (start[0] == end[0] == far[0]) or (start[1] == end[1] == far[1])
                            outward = (far[0] - end[0]) * (end[0] - start[0]) + (far[1] - end[1]) * (end[1] - start[1]) > 0
                            if straight and outward and length <= HALF_WIDTH[layer]:
                                merged = dict(other, status="FIXED",
                                              items=[("point", *start[:2], HALF_WIDTH[layer] - length), ("point", *far[:2])])
                                ways.append(([index, other_index], [merged]))
                ways.append(([index], [dict(path, taper=False, status="FIXED")]))
                # A Metal5 step across the tracks, too near power at the
                # rule's width, goes down to Metal4 between two Via4s, if
                # it is long enough to keep their cuts apart
                if layer == "Metal5" and first[0] == second[0] and length >= turn_pitch:
                    ways.append(([index], [turn(first[:2]), turn(second[:2]), wire("Metal4", first[:2], second[:2])]))
                # A tapered Via4 at an end of the piece is redrawn with it,
                # so that its pads are held to the rule's spacing as well
                end_vias = [other_index for other_index, other in enumerate(paths)
                            if other_index != index and other["taper"] and other["layer"] == "Metal4"
                            and len(other["items"]) == 2 and other["items"][0][0] == "point"
                            and other["items"][1][0] == "via" and other["items"][1][1].startswith("Via4")
                            and other["items"][0][1:3] in (first[:2], second[:2])]
                if end_vias:
                    shared_vias[net_name].update(end_vias)
                    redrawn_vias = [dict(paths[other_index], taper=False, status="FIXED") for other_index in end_vias]
                    ways = [(dropped + end_vias, added + redrawn_vias) for dropped, added in ways]
                # Where those pads come too near power, the turn moves along
                # a Metal5 run by whole Metal4 pitches, on a Metal4 jog
                if layer == "Metal5" and first[1] == second[1]:
                    for via_index in end_vias:
                        point = paths[via_index]["items"][0][1:3]
                        far = second[:2] if point == first[:2] else first[:2]
                        direction = 1 if far[0] > point[0] else -1
                        for step in (METAL4_PITCH, 2 * METAL4_PITCH, 3 * METAL4_PITCH):
                            moved = (point[0] + direction * step, point[1])
                            ways.append(([index, via_index], [wire("Metal4", point, moved), turn(moved),
                                                              wire("Metal5", far, moved)]))
                if layer == "Metal4":
                    cause = "Metal4 taper where the router joins a stub" if length <= 40 else "Metal4 taper"
                else:
                    cause = "Metal5 taper at a Via4 turn"
                pieces.append((net_name, cause, length, ways, path))
            elif layer in ("Metal2", "Metal3"):
                detour.append(index)
        if detour:
            # A detour below Metal4: its wires move up to Metal4 or Metal5, its vias go
            dropped = list(detour)
            options = []
            length = 0
            for index in detour:
                for first, second in segments(paths[index]):
                    length += abs(first[0] - second[0]) + abs(first[1] - second[1])
                    if first[0] == second[0]:
                        options.append([[wire("Metal4", first, second)],
                                        [turn(first), turn(second), wire("Metal5", first, second)]])
                    else:
                        step = abs(first[0] - second[0])
                        upper = [turn(first), turn(second), wire("Metal5", first, second)]
                        lower = [wire("Metal4", first, second)]
                        options.append([lower, upper] if step <= METAL4_STEP else [upper, lower])
            layers_used = sorted({paths[index]["layer"] for index in detour})
            pieces.append((net_name, "detour on " + " and ".join(layers_used), length, [(dropped, options)], None))

    # Rule-width stubs of the trunk ECO, fixed wire that the router spaces only by default
    stubs = []
    for net_name, paths in nets.items():
        for path in paths:
            if path["status"] == "FIXED" and path["layer"] == "Metal4" and not path["taper"]:
                stubs += [(net_name, "Metal4", box) for layer, box in path_shapes(path) if layer == "Metal4"]

    trunk_bins = defaultdict(list)
    for net_name, paths in nets.items():
        for path in paths:
            for layer, box in path_shapes(path):
                for bx in range(box[0] // 2000, box[2] // 2000 + 1):
                    for by in range(box[1] // 2000, box[3] // 2000 + 1):
                        trunk_bins[(layer, bx, by)].append((net_name, box))

    def trunk_near(layer, box, reach):
        found = set()
        for bx in range((box[0] - reach) // 2000, (box[2] + reach) // 2000 + 1):
            for by in range((box[1] - reach) // 2000, (box[3] + reach) // 2000 + 1):
                for entry in trunk_bins.get((layer, bx, by), ()):
                    if gap(box, entry[1]) < reach:
                        found.add(entry)
        return found

    def sample(box):
        return [(x, y) for x in range(box[0], box[2] + 2000, 2000) for y in range(box[1], box[3] + 2000, 2000)]

    candidate_shapes = []
    for net_name, cause, length, ways, source in pieces:
        for dropped, added in ways:
            groups = added if added and isinstance(added[0], list) else [[added]]
            for options in groups:
                for option in options:
                    for path in option:
                        candidate_shapes += [box for layer, box in path_shapes(path)]
    points = [point for box in candidate_shapes + [box for _, _, box in stubs] for point in sample(box)]
    geometry = Shapes(args.def_path, lef_vias, cells, points, 4000)
    own_ports = {net: f"port {port}" for port, net in design.port_nets.items()}

    def blockers(net_name, shapes):
        """Other nets' wires to route again, and what cannot move, within the rule's spacing."""
        movable = set()
        fixed = []
        for layer, box in shapes:
            for distance, shape in geometry.near(layer, box, TRUNK_SPACING):
                owner, kind = shape[2], shape[3]
                if owner == net_name or owner in trunk or owner == own_ports.get(net_name):
                    continue
                if kind.startswith("net"):
                    movable.add(owner)
                else:
                    fixed.append((owner, kind, distance))
            for other, other_box in trunk_near(layer, box, TRUNK_SPACING):
                if other != net_name:
                    fixed.append((other, "trunk net", gap(box, other_box)))
        return movable, fixed

    # The first way of each piece that stays clear of power, pins and other
    # trunk nets; the other nets beside it are routed again
    changed = {name: list(paths) for name, paths in nets.items()}
    drops = defaultdict(set)
    additions = defaultdict(list)
    rerouted = set()
    guarded = []
    repaired = Counter()
    left = []
    causes = Counter()
    lengths = Counter()
    for net_name, cause, length, ways, source in pieces:
        causes[cause] += 1
        lengths[cause] += length
        chosen = None
        reasons = []
        for dropped, added in ways:
            if added and isinstance(added[0], list):
                paths_added = []
                for options in added:
                    for option in options:
                        movable, fixed = blockers(net_name, [shape for path in option for shape in path_shapes(path)])
                        if not fixed:
                            paths_added += option
                            break
                        reasons += fixed
                    else:
                        paths_added = None
                        break
                if paths_added is None:
                    continue
                added = paths_added
            # Two pieces may meet at one tapered Via4, which both redraw
            if any(index in drops[net_name] and index not in shared_vias[net_name] for index in dropped):
                continue
            movable, fixed = blockers(net_name, [shape for path in added for shape in path_shapes(path)])
            if fixed:
                reasons += fixed
                continue
            chosen = (dropped, added, movable)
            break
        if chosen is None:
            owner, kind, distance = min(reasons, key=lambda reason: reason[2])
            left.append((net_name, cause, length, f"{kind} {owner} at {distance / 1000:.3f} um", source))
            continue
        dropped, added, movable = chosen
        drops[net_name].update(dropped)
        additions[net_name] += [path for path in added if path not in additions[net_name]]
        rerouted |= movable
        repaired[cause] += 1
        guarded += [(net_name, layer, box) for path in added for layer, box in path_shapes(path)]
    changed = {}
    for net_name in additions:
        changed[net_name] = [path for index, path in enumerate(nets[net_name]) if index not in drops[net_name]]
        changed[net_name] += additions[net_name]

    # A Metal5 step across the tracks beside a power via moves off it by
    # whole Metal4 pitches, with the wires that join its ends
    def shifted(paths, step_path, offset):
        (first, second), = segments(step_path)
        x = first[0]
        low, high = sorted((first[1], second[1]))
        moved_x = x + offset
        kept = []
        vertical = [low, high]
        lines = defaultdict(list)
        turns = set()
        for path in paths:
            wire_list = segments(path)
            if path["layer"] == "Metal5" and len(wire_list) == 1 and wire_list[0][0][0] == wire_list[0][1][0] == x:
                ys = sorted((wire_list[0][0][1], wire_list[0][1][1]))
                if ys[1] >= low and ys[0] <= high:
                    vertical = [min(vertical[0], ys[0]), max(vertical[1], ys[1])]
                    continue
            kept.append(path)
        for y in vertical:
            for path in kept:
                wire_list = segments(path)
                if path["layer"] == "Metal4" and [item for item in path["items"] if item[0] == "via"] \
                        and path["items"][0][1:3] == (x, y):
                    turns.add(y)
        result = []
        for path in kept:
            wire_list = segments(path)
            if len(wire_list) == 1 and wire_list[0][0][1] == wire_list[0][1][1] and wire_list[0][0][1] in vertical:
                y = wire_list[0][0][1]
                xs = sorted((wire_list[0][0][0], wire_list[0][1][0]))
                if path["layer"] == "Metal5" or (path["layer"] == "Metal4" and y in turns):
                    lines[(path["layer"], y)].append((xs, path))
                    continue
            if path["layer"] == "Metal4" and path["items"][0][1:3] in ((x, vertical[0]), (x, vertical[1])) \
                    and any(item[0] == "via" for item in path["items"]) and path["items"][0][2] in turns:
                result.append(dict(path, status="FIXED", items=[("point", moved_x, path["items"][0][2])] + path["items"][1:]))
                continue
            result.append(path)
        additions = [wire("Metal5", (moved_x, vertical[0]), (moved_x, vertical[1]))]
        for (layer, y), entries in lines.items():
            span = [x, x]
            joined = []
            grew = True
            while grew:
                grew = False
                for xs, path in entries:
                    if id(path) not in {id(item) for item in joined} and xs[0] <= span[1] and xs[1] >= span[0]:
                        span = [min(span[0], xs[0]), max(span[1], xs[1])]
                        joined.append(path)
                        grew = True
            result += [path for xs, path in entries if id(path) not in {id(item) for item in joined}]
            if not joined:
                continue
            if layer == "Metal4":
                span = [min(span[0], moved_x), max(span[1], moved_x)]
            elif span[0] < x < span[1]:
                return None
            elif span[1] == x:
                span = [span[0], moved_x]
            else:
                span = [moved_x, span[1]]
            if span[0] < span[1]:
                additions.append(wire(layer, (span[0], y), (span[1], y)))
        return result + additions

    for entry in list(left):
        net_name, cause, length, reason, source = entry
        if source is None or source["layer"] != "Metal5" or len(segments(source)) != 1:
            continue
        (first, second), = segments(source)
        if first[0] != second[0]:
            continue
        paths = changed.get(net_name, nets[net_name])
        if not any(path is source for path in paths):
            continue
        for offset in (480, -480, 960, -960, 1440, -1440):
            result = shifted(paths, source, offset)
            if result is None:
                continue
            new_paths = [path for path in result if not any(path is old for old in paths)]
            movable, fixed = blockers(net_name, [shape for path in new_paths for shape in path_shapes(path)])
            if fixed:
                continue
            changed[net_name] = result
            rerouted |= movable
            guarded += [(net_name, layer, box) for path in new_paths for layer, box in path_shapes(path)]
            repaired[cause] += 1
            left.remove(entry)
            break

    # Other nets within the rule's spacing of a stub are routed again
    for net_name, layer, box in stubs:
        movable, fixed = blockers(net_name, [(layer, box)])
        if movable:
            rerouted |= movable
            guarded.append((net_name, layer, box))

    # Trunk shapes beside the rerouted nets' present wires are guarded too
    routes = trunk_routing(args.def_path, rerouted)
    guarded_set = {(layer, box) for _, layer, box in guarded}
    for net_name, (wires, vias) in routes.items():
        for layer, taper, first, second in wires:
            if layer not in TRUNK_LAYERS:
                continue
            for trunk_name, trunk_box in trunk_near(layer, grow(wire_box(first, second, DEFAULT_HALF_WIDTH), 1000), 0):
                if (layer, trunk_box) not in guarded_set:
                    guarded_set.add((layer, trunk_box))
                    guarded.append((trunk_name, layer, trunk_box))

    # Keep-outs: a band just outside the rule's spacing of each guarded
    # shape, so that no other net comes nearer than the rule's spacing while
    # the router keeps the trunk's own wires clear of the band. The band
    # leaves out what must stay where it is (trunk wires with their spacing,
    # power, pins and the nets that are not routed again).
    geometry = Shapes(args.def_path, lef_vias, cells, [point for _, _, box in guarded for point in sample(box)],
                      4000)
    keepouts = []
    for net_name, layer, box in guarded:
        outer = grow(box, TRUNK_SPACING + DEFAULT_SPACING)
        inner = grow(box, TRUNK_SPACING)
        parts = subtract(outer, inner)
        cuts = [grow(other_box, TRUNK_SPACING) for _, other_box in trunk_near(layer, outer, TRUNK_SPACING + 1)]
        cuts += [grow(other_box, TRUNK_SPACING) for other_name, other_layer, other_box in guarded
                 if other_layer == layer and gap(other_box, outer) < TRUNK_SPACING]
        cuts += [grow(shape[1], DEFAULT_SPACING) for _, shape in geometry.near(layer, outer, DEFAULT_SPACING + 1)
                 if shape[2] not in rerouted]
        for cut in cuts:
            parts = [piece for part in parts for piece in subtract(part, cut)]
        keepouts += [(layer, part) for part in parts if part[2] - part[0] >= 10 and part[3] - part[1] >= 10]

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# generated by scripts/trunk_repair.py from {Path(args.def_path).name}\n")
        tcl.write("set trunk_repair_nets {\n")
        for net_name, paths in sorted(changed.items()):
            tcl.write(f"  {{{net_name}\n")
            for path in paths:
                items = " ".join("{" + " ".join(str(value) for value in item) + "}" for item in path["items"])
                rule = "default" if path["taper"] or path["layer"] not in TRUNK_LAYERS else "rule"
                tcl.write(f"    {{{path['status']} {path['layer']} {rule} {{{items}}}}}\n")
            tcl.write("  }\n")
        tcl.write("}\n")
        tcl.write("set trunk_repair_rerouted {\n")
        for net_name in sorted(rerouted):
            tcl.write(f"  {{{net_name}}}\n")
        tcl.write("}\n")
        tcl.write("set trunk_repair_keepouts {\n")
        for layer, box in keepouts:
            tcl.write(f"  {{{layer} {box[0]} {box[1]} {box[2]} {box[3]}}}\n")
        tcl.write("}\n")

    print(f"trunk repair: {sum(repaired.values())} of {sum(causes.values())} pieces redrawn on {len(changed)} trunk "
          f"nets, {len(rerouted)} other nets to reroute, {len(keepouts)} keep-outs round {len(guarded)} trunk shapes")
    for cause in sorted(causes):
        print(f"  {cause:<44} {causes[cause]:>4} pieces {lengths[cause] / 1000:>8.2f} um, {repaired[cause]:>4} redrawn")
    for net_name, cause, length, reason, source in left:
        print(f"  left: {net_name} {cause} {length / 1000:.3f} um, blocked by {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
