"""Ports of the block, bit by bit, from the header of its RTL top module."""

import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def rtl_ports(path, module):
    """Bit name to direction, for the ANSI header of the module."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    header = text[start.end():text.index(");", start.end())]
    ports = {}
    for line in header.splitlines():
        match = PORT.match(line.split("//")[0])
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: module {module} has no ports")
    return ports
