"""Routed length of the clock trunk nets by layer and width, from the kit's LEFs and a routed DEF."""

import argparse
import copy
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import read_lef  # noqa: E402
from trunk_spacing import LayerShapes, LefShapes, measure, section  # noqa: E402

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"}
# Hardened blocks with a clock tree of their own under their clock pin. The
# SRAMs are blocks too, but their clock pin is a leaf.
TREE_BLOCKS = r"^glrt_lane$"


class InputError(Exception):
    pass


def read_technology(paths):
    """Routing layers in order with their minimum width and spacing, and the layers of each fixed via."""
    layers = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        in_spacing_table = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if layer is None and via is None:
                    if keyword == "LAYER" and not line[0].isspace():
                        layer = {"name": words[1], "type": "", "width": None, "spacing": None}
                        in_spacing_table = False
                    elif keyword == "VIA" and not line[0].isspace():
                        via = {"name": words[1], "layers": []}
                    continue
                if layer is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == layer["name"]:
                        if layer["type"] == "ROUTING":
                            if layer["width"] is None:
                                raise InputError(f"{path}:{number}: layer {layer['name']} has no WIDTH")
                            layers[layer["name"]] = layer
                        layer = None
                    elif keyword == "TYPE":
                        layer["type"] = words[1].upper()
                    elif keyword == "SPACINGTABLE":
                        in_spacing_table = True
                    elif keyword == "WIDTH" and len(words) == 3 and words[2] == ";" and not in_spacing_table:
                        layer["width"] = float(words[1])
                    elif keyword == "WIDTH" and in_spacing_table and layer["spacing"] is None:
                        layer["spacing"] = float(words[2])
                    elif keyword == "SPACING" and layer["spacing"] is None and len(words) == 3:
                        layer["spacing"] = float(words[1])
                    if in_spacing_table and words[-1] == ";":
                        in_spacing_table = False
                    continue
                if keyword == "END" and len(words) > 1 and words[1] == via["name"]:
                    vias[via["name"]] = via["layers"]
                    via = None
                elif keyword == "LAYER":
                    via["layers"].append(words[1])
    order = list(layers)
    return layers, {name: [layer for layer in found if layer in layers] for name, found in vias.items()}, order


class RoutedDesign:
    """Components, port nets, non-default rules and the routing of every regular net of a DEF.

    A shapes collector, if given, sees every statement after it is read, with the sections it asks for.
    """

    def __init__(self, path, routing_layers, technology_vias, shapes=None):
        self.path = path
        self.shapes = shapes
        self.sections = SECTIONS | (shapes.sections if shapes is not None else set())
        self.routing_layers = routing_layers
        self.technology_vias = technology_vias
        self.units = None
        self.components = {}
        self.port_nets = {}
        self.rules = {}
        self.vias = {}
        self.nets = {}
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] == "UNITS":
                        self.units = int(float(words[3]))
                    elif words[0] in self.sections:
                        section = words[0]
                    elif words[0] in ("SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS"):
                        section = "skip:" + words[0]
                    continue
                name = section.removeprefix("skip:")
                if stripped.startswith("END " + name):
                    if statement:
                        raise InputError(f"{self.path}:{number}: unfinished statement in {name}")
                    section = None
                    continue
                if section.startswith("skip:"):
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    try:
                        self._statement(section, " ".join(statement).replace(";", " ; ").split())
                    except (IndexError, ValueError, KeyError, TypeError) as error:
                        raise InputError(f"{self.path}:{number}: cannot read {section} statement ({error})")
                    statement = []
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if not self.nets:
            raise InputError(f"{self.path}: no NETS section")

    def _statement(self, section, words):
        if words[0] != "-":
            raise ValueError(f"statement starts with {words[0]}")
        name = words[1]
        if section == "COMPONENTS":
            self.components[name] = words[2]
        elif section == "PINS":
            self.port_nets[name] = words[words.index("NET") + 1]
        elif section == "VIAS":
            layers = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = [words[at + 1], words[at + 3]]
            else:
                layers = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
            self.vias[name] = [layer for layer in dict.fromkeys(layers) if layer in self.routing_layers]
        elif section == "NONDEFAULTRULES":
            rule = {}
            for at, word in enumerate(words):
                if word == "LAYER" and words[at - 1] == "+":
                    layer = words[at + 1]
                    width = int(words[words.index("WIDTH", at) + 1])
                    spacing = None
                    end = words.index("+", at + 1) if "+" in words[at + 1:] else len(words)
                    if "SPACING" in words[at:end]:
                        spacing = int(words[words.index("SPACING", at) + 1])
                    rule[layer] = (width, spacing)
            self.rules[name] = rule
        elif section == "NETS":
            self.nets[name] = self._net(words)
        if self.shapes is not None:
            self.shapes.statement(section, words, self)

    def _net(self, words):
        net = {"pins": [], "rule": None, "segments": [], "patches": [], "routed": False}
        at = 2
        while at < len(words) and words[at] == "(":
            end = words.index(")", at)
            if end - at == 3:
                net["pins"].append((words[at + 1], words[at + 2]))
            at = end + 1
        while at < len(words) and words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in net {words[1]}")
            keyword = words[at + 1]
            if keyword in ROUTE_STARTS:
                net["routed"] = True
                at = self._routing(words, at + 2, net)
                continue
            if keyword == "NONDEFAULTRULE":
                net["rule"] = words[at + 2]
            at += 2
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1
        return net

    def _routing(self, words, at, net):
        """Wire segments as (layer, taper rule, length in DEF units) until the next net property."""
        layer = self._layer(words[at])
        taper = None
        at += 1
        point = None
        while at < len(words) and words[at] not in ("+", ";"):
            word = words[at]
            if word == "NEW":
                layer, taper, point = self._layer(words[at + 1]), None, None
                at += 2
            elif word == "TAPER":
                taper = "TAPER"
                at += 1
            elif word == "TAPERRULE":
                taper = words[at + 1]
                if taper not in self.rules:
                    raise ValueError(f"taper rule {taper} is not defined")
                at += 2
            elif word in ("STYLE", "MASK"):
                at += 2
            elif word == "VIRTUAL":
                point = self._point(words, at + 1, point)
                at = words.index(")", at) + 1
            elif word == "RECT":
                values = [int(value) for value in words[at + 2:at + 6]]
                net["patches"].append((layer, abs(values[2] - values[0]) * abs(values[3] - values[1])))
                at += 7
            elif word == "(":
                new_point = self._point(words, at, point)
                if point is not None:
                    length = abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])
                    if new_point[0] != point[0] and new_point[1] != point[1]:
                        raise ValueError(f"diagonal wire on {layer}")
                    net["segments"].append((layer, taper, length))
                point = new_point
                at = words.index(")", at) + 1
            else:
                layers = self.vias.get(word) or self.technology_vias.get(word)
                if not layers or len(layers) != 2:
                    raise ValueError(f"unknown via {word}")
                if layer == layers[0]:
                    layer = layers[1]
                elif layer == layers[1]:
                    layer = layers[0]
                else:
                    raise ValueError(f"via {word} does not touch {layer}")
                at += 1
                if at < len(words) and words[at] in ORIENTATIONS:
                    at += 1
        return at

    def _layer(self, name):
        if name not in self.routing_layers:
            raise ValueError(f"{name} is not a routing layer")
        return name

    @staticmethod
    def _point(words, at, last):
        if words[at] != "(":
            raise ValueError("point expected")
        x = last[0] if words[at + 1] == "*" else int(words[at + 1])
        y = last[1] if words[at + 2] == "*" else int(words[at + 2])
        return (x, y)


def trunk_nets(design, masters, ports, tree_cell, tree_block=re.compile(TREE_BLOCKS)):
    """Clock nets from each port through tree cells, with the nets above the final buffer level marked.

    A net's level counts the tree cells between it and its port, so the port's own net is level 0.
    The clock pin of a hardened block counts as a tree load, but the block's outputs are not followed.
    """
    outputs = defaultdict(list)
    for net_name, net in design.nets.items():
        for component, pin in net["pins"]:
            if component == "PIN":
                continue
            master = masters.get(design.components.get(component))
            if master is None:
                raise InputError(f"component {component} of net {net_name} has no master in the LEFs")
            if master.pins.get(pin) == "OUTPUT":
                outputs[component].append(net_name)

    clock_nets = {}
    trunk = {}
    for port in ports:
        if port not in design.port_nets:
            raise InputError(f"clock port {port} is not in the DEF")
        pending = deque([(design.port_nets[port], 0)])
        while pending:
            net_name, level = pending.popleft()
            if net_name in clock_nets:
                continue
            if net_name not in design.nets:
                raise InputError(f"clock net {net_name} is not in the NETS section")
            clock_nets[net_name] = port
            loads = []
            for component, pin in design.nets[net_name]["pins"]:
                if component == "PIN":
                    continue
                master = masters[design.components[component]]
                if master.kind == "CORE ANTENNACELL" or master.pins.get(pin) != "INPUT":
                    continue
                loads.append(master.name)
                if tree_cell.match(master.name):
                    pending.extend((output, level + 1) for output in outputs[component])
            if loads and all(tree_cell.match(name) or tree_block.match(name) for name in loads):
                trunk[net_name] = (port, len(loads), level)
    return clock_nets, trunk


def land_on_blocks(shapes, design, trunk, tree_block, results, rule_spacings, tables, reach):
    """Measure again, without the block's obstruction, each trunk shape that lands on a hardened block's clock pin.

    The block's abstract draws its obstruction over the whole block, pin included, so a wire that lands on the
    pin always touches it. Every other shape of the net stays held to the obstruction.
    """
    blocks = {component: name for name in trunk for component, pin in design.nets[name]["pins"]
              if component != "PIN" and tree_block.match(design.components[component])}
    owners = list(shapes.owners)
    pin_owners = {}
    for index, (label, net, spacing, width) in enumerate(owners):
        instance = label.rsplit(" of ", 1)[-1]
        if instance not in blocks or net not in (None, blocks[instance]):
            continue
        if label.startswith("obstruction of "):
            owners[index] = (label, blocks[instance], spacing, width)
        elif label.startswith("pin "):
            pin_owners[index] = net

    landing = defaultdict(list)
    for layer in shapes.layers:
        pins = [(shapes.coordinates[layer][4 * at:4 * at + 4], pin_owners[owner])
                for at, owner in enumerate(shapes.owner[layer]) if owner in pin_owners]
        for at, case in enumerate(results[layer]["cases"]):
            x1, y1, x2, y2 = case["rect"]
            if any(net == case["net"] and x1 < pin[2] and pin[0] < x2 and y1 < pin[3] and pin[1] < y2
                   for pin, net in pins):
                landing[layer].append(at)
    if not landing:
        return 0

    unblocked = copy.copy(shapes)
    unblocked.owners = owners
    nets = {results[layer]["cases"][at]["net"] for layer in landing for at in landing[layer]}
    again = measure(unblocked, nets, rule_spacings, tables, reach)
    for layer, indices in landing.items():
        found = {(case["net"], case["rect"], case["kind"], case["extra"]): case for case in again[layer]["cases"]}
        for at in indices:
            case = results[layer]["cases"][at]
            results[layer]["cases"][at] = found[(case["net"], case["rect"], case["kind"], case["extra"])]
    return sum(len(indices) for indices in landing.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ports", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--rule", default="CLOCK_TRUNK")
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--tree-cells", default=r"^sg13g2_(buf|inv|slgcp|lgcp)_")
    parser.add_argument("--tree-blocks", default=TREE_BLOCKS,
                        help="masters of hardened blocks whose clock pins are loads of the tree")
    parser.add_argument("--spacing-reach", type=float, default=1.0,
                        help="um around each trunk shape searched for other nets' shapes")
    args = parser.parse_args()

    try:
        layers, technology_vias, layer_order = read_technology(args.lef)
        masters = read_lef(args.lef)
        for layer in args.layers:
            if layer not in layers:
                raise InputError(f"trunk layer {layer} is not a routing layer of the technology LEF")
        lef_shapes = LefShapes(args.lef, args.layers)
        for layer in args.layers:
            if layer not in lef_shapes.tables and layer not in lef_shapes.spacings:
                raise InputError(f"trunk layer {layer} has no spacing in the technology LEF")
        shapes = LayerShapes(lef_shapes, args.layers)
        design = RoutedDesign(args.def_path, layers, technology_vias, shapes)
        shapes.finish(design)
        tree_block = re.compile(args.tree_blocks)
        clock_nets, trunk = trunk_nets(design, masters, args.ports, re.compile(args.tree_cells), tree_block)
        for net_name, net in design.nets.items():
            rule = net["rule"]
            if rule is not None and rule not in design.rules:
                raise InputError(f"net {net_name} names rule {rule}, which the DEF does not define")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"trunk_report: {error}", file=sys.stderr)
        print("trunk: FAIL, input not read")
        return 2

    units = design.units
    failures = []

    def microns(value):
        return value / units

    # Rule width and spacing
    required = {}
    for layer in args.layers:
        width = round(2 * layers[layer]["width"] * units)
        spacing = round(2 * layers[layer]["spacing"] * units) if layers[layer]["spacing"] is not None else None
        required[layer] = (width, spacing)
    rule = design.rules.get(args.rule)
    rule_lines = []
    for layer in args.layers:
        width, spacing = required[layer]
        line = f"  {layer}: twice the minimum is width {microns(width):.3f} um, spacing "
        line += f"{microns(spacing):.3f} um" if spacing is not None else "unknown"
        if rule is None:
            line += f", and the DEF defines no {args.rule}"
        elif layer not in rule:
            line += f", and {args.rule} has no {layer}"
            failures.append(f"rule {args.rule} has no {layer}")
        else:
            rule_width, rule_spacing = rule[layer]
            line += f", {args.rule} has width {microns(rule_width):.3f} um"
            line += f", spacing {microns(rule_spacing):.3f} um" if rule_spacing is not None else ", no spacing"
            if rule_width != width:
                failures.append(f"rule {args.rule} is {microns(rule_width):.3f} um wide on {layer}, "
                                f"not {microns(width):.3f} um")
            if spacing is not None and (rule_spacing is None or rule_spacing < spacing):
                failures.append(f"rule {args.rule} spaces {layer} less than {microns(spacing):.3f} um")
        rule_lines.append(line)
    if rule is None:
        failures.append(f"the DEF defines no rule {args.rule}")

    # Length of each trunk net by layer and width
    def segment_width(net, layer, taper):
        default = round(layers[layer]["width"] * units)
        name = net["rule"] if taper is None else (None if taper == "TAPER" else taper)
        if name is None:
            return default
        return design.rules[name].get(layer, (default, None))[0]

    columns = set()
    rows = []
    totals = defaultdict(int)
    groups = defaultdict(lambda: defaultdict(int))
    group_nets = defaultdict(int)
    for net_name in sorted(trunk, key=lambda name: (trunk[name][0], name)):
        net = design.nets[net_name]
        port, loads, level = trunk[net_name]
        lengths = defaultdict(int)
        for layer, taper, length in net["segments"]:
            lengths[(layer, segment_width(net, layer, taper))] += length
        if not net["routed"] or not lengths:
            failures.append(f"trunk net {net_name} has no routing")
        for (layer, width), length in sorted(lengths.items()):
            columns.add((layer, width))
            totals[(layer, width)] += length
            if layer not in args.layers:
                failures.append(f"trunk net {net_name} has {microns(length):.2f} um on {layer} "
                                f"at {microns(width):.2f} um, outside {' and '.join(args.layers)}")
            elif width != required[layer][0]:
                failures.append(f"trunk net {net_name} has {microns(length):.2f} um on {layer} "
                                f"at {microns(width):.2f} um, not the rule's {microns(required[layer][0]):.2f} um")
        rows.append((net_name, port, net["rule"] or "-", loads, lengths))
        for group in ((port, None), (port, level)):
            group_nets[group] += 1
            groups[group]
            for column, length in lengths.items():
                groups[group][column] += length
    if not trunk:
        failures.append("no clock net above the final buffer level was found")

    total = sum(totals.values())
    on_rule = sum(length for (layer, width), length in totals.items()
                  if layer in args.layers and width == required[layer][0])
    share = 100.0 * on_rule / total if total else 0.0
    if total == 0 or on_rule != total:
        failures.append(f"trunk share on {' and '.join(args.layers)} at the rule's width is "
                        f"{share:.2f} %, not 100 %")

    def rule_share(lengths):
        length = sum(lengths.values())
        good = sum(part for (layer, width), part in lengths.items()
                   if layer in args.layers and width == required[layer][0])
        return length, good, (100.0 * good / length if length else 0.0)

    # Share by clock and by level
    group_lines = []
    for group in sorted(groups, key=lambda key: (args.ports.index(key[0]), -1 if key[1] is None else key[1])):
        port, level = group
        length, good, part = rule_share(groups[group])
        off = [f"{microns(groups[group][column]):.2f} on {column[0]}@{microns(column[1]):.2f}"
               for column in sorted(groups[group], key=lambda column: (layer_order.index(column[0]), column[1]))
               if groups[group][column] and not (column[0] in args.layers and column[1] == required[column[0]][0])]
        name = f"{port}" if level is None else f"{port} level {level}"
        # Round down, so that a share short of all reads below 100.00
        figure = f"{math.floor(part * 100) / 100:6.2f} %" if length else "   n/a  "
        group_lines.append(f"  {name:<18} {group_nets[group]:>5} nets {microns(length):>12.2f} um  {figure}"
                           + (f"  (off the rule: {', '.join(off)})" if off else ""))
        if level is None and good != length:
            failures.append(f"clock {port}: {part:.2f} % of {microns(length):.2f} um at the rule's width "
                            f"on {' and '.join(args.layers)}")

    # Drawn spacing of the trunk
    rule_spacings = {}
    tables = {}
    for layer in args.layers:
        rule_spacing = rule.get(layer, (None, None))[1] if rule is not None else None
        rule_spacings[layer] = rule_spacing if rule_spacing is not None else (required[layer][1] or 0)
        if layer in lef_shapes.tables:
            run_lengths, widths = lef_shapes.tables[layer]
            tables[layer] = ([round(length * units, 3) for length in run_lengths],
                             [(round(width * units, 3), [round(spacing * units, 3) for spacing in spacings])
                              for width, spacings in widths])
        else:
            tables[layer] = ([0.0], [(0.0, [round(lef_shapes.spacings[layer] * units, 3)])])
    reach = round(args.spacing_reach * units)
    spacing_results = measure(shapes, set(trunk), rule_spacings, tables, reach)
    landed = land_on_blocks(shapes, design, trunk, tree_block, spacing_results, rule_spacings, tables, reach)
    spacing_lines, spacing_failures = section(spacing_results, shapes, args.layers, args.rule, units, reach)
    spacing_lines += ["", f"Trunk shapes that land on a hardened block's clock pin, not held to that block's "
                      f"obstruction, which covers the pin: {landed}"]
    failures += spacing_failures

    # Hardened blocks' clock pins on the trunk
    block_pins = sorted(f"{component}/{pin}" for name in trunk for component, pin in design.nets[name]["pins"]
                        if component != "PIN" and tree_block.match(design.components[component]))

    # Rule holders
    holders = sorted(name for name, net in design.nets.items() if net["rule"] == args.rule)
    not_trunk = [name for name in holders if name not in trunk]
    without_rule = sorted(name for name in trunk if design.nets[name]["rule"] != args.rule)

    # Report
    order = sorted(columns, key=lambda column: (layer_order.index(column[0]), column[1]))
    headings = [f"{layer}@{microns(width):.2f}" for layer, width in order]
    name_width = max([len("net")] + [len(row[0]) for row in rows])
    lines = [
        "Clock trunk report",
        "",
        f"DEF: {args.def_path}",
        f"Clock ports: {' '.join(args.ports)}",
        f"Clock nets reached from the ports: {len(clock_nets)}",
        f"Trunk nets (every load a buffer, inverter, clock gate or hardened block's clock pin): {len(trunk)}",
        f"Hardened block clock pins on the trunk: {len(block_pins)}"
        + (f" ({', '.join(block_pins[:20])})" if block_pins else ""),
        f"Rule {args.rule}:",
        *rule_lines,
        "",
        "Length by layer and width (um)",
        "",
        f"{'net':<{name_width}}  {'clock':<8} {'rule':<12} {'loads':>5} {'total':>10}  "
        + "  ".join(f"{heading:>12}" for heading in headings),
    ]
    for net_name, port, rule_name, loads, lengths in rows:
        cells = "  ".join(f"{microns(lengths.get(column, 0)):>12.2f}" for column in order)
        lines.append(f"{net_name:<{name_width}}  {port:<8} {rule_name:<12} {loads:>5} "
                     f"{microns(sum(lengths.values())):>10.2f}  {cells}")
    lines.append(f"{'total':<{name_width}}  {'':<8} {'':<12} {'':>5} {microns(total):>10.2f}  "
                 + "  ".join(f"{microns(totals[column]):>12.2f}" for column in order))
    lines += ["", "Totals by layer and width", ""]
    for column in order:
        layer, width = column
        part = 100.0 * totals[column] / total if total else 0.0
        lines.append(f"  {layer:<10} {microns(width):.2f} um wide  {microns(totals[column]):>12.2f} um  {part:6.2f} %")
    patches = defaultdict(int)
    for net_name in trunk:
        for layer, area in design.nets[net_name]["patches"]:
            patches[layer] += 1
    if patches:
        lines.append("  Patches (not counted as length): "
                     + ", ".join(f"{count} on {layer}" for layer, count in sorted(patches.items())))
    lines += ["", "Share at the rule's width by clock, then by level (level 0 is the port's net)", "", *group_lines]
    lines += [
        "",
        f"Share on {' and '.join(args.layers)} at the rule's width: {share:.2f} % "
        f"({microns(on_rule):.2f} of {microns(total):.2f} um)",
        "",
        *spacing_lines,
        "",
        f"Nets carrying {args.rule} in the DEF: {len(holders)}",
        f"  of which not trunk nets: {len(not_trunk)}" + (f" ({', '.join(not_trunk[:20])})" if not_trunk else ""),
        f"Trunk nets without {args.rule}: {len(without_rule)}"
        + (f" ({', '.join(without_rule[:20])})" if without_rule else ""),
        "",
    ]
    if failures:
        lines.append(f"FAIL: {len(failures)} failures")
        lines += [f"  {failure}" for failure in failures]
    else:
        lines.append("PASS")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")

    verdict = "FAIL" if failures else "PASS"
    print(f"trunk: {len(trunk)} nets, {microns(total):.1f} um, {share:.2f} % on "
          f"{' and '.join(args.layers)} at the rule's width, {len(holders)} nets carry {args.rule}, "
          f"{len(spacing_failures)} spacing misses: {verdict}")
    for failure in failures[:10]:
        print(f"trunk: {failure}")
    if len(failures) > 10:
        print(f"trunk: {len(failures) - 10} more failures in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    # Status 1 means a measured miss, so a crash must end with 2
    try:
        status = main()
    except Exception:
        import traceback
        traceback.print_exc()
        print("trunk: FAIL, stopped before a verdict")
        status = 2
    sys.exit(status)
