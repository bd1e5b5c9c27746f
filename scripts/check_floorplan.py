#!/usr/bin/env python3
"""Hold the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import Design, outline, read_lef  # noqa: E402

# Targets of the floorplan
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.005
MACROS_PER_ROW = 6
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
SCAN_EN_FANOUT = 64
EDGE = 1.0

INTERFACES = [
    ("sample stream", r"^(smp_|clk$|rst_n$)", "south"),
    ("detections", r"^det_", "north"),
    ("register port", r"^reg_", "west"),
    ("test", r"^(scan_|test_mode$)", "east"),
]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(master):
    return master.width * master.height


def utilization(design, masters):
    x0, y0, x1, y1 = design.core()
    used = sum(area(masters[component.master]) for component in design.components.values()
               if masters[component.master].kind in ("CORE", "BLOCK") and not masters[component.master].spacer)
    return 100.0 * used / ((x1 - x0) * (y1 - y0))


def netlist_area(path, masters):
    """Cell and macro area of the synthesized netlist, each flop counted as its scan twin."""
    total = 0.0
    modules = 0
    cell = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            match = cell.match(line)
            if not match or match.group(1) not in masters:
                continue
            name = match.group(1)
            twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", name)
            total += area(masters[twin] if twin in masters else masters[name])
    if modules != 1:
        sys.exit(f"check_floorplan: {path} holds {modules} modules; the area is counted on a flat netlist only")
    return total


def check_outline(check, design, masters, settings, label):
    x0, y0, x1, y1 = design.core()
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["CORE_ASPECT_WIDTH"])
    check.expect(abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                 f"{label}: core {x1 - x0:.2f} x {y1 - y0:.2f} um is {aspect:.3f}:1, not {target}:1")
    return aspect


def macro_rows(check, design, masters, settings):
    """South and north rows of the corner-turn macros, each from west to east."""
    name = settings["SRAM_NAME"]
    macros = sorted((component for component in design.components.values() if component.master == name),
                    key=lambda component: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", component.name)])
    if not check.expect(len(macros) == 2 * MACROS_PER_ROW, f"{len(macros)} macros of {name}, not 12"):
        return [], []
    x0, y0, x1, y1 = design.core()
    south, north = macros[:MACROS_PER_ROW], macros[MACROS_PER_ROW:]
    for row, edge, orient, facing in ((south, "south", "FS", "north"), (north, "north", "N", "south")):
        for component in row:
            box = outline(component, masters[name])
            check.expect(component.status in ("FIXED", "COVER"), f"macro {component.name} is not fixed")
            check.expect(round(component.x * 1000) % 5 == 0 and round(component.y * 1000) % 5 == 0,
                         f"macro {component.name} is off the manufacturing grid")
            check.expect(x0 <= box[0] and box[2] <= x1 and y0 <= box[1] and box[3] <= y1,
                         f"macro {component.name} is outside the core")
            check.expect(component.orient == orient,
                         f"macro {component.name} is {component.orient}; the {edge} row is {orient}, "
                         f"with its pins facing {facing}")
            flush = abs(box[1] - y0) < 0.01 if edge == "south" else abs(box[3] - y1) < 0.01
            check.expect(flush, f"macro {component.name} is not flush with the {edge} core edge")
        for left, right in zip(sorted(row, key=lambda c: c.x), sorted(row, key=lambda c: c.x)[1:]):
            check.expect(outline(left, masters[name])[2] <= right.x,
                         f"macros {left.name} and {right.name} overlap")
        order = [component.x for component in row]
        check.expect(order == sorted(order), f"the {edge} row is not in pulse order from west to east")
        pitch = (x1 - x0) / MACROS_PER_ROW
        for slot, component in enumerate(sorted(row, key=lambda component: component.x)):
            centre = component.x + masters[name].width / 2
            check.expect(abs(centre - (x0 + (slot + 0.5) * pitch)) < 1.0,
                         f"macro {component.name} is off its slot along the strip")
    return sorted(south, key=lambda c: c.x), sorted(north, key=lambda c: c.x)


def check_halos(check, design, masters, settings):
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    blocks = []
    for component in design.components.values():
        if masters[component.master].kind == "BLOCK":
            x0, y0, x1, y1 = outline(component, masters[component.master])
            blocks.append((component.name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    intruders = 0
    for component in design.components.values():
        master = masters[component.master]
        if master.kind != "CORE" or component.status == "UNPLACED":
            continue
        box = outline(component, master)
        for name, keep_out in blocks:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    check.failures.append(f"cell {component.name} lies in the halo of {name}")
    check.expect(intruders <= 5, f"{intruders} cells lie in macro halos")
    rows_inside = sum(1 for row in design.rows for _, keep_out in blocks if overlaps(row, keep_out))
    check.expect(rows_inside == 0, f"{rows_inside} rows reach into macro halos")


def check_pins(check, design, south, north, macro_width):
    die_x0, die_y0, die_x1, die_y1 = design.die
    gaps = {}
    for edge, row in (("south", south), ("north", north)):
        if len(row) == 2 * 3:
            gaps[edge] = (row[2].x + macro_width, row[3].x)
    band = (south[0].y + 0, north[0].y) if south and north else None
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            check.expect(pin.layers == {TOP_LAYER}, f"supply pin {pin.name} is on {sorted(pin.layers)}")
            continue
        check.expect(TOP_LAYER not in pin.layers and "TopMetal2" not in pin.layers,
                     f"pin {pin.name} is on {sorted(pin.layers)}")
        if not check.expect(pin.placed, f"pin {pin.name} is not placed"):
            continue
        side = ("south" if pin.y - die_y0 < EDGE else "north" if die_y1 - pin.y < EDGE else
                "west" if pin.x - die_x0 < EDGE else "east" if die_x1 - pin.x < EDGE else "inside")
        for interface, pattern, wanted in INTERFACES:
            if re.search(pattern, pin.name):
                break
        else:
            check.failures.append(f"pin {pin.name} belongs to no interface")
            continue
        if not check.expect(side == wanted, f"pin {pin.name} ({interface}) is on the {side} edge, not {wanted}"):
            continue
        if wanted in gaps:
            left, right = gaps[wanted]
            check.expect(left < pin.x < right, f"pin {pin.name} is outside the middle gap of the {wanted} row")
        if wanted in ("west", "east") and band:
            check.expect(band[0] < pin.y < band[1], f"pin {pin.name} is not between the macro rows")


def driver(design, masters, net):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins[pin].net == net:
                return ("PIN", pin)
            continue
        master = masters[design.components[instance].master]
        if master.pins.get(pin) == "OUTPUT":
            return (instance, pin)
    return None


def pin_net(design, index):
    """Net of every instance pin."""
    if "pin_net" not in index:
        table = {}
        for net, terms in design.nets.items():
            for term in terms:
                table[term] = net
        index["pin_net"] = table
    return index["pin_net"]


def single_input(master):
    inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
    return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None


def clock_port(design, masters, nets, instance):
    net = nets.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = driver(design, masters, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = masters[design.components[source[0]].master]
        if "CLK" in master.pins and master.pins["CLK"] == "INPUT":
            net = nets.get((source[0], "CLK"))
        elif single_input(master):
            net = nets.get((source[0], single_input(master)[0]))
        else:
            return None
    return None


def follow(design, masters, nets, net):
    """Scan inputs and output ports reached from a net through buffers and inverters, with parity."""
    reached = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, parity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    reached.append(("PIN", pin, parity))
                continue
            master = masters[design.components[instance].master]
            if pin == "SCD":
                reached.append((instance, pin, parity))
            elif master.pins.get(pin) == "INPUT" and single_input(master) and \
                    re.match(r"sg13g2_(buf|inv|dlygate)", master.name):
                output = nets.get((instance, single_input(master)[1]))
                if output:
                    todo.append((output, parity ^ ("inv" in master.name)))
    return reached


def check_scan(check, design, masters, settings):
    index = {}
    nets = pin_net(design, index)
    chains = int(settings["SCAN_CHAINS"])
    synchronizer = re.compile(settings["SYNC_FIRST_STAGE_REGEXP"])
    flops = {name for name, component in design.components.items() if "SCD" in masters[component.master].pins}
    plain = [name for name, component in design.components.items()
             if {"CLK", "D"} <= set(masters[component.master].pins) and
             "SCD" not in masters[component.master].pins]
    check.expect(not plain, f"{len(plain)} flops have no scan input, such as {plain[:3]}")

    stitched = set()
    lengths = []
    for chain in range(chains):
        clock = "clk" if chain < chains - 1 else "reg_clk"
        start = design.pins.get(f"scan_in[{chain}]")
        if not check.expect(start is not None, f"no port scan_in[{chain}]"):
            continue
        net = start.net
        members = []
        ended = False
        while True:
            reached = follow(design, masters, nets, net)
            ports = [item for item in reached if item[0] == "PIN"]
            inputs = [item for item in reached if item[0] != "PIN"]
            if ports and not inputs:
                ended = ports[0][1] == f"scan_out[{chain}]"
                check.expect(ended and ports[0][2] == 0,
                             f"chain {chain} ends at {ports[0][1]} (parity {ports[0][2]})")
                break
            if not check.expect(len(inputs) == 1,
                                f"chain {chain} forks or stops after {len(members)} flops "
                                f"({len(inputs)} scan inputs reached)"):
                break
            instance, _, parity = inputs[0]
            check.expect(parity == 0, f"chain {chain} is inverted ahead of {instance}")
            if not check.expect(instance not in stitched, f"{instance} is in two chains or a loop"):
                break
            stitched.add(instance)
            members.append(instance)
            net = nets.get((instance, "Q"))
        lengths.append(len(members))
        if not ended:
            continue
        foreign = [member for member in members if clock_port(design, masters, nets, member) != clock]
        check.expect(not foreign, f"chain {chain} holds {len(foreign)} flops not clocked from {clock}, "
                                  f"such as {foreign[:2]}")
        if members:
            check.expect(not synchronizer.search(members[-1].replace("\\", "")),
                         f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    missing = flops - stitched
    check.expect(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")

    enable = design.pins.get("scan_en")
    if check.expect(enable is not None, "no port scan_en"):
        reached = 0
        largest = 0
        todo = [enable.net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            terms = [term for term in design.nets.get(net, []) if term[0] != "PIN"]
            largest = max(largest, len(terms))
            for instance, pin in terms:
                master = masters[design.components[instance].master]
                if pin == "SCE":
                    reached += 1
                elif master.pins.get(pin) == "INPUT" and re.match(r"sg13g2_(buf|inv|dlygate)", master.name):
                    todo.append(nets.get((instance, single_input(master)[1])))
        scan_enables = sum(1 for component in design.components.values()
                           if "SCE" in masters[component.master].pins)
        check.expect(reached == scan_enables,
                     f"scan_en reaches {reached} of {scan_enables} scan and clock-gate enables through buffers")
        check.expect(largest <= SCAN_EN_FANOUT, f"a net of the scan_en tree drives {largest} pins")
    return lengths


def check_layers(check, design, masters, settings, south, north):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"the flow routes up to {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    check.expect(settings.get("MIN_ROUTING_LAYER") in LAYERS[:LAYERS.index(TOP_LAYER)],
                 f"the flow routes from {settings.get('MIN_ROUTING_LAYER')}")
    above = LAYERS[LAYERS.index(TOP_LAYER) + 1:]
    for net, layers in design.special_layers.items():
        check.expect(not layers & set(above), f"supply {net} uses {sorted(layers & set(above))}")
        check.expect({"Metal1", "Metal5", TOP_LAYER} <= layers,
                     f"supply {net} lacks rails or straps: {sorted(layers)}")
    check.expect(not design.routed_layers & set(above), f"signal wires on {sorted(design.routed_layers & set(above))}")
    name = settings["SRAM_NAME"]
    for component in south + north:
        box = outline(component, masters[name])
        straps = {shape[0] for shape in design.special_shapes if shape[1] == "Metal5" and shape[2] > 0 and
                  len(shape[3]) == 2 and box[1] < shape[3][0][1] < box[3] and
                  min(shape[3][0][0], shape[3][1][0]) < box[2] and max(shape[3][0][0], shape[3][1][0]) > box[0]}
        check.expect({"VDD", "VSS"} <= straps, f"macro {component.name} has no Metal5 straps of {sorted(straps)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF after the grid and the scan swap")
    parser.add_argument("--placed", help="DEF after placement; without it only the floorplan is checked")
    args = parser.parse_args()

    settings = read_settings(args.config)
    masters = read_lef(args.lef)
    site = next(master for master in masters.values() if master.kind == "SITE")
    check = Check()

    floorplan = Design(args.floorplan, site.height)
    unknown = {component.master for component in floorplan.components.values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {sorted(unknown)}")
    target = float(settings["CORE_UTILIZATION_TARGET"])
    x0, y0, x1, y1 = floorplan.core()
    measured = 100.0 * netlist_area(args.netlist, masters) / ((x1 - x0) * (y1 - y0))
    check.expect(abs(measured - target) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {measured:.2f} % is not {target} %")
    aspect = check_outline(check, floorplan, masters, settings, "floorplan")
    print(f"floorplan: core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1, utilization {measured:.2f} % "
          f"of the scan-ready netlist, {utilization(floorplan, masters):.2f} % after the floorplan's sizing")
    south, north = macro_rows(check, floorplan, masters, settings)
    check_layers(check, floorplan, masters, settings, south, north)
    for region in ("lanes_west", "lanes_east"):
        check.expect(floorplan.groups.get(region), f"no lane region {region}")

    if args.placed:
        placed = Design(args.placed, site.height)
        unknown = {component.master for component in placed.components.values()} - set(masters)
        if unknown:
            sys.exit(f"check_floorplan: no LEF for {sorted(unknown)}")
        check.expect(placed.core() == floorplan.core(), "placement changed the core")
        south, north = macro_rows(check, placed, masters, settings)
        check_halos(check, placed, masters, settings)
        check_pins(check, placed, south, north, masters[settings["SRAM_NAME"]].width)
        check_layers(check, placed, masters, settings, south, north)
        unplaced = [c.name for c in placed.components.values() if c.status == "UNPLACED"]
        check.expect(not unplaced, f"{len(unplaced)} cells are not placed")
        lengths = check_scan(check, placed, masters, settings)
        print(f"placed: utilization {utilization(placed, masters):.2f} %, "
              f"{len(placed.components)} instances, scan chains of {lengths} flops")

    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
