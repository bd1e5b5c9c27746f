#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence proof, less some output ports and with an optional planted fault."""

import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("netlist_copy: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_copy: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # The net stays, so that whatever else reads the end of a chain still sees it
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_copy: no output declaration of {port}")
    return text


def plant(text, cell, replacement, prefix):
    """Swap the first instance of cell under prefix for a cell with the same pins."""
    pattern = re.compile(rf"^(\s*){re.escape(cell)}(\s+\\?{re.escape(prefix)}\S*)", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"netlist_copy: no {cell} under {prefix}")
    print(f"netlist_copy: planted fault {found.group(2).strip()} {cell} -> {replacement}")
    return text[: found.start()] + found.group(1) + replacement + found.group(2) + text[found.end():]


def tie(text, cell, pin):
    """Tie one input pin of every instance of a block to 0."""
    pattern = re.compile(rf"^(\s*{re.escape(cell)}\s+\S+\s*\()(.*?)(\);)", re.M | re.S)
    count = 0

    def connections(found):
        nonlocal count
        body = found.group(2)
        at = body.find(f".{pin}(")
        if at < 0:
            sys.exit(f"netlist_copy: an instance of {cell} has no pin {pin}")
        start = at + len(pin) + 2
        depth = 1
        end = start
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        value = body[start:end - 1].strip()
        width = len(value[1:-1].split(",")) if value.startswith("{") else 1
        count += 1
        return found.group(1) + body[:start] + f"{{{width}{{1'b0}}}}" + body[end - 1:] + found.group(3)

    text = pattern.sub(connections, text)
    if count == 0:
        sys.exit(f"netlist_copy: no instance of {cell}")
    print(f"netlist_copy: tied {pin} of {count} instances of {cell} to 0")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", nargs=2, action="append", default=[], metavar=("CELL", "PIN"),
                        help="tie PIN of every instance of CELL to 0")
    parser.add_argument("--fault", nargs=3, metavar=("CELL", "REPLACEMENT", "PREFIX"),
                        help="swap the first CELL whose instance name begins with PREFIX")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = strip(text, args.remove_port)
    for cell, pin in args.tie:
        text = tie(text, cell, pin)
    if args.fault:
        text = plant(text, *args.fault)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
