#!/usr/bin/env python3
"""Write bad.def, a four-lane floorplan that breaks the derivative's floorplan and scan targets."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def um(value):
    return round(value * 1000)


def main():
    components = []
    # Lane 1 stops short of the north edge, lane 2 is not mirrored
    lanes = [(4.32, 7.56, "N"), (4.32, 700.0, "FS"), (4004.48, 7.56, "N"), (4004.48, 841.74, "S")]
    for number, (x, y, orient) in enumerate(lanes):
        components.append(f"- u_glrt.u_lane\\[{number}\\].lane glrt_lane + FIXED ( {um(x)} {um(y)} ) {orient} ;")
    # The south row is not flipped, so its pins face the core edge
    for pulse in range(12):
        row, slot = divmod(pulse, 4)
        x = 1100.0 + slot * 440.0 + (200.0 if slot >= 2 else 0.0)
        y = [7.56, 571.5, 1142.82][row]
        orient = ["N", "N", "N"][row]
        components.append(f"- u_glrt.u_front.u_store.g_macro\\[{pulse}\\].u_sram.u_macro {SRAM} "
                          f"+ FIXED ( {um(x)} {um(y)} ) {orient} ;")
    components.append("- u_glrt.u_reg.flop_a sg13g2_sdfrbpq_1 + PLACED ( 2000000 300000 ) N ;")
    components.append("- u_glrt.u_reg.flop_b sg13g2_dfrbpq_1 + PLACED ( 2100000 300000 ) N ;")

    # clk on the west edge, reg_ack on the south edge
    pins = [
        ("clk", "clk", "INPUT", 0, 674000, "Metal3"),
        ("reg_ack", "reg_ack", "OUTPUT", 2000000, 0, "Metal2"),
        ("scan_in[0]", "scan_in_0", "INPUT", 5008800, 674000, "Metal3"),
        ("scan_out[0]", "scan_out_0", "OUTPUT", 5008800, 675000, "Metal3"),
        ("scan_in[12]", "scan_in_12", "INPUT", 5008800, 676000, "Metal3"),
        ("scan_out[12]", "reg_ack", "OUTPUT", 5008800, 677000, "Metal3"),
    ]
    nets = [
        # Chain 0 runs through lane 1 instead of lane 0
        "- scan_in_0 ( PIN scan_in[0] ) ( u_glrt.u_lane\\[1\\].lane scan_in[0] ) ;",
        "- scan_out_0 ( PIN scan_out[0] ) ( u_glrt.u_lane\\[1\\].lane scan_out[0] ) ;",
        "- clk ( PIN clk ) ( u_glrt.u_reg.flop_a CLK ) ( u_glrt.u_reg.flop_b CLK ) ;",
        # Chain 12 holds one flop against two in chain 0
        "- scan_in_12 ( PIN scan_in[12] ) ( u_glrt.u_reg.flop_a SCD ) ;",
        "- reg_ack ( PIN reg_ack ) ( PIN scan_out[12] ) ( u_glrt.u_reg.flop_a Q ) ;",
    ]

    lines = [
        "# Written by tests/cases/floorplan_l4/make_case.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN jarvis_glrt_l4 ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 5008800 1349460 ) ;",
        # A core 5000.16 um wide, not the outline's 6004.32
        "ROW ROW_0 CoreSite 4320 7560 N DO 10417 BY 1 STEP 480 0 ;",
        "ROW ROW_1 CoreSite 4320 1338120 FS DO 10417 BY 1 STEP 480 0 ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
    ]
    for name, net, direction, x, y, layer in pins:
        lines.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {layer} ( -100 0 ) ( 100 200 ) + PLACED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    (HERE / "bad.def").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
