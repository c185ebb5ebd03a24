#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from flowdata import FlowError, read_settings  # noqa: E402

LEVELS = ("prf_cluster", "hunza_prf")
HOLD = re.compile(r"hold\d+$")
VT = re.compile(r"_(R|L|SL)$")
STAGES = [("6_cts", "after the clock tree"), ("7_groute", "at global route"), ("8_route", "at detailed route"),
          ("9_eco", "routed test-mode ECO"), ("final", "finish")]
CELL_FIELDS = 15
EXCESS_BINS = [(0, 5), (5, 10), (10, 20), (20, 50), (50, None)]
DELAY_CELLS = ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R",
               "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"]
# input transition (ps) and load (fF) at which the cells are compared: a short net to one BUFx2
DELAY_POINT = {"FF": (10.0, 1.0), "SS": (20.0, 1.0)}
SCRIPT = "scripts/hold_buffers.py"


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file: {path}")
    return Path(path)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


# layout

def hold_components(path):
    found = {}
    declared = None
    read = 0
    with open(need(path)) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("- "):
                read += 1
                fields = line.split()
                if HOLD.search(fields[1]):
                    found[fields[1]] = fields[2]
        else:
            raise Failure(f"{path}: no END COMPONENTS")
    if declared is None or read != declared:
        raise Failure(f"{path}: {read} components read, {declared} declared")
    return found


# the timer's view of each hold cell

def timer_inputs(release, level, out, corner):
    signoff = release / "signoff" / level
    script = need(signoff / "timing" / "func" / corner / "sta.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    root = re.search(r'^set ::so::root "(.*)"$', script, re.M)
    if not match or not root:
        raise Failure(f"{signoff}/timing/func/{corner}/sta.tcl: no Liberty list or root")
    libs = []
    for lib in re.findall(r'"([^"]*)"', match.group(1)):
        if lib.startswith(root.group(1) + "/build/"):
            lib = str(release) + lib[len(root.group(1) + "/build"):]
        libs.append(str(need(lib)))
    (out / f"libs_{corner}.txt").write_text("\n".join(libs) + "\n")
    for source, target in ((signoff / "layout" / "final.odb", out / "final.odb"),
                           (signoff / "parasitics" / f"{corner}.spef", out / f"{corner}.spef")):
        need(source)
        if not target.is_file() or target.stat().st_size != source.stat().st_size:
            shutil.copyfile(source, target)


def run_timer(release, level, out, mode, corner, ends, cpus):
    stem = f"{mode}_{corner}"
    table = out / f"{stem}.tsv"
    if table.is_file():
        return table
    timer_inputs(release, level, out, corner)
    environment = dict(os.environ, HOLD_LIBS=str(out / f"libs_{corner}.txt"), HOLD_ODB=str(out / "final.odb"),
                       HOLD_SPEF=str(out / f"{corner}.spef"), HOLD_SDC=f"constraints/{level}/{mode}.sdc",
                       HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_ROOT=os.getcwd(), HOLD_ENDS=str(ends),
                       HOLD_OUT=str(table) + ".part")
    command = ["taskset", "-c", cpus, "openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               "scripts/hold_buffers.tcl"]
    print(f"timing {level} {stem}", file=sys.stderr)
    with open(out / f"{stem}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        raise Failure(f"the timer stopped with status {status} in {level} {stem} ({out}/{stem}.log)")
    os.replace(str(table) + ".part", table)
    return table


def read_timer(path):
    cells = {}
    worst = None
    with open(need(path)) as handle:
        header = handle.readline()
        if "written by scripts/hold_buffers.tcl" not in header:
            raise Failure(f"{path}:1: not a table of scripts/hold_buffers.tcl")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "worst" and len(fields) == 3:
                worst = (number(fields[1], where), number(fields[2], where))
            elif fields[0] == "cell" and len(fields) == CELL_FIELDS:
                times = [number(value, where) if value else None for value in fields[4:14]]
                cells[fields[1]] = {"master": fields[2], "driver": fields[3], "times": times, "end": fields[14]}
            else:
                raise Failure(f"{where}: not understood: {line.strip()}")
    if worst is None:
        raise Failure(f"{path}: no worst slacks")
    return cells, worst


def cell_delay(times):
    # the larger of the rise and fall delays through the cell, at the min arrivals
    rise_in, fall_in, rise_out, fall_out = times[0:4]
    if None in (rise_in, fall_in, rise_out, fall_out):
        return None
    return max(rise_out - rise_in, fall_out - fall_in)


# sign-off's slack at each end

def signoff_ends(release, level, mode, corner):
    path = need(release / "signoff" / level / "timing" / mode / corner / "sta.tsv")
    ends = {"min": {}, "max": {}}
    worst = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ends:
                    raise Failure(f"{path}:{line_number}: not understood: {line.strip()}")
                slack = number(fields[4], f"{path}:{line_number}") * 1000
                side = ends[fields[1]]
                side[fields[5]] = min(slack, side.get(fields[5], slack))
            elif fields[0] == "worst":
                worst[fields[1]] = number(fields[2], f"{path}:{line_number}") * 1000
    if set(worst) != {"min", "max"}:
        raise Failure(f"{path}: no worst slacks")
    return ends, worst


# the kit's buffers and delay cells

def liberty_cells(corner, names):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = {}
    for vt in ("R",):
        path = need(folder / f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz")
        text = gzip.open(path, "rt").read()
        for name in names:
            at = text.find(f"cell ({name})")
            if at < 0:
                raise Failure(f"{path}: no cell {name}")
            end = text.find("\n  cell (", at + 1)
            body = text[at:end if end > 0 else len(text)]
            area = float(re.search(r"area : ([\d.]+)", body).group(1))
            pin = body[body.find("pin (A)"):]
            capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", pin).group(1))
            tables = {}
            for kind in ("cell_rise", "cell_fall"):
                match = re.search(kind + r' \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);'
                                  r'\s*values \(([^;]*)\);', body)
                if not match:
                    raise Failure(f"{path}: {name}: no {kind} table")
                slews = [float(value) for value in match.group(1).split(",")]
                loads = [float(value) for value in match.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', match.group(3))]
                tables[kind] = (slews, loads, rows)
            found[name] = {"area": area, "capacitance": capacitance, "tables": tables}
    return found


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i = bracket(slews, slew)
    j = bracket(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j] +
            (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def delay_cells():
    rows = {}
    for corner in ("FF", "SS"):
        slew, load = DELAY_POINT[corner]
        for name, cell in liberty_cells(corner, DELAY_CELLS).items():
            delay = max(interpolate(cell["tables"][kind], slew, load) for kind in ("cell_rise", "cell_fall"))
            rows.setdefault(name, {"area": cell["area"], "capacitance": cell["capacitance"]})[corner] = delay
    return rows


# removal of cells past the target, the margins unchanged

def descendants(name, children):
    found = []
    waiting = list(children.get(name, ()))
    while waiting:
        child = waiting.pop()
        found.append(child)
        waiting.extend(children.get(child, ()))
    return found


def removable(cells, children, checks):
    # Each check is (slack key, delay key, target key). A cell goes if every hold path through it, its
    # chain above and its chain below keeps the target at every check after its delay is taken out.
    # A chain above is charged although some of its paths may miss the cell, which errs on the safe side.
    budget = {check: {} for check in range(len(checks))}
    for name, cell in cells.items():
        for index, (slack_key, _, target_key) in enumerate(checks):
            slack = cell[slack_key]
            budget[index][name] = math.inf if slack is None else slack - cell[target_key]
    parents = {name: cell["parent"] for name, cell in cells.items()}

    def ancestors(name):
        found = []
        while parents.get(name):
            name = parents[name]
            found.append(name)
        return found
    gone = set()
    for name in sorted(cells, key=lambda name: (cells[name]["delay_FF"] or math.inf, name)):
        cell = cells[name]
        if any(cell[delay_key] is None for _, delay_key, _ in checks):
            continue
        touched = [name] + ancestors(name) + descendants(name, children)
        if all(budget[index][other] - cell[delay_key] >= 0
               for index, (_, delay_key, _) in enumerate(checks) for other in touched):
            for index, (_, delay_key, _) in enumerate(checks):
                for other in touched:
                    budget[index][other] -= cell[delay_key]
            gone.add(name)
    return gone


# one level

def read_level(release, out, level, cpus):
    settings = read_settings(f"flow/settings/{level}.tcl")
    hold_margin = float(settings["hold_margin"])
    test_margin = float(settings["test_hold_margin"])
    beyond = float(settings["test_hold_beyond"])
    test_target = test_margin + beyond

    layout = hold_components(release / level / "final.def")
    present = {stage: set(hold_components(release / level / f"{stage}.def")) for stage, _ in STAGES[:-1]}
    present["final"] = set(layout)

    out.mkdir(parents=True, exist_ok=True)
    tables = {}
    for mode, corner, ends in (("func", "FF", 1), ("shift", "FF", 1), ("func", "SS", 0)):
        cells, worst = read_timer(run_timer(release, level, out, mode, corner, ends, cpus))
        _, signoff_worst = signoff_ends(release, level, mode, corner)
        if set(cells) != set(layout):
            raise Failure(f"{level} {mode} {corner}: the timer found {len(cells)} hold cells, the layout holds {len(layout)}")
        for index, side in enumerate(("min", "max")):
            if abs(worst[index] - signoff_worst[side]) > 0.01:
                raise Failure(f"{level} {mode} {corner}: worst {side} slack {worst[index]:.3f} ps, "
                              f"sign-off's {signoff_worst[side]:.3f} ps")
        tables[mode, corner] = cells
    func_ends, _ = signoff_ends(release, level, "func", "FF")
    shift_ends, _ = signoff_ends(release, level, "shift", "FF")
    setup_ends, _ = signoff_ends(release, level, "func", "SS")

    cells = {}
    for name, master in layout.items():
        func, shift, slow = tables["func", "FF"][name], tables["shift", "FF"][name], tables["func", "SS"][name]
        stage = next(label for (key, label) in STAGES
                     if all(name in present[later] for later, _ in STAGES[[k for k, _ in STAGES].index(key):]))
        cells[name] = {
            "master": master, "stage": stage,
            "parent": func["driver"] if func["driver"] in layout else None,
            "delay_FF": cell_delay(func["times"]), "delay_shift": cell_delay(shift["times"]),
            "delay_SS": cell_delay(slow["times"]),
            "func": func["times"][8], "shift": shift["times"][8], "slow_hold": slow["times"][8],
            "slow_setup": slow["times"][9], "func_end": func["end"], "shift_end": shift["end"],
        }
    children = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["parent"]:
            children[cell["parent"]].append(name)

    # The test-mode repair after the tree is the last hold repair of its stage, and the repairs number
    # their cells in order, so its cells are the highest numbers of that stage.
    inserted = re.findall(r"Inserted (\d+) hold buffers", need(release / level / "6_cts.log").read_text())
    if not inserted:
        raise Failure(f"{release / level / '6_cts.log'}: no hold repair")
    tree_cells = sorted((name for name, cell in cells.items() if cell["stage"] == STAGES[0][1]),
                        key=lambda name: int(HOLD.search(name).group(0)[4:]))
    tree_shift = set(tree_cells[len(tree_cells) - int(inserted[-1]):])
    for name, cell in cells.items():
        if name in tree_shift:
            cell["mode"], cell["origin"], cell["shift_target"] = "shift", "test mode after the tree", beyond
        elif cell["stage"] == STAGES[3][1]:
            cell["mode"], cell["origin"], cell["shift_target"] = "shift", "routed test-mode ECO", test_target
        else:
            cell["mode"], cell["origin"], cell["shift_target"] = "func", "functional", test_margin
        cell["end"] = cell["func_end"] if cell["mode"] == "func" else cell["shift_end"]
        if not cell["end"]:
            cell["mode"] = None
        cell["test_floor"] = test_margin
        cell["hold_margin"] = hold_margin
    ends = {}
    for name, cell in cells.items():
        if not cell["mode"]:
            continue
        key = (cell["mode"], cell["end"])
        if key not in ends:
            table = func_ends if cell["mode"] == "func" else shift_ends
            slack = table["min"].get(cell["end"])
            if slack is None:
                raise Failure(f"{level}: {cell['end']} has no hold slack in sign-off's {cell['mode']} run at FF")
            target = hold_margin if cell["mode"] == "func" else cell["shift_target"]
            ends[key] = {"slack": slack, "target": target, "cells": [], "setup": setup_ends["max"].get(cell["end"])}
        ends[key]["cells"].append(name)

    strict = [("func", "delay_FF", "hold_margin"), ("shift", "delay_shift", "shift_target"),
              ("slow_hold", "delay_SS", "hold_margin")]
    floor = [("func", "delay_FF", "hold_margin"), ("shift", "delay_shift", "test_floor"),
             ("slow_hold", "delay_SS", "hold_margin")]
    func_only = [("func", "delay_FF", "hold_margin"), ("slow_hold", "delay_SS", "hold_margin")]
    gone = removable(cells, children, strict)

    return {"level": level, "cells": cells, "gone_ids": {id(cells[name]) for name in gone}, "children": children, "ends": ends,
            "hold_margin": hold_margin, "test_margin": test_margin, "test_target": test_target, "beyond": beyond,
            "gone": gone, "gone_floor": removable(cells, children, floor),
            "gone_func": removable(cells, children, func_only)}


# tables

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    print("\n".join(lines) + "\n")


def bin_label(low, high):
    return f"{low} ps and more" if high is None else f"{low} to {high} ps"


def report(data, delays):
    level, cells, ends = data["level"], data["cells"], data["ends"]
    print(f"{level}\n{'-' * len(level)}\n")
    print(f"Generated by ``{SCRIPT}`` from sign-off's timing at FF and SS: {len(cells):,} hold cells. "
          f"Targets: {data['hold_margin']:g} ps in the functional mode, {data['beyond']:g} ps for the test-mode "
          f"repair after the tree, {data['test_target']:g} ps for the routed test-mode ECO, and at least "
          f"{data['test_margin']:g} ps in the test mode for every other cell.\n")

    def origin(cell):
        return f"functional, {cell['stage']}" if cell["origin"] == "functional" else cell["origin"]
    by_origin = collections.Counter(origin(cell) for cell in cells.values())
    labels = [f"functional, {label}" for _, label in STAGES] + ["test mode after the tree", "routed test-mode ECO"]
    table(f"{level}: hold cells by repair", ["repair", "cells", "removable", "removable, test mode held at its margin"],
          [[label, f"{by_origin[label]:,}",
            f"{sum(1 for name in data['gone'] if origin(cells[name]) == label):,}",
            f"{sum(1 for name in data['gone_floor'] if origin(cells[name]) == label):,}"]
           for label in labels if by_origin[label]] +
          [["all", f"{len(cells):,}", f"{len(data['gone']):,}", f"{len(data['gone_floor']):,}"]])
    by_mode = collections.Counter(cell["mode"] or "none" for cell in cells.values())
    masters = collections.defaultdict(list)
    for cell in cells.values():
        masters[cell["master"]].append(cell)
    rows = []
    for master, group in sorted(masters.items(), key=lambda item: -len(item[1])):
        timed = [cell for cell in group if cell["delay_FF"] is not None and cell["delay_SS"] is not None]
        rows.append([f"``{master}``", f"{len(group):,}",
                     f"{sum(cell['delay_FF'] for cell in timed) / len(timed):.1f}" if timed else "",
                     f"{sum(cell['delay_SS'] for cell in timed) / len(timed):.1f}" if timed else "",
                     f"{sum(1 for cell in group if id(cell) in data['gone_ids']):,}"])
    table(f"{level}: hold cells by master, mean delay through the cell on sign-off's parasitics",
          ["master", "cells", "FF delay (ps)", "SS delay (ps)", "removable"], rows)
    if by_mode["none"]:
        print(f"{by_mode['none']:,} hold cells have no timed hold path through them in the mode of their repair.\n")

    past = {key: end for key, end in ends.items() if end["slack"] > end["target"]}
    rows = []
    for low, high in EXCESS_BINS:
        chosen = [end for end in past.values()
                  if end["slack"] - end["target"] >= low and (high is None or end["slack"] - end["target"] < high)]
        rows.append([bin_label(low, high), f"{len(chosen):,}", f"{sum(len(end['cells']) for end in chosen):,}",
                     f"{sum(1 for end in chosen for name in end['cells'] if name in data['gone']):,}"])
    under = [end for end in ends.values() if end["slack"] <= end["target"]]
    rows.append(["at or under the target", f"{len(under):,}", f"{sum(len(end['cells']) for end in under):,}",
                 f"{sum(1 for end in under for name in end['cells'] if name in data['gone']):,}"])
    rows.append(["all ends served", f"{len(ends):,}", f"{sum(len(end['cells']) for end in ends.values()):,}",
                 f"{sum(1 for end in ends.values() for name in end['cells'] if name in data['gone']):,}"])
    table(f"{level}: ends served by hold cells, by hold slack at FF past the target",
          ["excess over the target", "ends", "cells", "removable cells"], rows)

    counts = collections.Counter(min(len(end["cells"]), 6) for end in past.values())
    table(f"{level}: cells per end past its target",
          ["cells on the end", "ends", "cells"],
          [[f"{size}" if size < 6 else "6 and more", f"{counts[size]:,}",
            f"{sum(len(end['cells']) for end in past.values() if min(len(end['cells']), 6) == size):,}"]
           for size in sorted(counts)])

    blocked = collections.Counter()
    for name, cell in cells.items():
        if name in data["gone"]:
            continue
        key = (cell["mode"], cell["end"])
        end = ends.get(key)
        if end is None:
            blocked["no timed hold path"] += 1
        elif end["slack"] <= end["target"]:
            blocked["its end at or under the target"] += 1
        elif name in data["gone_floor"]:
            blocked["the shift target alone (kept at the test margin it goes)"] += 1
        elif name in data["gone_func"]:
            blocked["shift hold below the test margin without it"] += 1
        else:
            blocked["another path through it, or the SS hold, or its delay above the excess"] += 1
    table(f"{level}: hold cells kept, by reason", ["reason", "cells"],
          [[reason, f"{count:,}"] for reason, count in blocked.most_common()])

    setup_cost = [cell for cell in cells.values() if cell["slow_setup"] is not None and cell["slow_setup"] < 50]
    print(f"Setup at SS: {len(setup_cost):,} hold cells lie on paths with less than 50 ps of setup slack "
          f"({sum(1 for name, cell in cells.items() if name in data['gone'] and cell['slow_setup'] is not None and cell['slow_setup'] < 50):,} "
          f"of them removable).\n")

    # single-load chains left after the removal, as delay cells
    children = data["children"]
    chains = []
    for name, cell in cells.items():
        if cell["parent"]:
            continue
        run = [name]
        while len(children.get(run[-1], [])) == 1:
            run.append(children[run[-1]][0])
        if children.get(run[-1]):
            continue
        kept = [member for member in run if member not in data["gone"]]
        if kept and all(cells[member]["delay_FF"] is not None for member in kept):
            chains.append(kept)
    slowest = delays["HB4xp67_ASAP7_75t_R"]
    sizes = [delays[f"HB{size}xp67_ASAP7_75t_R"] for size in range(1, 5)]
    rows = []
    totals = [0, 0, 0, 0.0, 0.0]
    for size in sorted({min(len(chain), 5) for chain in chains}):
        group = [chain for chain in chains if min(len(chain), 5) == size]
        needed = 0
        area_now = 0.0
        area_then = 0.0
        for chain in group:
            # the fewest delay cells that reach the chain's delay, each the smallest that does its share
            delay = sum(cells[member]["delay_FF"] for member in chain)
            count = max(1, math.ceil(delay / slowest["FF"] - 1e-9))
            needed += count
            area_then += count * next((size for size in sizes if size["FF"] >= delay / count), slowest)["area"]
            area_now += sum(delays[VT.sub("_R", cells[member]["master"])]["area"] for member in chain)
        cells_now = sum(len(chain) for chain in group)
        rows.append([f"{size}" if size < 5 else "5 and more", f"{len(group):,}", f"{cells_now:,}", f"{needed:,}",
                     f"{area_now:.1f}", f"{area_then:.1f}"])
        totals = [totals[0] + len(group), totals[1] + cells_now, totals[2] + needed, totals[3] + area_now,
                  totals[4] + area_then]
    rows.append(["all", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}", f"{totals[3]:.1f}", f"{totals[4]:.1f}"])
    table(f"{level}: single-load chains kept after the removal, as HB1xp67 to HB4xp67 cells of at least their FF delay",
          ["cells in the chain", "chains", "cells now", "delay cells", "area now (um2)", "area as delay cells (um2)"],
          rows)
    data["chains"] = totals
    excess = sorted(end["slack"] - end["target"] for end in past.values())
    middle = excess[len(excess) // 2] if excess else 0.0
    print(f"{level} summary: {len(cells)} hold cells on {len(ends)} ends, {len(past)} ends past their target "
          f"(median excess {middle:.1f} ps) with {sum(len(end['cells']) for end in past.values())} cells, "
          f"{len(data['gone'])} cells removable ({len(data['gone_floor'])} with the test mode held at its margin)\n")
    return past


def main():
    parser = argparse.ArgumentParser(description="hold cells past their target, from a release build and its sign-off")
    parser.add_argument("release", type=Path, help="the release build folder, read only")
    parser.add_argument("out", type=Path, help="folder for copies and timer tables")
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--cpus", default="14")
    args = parser.parse_args()
    try:
        delays = delay_cells()
        table("the kit's buffers and delay cells (RVT), worst of rise and fall", [
            "cell", "area (um2)", "input (fF)", f"FF delay (ps) at {DELAY_POINT['FF'][0]:g} ps, {DELAY_POINT['FF'][1]:g} fF",
            f"SS delay (ps) at {DELAY_POINT['SS'][0]:g} ps, {DELAY_POINT['SS'][1]:g} fF", "SS over FF"],
            [[f"``{name}``", f"{row['area']:.4f}", f"{row['capacitance']:.3f}", f"{row['FF']:.1f}", f"{row['SS']:.1f}",
              f"{row['SS'] / row['FF']:.2f}"] for name, row in delays.items()])
        for level in args.level or LEVELS:
            report(read_level(args.release, args.out / level, level, args.cpus), delays)
    except (Failure, FlowError) as error:
        print(f"hold_buffers: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
