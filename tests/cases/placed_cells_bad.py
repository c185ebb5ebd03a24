#!/usr/bin/env python3
import json
import os
import sys

SYNTHESIS = """module prf_cluster(clk, scan_en, a, y);
  input clk;
  input scan_en;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R _101_ (
    .A(a),
    .Y(n1)
  );
  BUFx2_ASAP7_75t_R _102_ (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \\u_out.q_reg$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(y)
  );
endmodule
"""

# cell widths from the ASAP7 LEFs, all 0.27 um high
WIDTHS = {"INVx2_ASAP7_75t_R": 0.216, "SDFHx1_ASAP7_75t_R": 1.35, "BUFx6f_ASAP7_75t_SL": 0.54,
          "BUFx2_ASAP7_75t_R": 0.27, "TIELOx1_ASAP7_75t_R": 0.162}

FLOP = "u_out.q_reg$_DFF_P_"
TAP = ("TAP_TAPCELL_ROW_0_0", "TAPCELL_ASAP7_75t_R", "FIXED")
SYNTHESIZED = [("_101_", "INVx1_ASAP7_75t_R", "PLACED"), ("_102_", "BUFx2_ASAP7_75t_R", "PLACED"),
               (FLOP, "DFFHQNx1_ASAP7_75t_R", "PLACED"), TAP]
SCANNED = [entry if entry[0] != FLOP else (FLOP, "SDFHx1_ASAP7_75t_R", "PLACED") for entry in SYNTHESIZED]
PLACED = [("_101_", "INVx2_ASAP7_75t_R", "PLACED"), (FLOP, "SDFHx1_ASAP7_75t_R", "PLACED"), TAP,
          ("port_a", "BUFx6f_ASAP7_75t_SL", "FIXED"), (f"{FLOP}_1", "TIELOx1_ASAP7_75t_R", "PLACED")]
ROUTED = PLACED + [("hold1", "BUFx2_ASAP7_75t_R", "PLACED")]
FINISHED = ROUTED + [("FILLER_0_1", "FILLER_ASAP7_75t_R", "PLACED")]
STAGES = {"2_floorplan": SYNTHESIZED, "3_scan": SCANNED, "4_stitch": SCANNED, "5_place": PLACED, "6_cts": ROUTED,
          "7_groute": ROUTED, "8_route": ROUTED, "9_eco": ROUTED, "10_finish": FINISHED}
PINS = [("clk", "INPUT"), ("scan_en", "INPUT"), ("a", "INPUT"), ("y", "OUTPUT")]
NETS = [("a", [("PIN", "a"), ("port_a", "A")]), ("port_a_net", [("port_a", "Y"), ("_101_", "A")]),
        ("n1", [("_101_", "Y"), ("hold1", "A")]), ("n2", [("hold1", "Y"), (FLOP, "D")]),
        ("clk", [("PIN", "clk"), (FLOP, "CLK")]), ("scan_en", [("PIN", "scan_en"), (FLOP, "SE")]),
        ("tie", [(f"{FLOP}_1", "L"), (FLOP, "SI")]), ("y", [("PIN", "y"), (FLOP, "QN")])]


def layout(components, nets=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN prf_cluster ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10800 2700 ) ;", f"COMPONENTS {len(components)} ;"]
    for index, (name, master, status) in enumerate(components):
        lines.append(f"    - {name} {master} + {status} ( {1080 * index} 0 ) N ;")
    lines.append("END COMPONENTS")
    if nets:
        lines.append(f"PINS {len(PINS)} ;")
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in PINS]
        lines += ["END PINS", f"NETS {len(NETS)} ;"]
        for name, pins in NETS:
            lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in pins))
            lines.append("      + USE SIGNAL ;")
        lines.append("END NETS")
    return lines + ["END DESIGN"]


def write_build(folder, final, placed_cells):
    level = os.path.join(folder, "prf_cluster")
    power = os.path.join(folder, "signoff", "prf_cluster", "power")
    os.makedirs(level, exist_ok=True)
    os.makedirs(power, exist_ok=True)
    with open(os.path.join(level, "synth.v"), "w") as target:
        target.write(SYNTHESIS)
    for stage, components in STAGES.items():
        with open(os.path.join(level, f"{stage}.def"), "w") as target:
            target.write("\n".join(layout(components, stage == "10_finish")) + "\n")
    with open(os.path.join(level, "final.def"), "w") as target:
        target.write("\n".join(final) + "\n")
    with open(os.path.join(power, "instances.tsv"), "w") as target:
        target.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, master, _ in FINISHED:
            target.write(f"{name}\t{master}\t1e-6\t2e-6\t1e-9\t3.001e-6\n")
    area = sum(WIDTHS.get(master, 0) * 0.27 for _, master, _ in FINISHED)
    figures = {"placed_cells": placed_cells, "synth_cells": 3, "logic_cells": 2, "cell_area_um2": area}
    with open(os.path.join(folder, "signoff", "prf_cluster", "report.json"), "w") as target:
        json.dump({"figures": figures}, target)


output = sys.argv[1]
final = layout(FINISHED)

# whole: passes, so that each case below fails for its own fault
write_build(os.path.join(output, "whole"), final, 5)

# cut: final.def ends inside NETS, as a copy that stopped short
write_build(os.path.join(output, "cut"), final[: final.index("END NETS") - 5], 5)

# miscount: sign-off counted one cell more than the classes hold
write_build(os.path.join(output, "miscount"), final, 6)
