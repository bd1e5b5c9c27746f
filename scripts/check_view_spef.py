"""Parasitics of the block: header, units, ports and a net with capacitance behind each port."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402

UNITS = {"*T_UNIT": "1 NS", "*C_UNIT": "1 PF", "*R_UNIT": "1 OHM"}
DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def read_spef(path):
    """Header, name map, ports and the total capacitance of each net."""
    header = {}
    names = {}
    ports = {}
    nets = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if key == "*D_NET":
                section = "*D_NET"
                net = names.get(words[1], words[1])
                nets[net] = float(words[2]) if len(words) > 2 else 0.0
                continue
            if section is None and key.startswith("*"):
                header[key] = " ".join(words[1:]).strip('"')
            elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and not key.startswith("*"):
                ports[names.get(key, key).replace("\\", "")] = DIRECTIONS.get(words[1], words[1])
            elif section == "*PORTS" and key.startswith("*") and key in names:
                ports[names[key].replace("\\", "")] = DIRECTIONS.get(words[1], words[1])
    return header, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        wanted = rtl_ports(args.rtl, args.cell)
        header, ports, nets = read_spef(args.spef)
    except (OSError, ValueError) as error:
        print(f"check_view_spef: {error}", file=sys.stderr)
        print("spef: FAIL, not read")
        return 2

    failures = []
    if not header.get("*SPEF", "").startswith("ieee 1481"):
        failures.append(f"not an IEEE 1481 SPEF ({header.get('*SPEF', 'no *SPEF line')})")
    if header.get("*DESIGN") != args.cell:
        failures.append(f"design {header.get('*DESIGN')}, not {args.cell}")
    for key, unit in UNITS.items():
        if header.get(key) != unit:
            failures.append(f"{key} is {header.get(key, 'missing')}, not {unit}")

    missing = sorted(set(wanted) - set(ports))
    for name in missing[:10]:
        failures.append(f"port {name} is not in *PORTS")
    turned = sorted(name for name in set(wanted) & set(ports) if ports[name] != wanted[name])
    for name in turned[:10]:
        failures.append(f"port {name} is {ports[name]}, the RTL has {wanted[name]}")
    unknown = sorted(set(ports) - set(wanted))
    for name in unknown[:10]:
        failures.append(f"*PORTS names {name}, which the RTL does not")
    bare = sorted(name for name in wanted if nets.get(name, 0.0) <= 0.0)
    if bare:
        failures.append(f"{len(bare)} ports have no net with capacitance ({', '.join(bare[:5])})")
    if not nets:
        failures.append("no *D_NET")

    total = sum(nets.values())
    lines = [f"Parasitics {args.spef}", "",
             f"design {header.get('*DESIGN')}, units {', '.join(header.get(key, '-') for key in UNITS)}",
             f"ports {len(ports)} of {len(wanted)}, nets {len(nets)}, total capacitance {total:.3f} pF",
             "", "FAIL" if failures else "PASS"]
    lines += [f"  {failure}" for failure in failures]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"spef: {len(ports)} ports, {len(nets)} nets, {total:.3f} pF: {'FAIL' if failures else 'PASS'}")
    for failure in failures[:20]:
        print(f"spef: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
