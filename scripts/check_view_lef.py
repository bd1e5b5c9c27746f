"""LEF abstract of the block: outline, signal pins by side, supply pins, obstructions and a lane's antenna values."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import INTERFACES  # noqa: E402
from view_ports import rtl_ports  # noqa: E402

SIGNAL_LAYERS = {"Metal2", "Metal3"}

# Pin plans: the block's interfaces by edge, clock pins on the layer that the
# clock trunk leaves them on, and straps as supply pins. A lane has every pin
# on its east edge and routes no higher than Metal5. The four-lane top keeps
# the block's plan and carries antenna values on its pins, as the lane does.
PLANS = {
    "block": {"interfaces": INTERFACES, "clock_layers": {"clk": {"Metal4"}, "reg_clk": {"Metal5"}},
              "supply_layer": "TopMetal1",
              "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]},
    "l4": {"interfaces": INTERFACES, "clock_layers": {"clk": {"Metal4"}, "reg_clk": {"Metal5"}},
           "supply_layer": "TopMetal1",
           "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"], "antenna": True},
    "lane": {"interfaces": [("lane", r".", "east")], "clock_layers": {"clk": {"Metal5"}},
             "supply_layer": "Metal5", "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
             "antenna": True},
}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE = 1.0

# Antenna values of a hardened block's pins, by the recount's name for them
ANTENNA_KEYWORDS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff",
                    "ANTENNAPARTIALMETALAREA": "metal", "ANTENNAPARTIALCUTAREA": "cut"}
# The kit gives its areas to four decimals
ANTENNA_TOLERANCE = (0.0005, 0.001)


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []
        self.antenna = {kind: {} for kind in ANTENNA_KEYWORDS.values()}


def read_abstract(path, macro_name):
    """Size, pins and obstruction layers of one MACRO."""
    text = Path(path).read_text()
    found = re.search(rf"^MACRO\s+{re.escape(macro_name)}\s*$(.*?)^END\s+{re.escape(macro_name)}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no MACRO {macro_name}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    block_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    obstructions = {}
    section = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = pins.setdefault(words[1], Pin(words[1]))
            layer = None
        elif words[0] == "OBS":
            section = "obs"
            layer = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and isinstance(section, Pin) and len(words) == 2 and words[1] == section.name:
            section = None
        elif words[0] == "DIRECTION" and isinstance(section, Pin):
            section.direction = words[1]
        elif words[0] == "USE" and isinstance(section, Pin):
            section.use = words[1]
        elif words[0] in ANTENNA_KEYWORDS and isinstance(section, Pin):
            values = section.antenna[ANTENNA_KEYWORDS[words[0]]]
            on = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            values[on] = values.get(on, 0.0) + float(words[1])
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, 0)
        elif words[0] == "RECT" and layer is not None and section is not None:
            box = [float(value) for value in words[1:5] if value != "MASK"]
            if section == "obs":
                obstructions[layer] += 1
            else:
                section.shapes.append((layer, box))
    return (tuple(float(value) for value in size.groups()) if size else None,
            block_class.group(1) if block_class else None, pins, obstructions)


def die_size(def_path):
    """Die of a DEF, read from its header only."""
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no DIEAREA before the components")


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 < EDGE:
        return "south"
    if height - y1 < EDGE:
        return "north"
    if x0 < EDGE:
        return "west"
    if width - x1 < EDGE:
        return "east"
    return "inside"


def antenna_failures(pins, ports, recounted):
    """Every signal pin carries the antenna values that fit its direction, and each matches the recount."""
    failures = []
    absolute, relative = ANTENNA_TOLERANCE
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        counted = recounted.get(name)
        if counted is None:
            failures.append(f"pin {name} is not in the routed DEF, so its antenna values are not recounted")
            continue
        # A pin whose net joins nothing inside (reg_wdata[31:16] of the top) has no values to carry
        needed = []
        if any(counted[kind] for kind in ANTENNA_KEYWORDS.values()):
            needed = ["ANTENNAPARTIALMETALAREA"]
            needed.append("ANTENNAGATEAREA" if direction == "input" else "ANTENNADIFFAREA")
        for keyword in needed:
            if not pin.antenna[ANTENNA_KEYWORDS[keyword]]:
                failures.append(f"pin {name} has no {keyword}")
        for keyword, kind in ANTENNA_KEYWORDS.items():
            written = pin.antenna[kind]
            expected = counted[kind]
            for layer in sorted(set(written) | set(expected), key=str):
                value = written.get(layer, 0.0)
                wanted = expected.get(layer, 0.0)
                if abs(value - wanted) > absolute + relative * wanted:
                    failures.append(f"pin {name} {keyword} on {layer} is {value:.4f}, recounted {wanted:.4f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--plan", choices=sorted(PLANS), default="block")
    parser.add_argument("--routed", help="the block's routed DEF, whose pin nets the antenna values are recounted from")
    parser.add_argument("--kit-lef", nargs="+", default=[], help="the kit's technology and cell LEFs, for the recount")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    plan = PLANS[args.plan]
    clock_layers = plan["clock_layers"]
    supply_layer = plan["supply_layer"]
    block_layers = plan["layers"]

    try:
        ports = rtl_ports(args.rtl, args.cell)
        width, height = die_size(args.def_path)
        size, block_class, pins, obstructions = read_abstract(args.lef, args.cell)
        recounted = None
        if plan.get("antenna") and args.routed and args.kit_lef:
            from lane_antenna import Block, InputError, Kit, recount
            try:
                recounted = recount(Block(args.routed, Kit(args.kit_lef)))
            except InputError as error:
                raise ValueError(f"antenna recount: {error}") from error
    except (OSError, ValueError) as error:
        print(f"check_view_lef: {error}", file=sys.stderr)
        print("lef: FAIL, not read")
        return 2

    failures = []

    # Outline
    if size is None or abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        failures.append(f"size {size} is not the die {width} x {height} um")
    if block_class != "BLOCK":
        failures.append(f"class {block_class}, not BLOCK")

    # Signal pins
    by_side = {}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
            continue
        if pin.direction != direction.upper():
            failures.append(f"pin {name} is {pin.direction}, the RTL has {direction}")
        if not pin.shapes:
            failures.append(f"pin {name} has no shape")
            continue
        layers = {layer for layer, _ in pin.shapes}
        if not layers <= clock_layers.get(name, SIGNAL_LAYERS):
            allowed = " or ".join(sorted(clock_layers.get(name, SIGNAL_LAYERS)))
            failures.append(f"pin {name} is on {', '.join(sorted(layers))}, not {allowed}")
        wanted = next((side for _, pattern, side in plan["interfaces"] if re.match(pattern, name)), None)
        sides = {side_of(box, width, height) for _, box in pin.shapes}
        if wanted is None:
            failures.append(f"pin {name} belongs to no interface")
        elif sides != {wanted}:
            failures.append(f"pin {name} is on the {', '.join(sorted(sides))} edge, not {wanted}")
        for side in sides:
            by_side[side] = by_side.get(side, 0) + 1
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    for name in extra[:10]:
        failures.append(f"pin {name} is no port of the RTL")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        layers = {layer for layer, _ in pin.shapes}
        if pin.use != use or layers != {supply_layer}:
            failures.append(f"supply pin {name} is {pin.use} on {', '.join(sorted(layers)) or 'no layer'}, "
                            f"not {use} on {supply_layer}")

    # Obstructions and the chip's layers
    missing = [layer for layer in block_layers if not obstructions.get(layer)]
    if missing:
        failures.append(f"no obstruction on {', '.join(missing)}")
    chip = sorted(CHIP_LAYERS & (set(obstructions) | {layer for pin in pins.values() for layer, _ in pin.shapes}))
    if chip:
        failures.append(f"shapes on {', '.join(chip)}, which the chip keeps")

    # Antenna values against the recount from the routed DEF
    antenna_line = None
    if plan.get("antenna"):
        if recounted is None:
            failures.append("antenna values not recounted: give the routed DEF and the kit's LEFs")
        else:
            antenna = antenna_failures(pins, ports, recounted)
            failures += antenna
            carrying = sum(1 for name in ports if name in pins and pins[name].antenna["metal"])
            bare = sum(1 for name in ports if name in recounted
                       and not any(recounted[name][kind] for kind in ANTENNA_KEYWORDS.values()))
            gate = sum(sum(value["gate"].values()) for value in recounted.values())
            diff = sum(sum(value["diff"].values()) for value in recounted.values())
            diodes = sum(value["diodes"] for value in recounted.values())
            antenna_line = (f"antenna values on {carrying} of {len(ports)} signal pins ({bare} join nothing inside), "
                            f"{len(antenna)} faults "
                            f"against the recount (gate area {gate:.4f} um2, diffusion {diff:.4f} um2, "
                            f"diodes on the pins' nets {diodes})")

    straps = {name: len(pins[name].shapes) for name in SUPPLIES if name in pins}
    lines = [f"LEF abstract {args.lef}", "",
             f"size {size[0] if size else '-'} x {size[1] if size else '-'} um (die {width} x {height})",
             f"signal pins {sum(by_side.values())} of {len(ports)}: "
             + ", ".join(f"{side} {count}" for side, count in sorted(by_side.items())),
             "supply straps " + ", ".join(f"{name} {count}" for name, count in straps.items()),
             "obstructions " + ", ".join(f"{layer} {count}" for layer, count in obstructions.items())]
    if antenna_line:
        lines.append(antenna_line)
    lines += ["", "FAIL" if failures else "PASS"]
    lines += [f"  {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"lef: {sum(by_side.values())} signal pins, supplies {straps}, "
          f"obstructions on {len(obstructions)} layers: {'FAIL' if failures else 'PASS'}")
    if antenna_line:
        print(f"lef: {antenna_line}")
    for failure in failures[:20]:
        print(f"lef: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
