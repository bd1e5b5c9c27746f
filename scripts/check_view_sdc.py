"""Hand-off constraints of the block: mode func with every port budget as a plain number."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ports import rtl_ports  # noqa: E402

CLOCKS = {"core_clk": ("clk", 7.692), "reg_clk": ("reg_clk", 20.0)}
HELD_LOW = ["test_mode", "scan_en"]
UNTIMED_INPUTS = {"rst_n", "reg_rst_n"}
SLOW_CELL_LATE = 1.1235
COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
            "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis", "set_timing_derate",
            "set_max_transition", "set_max_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
            "set_max_fanout", "set_max_capacitance", "set_input_transition", "set_disable_timing"}


def statements(text):
    """Commands of the file with continued lines joined and comments dropped."""
    text = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--cell", default="jarvis_glrt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl, args.cell)
        lines = statements(Path(args.sdc).read_text())
    except (OSError, ValueError) as error:
        print(f"check_view_sdc: {error}", file=sys.stderr)
        print("sdc: FAIL, not read")
        return 2

    failures = []

    # Only plain constraints: no support file, no variables, no reference registers
    for line in lines:
        command = line.split()[0]
        if command not in COMMANDS:
            failures.append(f"command {command} is not a plain constraint ({line[:60]})")
        if "$" in line.replace("$_", "") or "-reference_pin" in line:
            failures.append(f"budget not resolved: {line[:100]}")

    # Clocks
    clocks = {}
    for line in lines:
        found = re.match(r"create_clock -name (\S+) -period ([\d.]+).*get_ports \{?(\w+)\}?\]", line)
        if found:
            clocks[found.group(1)] = (found.group(3), float(found.group(2)))
    for name, (port, period) in CLOCKS.items():
        if name not in clocks:
            failures.append(f"no clock {name}")
        elif clocks[name][0] != port or abs(clocks[name][1] - period) > 0.0005:
            failures.append(f"clock {name} is {clocks[name][1]} ns on {clocks[name][0]}, not {period} ns on {port}")
        if not any(re.match(rf"set_propagated_clock .*\b{name}\b", line) for line in lines):
            failures.append(f"clock {name} is not propagated")

    # Mode func
    for port in HELD_LOW:
        if not any(re.match(rf"set_case_analysis 0 \[get_ports \{{?{port}\}}?\]", line) for line in lines):
            failures.append(f"{port} is not held at 0")

    # Grade of the slow corner
    derate = [line for line in lines if line.startswith("set_timing_derate") and "-late" in line
              and "-cell_delay" in line]
    if not derate or abs(float(derate[0].split()[-1]) - SLOW_CELL_LATE) > 1e-4:
        failures.append(f"no late cell derate of {SLOW_CELL_LATE}")

    # Port budgets, both sides of every data port
    budgets = {}
    for line in lines:
        found = re.match(r"set_(input|output)_delay (-?[\d.]+) .*-clock \[get_clocks \{?(\w+)\}?\].*?(-max|-min)"
                         r".*\[get_ports \{([^}]+)\}\]$", line)
        if found:
            kind, value, clock, side, port = found.groups()
            budgets.setdefault(port, {})[side] = (kind, clock, float(value))
    clock_ports = {port for port, _ in CLOCKS.values()}
    for port, direction in ports.items():
        if port in clock_ports or port in UNTIMED_INPUTS or port in HELD_LOW:
            continue
        kind = "input" if direction == "input" else "output"
        found = budgets.get(port, {})
        for side in ("-max", "-min"):
            if side not in found:
                failures.append(f"{port} has no {kind} delay {side}")
            elif found[side][0] != kind:
                failures.append(f"{port} has an {found[side][0]} delay, but is an {kind}")
    unknown = sorted(set(budgets) - set(ports))
    for port in unknown[:5]:
        failures.append(f"budget on {port}, which is no port of the block")

    lines_out = [f"Constraints {args.sdc}", "",
                 "clocks " + ", ".join(f"{name} {period} ns on {port}" for name, (port, period) in clocks.items()),
                 f"ports with budgets {len(budgets)} of {len(ports)}",
                 "", "FAIL" if failures else "PASS"]
    lines_out += [f"  {failure}" for failure in failures[:40]]
    Path(args.report).write_text("\n".join(lines_out) + "\n")
    print(f"sdc: {len(clocks)} clocks, {len(budgets)} ports with budgets: {'FAIL' if failures else 'PASS'}")
    for failure in failures[:20]:
        print(f"sdc: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
