"""Drawn spacing between the clock trunk and other nets' shapes on the trunk layers."""

import math
from array import array
from collections import defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
LEF_HEADERS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "END", "SITE",
               "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "UNITS", "BEGINEXT", "ENDEXT"}

# Kinds of shape, the tapered ones from a TAPER or TAPERRULE path
WIRE, TAPER, VIA, TAPER_VIA, PATCH, TAPER_PATCH, OTHER = range(7)
TAPERED = {TAPER, TAPER_VIA, TAPER_PATCH}
GROUPS = (("segments", (WIRE, TAPER)), ("via pads", (VIA, TAPER_VIA)), ("patches", (PATCH, TAPER_PATCH)))


def rotate(orientation, x, y):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return -x, -y
    if orientation == "W":
        return -y, x
    if orientation == "E":
        return y, -x
    if orientation == "FN":
        return -x, y
    if orientation == "FS":
        return x, -y
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return -y, -x
    raise ValueError(f"unknown orientation {orientation}")


def place(rect, orientation, x, y):
    """Rectangle turned about the origin, then moved to (x, y)."""
    x1, y1 = rotate(orientation, rect[0], rect[1])
    x2, y2 = rotate(orientation, rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def polygon_rects(points):
    """Rectilinear polygon cut into horizontal slabs."""
    edges = []
    for at, (x1, y1) in enumerate(points):
        x2, y2 = points[(at + 1) % len(points)]
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif x1 != x2 and y1 != y2:
            raise ValueError("polygon with a slanted edge")
    levels = sorted({y for _, y in points})
    rects = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, bottom, right, top))
    return rects


def lef_statements(path):
    """Statements of a LEF file as word lists, joined across lines up to their semicolon."""
    pending = []
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and ";" not in words and words[0].upper() in LEF_HEADERS:
                yield words
                continue
            for word in words:
                if word == ";":
                    yield pending
                    pending = []
                else:
                    pending.append(word)
    if pending:
        yield pending


class LefShapes:
    """Spacing tables of the trunk layers, and the shapes on them of every fixed via and macro."""

    def __init__(self, paths, layers):
        self.layers = set(layers)
        self.tables = {}
        self.spacings = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        stack = []
        item = None
        pin = None
        layer = None
        rule = (None, None)
        for words in lef_statements(path):
            keyword = words[0].upper()
            state = stack[-1] if stack else None
            if keyword == "END":
                if stack and (len(words) == 1 or state in ("layer", "via", "macro", "pin", "skip")):
                    if state == "macro" and not item["pins"] and not item["obstructions"]:
                        del self.macros[item["name"]]
                    stack.pop()
                    layer = None
                continue
            if state is None:
                if keyword == "LAYER":
                    stack.append("layer")
                    item = {"name": words[1]}
                elif keyword == "VIA":
                    stack.append("via")
                    item = self.vias.setdefault(words[1], [])
                elif keyword == "MACRO":
                    stack.append("macro")
                    item = {"name": words[1], "size": (0, 0), "origin": (0, 0), "pins": {}, "obstructions": []}
                    self.macros[words[1]] = item
                elif keyword in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"):
                    stack.append("skip")
            elif state == "layer":
                if keyword == "SPACINGTABLE" and len(words) > 1 and words[1].upper() == "PARALLELRUNLENGTH":
                    self._table(item["name"], words)
                elif keyword == "SPACING" and len(words) == 2 and item["name"] not in self.spacings:
                    self.spacings[item["name"]] = float(words[1])
            elif state == "via":
                if keyword == "LAYER":
                    layer = words[1]
                elif layer in self.layers:
                    for rect in self._shape(words):
                        item.append((layer, rect))
            elif state == "macro":
                if keyword == "SIZE":
                    item["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    item["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    stack.append("pin")
                    pin = words[1]
                elif keyword == "OBS":
                    stack.append("obs")
            elif state == "pin":
                if keyword == "PORT":
                    stack.append("port")
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                    rule = (None, None)
                    for at, word in enumerate(words):
                        if word.upper() == "SPACING":
                            rule = (float(words[at + 1]), None)
                        elif word.upper() == "DESIGNRULEWIDTH":
                            rule = (None, float(words[at + 1]))
                elif keyword == "VIA":
                    if words[1].upper() == "ITERATE":
                        raise ValueError(f"{path}: VIA ITERATE in macro {item['name']} is not read")
                    x, y = float(words[1]), float(words[2])
                    for via_layer, rect in self.vias.get(words[3], []):
                        shape = (via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                        self._macro_shape(item, state, pin, shape, (None, None))
                elif layer in self.layers:
                    for rect in self._shape(words):
                        self._macro_shape(item, state, pin, (layer, rect), rule)

    @staticmethod
    def _macro_shape(macro, state, pin, shape, rule):
        if state == "port":
            macro["pins"].setdefault(pin, []).append(shape)
        else:
            macro["obstructions"].append((shape[0], shape[1], rule[0], rule[1]))

    @staticmethod
    def _shape(words):
        keyword = words[0].upper()
        values = [word for word in words[1:] if word.upper() != "MASK"]
        if keyword in ("RECT", "POLYGON") and words[1].upper() == "MASK":
            values = values[1:]
        if keyword == "RECT":
            if values[0].upper() == "ITERATE":
                raise ValueError("RECT ITERATE is not read")
            x1, y1, x2, y2 = (float(value) for value in values[:4])
            return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
        if keyword == "POLYGON":
            numbers = [float(value) for value in values]
            return polygon_rects(list(zip(numbers[::2], numbers[1::2])))
        return []

    def _table(self, layer, words):
        lengths = []
        rows = []
        at = 2
        while at < len(words) and words[at].upper() != "WIDTH":
            lengths.append(float(words[at]))
            at += 1
        while at < len(words):
            width = float(words[at + 1])
            spacings = [float(value) for value in words[at + 2:at + 2 + len(lengths)]]
            if len(spacings) != len(lengths):
                raise ValueError(f"spacing table of {layer} has a short row")
            rows.append((width, spacings))
            at += 2 + len(lengths)
        self.tables[layer] = (lengths, rows)


class LayerShapes:
    """Shapes of a routed DEF on a few layers, filled statement by statement while RoutedDesign reads it.

    Coordinates are kept as floats in DEF units because via pads may end on half units.
    """

    sections = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}

    def __init__(self, lef, layers):
        self.lef = lef
        self.layers = list(layers)
        self.coordinates = {layer: array("d") for layer in layers}
        self.owner = {layer: array("i") for layer in layers}
        self.kind = {layer: array("b") for layer in layers}
        self.extra = {layer: array("i") for layer in layers}
        self.owners = []
        self.net_owner = {}
        self.via_names = []
        self.via_index = {}
        self.vias = {}
        self.extensions = {}
        self.placed = []
        self.scale = None

    def _owner(self, label, net=None, spacing=None, width=None):
        self.owners.append((label, net, spacing, width))
        return len(self.owners) - 1

    def _add(self, layer, rect, owner, kind=OTHER, extra=0):
        if layer not in self.coordinates:
            return
        self.coordinates[layer].extend(rect)
        self.owner[layer].append(owner)
        self.kind[layer].append(kind)
        self.extra[layer].append(extra)

    def _lef(self, value):
        return round(value * self.scale * 2) / 2

    def _via_shapes(self, name):
        shapes = self.vias.get(name)
        if shapes is None:
            if name not in self.lef.vias:
                raise ValueError(f"unknown via {name}")
            shapes = [(layer, tuple(self._lef(value) for value in rect)) for layer, rect in self.lef.vias[name]]
            self.vias[name] = shapes
        return shapes

    def _via(self, name, orientation, x, y, owner, kind=OTHER):
        if kind in (VIA, TAPER_VIA) and name not in self.via_index:
            self.via_index[name] = len(self.via_names)
            self.via_names.append(name)
        extra = self.via_index.get(name, 0) if kind in (VIA, TAPER_VIA) else 0
        for layer, rect in self._via_shapes(name):
            self._add(layer, place(rect, orientation, x, y), owner, kind, extra)

    def statement(self, section, words, design):
        if self.scale is None:
            self.scale = design.units
        if section == "VIAS":
            self._def_via(words)
        elif section == "NONDEFAULTRULES":
            for at, word in enumerate(words):
                if word == "LAYER" and words[at - 1] == "+":
                    end = words.index("+", at + 1) if "+" in words[at + 1:] else len(words)
                    if "WIREEXT" in words[at:end]:
                        self.extensions[(words[1], words[at + 1])] = int(words[words.index("WIREEXT", at) + 1])
        elif section == "COMPONENTS":
            if words[2] in self.lef.macros:
                for at, word in enumerate(words):
                    if word in PLACEMENTS and words[at - 1] == "+":
                        self.placed.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]),
                                            words[at + 5]))
        elif section == "PINS":
            self._pin(words)
        elif section == "SPECIALNETS":
            self._special_net(words)
        elif section == "NETS":
            self._net(words, design)

    def _def_via(self, words):
        shapes = []
        if "VIARULE" in words:
            def values(keyword, count):
                at = words.index(keyword)
                return [int(value) for value in words[at + 1:at + 1 + count]]
            cut_x, cut_y = values("CUTSIZE", 2)
            at = words.index("LAYERS")
            bottom, top = words[at + 1], words[at + 3]
            space_x, space_y = values("CUTSPACING", 2)
            enclosure = values("ENCLOSURE", 4)
            rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            origin = values("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offset = values("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
            if "PATTERN" in words:
                raise ValueError(f"via {words[1]} has a cut PATTERN, which is not read")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (extend_x, extend_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.append((layer, (x - half_x - extend_x, y - half_y - extend_y,
                                       x + half_x + extend_x, y + half_y + extend_y)))
        else:
            at = 2
            while at < len(words):
                keyword = words[at]
                if keyword in ("RECT", "POLYGON") and words[at - 1] == "+":
                    layer = words[at + 1]
                    at += 2
                    if words[at] == "+" and words[at + 1] == "MASK":
                        at += 3
                    points, at = self._points(words, at)
                    shapes += [(layer, rect) for rect in self._rects(keyword, points)]
                else:
                    at += 1
        self.vias[words[1]] = [(layer, rect) for layer, rect in shapes if layer in self.coordinates]

    @staticmethod
    def _rects(keyword, points):
        if keyword == "POLYGON":
            return polygon_rects(points)
        (x1, y1), (x2, y2) = points
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]

    @staticmethod
    def _points(words, at, last=None):
        """Points from ( x y ) groups starting at at, with '*' taken from the point before."""
        points = []
        while at < len(words) and words[at] == "(":
            x = last[0] if words[at + 1] == "*" else int(words[at + 1])
            y = last[1] if words[at + 2] == "*" else int(words[at + 2])
            last = (x, y)
            points.append(last)
            at = words.index(")", at) + 1
        return points, at

    def _pin(self, words):
        net = words[words.index("NET") + 1]
        owner = None
        port = []
        at = 2
        while at < len(words) and words[at] != ";":
            if words[at] != "+":
                at += 1
                continue
            keyword = words[at + 1]
            if keyword == "PORT":
                port = []
                at += 2
            elif keyword in ("LAYER", "POLYGON"):
                layer = words[at + 2]
                at += 3
                spacing = width = None
                while words[at] != "(":
                    if words[at] == "SPACING":
                        spacing = int(words[at + 1])
                    elif words[at] == "DESIGNRULEWIDTH":
                        width = int(words[at + 1])
                    at += 1 if words[at] not in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 2
                points, at = self._points(words, at)
                rects = self._rects("RECT" if keyword == "LAYER" else keyword, points)
                port += [("shape", layer, rect, spacing, width) for rect in rects]
            elif keyword == "VIA":
                name = words[at + 2]
                at += 3
                if words[at] == "MASK":
                    at += 2
                points, at = self._points(words, at)
                port.append(("via", name, points[0], None, None))
            elif keyword in PLACEMENTS:
                x, y = int(words[at + 3]), int(words[at + 4])
                orientation = words[at + 6]
                for item in port:
                    if item[0] == "via":
                        for layer, rect in self._via_shapes(item[1]):
                            moved = (rect[0] + item[2][0], rect[1] + item[2][1],
                                     rect[2] + item[2][0], rect[3] + item[2][1])
                            if owner is None:
                                owner = self._owner(f"port {words[1]}", net)
                            self._add(layer, place(moved, orientation, x, y), owner)
                    elif item[1] in self.coordinates:
                        rule_owner = self._owner(f"port {words[1]}", net, item[3], item[4])
                        self._add(item[1], place(item[2], orientation, x, y), rule_owner)
                port = []
                at += 7
            else:
                at += 2

    def _special_net(self, words):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else ""
        label = f"power {name}" if use in ("POWER", "GROUND") else f"special net {name}"
        owner = self._owner(label, name)
        at = 2
        while at < len(words) and words[at] == "(":
            at = words.index(")", at) + 1
        while at < len(words) and words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in special net {name}")
            keyword = words[at + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at = self._special_routing(words, at + (3 if keyword == "SHIELD" else 2), owner)
                continue
            if keyword in ("RECT", "POLYGON"):
                layer = words[at + 2]
                at += 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                points, at = self._points(words, at)
                for rect in self._rects(keyword, points):
                    self._add(layer, rect, owner)
                continue
            if keyword == "VIA":
                via = words[at + 2]
                at += 3
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                orientation = "N"
                if words[at] in ORIENTATIONS:
                    orientation = words[at]
                    at += 1
                points, at = self._points(words, at)
                for x, y in points:
                    self._via(via, orientation, x, y, owner)
                continue
            at += 2
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1

    def _special_routing(self, words, at, owner):
        layer, width = words[at], int(words[at + 1])
        at += 2
        last = None
        while at < len(words) and words[at] != ";":
            word = words[at]
            if word == "+":
                if words[at + 1] == "STYLE" and layer in self.coordinates:
                    raise ValueError(f"special wire STYLE on {layer} is not read")
                if words[at + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                at += 3
            elif word == "NEW":
                layer, width, last = words[at + 1], int(words[at + 2]), None
                at += 3
            elif word == "MASK":
                at += 2
            elif word == "(":
                x = last[0] if words[at + 1] == "*" else int(words[at + 1])
                y = last[1] if words[at + 2] == "*" else int(words[at + 2])
                extension = int(words[at + 3]) if words[at + 3] != ")" else None
                point = (x, y, extension)
                # Special wires end flush unless the point gives an extension
                if last is not None and last[:2] != point[:2] and layer in self.coordinates:
                    self._add(layer, self._box(last, point, width, 0), owner)
                last = point
                at = words.index(")", at) + 1
            else:
                orientation = "N"
                at += 1
                if at < len(words) and words[at] in ORIENTATIONS:
                    orientation = words[at]
                    at += 1
                columns = rows = 1
                step_x = step_y = 0
                if at < len(words) and words[at] == "DO":
                    columns, rows = int(words[at + 1]), int(words[at + 3])
                    step_x, step_y = int(words[at + 5]), int(words[at + 6])
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        self._via(word, orientation, last[0] + column * step_x, last[1] + row * step_y, owner)
        return at

    @staticmethod
    def _box(start, end, width, extension):
        """Rectangle of a path piece, each end extended by its own value or by extension."""
        half = width / 2
        start_extension = extension if start[2] is None else start[2]
        end_extension = extension if end[2] is None else end[2]
        if start[0] == end[0] and start[1] != end[1]:
            low, high = (start, end) if start[1] < end[1] else (end, start)
            low_extension, high_extension = ((start_extension, end_extension) if low is start
                                             else (end_extension, start_extension))
            return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
        if start[1] == end[1]:
            low, high = (start, end) if start[0] <= end[0] else (end, start)
            low_extension, high_extension = ((start_extension, end_extension) if low is start
                                             else (end_extension, start_extension))
            return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
        raise ValueError("diagonal wire")

    def _width(self, design, net, layer, taper):
        default = round(design.routing_layers[layer]["width"] * design.units)
        rule = net["rule"] if taper is None else (None if taper == "TAPER" else taper)
        if rule is None:
            return default, default / 2
        width = design.rules[rule].get(layer, (default, None))[0]
        return width, self.extensions.get((rule, layer), width / 2)

    def _net(self, words, design):
        name = words[1]
        net = design.nets[name]
        if not net["routed"]:
            return
        owner = self.net_owner.get(name)
        if owner is None:
            owner = self.net_owner[name] = self._owner(name, name)
        at = 2
        while at < len(words) and words[at] != ";":
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = self._routing(words, at + 2, net, owner, design)
            else:
                at += 1

    def _routing(self, words, at, net, owner, design):
        layer, taper, last = words[at], None, None
        at += 1
        while at < len(words) and words[at] not in ("+", ";"):
            word = words[at]
            if word == "NEW":
                layer, taper, last = words[at + 1], None, None
                at += 2
            elif word == "TAPER":
                taper = "TAPER"
                at += 1
            elif word == "TAPERRULE":
                taper = words[at + 1]
                at += 2
            elif word == "STYLE":
                if layer in self.coordinates:
                    raise ValueError(f"wire STYLE on {layer} is not read")
                at += 2
            elif word == "MASK":
                at += 2
            elif word == "VIRTUAL":
                last = self._points(words, at + 1, last)[0][0] + (None,)
                at = words.index(")", at) + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
                self._add(layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                  last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)), owner,
                          PATCH if taper is None else TAPER_PATCH)
                at += 7
            elif word == "(":
                x = last[0] if words[at + 1] == "*" else int(words[at + 1])
                y = last[1] if words[at + 2] == "*" else int(words[at + 2])
                extension = int(words[at + 3]) if words[at + 3] != ")" else None
                point = (x, y, extension)
                if last is not None and layer in self.coordinates:
                    width, default_extension = self._width(design, net, layer, taper)
                    length = abs(x - last[0]) + abs(y - last[1])
                    self._add(layer, self._box(last, point, width, default_extension), owner,
                              WIRE if taper is None else TAPER, length)
                last = point
                at = words.index(")", at) + 1
            else:
                at += 1
                orientation = "N"
                if at < len(words) and words[at] in ORIENTATIONS:
                    orientation = words[at]
                    at += 1
                self._via(word, orientation, last[0], last[1], owner, VIA if taper is None else TAPER_VIA)
                layers = design.vias.get(word) or design.technology_vias.get(word)
                layer = layers[1] if layer == layers[0] else layers[0]
        return at

    def finish(self, design):
        """Pins and obstructions of the placed macros, each pin owned by the net on it."""
        pin_nets = {}
        placed = {item[0] for item in self.placed}
        for net_name, net in design.nets.items():
            for component, pin in net["pins"]:
                if component in placed:
                    pin_nets[(component, pin)] = net_name
        for instance, master_name, x, y, orientation in self.placed:
            master = self.lef.macros[master_name]
            width, height = (self._lef(value) for value in master["size"])
            origin_x, origin_y = (self._lef(value) for value in master["origin"])
            corner = place((0, 0, width, height), orientation, 0, 0)
            shift_x, shift_y = x - corner[0], y - corner[1]

            def moved(rect):
                scaled = tuple(self._lef(value) for value in rect)
                scaled = (scaled[0] + origin_x, scaled[1] + origin_y, scaled[2] + origin_x, scaled[3] + origin_y)
                return place(scaled, orientation, shift_x, shift_y)

            for pin, shapes in master["pins"].items():
                owner = self._owner(f"pin {pin} of {instance}", pin_nets.get((instance, pin)))
                for layer, rect in shapes:
                    self._add(layer, moved(rect), owner)
            owners = {}
            for layer, rect, spacing, rule_width in master["obstructions"]:
                key = (spacing, rule_width)
                if key not in owners:
                    owners[key] = self._owner(f"obstruction of {instance}", None,
                                              None if spacing is None else self._lef(spacing),
                                              None if rule_width is None else self._lef(rule_width))
                self._add(layer, moved(rect), owners[key])


def table_spacing(table, width, run):
    """Spacing of a PARALLELRUNLENGTH table for the wider width and the run length, both above a row's values."""
    lengths, rows = table
    row = rows[0][1]
    for row_width, spacings in rows:
        if width > row_width:
            row = spacings
    column = 0
    for at, length in enumerate(lengths):
        if run > length:
            column = at
    return row[column]


def measure(shapes, trunk, rule_spacings, tables, radius, bin_size=5000):
    """For every trunk shape, the shape of another net with the least margin over the gap the rules require.

    rule_spacings and tables are in DEF units by layer. Gaps are measured edge to edge between
    rectangles (overlap or touch counts as 0).
    """
    results = {}
    trunk_owners = {shapes.net_owner[name] for name in trunk if name in shapes.net_owner}
    for layer in shapes.layers:
        coordinates = shapes.coordinates[layer]
        owner = shapes.owner[layer]
        kind = shapes.kind[layer]
        extra = shapes.extra[layer]
        table = tables[layer]
        rule_spacing = rule_spacings[layer]
        own = [index for index in range(len(owner)) if owner[index] in trunk_owners]

        def bins(index, margin):
            x1, y1, x2, y2 = coordinates[4 * index:4 * index + 4]
            for bx in range(math.floor((x1 - margin) / bin_size), math.floor((x2 + margin) / bin_size) + 1):
                for by in range(math.floor((y1 - margin) / bin_size), math.floor((y2 + margin) / bin_size) + 1):
                    yield bx, by

        # Index only what lies within reach of the trunk
        marked = set()
        for index in own:
            marked.update(bins(index, radius))
        grid = defaultdict(list)
        kept = 0
        for index in range(len(owner)):
            near = False
            for key in bins(index, 0):
                if key in marked:
                    grid[key].append(index)
                    near = True
            kept += near

        seen = array("i", [-1]) * len(owner)
        cases = []
        for index in own:
            ax1, ay1, ax2, ay2 = coordinates[4 * index:4 * index + 4]
            width_a = min(ax2 - ax1, ay2 - ay1)
            mine = owner[index]
            net_name = shapes.owners[mine][1]
            nearest = None
            for key in bins(index, radius):
                for other in grid.get(key, ()):
                    if seen[other] == index or owner[other] == mine:
                        continue
                    seen[other] = index
                    bx1, by1, bx2, by2 = coordinates[4 * other:4 * other + 4]
                    dx = max(bx1 - ax2, ax1 - bx2, 0)
                    dy = max(by1 - ay2, ay1 - by2, 0)
                    gap = math.hypot(dx, dy)
                    if gap > radius:
                        continue
                    label, other_net, fixed_spacing, rule_width = shapes.owners[owner[other]]
                    if other_net == net_name:
                        continue
                    if dx > 0 and dy == 0:
                        run = min(ay2, by2) - max(ay1, by1)
                    elif dy > 0 and dx == 0:
                        run = min(ax2, bx2) - max(ax1, bx1)
                    else:
                        run = -1
                    width_b = rule_width if rule_width is not None else min(bx2 - bx1, by2 - by1)
                    if fixed_spacing is not None:
                        required = max(rule_spacing, fixed_spacing)
                    else:
                        required = max(rule_spacing, table_spacing(table, max(width_a, width_b), run))
                    margin = gap - required
                    if nearest is None or margin < nearest[0]:
                        point = ((max(ax1, bx1) + min(ax2, bx2)) / 2, (max(ay1, by1) + min(ay2, by2)) / 2)
                        nearest = (margin, gap, required, label, point)
            cases.append({"net": shapes.owners[mine][0], "kind": kind[index], "extra": extra[index],
                          "rect": (ax1, ay1, ax2, ay2), "nearest": nearest})
        results[layer] = {"cases": cases, "shapes": len(owner), "indexed": kept}
    return results


def section(results, shapes, layers, rule, units, radius, worst=10):
    """Report lines and failures of the spacing measure."""
    def microns(value):
        return value / units

    def where(point):
        return f"({microns(point[0]):.3f}, {microns(point[1]):.3f})"

    def what(case):
        taper = "taper " if case["kind"] in TAPERED else ""
        if case["kind"] in (VIA, TAPER_VIA):
            return taper + shapes.via_names[case["extra"]]
        if case["kind"] in (WIRE, TAPER):
            return f"{taper}{microns(case['extra']):.2f} um"
        return taper + "patch"

    total = sum(result["shapes"] for result in results.values())
    indexed = sum(result["indexed"] for result in results.values())
    lines = [
        f"Drawn spacing on {' and '.join(layers)}",
        "",
        f"Each trunk shape is compared with every shape of another net within {radius / units:.2f} um on its layer,",
        f"edge to edge (overlap or touch is 0). Wires are drawn at their width ({rule}, or the default where TAPER)",
        "and extended by half of it past each end point, special wires end flush. The gap required is",
        f"the larger of {rule}'s spacing and the technology LEF's spacing table at the wider of the two",
        "widths and their parallel run length (an obstruction or pin with its own SPACING uses that",
        "instead of the table). Pieces on a TAPER path are held to the same gap and counted again under",
        "tapered.",
        f"Shapes on these layers: {total} (wires, via pads and patches of regular nets, special nets,",
        f"ports, macro pins and obstructions), {indexed} of them in grid cells within reach of the trunk.",
        "",
        f"  {'layer':<8} {'shapes':<9} {'checked':>8} {'length um':>11} {'below':>6} {'length um':>10} "
        f"{'tapered':>8}  "
        f"{'worst gap':>9} {'needs':>6}  {'trunk net':<40} neighbour, at (um)",
    ]
    failures = []
    tables = []
    for layer in layers:
        cases = results[layer]["cases"]
        for group, kinds in GROUPS:
            chosen = [case for case in cases if case["kind"] in kinds]
            if not chosen and group == "patches":
                continue
            below = [case for case in chosen if case["nearest"] is not None and case["nearest"][0] < 0]
            wires = group == "segments"
            length = microns(sum(case["extra"] for case in chosen)) if wires else None
            below_length = microns(sum(case["extra"] for case in below)) if wires else None
            ranked = sorted((case for case in chosen if case["nearest"] is not None),
                            key=lambda case: (case["nearest"][0], case["net"]))
            row = (f"  {layer:<8} {group:<9} {len(chosen):>8} " + (f"{length:>11.2f}" if wires else f"{'':>11}")
                   + f" {len(below):>6} " + (f"{below_length:>10.2f}" if wires else f"{'':>10}")
                   + f" {sum(case['kind'] in TAPERED for case in below):>8}")
            if ranked:
                margin, gap, required, label, point = ranked[0]["nearest"]
                row += (f"  {microns(gap):>9.3f} {microns(required):>6.3f}  {ranked[0]['net']:<40} "
                        f"{label}, {where(point)}")
            else:
                row += f"  {'none':>9} within {radius / units:.2f} um"
            lines.append(row)

            by_net = defaultdict(list)
            for case in below:
                by_net[case["net"]].append(case)
            for net_name in sorted(by_net):
                found = sorted(by_net[net_name], key=lambda case: case["nearest"][0])
                margin, gap, required, label, point = found[0]["nearest"]
                count = len(found)
                tapered = sum(case["kind"] in TAPERED for case in found)
                tag = "" if not tapered else ("tapered" if tapered == count else f"{tapered} tapered")
                if wires:
                    noun = f"{count} {layer} segment{'s' if count > 1 else ''} " \
                           f"({microns(sum(case['extra'] for case in found)):.2f} um{', ' + tag if tag else ''})"
                elif group == "via pads":
                    noun = f"{count} via pad{'s' if count > 1 else ''} on {layer}{f' ({tag})' if tag else ''}"
                else:
                    noun = f"{count} patch{'es' if count > 1 else ''} on {layer}{f' ({tag})' if tag else ''}"
                failures.append(f"trunk net {net_name} has {noun} closer to another net than required, "
                                f"worst {microns(gap):.3f} um to {label} at {where(point)}, "
                                f"{microns(required):.3f} um required")

            if ranked:
                tables.append((layer, group, ranked[:worst]))

    for layer, group, ranked in tables:
        lines += ["", f"Trunk {group} on {layer} with the least margin", ""]
        lines.append(f"  {'gap um':>7} {'needs':>6}  {'trunk net':<40} {'piece':<16} {'at (um)':<22} neighbour")
        for case in ranked:
            margin, gap, required, label, point = case["nearest"]
            mark = " below" if margin < 0 else ""
            lines.append(f"  {microns(gap):>7.3f} {microns(required):>6.3f}  {case['net']:<40} "
                         f"{what(case):<16} {where(point):<22} {label}{mark}")
    return lines, failures
