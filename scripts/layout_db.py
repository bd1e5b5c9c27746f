"""LEF and DEF reader for the floorplan check and the density map."""

import re
from dataclasses import dataclass, field


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    spacer: bool = False
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    layers: set = field(default_factory=set)
    x: float = 0.0
    y: float = 0.0
    placed: bool = False
    use: str = "SIGNAL"


def read_lef(paths):
    """Masters by name, with the sites' sizes under their own names."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and not line[0].isspace():
                    master = Master(words[1], "SITE" if words[0] == "SITE" else "")
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and master.kind != "SITE":
                    master.kind = words[1]
                    master.spacer = len(words) > 2 and words[2] == "SPACER"
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path, row_height):
        self.row_height = row_height
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.special_shapes = []
        self.routed_layers = set()
        self.regions = {}
        self.groups = {}
        self._read(path)

    def _read(self, path):
        section = None
        statement = []
        with open(path) as source:
            for line in source:
                stripped = line.strip()
                if not stripped:
                    continue
                if section is None:
                    words = stripped.split()
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", stripped)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                        section = words[0]
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                if stripped.startswith("- ") and statement:
                    self._statement(section, " ".join(statement))
                    statement = []
                statement.append(stripped)
                if stripped.endswith(";"):
                    self._statement(section, " ".join(statement))
                    statement = []

    def _row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]) / self.units, float(words[12]) / self.units
        width = count_x * step_x if count_x > 1 else step_x
        height = count_y * step_y if count_y > 1 else self.row_height
        self.rows.append((x, y, x + width, y + height))

    def _statement(self, section, text):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*)", text)
            component = Component(match.group(1), match.group(2))
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            if placed:
                component.status = placed.group(1)
                component.x = float(placed.group(2)) / self.units
                component.y = float(placed.group(3)) / self.units
                component.orient = placed.group(4)
            self.components[component.name] = component
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            pin = Pin(match.group(1), match.group(2))
            pin.layers = set(re.findall(r"\+ LAYER (\S+)", text))
            use = re.search(r"\+ USE (\S+)", text)
            if use:
                pin.use = use.group(1)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if placed:
                pin.placed = True
                pin.x = float(placed.group(2)) / self.units
                pin.y = float(placed.group(3)) / self.units
            self.pins[pin.name] = pin
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            name = match.group(1)
            # Connections come before the first option; the routing after it has points in parentheses too
            connections = text[match.end():].split(" + ")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                self.routed_layers.add(layer)
        elif section == "SPECIALNETS":
            match = re.match(r"- (\S+)", text)
            name = match.group(1)
            layers = self.special_layers.setdefault(name, set())
            for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^()]*((?:\( [-\d* ]+\) ?)+)", text):
                layers.add(segment.group(1))
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(3)):
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x) / self.units,
                                   last[1] if y == "*" else float(y) / self.units))
                self.special_shapes.append((name, segment.group(1), float(segment.group(2)) / self.units,
                                            points))
        elif section == "REGIONS":
            match = re.match(r"- (\S+)", text)
            corners = [(float(x) / self.units, float(y) / self.units)
                       for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
            self.regions[match.group(1)] = [corners[index] + corners[index + 1]
                                            for index in range(0, len(corners) - 1, 2)]
        elif section == "GROUPS":
            words = text.rstrip(" ;").split()
            members = [word for word in words[2:] if not word.startswith("+")]
            self.groups[words[1]] = members

    def core(self):
        """Bounding box of the rows, which the floorplan cut only around macros."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def outline(component, master):
    """Placed bounding box of a component; turned orientations swap its sides."""
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
