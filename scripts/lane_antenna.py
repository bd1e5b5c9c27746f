"""Antenna values of a hardened block's signal pins, recounted from its routed DEF and the kit's LEFs."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SUPPLIES = {"VDD", "VSS"}
DIODES = {"sg13g2_antennanp"}


class InputError(Exception):
    pass


def statements(path):
    """Statements of a DEF file, split at semicolons, with comments removed."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


class Kit:
    """Routing and cut layers in order, fixed vias, and the antenna areas of every cell pin."""

    def __init__(self, paths):
        self.order = []
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        self.pins = {}
        self.sizes = {}
        for path in paths:
            self._read(path)
        if not self.order:
            raise InputError("the LEFs define no layers")

    def _read(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for found in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = found.groups()
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            self.order.append(name)
            self.kinds[name] = kind.group(1)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                self.widths[name] = float(width.group(1))
        for found in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            name, body = found.groups()
            shapes = []
            layer = None
            for words in (line.split() for line in body.splitlines()):
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    shapes.append((layer, (x1, y1, x2, y2)))
            self.vias[name] = shapes
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            macro, body = found.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            self.sizes[macro] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
            pins = self.pins.setdefault(macro, {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin.group(2)))
                diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin.group(2)))
                shapes = []
                layer = None
                for words in (line.split() for line in pin.group(2).splitlines()):
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer == "Metal1":
                        shapes.append(tuple(float(value) for value in words[1:5]))
                    elif words and words[0] == "POLYGON":
                        raise InputError(f"{path}: pin {pin.group(1)} of {macro} has a polygon, which is not read")
                pins[pin.group(1)] = (gate, diff, shapes)


def generated_via(words, units):
    """Shapes of a DEF via given by a via rule, in DEF units."""
    values = {}
    at = 0
    while at < len(words):
        key = words[at]
        if key == "CUTSIZE" or key == "CUTSPACING" or key == "ROWCOL":
            values[key] = (float(words[at + 1]), float(words[at + 2]))
            at += 3
        elif key == "LAYERS":
            values[key] = words[at + 1:at + 4]
            at += 4
        elif key == "ENCLOSURE":
            values[key] = tuple(float(value) for value in words[at + 1:at + 5])
            at += 5
        elif key in ("OFFSET", "ORIGIN", "PATTERN"):
            raise InputError(f"via {words[1]}: {key} is not read")
        else:
            at += 1
    for key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "LAYERS", "ENCLOSURE"):
        if key not in values:
            raise InputError(f"via {words[1]} has no {key}")
    (cut_x, cut_y), (space_x, space_y) = values["CUTSIZE"], values["CUTSPACING"]
    rows, columns = (int(value) for value in values["ROWCOL"])
    bottom, cut, top = values["LAYERS"]
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(bottom, (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
              (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = -width / 2 + column * (cut_x + space_x)
            y = -height / 2 + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return [(layer, tuple(value / units for value in box)) for layer, box in shapes]


class Block:
    """Pins, cells and the wiring of the pins' nets in a routed DEF."""

    def __init__(self, path, kit):
        self.kit = kit
        self.units = None
        self.vias = dict(kit.vias)
        self.rules = {}
        self.cells = {}
        self.pins = {}
        self.nets = {}
        section = None
        rule = None
        for words in statements(path):
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS",
                                                                      "PINS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                if keyword == "UNITS":
                    self.units = float(words[3])
                elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = keyword
                continue
            if keyword != "-":
                raise InputError(f"{path}: {section} statement starts with {keyword}")
            if section == "VIAS":
                if "VIARULE" in words:
                    self.vias[words[1]] = generated_via(words, self.units)
                else:
                    raise InputError(f"{path}: via {words[1]} is not given by a via rule")
            elif section == "NONDEFAULTRULES":
                rule = self.rules.setdefault(words[1], {})
                for at, word in enumerate(words):
                    if word == "LAYER" and words[at + 2] == "WIDTH":
                        rule[words[at + 1]] = float(words[at + 3]) / self.units
            elif section == "COMPONENTS":
                place = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                where = None
                if place is not None:
                    where = (float(words[place + 2]) / self.units, float(words[place + 3]) / self.units,
                             words[place + 5])
                self.cells[words[1]] = (words[2], where)
            elif section == "PINS":
                net = words[words.index("NET") + 1] if "NET" in words else None
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                self.pins[words[1]] = (net, direction, self._pin_shapes(words, path))
            elif section == "NETS":
                self._net(words, path)
        if self.units is None:
            raise InputError(f"{path}: no UNITS")

    def _pin_shapes(self, words, path):
        """A pin's shapes, placed, from a PORT with one LAYER rectangle each."""
        place = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            return []
        x, y = (float(value) / self.units for value in words[place + 2:place + 4])
        if words[place + 5] != "N":
            raise InputError(f"{path}: pin {words[1]} is turned {words[place + 5]}, which is not read")
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                x1, y1, x2, y2 = (float(words[at + index]) / self.units for index in (3, 4, 7, 8))
                shapes.append((words[at + 1], (x + x1, y + y1, x + x2, y + y2)))
        return shapes

    def _net(self, words, path):
        name = words[1]
        at = 2
        connections = []
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        if not any(instance == "PIN" for instance, _ in connections):
            return
        rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1], {}) if "NONDEFAULTRULE" in words else {}
        shapes = []
        while at < len(words):
            if words[at] in ("ROUTED", "FIXED", "COVER", "NEW"):
                at = self._path(words, at + 1, rule, shapes, name, path)
            else:
                at += 1
        self.nets[name] = (connections, shapes)

    def _path(self, words, at, rule, shapes, net, path):
        layer = words[at]
        if self.kit.kinds.get(layer) != "ROUTING":
            raise InputError(f"{path}: net {net} routes on {layer}, which is no routing layer")
        width = rule.get(layer, self.kit.widths[layer])
        at += 1
        last = None
        units = self.units
        while at < len(words) and words[at] not in ("NEW", "+"):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if len(values) > 2:
                    raise InputError(f"{path}: net {net} has a point with an extension, which is not read")
                if last is not None:
                    half = width / 2
                    shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                           max(last[0], x) + half, max(last[1], y) + half)))
                last = (x, y)
                at = close + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (float(value) / units for value in words[at + 2:at + 6])
                shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                at += 7
            elif word in self.vias:
                for via_layer, (x1, y1, x2, y2) in self.vias[word]:
                    shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                at += 1
            elif word in ("MASK", "TAPER"):
                at += 2 if word == "MASK" else 1
            else:
                raise InputError(f"{path}: net {net}: {word} is not read")
        return at


GRID = 0.0005


def region(boxes):
    shapes = kdb.Region()
    for x1, y1, x2, y2 in boxes:
        shapes.insert(kdb.DBox(x1, y1, x2, y2).to_itype(GRID))
    return shapes.merged()


def reached(layers, order, pin_shapes):
    """Shapes on each layer joined to the pin through the given layers alone."""
    found = {layer: kdb.Region() for layer in order}
    for layer, box in pin_shapes:
        if layer in found and layer in layers:
            found[layer] += layers[layer].interacting(region([box]))
    while True:
        before = sum(found[layer].count() for layer in order)
        for below, above in zip(order, order[1:]):
            if below in layers and above in layers:
                found[above] = (found[above] + layers[above].interacting(found[below])).merged()
                found[below] = (found[below] + layers[below].interacting(found[above])).merged()
        if sum(found[layer].count() for layer in order) == before:
            return found


def placed(size, where, box):
    """A cell's pin rectangle in the block, for the DEF's orientations."""
    width, height = size
    x, y, orientation = where
    x1, y1, x2, y2 = box
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise InputError(f"orientation {orientation} is not read")


def recount(block):
    """Antenna values of every signal pin. By layer: the area of the block's wire that the pin reaches
    through that layer and the ones below it, and the diffusion area that joins the pin first at that
    layer. The gate area stands on the pin's own layer, as the abstract gives it."""
    kit = block.kit
    values = {}
    for pin, (net, direction, pin_shapes) in sorted(block.pins.items()):
        if pin in SUPPLIES:
            continue
        if net not in block.nets:
            raise InputError(f"pin {pin} has no routed net {net}")
        if not pin_shapes:
            raise InputError(f"pin {pin} has no placed shape")
        connections, shapes = block.nets[net]
        by_layer = {}
        for layer, box in shapes + pin_shapes:
            by_layer.setdefault(layer, []).append(box)
        layers = {layer: region(boxes) for layer, boxes in by_layer.items()}
        pin_region = {layer: region([box for shape_layer, box in pin_shapes if shape_layer == layer])
                      for layer in layers}

        # Wire by layer, the pin's own shape left out as the layout tool leaves it out
        stages = {}
        metal = {}
        cut = {}
        for depth, layer in enumerate(kit.order):
            if layer not in layers:
                continue
            stages[layer] = reached(layers, kit.order[:depth + 1], pin_shapes)
            area = (stages[layer][layer] - pin_region[layer]).area() * GRID ** 2
            if area > 0:
                (metal if kit.kinds[layer] == "ROUTING" else cut)[layer] = area

        # Gates and diffusion by the layer that joins them to the pin
        gate = {}
        diff = {}
        diodes = 0
        for instance, terminal in connections:
            if instance == "PIN":
                continue
            master, where = block.cells.get(instance, (None, None))
            if master not in kit.pins or terminal not in kit.pins[master] or where is None:
                raise InputError(f"net {net}: no placed cell pin {instance} {terminal} ({master})")
            cell_gate, cell_diff, boxes = kit.pins[master][terminal]
            if not cell_gate and not cell_diff:
                continue
            terminal_shapes = region([placed(kit.sizes[master], where, box) for box in boxes])
            joined = next((layer for layer in kit.order if kit.kinds[layer] == "ROUTING" and layer in stages
                           and not stages[layer]["Metal1"].interacting(terminal_shapes).is_empty()), None)
            if joined is None:
                raise InputError(f"pin {pin}: {instance} {terminal} is not joined to it by the routed wire")
            if cell_gate:
                gate[pin_shapes[0][0]] = gate.get(pin_shapes[0][0], 0.0) + cell_gate
            if cell_diff:
                diff[joined] = diff.get(joined, 0.0) + cell_diff
            diodes += master in DIODES
        values[pin] = {"direction": direction, "gate": gate, "diff": diff, "diodes": diodes,
                       "metal": metal, "cut": cut}
    return values


def gates_on_pin_layer(text):
    """The abstract with each pin's gate area summed onto the layer of the pin's first shape."""
    def pin(found):
        body = found.group(0)
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body[body.find("PORT"):], re.M)
        areas = re.findall(r"^\s*ANTENNAGATEAREA\s+([\d.]+).*\n", body, re.M)
        if not areas:
            return body
        if layer is None:
            raise InputError(f"pin {found.group(1)} has gate area and no shape")
        line = f"    ANTENNAGATEAREA {sum(float(area) for area in areas):.6f} LAYER {layer.group(1)} ;\n"
        body = re.sub(r"^\s*ANTENNAGATEAREA\s.*\n", "", body, flags=re.M)
        at = re.search(r"^\s*ANTENNAMAX", body, re.M) or re.search(r"^\s*PORT", body, re.M)
        return body[:at.start()] + line + body[at.start():]
    return re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", pin, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", help="the kit's technology and cell LEFs, for a recount")
    parser.add_argument("--def", dest="def_path", help="the block's routed DEF, for a recount")
    parser.add_argument("--abstract", help="the block's abstract, whose gate areas are moved to the pin's layer")
    parser.add_argument("--out", help="the abstract so written")
    args = parser.parse_args()
    if args.abstract and args.out:
        try:
            text = gates_on_pin_layer(Path(args.abstract).read_text())
        except (OSError, InputError) as error:
            print(f"lane_antenna: {error}", file=sys.stderr)
            return 2
        Path(args.out).write_text(text)
        return 0
    if not (args.lef and args.def_path):
        parser.error("give --lef and --def for a recount, or --abstract and --out")
    try:
        kit = Kit(args.lef)
        values = recount(Block(args.def_path, kit))
    except (OSError, InputError, ValueError) as error:
        print(f"lane_antenna: {error}", file=sys.stderr)
        return 2
    for pin, value in values.items():
        parts = [pin, value["direction"]]
        for kind in ("gate", "diff", "metal", "cut"):
            parts += [f"{kind}:{layer}={area:.4f}" for layer, area in value[kind].items()]
        print(" ".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
