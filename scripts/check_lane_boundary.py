#!/usr/bin/env python3
"""Hold the lane's RTL to its boundary registers: one flop behind every load input, flops on every output."""

import argparse
import collections
import json
import subprocess
import sys
import tempfile
from pathlib import Path

TOP = "glrt_lane"
LOAD_PREFIX = "ld_"
RESULT_PREFIX = "res_"
RESULT_READY = "res_ready"
LOAD_READY = "ld_ready"

# res_ready may pass a few gates of the valid's next state, and must end in one flop
READY_GATES = 8
READY_FLOPS = 1


def elaborate(files, json_path):
    script = "; ".join([
        f"read_slang {' '.join(str(name) for name in files)} --top {TOP}",
        f"hierarchy -top {TOP}",
        "proc",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {json_path}",
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"elaboration of {TOP} failed")
    return json.load(open(json_path))["modules"][TOP]


def is_flop(cell):
    return "dff" in cell["type"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="the lane's RTL, packages first")
    args = parser.parse_args()
    for name in args.files:
        if not name.is_file():
            raise SystemExit(f"{name} not found")

    with tempfile.TemporaryDirectory() as folder:
        module = elaborate(args.files, Path(folder) / "lane.json")

    ports = module["ports"]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, f"{name}[{index}]")

    # Readers and drivers of every net
    readers = collections.defaultdict(list)
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            for bit in bits:
                if direction == "input":
                    readers[bit].append((cell_name, pin))
                elif direction == "output":
                    drivers[bit] = (cell_name, pin)

    failures = []
    checked = collections.Counter()

    # Load inputs
    for name, port in ports.items():
        if port["direction"] != "input" or not name.startswith(LOAD_PREFIX):
            continue
        for index, bit in enumerate(port["bits"]):
            loads = readers[bit]
            checked["load input bits"] += 1
            kinds = ", ".join(sorted(f"{module['cells'][cell]['type']}.{pin}" for cell, pin in loads))
            if len(loads) != 1:
                failures.append(f"{name}[{index}] drives {len(loads)} cell inputs ({kinds or 'none'}), not one flop")
            elif not (is_flop(module["cells"][loads[0][0]]) and loads[0][1] == "D"):
                failures.append(f"{name}[{index}] drives {kinds}, not the D input of a flop")

    # Outputs of the result bus and the load ready
    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        if not (name.startswith(RESULT_PREFIX) or name == LOAD_READY):
            continue
        for index, bit in enumerate(port["bits"]):
            checked["output bits"] += 1
            source = drivers.get(bit)
            if source is None or not is_flop(module["cells"][source[0]]) or source[1] != "Q":
                kind = module["cells"][source[0]]["type"] if source else "no cell"
                failures.append(f"{name}[{index}] comes from {kind}, not straight from a flop")

    # Result ready: its forward cone up to the first flops
    if RESULT_READY not in ports:
        failures.append(f"{RESULT_READY} is not a port of {TOP}")
    else:
        gates = set()
        flops = set()
        pending = list(ports[RESULT_READY]["bits"])
        while pending:
            bit = pending.pop()
            for cell_name, pin in readers[bit]:
                cell = module["cells"][cell_name]
                if is_flop(cell):
                    flops.add(names[cell["connections"]["Q"][0]].split("[")[0])
                    continue
                if cell_name in gates:
                    continue
                gates.add(cell_name)
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(out_pin) == "output":
                        pending.extend(bits)
        checked["res_ready cone"] = 1
        if len(gates) > READY_GATES:
            failures.append(f"{RESULT_READY} passes {len(gates)} cells before a flop, more than {READY_GATES}")
        if len(flops) > READY_FLOPS:
            failures.append(f"{RESULT_READY} reaches {len(flops)} registers ({', '.join(sorted(flops))}), "
                            f"more than {READY_FLOPS}")
        print(f"{RESULT_READY}: {len(gates)} cells to {', '.join(sorted(flops)) or 'no register'}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{checked['load input bits']} load input bits, {checked['output bits']} output bits, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
