#!/usr/bin/env python3
"""Hold the four-lane top's floorplan and placed design to the derivative's floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (INTERFACES, Check, check_halos, check_layers, pin_net, read_settings,  # noqa: E402
                             single_input, clock_port)
from layout_db import Design, outline, read_lef  # noqa: E402
import outline as derivation  # noqa: E402

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.005
CHANNEL = (45.0, 65.0)
CHAIN_SPREAD = 0.10
EDGE = 1.0
LANE = derivation.LANE_MODULE

# Lane i's orientation, end and outer edge: its pins face the middle
LANES = {
    0: ("N", "west", "south"),
    1: ("FS", "west", "north"),
    2: ("FN", "east", "south"),
    3: ("S", "east", "north"),
}


def lane_pins(path):
    """Centres of the lane's signal pin shapes in its own coordinates, from its LEF."""
    pins = {}
    name = None
    use = "SIGNAL"
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name, use = words[1], "SIGNAL"
            elif words[0] == "USE" and name:
                use = words[1]
            elif words[0] == "RECT" and name and use == "SIGNAL" and name not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def turn(point, orient, width, height):
    x, y = point
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return x, y


def check_pin_band(check, pins, band):
    """Every signal pin of the lane within the band that faces the logic between the macro rows."""
    outside = sorted(name for name, (x, y) in pins.items() if not band[0] <= y <= band[1])
    check.expect(not outside, f"{len(outside)} lane pins lie outside the pin band {band[0]:.2f} to {band[1]:.2f} um, "
                              f"such as {outside[:2]}")


def lanes_of(check, design, masters, pins):
    """Lane instances by number, each checked for its place and its pin edge."""
    lanes = {}
    for component in design.components.values():
        if component.master != LANE:
            continue
        match = re.search(r"u_lane\\?\[(\d+)\\?\]", component.name)
        if check.expect(match, f"lane {component.name} has no lane number"):
            lanes[int(match.group(1))] = component
    if not check.expect(sorted(lanes) == sorted(LANES), f"lanes {sorted(lanes)}, not 0 to 3"):
        return lanes
    x0, y0, x1, y1 = design.core()
    master = masters[LANE]
    for number, (orient, end, edge) in LANES.items():
        component = lanes[number]
        box = outline(component, master)
        check.expect(component.status in ("FIXED", "FIRM", "COVER"), f"lane {number} is not fixed")
        check.expect(component.orient == orient, f"lane {number} is {component.orient}, not {orient}")
        flush_end = abs(box[0] - x0) < 0.01 if end == "west" else abs(box[2] - x1) < 0.01
        check.expect(flush_end, f"lane {number} is not flush with the {end} core edge")
        flush_edge = abs(box[1] - y0) < 0.01 if edge == "south" else abs(box[3] - y1) < 0.01
        check.expect(flush_edge, f"lane {number} is not flush with the {edge} core edge")
        facing = "east" if end == "west" else "west"
        wanted = box[2] if facing == "east" else box[0]
        away = [name for name, point in pins.items()
                if abs(box[0] + turn(point, component.orient, master.width, master.height)[0] - wanted) > EDGE]
        check.expect(not away, f"lane {number} has {len(away)} pins off its {facing} edge, which faces the middle, "
                               f"such as {sorted(away)[:2]}")
    return lanes


def channels(check, design, masters, lanes):
    """The gap between the two lanes of each end, as (bottom, top)."""
    x0, y0, x1, y1 = design.core()
    gaps = {}
    for end, (south, north) in (("west", (0, 1)), ("east", (2, 3))):
        if south not in lanes or north not in lanes:
            continue
        low = outline(lanes[south], masters[LANE])[3]
        high = outline(lanes[north], masters[LANE])[1]
        gaps[end] = (low, high)
        check.expect(CHANNEL[0] <= high - low <= CHANNEL[1],
                     f"the {end} channel is {high - low:.2f} um high, not about 50 um")
        check.expect(abs((low + high) / 2 - (y0 + y1) / 2) < design.row_height,
                     f"the {end} channel is not at mid-height")
    return gaps


def macro_rows(check, design, masters, sram, lanes):
    """Rows of the corner-turn macros by height, each from west to east."""
    macros = [component for component in design.components.values() if component.master == sram]
    if not check.expect(len(macros) == 12, f"{len(macros)} macros of {sram}, not 12"):
        return []
    x0, y0, x1, y1 = design.core()
    master = masters[sram]
    lane_boxes = [outline(component, masters[LANE]) for component in lanes.values()]
    rows = {}
    for component in macros:
        box = outline(component, master)
        check.expect(component.status in ("FIXED", "FIRM", "COVER"), f"macro {component.name} is not fixed")
        check.expect(round(component.x * 1000) % 5 == 0 and round(component.y * 1000) % 5 == 0,
                     f"macro {component.name} is off the manufacturing grid")
        check.expect(x0 <= box[0] and box[2] <= x1 and y0 <= box[1] and box[3] <= y1,
                     f"macro {component.name} is outside the core")
        for lane in lane_boxes:
            check.expect(not (box[0] < lane[2] and lane[0] < box[2] and box[1] < lane[3] and lane[1] < box[3]),
                         f"macro {component.name} overlaps a lane")
        rows.setdefault(round(component.y, 2), []).append(component)
    ordered = [sorted(rows[y], key=lambda component: component.x) for y in sorted(rows)]
    if not check.expect(len(ordered) >= 2, "the macros stand in one row"):
        return ordered
    for row, edge, orient, facing in ((ordered[0], "south", "FS", "north"), (ordered[-1], "north", "N", "south")):
        for component in row:
            box = outline(component, master)
            flush = abs(box[1] - y0) < 0.01 if edge == "south" else abs(box[3] - y1) < 0.01
            check.expect(flush, f"macro {component.name} is not flush with the {edge} core edge")
            check.expect(component.orient == orient,
                         f"macro {component.name} is {component.orient}; the {edge} row is {orient}, "
                         f"with its pins facing {facing}")
    return ordered


def middle_passages(check, design, rows, master, lanes, settings):
    """Widths of the passages through the middle macro row, west to east: row ends, spacings and the centre gap."""
    if len(rows) != 3:
        return []
    row = rows[1]
    boxes = [outline(component, master) for component in row]
    lane_edges = [outline(component, masters_lane) for component, masters_lane in lanes]
    west = max((box[2] for box in lane_edges if box[2] <= boxes[0][0]), default=design.core()[0])
    east = min((box[0] for box in lane_edges if box[0] >= boxes[-1][2]), default=design.core()[2])
    passages = [boxes[0][0] - west] + [right[0] - left[2] for left, right in zip(boxes, boxes[1:])] + \
        [east - boxes[-1][2]]
    if not check.expect(len(row) == 4, f"the middle macro row holds {len(row)} macros, not 4"):
        return passages
    spacing = float(settings.get("L4_MIDDLE_SPACING", 0))
    gap = float(settings.get("L4_MIDDLE_GAP", 0))
    wanted = [spacing, spacing, gap, spacing, spacing]
    names = ["west row end", "west spacing", "centre gap", "east spacing", "east row end"]
    for name, width, least in zip(names, passages, wanted):
        check.expect(width >= least - 0.5, f"the middle row's {name} is {width:.2f} um wide, under {least:.2f} um")
    return passages


def row_gap(row, master):
    """Widest gap between neighbouring macros of a row."""
    gaps = [(outline(left, master)[2], right.x) for left, right in zip(row, row[1:])]
    return max(gaps, key=lambda gap: gap[1] - gap[0]) if gaps else None


def check_pins(check, design, rows, master, gaps):
    die_x0, die_y0, die_x1, die_y1 = design.die
    row_gaps = {}
    if rows:
        row_gaps = {"south": row_gap(rows[0], master), "north": row_gap(rows[-1], master)}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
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
        if row_gaps.get(wanted):
            left, right = row_gaps[wanted]
            check.expect(left < pin.x < right, f"pin {pin.name} is outside the gap of the {wanted} macro row")
        if wanted in gaps:
            low, high = gaps[wanted]
            check.expect(low < pin.y < high, f"pin {pin.name} is outside the {wanted} channel")


def grid_onto_lanes(check, path, design, masters, lanes):
    """TopMetal1 vias of both supplies inside every lane."""
    vias = []
    net = None
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) via5_6_", line):
                    vias.append((net, float(x) / design.units, float(y) / design.units))
    for number, component in sorted(lanes.items()):
        box = outline(component, masters[LANE])
        nets = {net for net, x, y in vias if box[0] < x < box[2] and box[1] < y < box[3]}
        check.expect({"VDD", "VSS"} <= nets, f"lane {number} gets TopMetal1 vias of {sorted(nets)} only")


def follow(design, masters, nets, net):
    """Scan inputs, lane scan inputs and scan output ports reached from a net through buffers."""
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
            if pin == "SCD" or (master.name == LANE and pin.startswith("scan_in")):
                reached.append((instance, pin, parity))
            elif master.pins.get(pin) == "INPUT" and single_input(master) and \
                    re.match(r"sg13g2_(buf|inv|dlygate)", master.name):
                output = nets.get((instance, single_input(master)[1]))
                if output:
                    todo.append((output, parity ^ ("inv" in master.name)))
    return reached


def check_scan(check, design, masters, settings, lanes, lane_chains):
    nets = pin_net(design, {})
    chains = int(settings["SCAN_CHAINS"])
    synchronizer = re.compile(settings["SYNC_FIRST_STAGE_REGEXP"])
    flops = {name for name, component in design.components.items() if "SCD" in masters[component.master].pins}
    plain = [name for name, component in design.components.items()
             if {"CLK", "D"} <= set(masters[component.master].pins) and "SCD" not in masters[component.master].pins]
    check.expect(not plain, f"{len(plain)} flops have no scan input, such as {plain[:3]}")
    lane_names = {component.name: number for number, component in lanes.items()}
    per_lane = len(lane_chains)

    stitched = set()
    lengths = []
    for chain in range(chains):
        clock = "clk" if chain < chains - 1 else "reg_clk"
        start = design.pins.get(f"scan_in[{chain}]")
        if not check.expect(start is not None, f"no port scan_in[{chain}]"):
            continue
        net = start.net
        members = []
        passed = []
        length = 0
        while True:
            reached = follow(design, masters, nets, net)
            ports = [item for item in reached if item[0] == "PIN"]
            inputs = [item for item in reached if item[0] != "PIN"]
            if ports and not inputs:
                check.expect(ports[0][1] == f"scan_out[{chain}]" and ports[0][2] == 0,
                             f"chain {chain} ends at {ports[0][1]} (parity {ports[0][2]})")
                break
            if not check.expect(len(inputs) == 1, f"chain {chain} forks or stops after {length} flops "
                                                   f"({len(inputs)} scan inputs reached)"):
                break
            instance, pin, parity = inputs[0]
            check.expect(parity == 0, f"chain {chain} is inverted ahead of {instance}")
            if instance in lane_names:
                local = int(re.search(r"\[(\d+)\]", pin).group(1))
                passed.append((lane_names[instance], local))
                length += lane_chains[local]
                net = nets.get((instance, f"scan_out[{local}]"))
                if not check.expect((instance, local) not in stitched, f"lane chain {pin} of {instance} is used twice"):
                    break
                stitched.add((instance, local))
                continue
            if not check.expect(instance not in stitched, f"{instance} is in two chains or a loop"):
                break
            stitched.add(instance)
            members.append(instance)
            length += 1
            net = nets.get((instance, "Q"))
        lengths.append(length)
        wanted = [(chain // per_lane, chain % per_lane)] if chain < len(lanes) * per_lane else []
        check.expect(passed == wanted, f"chain {chain} passes lane chains {passed}, not {wanted}")
        foreign = [member for member in members if clock_port(design, masters, nets, member) != clock]
        check.expect(not foreign, f"chain {chain} holds {len(foreign)} flops not clocked from {clock}, "
                                  f"such as {foreign[:2]}")
        if members and not passed:
            check.expect(not synchronizer.search(members[-1].replace("\\", "")),
                         f"chain {chain} ends on a synchronizer's first stage, {members[-1]}")
    missing = flops - stitched
    check.expect(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    core = lengths[:chains - 1]
    if core and min(core) > 0:
        spread = max(core) / min(core) - 1
        check.expect(spread <= CHAIN_SPREAD, f"chains 0 to {chains - 2} differ by {100 * spread:.1f} % in length, "
                                             f"from {min(core)} to {max(core)} flops")
    return lengths


def plan_utilization(args, design, masters, sram):
    """Utilization as the specification counts it: both levels' scan-ready cells and the macros over the core."""
    top, lanes, macros = derivation.count_top(derivation.read_netlist(args.netlist, masters), masters, sram)
    lane = derivation.count_lane(derivation.read_netlist(args.lane_netlist, masters), masters)
    used = sum(unit.ready for unit in top.values()) + len(lanes) * lane.ready + len(macros) * \
        masters[sram].width * masters[sram].height
    x0, y0, x1, y1 = design.core()
    return 100.0 * used / ((x1 - x0) * (y1 - y0)), lane


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top's flow settings (config.mk)")
    parser.add_argument("--outline", required=True, help="outline.json of the derivative")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and lane LEF")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--netlist", required=True, help="the top's synthesized netlist")
    parser.add_argument("--lane-netlist", required=True, help="the lane's synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF after the grid and the scan swap")
    parser.add_argument("--placed", help="DEF after placement; without it only the floorplan is checked")
    args = parser.parse_args()

    settings = read_settings(args.config)
    target = json.loads(Path(args.outline).read_text())
    masters = read_lef(args.lef)
    if LANE not in masters:
        sys.exit(f"check_floorplan_l4: no LEF for {LANE}")
    pins = lane_pins(args.lane_lef)
    sram = settings["SRAM_NAME"]
    site = next(master for master in masters.values() if master.kind == "SITE")
    check = Check()

    floorplan = Design(args.floorplan, site.height)
    unknown = {component.master for component in floorplan.components.values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan_l4: no LEF for {sorted(unknown)}")
    x0, y0, x1, y1 = floorplan.core()
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um is {aspect:.3f}:1, not {target['aspect']}:1")
    check.expect(abs(x1 - x0 - target["core_width"]) < 0.01 and abs(y1 - y0 - target["core_height"]) < 0.01,
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um is not the outline's "
                 f"{target['core_width']:.2f} x {target['core_height']:.2f} um")
    measured, lane = plan_utilization(args, floorplan, masters, sram)
    check.expect(abs(measured - target["utilization_target_pct"]) <= UTILIZATION_TOLERANCE,
                 f"utilization {measured:.2f} % of both levels' scan-ready cells and the macros is not "
                 f"{target['utilization_target_pct']} %")
    if "lane_pin_band" in target:
        check_pin_band(check, pins, target["lane_pin_band"])
    lanes = lanes_of(check, floorplan, masters, pins)
    gaps = channels(check, floorplan, masters, lanes)
    rows = macro_rows(check, floorplan, masters, sram, lanes)
    passages = middle_passages(check, floorplan, rows, masters[sram],
                               [(component, masters[LANE]) for component in lanes.values()], settings)
    check_layers(check, floorplan, masters, settings, [component for row in rows for component in row], [])
    grid_onto_lanes(check, args.floorplan, floorplan, masters, lanes)
    print(f"floorplan: core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1, utilization {measured:.2f} % "
          f"as the specification counts it, channels {', '.join(f'{h - l:.2f}' for l, h in gaps.values())} um, "
          f"macro rows of {[len(row) for row in rows]}, middle row passages "
          f"{', '.join(f'{width:.2f}' for width in passages)} um")

    if args.placed:
        placed = Design(args.placed, site.height)
        unknown = {component.master for component in placed.components.values()} - set(masters)
        if unknown:
            sys.exit(f"check_floorplan_l4: no LEF for {sorted(unknown)}")
        check.expect(placed.core() == floorplan.core(), "placement changed the core")
        lanes = lanes_of(check, placed, masters, pins)
        gaps = channels(check, placed, masters, lanes)
        rows = macro_rows(check, placed, masters, sram, lanes)
        check_halos(check, placed, masters, settings)
        check_pins(check, placed, rows, masters[sram], gaps)
        unplaced = [c.name for c in placed.components.values() if c.status == "UNPLACED"]
        check.expect(not unplaced, f"{len(unplaced)} cells are not placed")
        lengths = check_scan(check, placed, masters, settings, lanes, target["lane_chain_flops"])
        print(f"placed: {len(placed.components)} instances, scan chains of {lengths} flops "
              f"(a lane chain counted as {target['lane_chain_flops']})")

    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"check_floorplan_l4: {len(check.failures)} failures")
        return 1
    print("check_floorplan_l4: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
