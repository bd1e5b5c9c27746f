"""Final netlists of the block: the logical one without physical-only cells, the physical one with them."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SUPPLIES = ["VDD", "VSS"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def physical_masters(lefs):
    """Masters whose LEF class marks them as having no function."""
    masters = set()
    for path in lefs:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+(\w+)\s*(\w*)", body, re.M)
            if found and (found.group(1) in PHYSICAL_CLASSES or found.group(2) in PHYSICAL_CLASSES):
                masters.add(name)
    return masters


def read_netlist(path, module):
    """Port bits with their direction, and instances by master, of one flat module."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"{path}: module {module} has no endmodule")
    body = text[text.index(";", start.end()) + 1:end]
    if re.search(r"^module\s", text[end:], re.M) or re.search(r"^module\s", text[:start.start()], re.M):
        raise ValueError(f"{path}: more than one module")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        instances[name] = master
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logical", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the physical-only masters")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        wanted = rtl_ports(args.rtl, args.cell)
        physical = physical_masters(args.lef)
        logical_ports, logical_cells = read_netlist(args.logical, args.cell)
        physical_ports, physical_cells = read_netlist(args.physical, args.cell)
    except (OSError, ValueError) as error:
        print(f"check_view_netlist: {error}", file=sys.stderr)
        print("netlist: FAIL, not read")
        return 2

    failures = []
    if not physical:
        failures.append("the LEFs name no physical-only master")

    # Ports
    for label, ports, extra in (("logical", logical_ports, set()), ("physical", physical_ports, set(SUPPLIES))):
        missing = sorted(set(wanted) - set(ports))
        unknown = sorted(set(ports) - set(wanted) - extra)
        turned = sorted(name for name in set(wanted) & set(ports) if ports[name] != wanted[name])
        for name in missing[:5]:
            failures.append(f"{label} netlist has no port {name}")
        for name in unknown[:5]:
            failures.append(f"{label} netlist has port {name}, which the RTL does not")
        for name in turned[:5]:
            failures.append(f"{label} netlist has {name} as {ports[name]}, the RTL as {wanted[name]}")
    for name in SUPPLIES:
        if name not in physical_ports:
            failures.append(f"physical netlist has no supply port {name}")

    # Cells
    in_logical = sorted(name for name, master in logical_cells.items() if master in physical)
    if in_logical:
        failures.append(f"logical netlist holds {len(in_logical)} physical-only cells ({in_logical[0]} ...)")
    dropped = sorted(set(logical_cells) - set(physical_cells))
    if dropped:
        failures.append(f"{len(dropped)} cells of the logical netlist are not in the physical one ({dropped[0]} ...)")
    changed = sorted(name for name in set(logical_cells) & set(physical_cells)
                     if logical_cells[name] != physical_cells[name])
    if changed:
        failures.append(f"{len(changed)} cells differ in master between the netlists ({changed[0]} ...)")
    added = {name: master for name, master in physical_cells.items() if name not in logical_cells}
    functional = sorted(name for name, master in added.items() if master not in physical)
    if functional:
        failures.append(f"{len(functional)} cells of the physical netlist are missing from the logical one "
                        f"({functional[0]} ...)")
    if not added:
        failures.append("physical netlist holds no physical-only cell")

    counts = {}
    for master in added.values():
        counts[master] = counts.get(master, 0) + 1
    lines = [f"Netlists {args.logical} and {args.physical}", "",
             f"ports {len(logical_ports)} logical, {len(physical_ports)} physical (RTL {len(wanted)})",
             f"cells {len(logical_cells)} logical, {len(physical_cells)} physical",
             "physical-only cells " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())),
             "", "FAIL" if failures else "PASS"]
    lines += [f"  {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"netlist: {len(logical_cells)} cells logical, {len(physical_cells)} physical, "
          f"{len(added)} physical-only: {'FAIL' if failures else 'PASS'}")
    for failure in failures[:20]:
        print(f"netlist: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
