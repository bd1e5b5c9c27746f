#!/usr/bin/env python3
"""Check that two DEFs of one design differ only in the routing of their regular nets, or only in added metal fill."""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

FILLER = re.compile(r"^sg13g2_(fill_|decap_|filltap)")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
NET_ROUTES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_ROUTES = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
UNKNOWN_LAYER = "(after an unknown via)"

# Top-level statements that only guide the router, reported but never failed
INFORMATIVE = {"TRACKS", "GCELLGRID", "HISTORY"}

KINDS = [
    ("design", "design, die area and rows"),
    ("component", "components"),
    ("filler", "filler and decap cells"),
    ("pin", "pins"),
    ("net", "net connectivity"),
    ("special", "special nets"),
    ("via", "via definitions"),
    ("rule", "non-default rules"),
    ("blockage", "blockages"),
    ("region", "regions"),
    ("group", "groups"),
    ("section", "other sections"),
]
SECTION_KINDS = {"BLOCKAGES": ("blockage", "blockage"), "REGIONS": ("region", "region"),
                 "GROUPS": ("group", "group")}


class InputError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def until_next_property(words, at):
    while words[at] != "+" and words[at] != ";":
        at += 1
    return at


class Layout:
    """Everything of one DEF that a metal-only change must keep, and a digest of the routing of each net."""

    def __init__(self, path):
        self.path = path
        self.header = defaultdict(list)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routes = {}
        self.wire_length = defaultdict(int)
        self.special_nets = {}
        self.vias = {}
        self.via_layers = {}
        self.rules = {}
        self.sections = defaultdict(list)
        self.masters = {}
        self._read()

    def _read(self):
        handlers = {"COMPONENTS": self._component, "PINS": self._pin, "NETS": self._net,
                    "SPECIALNETS": self._special_net, "VIAS": self._via, "NONDEFAULTRULES": self._rule}
        section = None
        declared = None
        count = 0
        statement = []
        start = 0
        complete = False
        try:
            source = open(self.path, encoding="latin-1")
        except OSError as error:
            raise InputError(f"cannot open {self.path}: {error.strerror}")
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0][0] == "#":
                    continue
                if section is not None and words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        raise InputError(f"{self.path}:{start}: statement in {section} is not closed by ';'")
                    if declared is not None and declared != count:
                        raise InputError(f"{self.path}:{number}: {section} declares {declared} statements "
                                         f"and holds {count}")
                    section = None
                    continue
                if statement and words[0] == "-" and section not in (None, "PROPERTYDEFINITIONS"):
                    raise InputError(f"{self.path}:{start}: statement in {section} is not closed by ';'")
                if not statement:
                    start = number
                    if section is None and words[0] in SECTIONS:
                        section = words[0]
                        declared = None
                        if len(words) > 1 and words[1] != ";":
                            try:
                                declared = int(words[1])
                            except ValueError:
                                raise InputError(f"{self.path}:{number}: cannot read the count of {section}")
                        count = 0
                        continue
                    if section is None and words == ["END", "DESIGN"]:
                        complete = True
                        break
                last = words[-1]
                if last != ";" and last.endswith(";"):
                    words[-1] = last[:-1]
                    words.append(";")
                statement.extend(words)
                if words[-1] != ";":
                    continue
                try:
                    if section is None:
                        self._top(statement)
                    else:
                        if section != "PROPERTYDEFINITIONS" and statement[0] != "-":
                            raise ValueError(f"statement starts with {statement[0]}, not '-'")
                        count += 1
                        handler = handlers.get(section)
                        if handler is not None:
                            handler(statement)
                        else:
                            self.sections[section].append(" ".join(statement))
                except (IndexError, ValueError, KeyError) as error:
                    where = section or "top-level"
                    raise InputError(f"{self.path}:{start}: cannot read {where} statement ({error})")
                except InputError as error:
                    raise InputError(f"{self.path}:{start}: {error}")
                statement = []
        if not complete:
            place = f"inside {section}" if section else "before END DESIGN"
            raise InputError(f"{self.path}: the file ends {place}, so it looks cut short")
        units = self.header.get("UNITS", [""])[0].split()
        if units[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not units[3].isdigit():
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")
        self.units = int(units[3])

    # Top-level statements
    def _top(self, words):
        text = " ".join(words)
        if words[0] == "ROW":
            self.rows.append(text)
        else:
            self.header[words[0]].append(text)

    # Components
    def _component(self, words):
        name = words[1]
        if name in self.components:
            raise InputError(f"component {name} is defined twice")
        master = self.masters.setdefault(words[2], words[2])
        status, x, y, orientation = "UNPLACED", None, None, None
        other = []
        at = 3
        while words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in component {name}")
            keyword = words[at + 1]
            if keyword in PLACEMENTS:
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise ValueError(f"placement of component {name} has no ( x y )")
                status, x, y, orientation = keyword, int(words[at + 3]), int(words[at + 4]), words[at + 6]
                if orientation not in ORIENTATIONS:
                    raise ValueError(f"orientation {orientation} of component {name}")
                at += 7
                continue
            end = until_next_property(words, at + 2)
            if keyword == "UNPLACED":
                status = keyword
            else:
                other.append(" ".join(words[at + 1:end]))
            at = end
        self.components[name] = (master, status, x, y, orientation, tuple(other))

    # Pins
    def _pin(self, words):
        name = words[1]
        if name in self.pins:
            raise InputError(f"pin {name} is defined twice")
        pin = {"NET": None, "DIRECTION": None, "USE": None, "other": [], "ports": []}
        at = 2
        while words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in pin {name}")
            keyword = words[at + 1]
            if keyword == "PORT":
                pin["ports"].append({"shapes": [], "placement": None})
                at += 2
                continue
            end = until_next_property(words, at + 2)
            # A mask number belongs to the shape it follows
            if keyword in ("LAYER", "POLYGON", "VIA"):
                while words[end] == "+" and words[end + 1] == "MASK":
                    end = until_next_property(words, end + 2)
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword] = words[at + 2]
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "placement": None})
                pin["ports"][-1]["shapes"].append(" ".join(words[at + 1:end]))
            elif keyword in PLACEMENTS:
                if words[at + 2] != "(" or words[at + 5] != ")":
                    raise ValueError(f"placement of pin {name} has no ( x y )")
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "placement": None})
                pin["ports"][-1]["placement"] = (keyword, int(words[at + 3]), int(words[at + 4]), words[at + 6])
            else:
                pin["other"].append(" ".join(words[at + 1:end]))
            at = end
        pin["other"] = tuple(sorted(pin["other"]))
        pin["ports"] = [(Counter(port["shapes"]), port["placement"]) for port in pin["ports"]]
        self.pins[name] = pin

    # Regular nets
    def _net(self, words):
        name = words[1]
        if name in self.nets:
            raise InputError(f"net {name} is defined twice")
        connections = []
        at = 2
        while words[at] == "(" or words[at] == "MUSTJOIN":
            end = words.index(")", at)
            connections.append(" ".join(words[at:end + 1]))
            at = end + 1
        use = rule = None
        other = []
        paths = []
        while words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in net {name}")
            keyword = words[at + 1]
            if keyword in NET_ROUTES:
                at = self._wiring(words, at + 1, paths)
                continue
            end = until_next_property(words, at + 2)
            if keyword == "USE":
                use = words[at + 2]
            elif keyword == "NONDEFAULTRULE":
                rule = words[at + 2]
            else:
                other.append(" ".join(words[at + 1:end]))
            at = end
        connections.sort()
        self.nets[name] = (tuple(connections), use, rule, tuple(sorted(other)))
        paths.sort()
        self.routes[name] = hashlib.blake2b("\n".join(paths).encode(), digest_size=16).digest()

    def _wiring(self, words, at, paths):
        """Wire length of one routing block by layer, and its paths as text, up to the next net property."""
        status = words[at]
        at += 1
        while True:
            start = at
            layer = words[at]
            at += 1
            x = y = None
            virtual = False
            while True:
                word = words[at]
                if word == "(":
                    new_x = x if words[at + 1] == "*" else int(words[at + 1])
                    new_y = y if words[at + 2] == "*" else int(words[at + 2])
                    if new_x is None or new_y is None:
                        raise ValueError(f"'*' at the start of a path on {layer}")
                    if x is not None and not virtual:
                        self.wire_length[layer] += abs(new_x - x) + abs(new_y - y)
                    x, y = new_x, new_y
                    virtual = False
                    at += 4 if words[at + 3] == ")" else 5
                    if words[at - 1] != ")":
                        raise ValueError(f"point on {layer} is not closed")
                elif word == "NEW" or word == "+" or word == ";":
                    break
                elif word == "RECT":
                    if words[at + 1] != "(" or words[at + 6] != ")":
                        raise ValueError(f"RECT on {layer} is not ( dx1 dy1 dx2 dy2 )")
                    at += 7
                elif word == "VIRTUAL":
                    virtual = True
                    at += 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    at += 2
                elif word == "TAPER":
                    at += 1
                else:
                    layers = self.via_layers.get(word)
                    if layers is None:
                        layer = UNKNOWN_LAYER
                    elif layer in layers:
                        layer = layers[1] if layer == layers[0] else layers[0]
                    at += 2 if words[at + 1] in ORIENTATIONS else 1
            paths.append(status + " " + " ".join(words[start:at]))
            if word != "NEW":
                return at
            at += 1

    # Special nets
    def _special_net(self, words):
        name = words[1]
        if name in self.special_nets:
            raise InputError(f"special net {name} is defined twice")
        connections = []
        at = 2
        while words[at] == "(":
            end = words.index(")", at)
            connections.append(" ".join(words[at:end + 1]))
            at = end + 1
        other = []
        shapes = []
        while words[at] != ";":
            if words[at] != "+":
                raise ValueError(f"unexpected {words[at]} in special net {name}")
            keyword = words[at + 1]
            if keyword in SPECIAL_ROUTES or keyword in SPECIAL_SHAPES:
                prefix = keyword
                at += 2
                if keyword == "SHIELD":
                    prefix += " " + words[at]
                    at += 1
                start = at
                while True:
                    word = words[at]
                    if word == ";" or (word == "+" and words[at + 1] not in WIRE_OPTIONS):
                        shapes.append(prefix + " " + " ".join(words[start:at]))
                        break
                    if word == "NEW":
                        shapes.append(prefix + " " + " ".join(words[start:at]))
                        start = at + 1
                    at += 1
                continue
            end = until_next_property(words, at + 2)
            other.append(" ".join(words[at + 1:end]))
            at = end
        self.special_nets[name] = (tuple(sorted(connections)), tuple(sorted(other)), Counter(shapes))

    # Via definitions and non-default rules
    def _via(self, words):
        name = words[1]
        self.vias[name] = " ".join(words)
        layers = []
        for at, word in enumerate(words):
            if word == "LAYERS" and words[at - 1] == "+":
                layers = [words[at + 1], words[at + 3]]
                break
            if word in ("RECT", "POLYGON") and words[at - 1] == "+":
                layers.append(words[at + 1])
        layers = list(dict.fromkeys(layers))
        if len(layers) >= 2:
            self.via_layers[name] = (layers[0], layers[-1])

    def _rule(self, words):
        self.rules[words[1]] = " ".join(words)


class Report:
    def __init__(self, limit, path):
        self.limit = limit
        self.where = f"see {path}" if path else "raise --max-lines to print them"
        self.lines = []
        self.differences = defaultdict(list)
        self.information = []

    def say(self, line=""):
        self.lines.append((line, True))

    def differ(self, kind, line):
        self.differences[kind].append(line)

    def note(self, line):
        self.information.append(line)

    def close(self, verdict, routing_lines):
        for kind, title in KINDS:
            found = self.differences.get(kind, [])
            if not found:
                continue
            self.say()
            self.say(f"{title}: {plural(len(found), 'difference')}")
            for number, line in enumerate(found):
                self.lines.append((line, self.limit is None or number < self.limit))
            if self.limit is not None and len(found) > self.limit:
                self.say(f"... and {len(found) - self.limit} more ({self.where})")
        if self.information:
            self.say()
            self.say("information (never failed):")
            for number, line in enumerate(self.information):
                self.lines.append((line, self.limit is None or number < self.limit))
            if self.limit is not None and len(self.information) > self.limit:
                self.say(f"... and {len(self.information) - self.limit} more ({self.where})")
        self.say()
        for line in routing_lines:
            self.say(line)
        self.say()
        self.say("differences by kind:")
        for kind, title in KINDS:
            self.say(f"  {title:<28} {len(self.differences.get(kind, [])):>8}")
        self.say(verdict)

    def total(self):
        return sum(len(found) for found in self.differences.values())


def point(x, y):
    return f"({x} {y})"


def compare_header(base, new, report):
    keywords = sorted(set(base.header) | set(new.header))
    for keyword in keywords:
        before = Counter(base.header.get(keyword, []))
        after = Counter(new.header.get(keyword, []))
        if before == after:
            continue
        removed = sorted((before - after).elements())
        added = sorted((after - before).elements())
        if keyword in INFORMATIVE:
            report.note(f"{keyword.lower()}: {plural(len(removed), 'line')} only in base, {len(added)} only in new")
            for line in removed:
                report.note(f"  base: {line}")
            for line in added:
                report.note(f"  new:  {line}")
        elif len(removed) == 1 and len(added) == 1:
            report.differ("design", f"{keyword} changed from '{removed[0]}' to '{added[0]}'")
        else:
            for line in removed:
                report.differ("design", f"{keyword} only in base: {line}")
            for line in added:
                report.differ("design", f"{keyword} only in new: {line}")

    if len(base.rows) != len(new.rows):
        report.differ("design", f"row count changed from {len(base.rows)} to {len(new.rows)}")
    before, after = Counter(base.rows), Counter(new.rows)
    for line in sorted((before - after).elements()):
        report.differ("design", f"row only in base: {line}")
    for line in sorted((after - before).elements()):
        report.differ("design", f"row only in new: {line}")


def compare_components(base, new, report):
    for name in sorted(base.components.keys() - new.components.keys()):
        master = base.components[name][0]
        kind, noun = ("filler", "filler") if FILLER.match(master) else ("component", "component")
        report.differ(kind, f"{noun} {name} ({master}) only in base")
    for name in sorted(new.components.keys() - base.components.keys()):
        master = new.components[name][0]
        kind, noun = ("filler", "filler") if FILLER.match(master) else ("component", "component")
        report.differ(kind, f"{noun} {name} ({master}) only in new")

    for name, before in base.components.items():
        after = new.components.get(name)
        if after is None or after == before:
            continue
        master, status, x, y, orientation, other = before
        new_master, new_status, new_x, new_y, new_orientation, new_other = after
        kind, noun = ("filler", "filler") if FILLER.match(master) and FILLER.match(new_master) \
            else ("component", "component")
        if new_master != master:
            report.differ(kind, f"{noun} {name} master changed from {master} to {new_master}")
        if new_status != status:
            report.differ(kind, f"{noun} {name} status changed from {status} to {new_status}")
        if (new_x, new_y) != (x, y):
            report.differ(kind, f"{noun} {name} moved from {point(x, y)} to {point(new_x, new_y)}")
        if new_orientation != orientation:
            report.differ(kind, f"{noun} {name} orientation changed from {orientation} to {new_orientation}")
        if new_other != other:
            report.differ(kind, f"{noun} {name} properties changed from '{' + '.join(other)}' "
                                f"to '{' + '.join(new_other)}'")


def compare_pins(base, new, report):
    for name in sorted(base.pins.keys() - new.pins.keys()):
        report.differ("pin", f"pin {name} only in base")
    for name in sorted(new.pins.keys() - base.pins.keys()):
        report.differ("pin", f"pin {name} only in new")
    for name in sorted(base.pins.keys() & new.pins.keys()):
        before, after = base.pins[name], new.pins[name]
        if before == after:
            continue
        for field in ("NET", "DIRECTION", "USE"):
            if before[field] != after[field]:
                report.differ("pin", f"pin {name} {field.lower()} changed from {before[field] or '-'} "
                                     f"to {after[field] or '-'}")
        if before["other"] != after["other"]:
            report.differ("pin", f"pin {name} properties changed from '{' + '.join(before['other'])}' "
                                 f"to '{' + '.join(after['other'])}'")
        if len(before["ports"]) != len(after["ports"]):
            report.differ("pin", f"pin {name} has {len(before['ports'])} ports in base, "
                                 f"{len(after['ports'])} in new")
            continue
        for index, ((shapes, placement), (new_shapes, new_placement)) in \
                enumerate(zip(before["ports"], after["ports"])):
            port = f" port {index + 1}" if len(before["ports"]) > 1 else ""
            if shapes != new_shapes:
                removed = sum((shapes - new_shapes).values())
                added = sum((new_shapes - shapes).values())
                report.differ("pin", f"pin {name}{port} shapes differ: {removed} only in base, {added} only in new")
            if placement != new_placement:
                if placement and new_placement and placement[0::3] == new_placement[0::3]:
                    report.differ("pin", f"pin {name}{port} moved from {point(*placement[1:3])} "
                                         f"to {point(*new_placement[1:3])}")
                else:
                    def text(where):
                        return " ".join(str(value) for value in where) if where else "none"
                    report.differ("pin", f"pin {name}{port} placement changed from '{text(placement)}' "
                                         f"to '{text(new_placement)}'")


def compare_nets(base, new, report):
    for name in sorted(base.nets.keys() - new.nets.keys()):
        report.differ("net", f"net {name} only in base")
    for name in sorted(new.nets.keys() - base.nets.keys()):
        report.differ("net", f"net {name} only in new")
    rerouted = 0
    for name, before in base.nets.items():
        after = new.nets.get(name)
        if after is None:
            continue
        if base.routes[name] != new.routes[name]:
            rerouted += 1
        if after == before:
            continue
        connections, use, rule, other = before
        new_connections, new_use, new_rule, new_other = after
        if new_connections != connections:
            for connection in sorted(set(connections) - set(new_connections)):
                report.differ("net", f"net {name} connection {connection} only in base")
            for connection in sorted(set(new_connections) - set(connections)):
                report.differ("net", f"net {name} connection {connection} only in new")
        if new_use != use:
            report.differ("net", f"net {name} use changed from {use or '-'} to {new_use or '-'}")
        if new_rule != rule:
            report.differ("net", f"net {name} non-default rule changed from {rule or '-'} to {new_rule or '-'}")
        if new_other != other:
            report.differ("net", f"net {name} properties changed from '{' + '.join(other)}' "
                                 f"to '{' + '.join(new_other)}'")
    return rerouted


def compare_special_nets(base, new, report):
    for name in sorted(base.special_nets.keys() - new.special_nets.keys()):
        report.differ("special", f"special net {name} only in base")
    for name in sorted(new.special_nets.keys() - base.special_nets.keys()):
        report.differ("special", f"special net {name} only in new")
    for name in sorted(base.special_nets.keys() & new.special_nets.keys()):
        connections, other, shapes = base.special_nets[name]
        new_connections, new_other, new_shapes = new.special_nets[name]
        for connection in sorted(set(connections) - set(new_connections)):
            report.differ("special", f"special net {name} connection {connection} only in base")
        for connection in sorted(set(new_connections) - set(connections)):
            report.differ("special", f"special net {name} connection {connection} only in new")
        if new_other != other:
            report.differ("special", f"special net {name} properties changed from '{' + '.join(other)}' "
                                     f"to '{' + '.join(new_other)}'")
        if new_shapes != shapes:
            removed = sum((shapes - new_shapes).values())
            added = sum((new_shapes - shapes).values())
            report.differ("special", f"special net {name} shapes differ: {removed} only in base, "
                                     f"{added} only in new, of {sum(shapes.values())} in base")


def compare_definitions(base, new, report, fill=False):
    # A via used only by the routing of regular nets is part of that routing
    fixed_words = set()
    for layout in (base, new):
        for _, _, shapes in layout.special_nets.values():
            for shape in shapes:
                fixed_words.update(shape.split())
        for pin in layout.pins.values():
            for shapes, _ in pin["ports"]:
                for shape in shapes:
                    fixed_words.update(shape.split())
    for name in sorted(base.vias.keys() | new.vias.keys()):
        before, after = base.vias.get(name), new.vias.get(name)
        if before == after:
            continue
        if before is None:
            change = f"via {name} only in new"
        elif after is None:
            change = f"via {name} only in base"
        else:
            change = f"via {name} changed from '{before}' to '{after}'"
        if name in fixed_words:
            report.differ("via", change)
        else:
            report.note(change + ", used by regular nets only")

    for name in sorted(base.rules.keys() | new.rules.keys()):
        before, after = base.rules.get(name), new.rules.get(name)
        if before == after:
            continue
        if before is None:
            report.differ("rule", f"non-default rule {name} only in new")
        elif after is None:
            report.differ("rule", f"non-default rule {name} only in base")
        else:
            report.differ("rule", f"non-default rule {name} changed from '{before}' to '{after}'")

    added_fill = 0
    for section in sorted(base.sections.keys() | new.sections.keys()):
        kind, noun = SECTION_KINDS.get(section, ("section", section))
        before = Counter(base.sections.get(section, []))
        after = Counter(new.sections.get(section, []))
        for line in sorted((before - after).elements()):
            report.differ(kind, f"{noun} only in base: {line}")
        if fill and section == "FILLS":
            added_fill = sum((after - before).values())
            continue
        for line in sorted((after - before).elements()):
            report.differ(kind, f"{noun} only in new: {line}")
    return added_fill


def routing_summary(base, new, rerouted):
    lines = [f"routing of regular nets: {rerouted} of {len(base.nets.keys() & new.nets.keys())} "
             f"nets rerouted", "routed wire length by layer (um):",
             f"  {'layer':<24} {'base':>14} {'new':>14} {'change':>12}"]
    layers = sorted(base.wire_length.keys() | new.wire_length.keys(), key=lambda name: (name == UNKNOWN_LAYER, name))
    for layer in layers:
        before = base.wire_length.get(layer, 0) / base.units
        after = new.wire_length.get(layer, 0) / new.units
        lines.append(f"  {layer:<24} {before:>14.2f} {after:>14.2f} {after - before:>+12.2f}")
    before = sum(base.wire_length.values()) / base.units
    after = sum(new.wire_length.values()) / new.units
    lines.append(f"  {'total':<24} {before:>14.2f} {after:>14.2f} {after - before:>+12.2f}")
    return lines


def describe(report, layout, role):
    fillers = sum(1 for master, *_ in layout.components.values() if FILLER.match(master))
    report.say(f"{role}: {layout.path}")
    report.say(f"  {len(layout.components)} components ({fillers} filler and decap), {len(layout.pins)} pins, "
               f"{len(layout.nets)} nets, {len(layout.special_nets)} special nets")
    die = layout.header.get("DIEAREA", ["none"])[0]
    report.say(f"  {die.removesuffix(' ;')}, {len(layout.rows)} rows, "
               f"{len(layout.header.get('TRACKS', []))} track lines")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report")
    parser.add_argument("--max-lines", type=int, default=50, help="difference lines printed per kind")
    parser.add_argument("--fill", action="store_true",
                        help="the new DEF may only add metal fill; no net may be rerouted")
    args = parser.parse_args()

    try:
        base = Layout(args.base)
        new = Layout(args.new)
        if base.units != new.units:
            raise InputError(f"the files use {base.units} and {new.units} DEF units per micron")
    except (InputError, OSError) as error:
        print(f"compare_def: {error}", file=sys.stderr)
        print("compare_def: FAIL, input not read")
        return 2

    report = Report(args.max_lines, args.report)
    describe(report, base, "base")
    describe(report, new, "new")
    compare_header(base, new, report)
    compare_components(base, new, report)
    compare_pins(base, new, report)
    rerouted = compare_nets(base, new, report)
    compare_special_nets(base, new, report)
    added_fill = compare_definitions(base, new, report, args.fill)
    if args.fill and rerouted:
        report.differ("net", f"{plural(rerouted, 'net')} rerouted, where only metal fill may be added")

    total = report.total()
    if total:
        verdict = f"compare_def: FAIL, {plural(total, 'difference')}"
    elif args.fill:
        verdict = f"compare_def: PASS, only metal fill added ({plural(added_fill, 'fill shape')})"
    else:
        verdict = f"compare_def: PASS, only routing differs ({plural(rerouted, 'net')} rerouted)"
    report.close(verdict, routing_summary(base, new, rerouted))

    if args.report:
        try:
            with open(args.report, "w") as output:
                output.writelines(line + "\n" for line, _ in report.lines)
        except OSError as error:
            print(f"compare_def: cannot write {args.report}: {error.strerror}", file=sys.stderr)
            print("compare_def: FAIL, report not written")
            return 2
    for line, shown in report.lines:
        if shown:
            print(line)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
