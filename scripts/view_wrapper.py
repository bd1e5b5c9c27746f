"""Top level that holds the block's timing view alone, for timing the view as a chip would."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL of the block's top module")
    parser.add_argument("--module", default="jarvis_glrt")
    parser.add_argument("--top", default="view_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.module)
    except (OSError, ValueError) as error:
        print(f"view_wrapper: {error}", file=sys.stderr)
        return 2

    # Buses by name, with their width from the bits
    buses = {}
    for bit, direction in ports.items():
        found = re.match(r"(\w+)\[(\d+)\]$", bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)

    lines = [f"module {args.top} ({', '.join(buses)});"]
    for name, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in buses)
    lines += [f"  {args.module} u_block ({connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"view_wrapper: {len(buses)} ports, {len(ports)} bits, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
