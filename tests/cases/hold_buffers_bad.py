#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# three hold cells: a chain of two on r1/D, with 22 ps past the 8 ps margin, and one on r2/D with 4 ps
COMPONENTS = [("_1_", "DFFHQNx1_ASAP7_75t_R"), ("hold1", "BUFx2_ASAP7_75t_R"), ("hold2", "BUFx2_ASAP7_75t_R"),
              ("hold3", "BUFx4_ASAP7_75t_R"), ("r1", "DFFHQNx1_ASAP7_75t_R"), ("r2", "DFFHQNx1_ASAP7_75t_R")]
TIMER = {
    "func_FF": ["worst\t12.000\t40.000",
                "cell\thold1\tBUFx2_ASAP7_75t_R\t_1_\t10\t10\t20\t20\t30\t30\t40\t40\t30.000\t60.000\tr1/D",
                "cell\thold2\tBUFx2_ASAP7_75t_R\thold1\t20\t20\t30\t30\t40\t40\t50\t50\t30.000\t60.000\tr1/D",
                "cell\thold3\tBUFx4_ASAP7_75t_R\t_1_\t10\t10\t20\t20\t30\t30\t40\t40\t12.000\t40.000\tr2/D"],
    "shift_FF": ["worst\t12.000\t40.000",
                 "cell\thold1\tBUFx2_ASAP7_75t_R\t_1_\t10\t10\t20\t20\t30\t30\t40\t40\t\t\t",
                 "cell\thold2\tBUFx2_ASAP7_75t_R\thold1\t20\t20\t30\t30\t40\t40\t50\t50\t\t\t",
                 "cell\thold3\tBUFx4_ASAP7_75t_R\t_1_\t10\t10\t20\t20\t30\t30\t40\t40\t\t\t"],
    "func_SS": ["worst\t30.000\t20.000",
                "cell\thold1\tBUFx2_ASAP7_75t_R\t_1_\t10\t10\t30\t30\t30\t30\t50\t50\t100.000\t200.000\t",
                "cell\thold2\tBUFx2_ASAP7_75t_R\thold1\t30\t30\t50\t50\t50\t50\t70\t70\t100.000\t200.000\t",
                "cell\thold3\tBUFx4_ASAP7_75t_R\t_1_\t10\t10\t30\t30\t30\t30\t50\t50\t30.000\t20.000\t"],
}
SIGNOFF = {
    ("func", "FF"): ["slack\tmin\thold\t0\t0.030000\tr1/D\t_1_/CLK", "slack\tmin\thold\t0\t0.012000\tr2/D\t_1_/CLK",
                     "worst\tmax\t0.040000", "worst\tmin\t0.012000"],
    ("shift", "FF"): ["slack\tmin\thold\t0\t0.050000\tr1/D\t_1_/CLK", "worst\tmax\t0.040000", "worst\tmin\t0.012000"],
    ("func", "SS"): ["slack\tmax\tsetup\t0\t0.200000\tr1/D\t_1_/CLK", "slack\tmax\tsetup\t0\t0.020000\tr2/D\t_1_/CLK",
                     "worst\tmax\t0.020000", "worst\tmin\t0.030000"],
}


def def_text():
    lines = ["VERSION 5.8 ;", "DESIGN prf_cluster ;", f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in COMPONENTS]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_case(folder):
    release = folder / "release"
    level = release / "prf_cluster"
    level.mkdir(parents=True)
    for stage in ("6_cts", "7_groute", "8_route", "9_eco", "final"):
        (level / f"{stage}.def").write_text(def_text())
    (level / "6_cts.log").write_text("Inserted 3 hold buffers.\nInserted 0 hold buffers.\n")
    for (mode, corner), lines in SIGNOFF.items():
        timing = release / "signoff" / "prf_cluster" / "timing" / mode / corner
        timing.mkdir(parents=True)
        (timing / "sta.tsv").write_text("\n".join(lines) + "\n")
    out = folder / "out" / "prf_cluster"
    out.mkdir(parents=True)
    for name, lines in TIMER.items():
        mode, corner = name.split("_")
        header = f"# hold cells in {mode} at {corner}, written by scripts/hold_buffers.tcl"
        (out / f"{name}.tsv").write_text("\n".join([header] + lines) + "\n")

    return folder


def main():
    root = Path(sys.argv[1])
    for case in ("whole", "cut", "missing"):
        if (root / case).exists():
            shutil.rmtree(root / case)
        write_case(root / case)

    # a timer line cut short, and sign-off's shift run gone
    table = root / "cut" / "out" / "prf_cluster" / "func_FF.tsv"
    lines = table.read_text().splitlines()
    lines[3] = lines[3].rsplit("\t", 3)[0]
    table.write_text("\n".join(lines) + "\n")
    (root / "missing" / "release" / "signoff" / "prf_cluster" / "timing" / "shift" / "FF" / "sta.tsv").unlink()


if __name__ == "__main__":
    main()
