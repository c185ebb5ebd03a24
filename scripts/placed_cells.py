#!/usr/bin/env python3
import argparse
import collections
import functools
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ("prf_cluster", "hunza_prf")
PARTITION = "prf_cluster"
STAGES = {"2_floorplan": "floorplan", "3_scan": "scan", "4_stitch": "stitch", "5_place": "place", "6_cts": "cts",
          "7_groute": "groute", "8_route": "route", "9_eco": "eco", "10_finish": "finish"}
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# cells that the layout adds, by the instance names that the flow and the repairs give them
ADDED = [
    ("port", "port cells", "``flow/port_buffers.tcl`` (``port_``), ``buffer_ports`` (``input``, ``output``)",
     r"port_|input\d+$|output\d+$"),
    ("tie", "tie cells", "``flow/ties.tcl`` (``tie_shared_``), or ``repair_design`` named after the load", None),
    ("repeater", "chain repeaters", "``flow/place.tcl`` from ``flow/chain_repeaters.py`` (``repeater``)", r"repeater\d+$"),
    ("slew", "slew and load buffers", "``repair_design`` (``load_slew``)", r"load_slew\d+$"),
    ("wire", "long-wire buffers", "``repair_design`` (``max_length``)", r"max_length\d+$"),
    ("rebuffer", "setup rebuffers", "``repair_timing -setup`` (``rebuffer``)", r"rebuffer\d+$"),
    ("split", "split-load buffers", "``repair_timing -setup`` (``split``)", r"split\d+$"),
    ("clone", "gate clones", "``repair_timing -setup`` (``clone``)", r"clone\d+$"),
    ("remap", "rebuilt logic", "``repair_timing -setup`` (``remap``)", r"remap\d+$"),
    ("hold", "hold buffers", "``repair_timing -hold``, routed repairs (``hold``)", r"hold\d+$"),
    ("branch", "hold branch buffers", "``flow/hold_branches.tcl`` (``hold_branch_``)", r"hold_branch_\d+$"),
    ("clock", "clock tree buffers", "``clock_tree_synthesis`` (``clkbuf_``)", r"clkbuf_(leaf_)?\d+_|clkload\d+$"),
    ("macro_clock", "macro clock buffers", "``flow/cts.tcl`` (``clkbuf_macro_``)", r"clkbuf_macro_"),
    ("align", "clock alignment buffers", "``flow/clock_align.tcl`` (``clkbuf_align_``)", r"clkbuf_align_"),
]

# synthesized cells that the layout keeps under their own name
SYNTHESIZED = [
    ("kept", "synthesized, same master", "synthesis"),
    ("scan", "scan flops swapped in", "``flow/scan_swap.tcl``"),
    ("twin", "port gates turned inverting", "``flow/port_buffers.tcl``"),
    ("taken", "buffers taken as port cells", "``flow/port_buffers.tcl``"),
    ("resized", "resized", "``repair_design``, ``repair_timing``"),
    ("threshold", "threshold only",
     "``repair_timing``, ``flow/threshold_recovery.tcl``, ``flow/threshold_repair.tcl``"),
]
OTHER = ("other", "other", "no class")

# gate pairs that port_buffers.tcl turns into their inverting twins
TWINS = {("OR2", "NAND2"), ("AND2", "NOR2"), ("OR2", "NOR2"), ("OR3", "NOR3"), ("AND2", "NAND2"), ("AND3", "NAND3")}

# single-input chains, followed back to the net that they split
TRACED = {"port", "repeater", "slew", "wire", "rebuffer", "split", "hold", "branch", "clock", "macro_clock", "align"}


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file: {path}")
    return path


def family(master):
    return VT.sub("", master)


def function(master):
    name = family(master)
    name = name[:name.index("x")] if "x" in name else name
    # the clock tree's inverters are inverters of another drive
    return "INV" if name == "CKINVDC" else name


def unnamed(name):
    return re.fullmatch(r"_\d+_", name) is not None


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def literal(text):
    return f"``{text}``"


def named(name, driver=""):
    if driver == "port":
        return f"{literal(name)} (port)"
    return f"{literal(name)} ({literal(driver)})" if driver else literal(name)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for number, line in enumerate(open(need(path)), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable SIZE")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                master["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Failure(f"LEF macro {name} has no SIZE")
    return masters


def counted(master):
    # as sign-off's placed_cells: a cell in the rows with a signal pin, which leaves out fill, taps and decaps
    signals = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    return master["class"].startswith("CORE") and bool(signals)


def read_synthesis(path, level, masters):
    instances = {}
    header = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
    inside = ended = False
    for number, line in enumerate(open(need(path)), 1):
        if line.startswith(f"module {level}("):
            inside = True
        elif line.startswith("endmodule"):
            ended = inside
        elif inside and (match := header.match(line)):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master not in masters:
                raise Failure(f"{path}:{number}: master {master} is in no LEF")
            if name in instances:
                raise Failure(f"{path}:{number}: instance {name} twice")
            instances[name] = master
    if not ended or not instances:
        raise Failure(f"{path}: no complete module {level} with instances")
    return instances


def read_def(path, masters, nets=True):
    layout = {"die": None, "units": None, "components": {}, "ports": {}, "nets": {}}
    declared = {}
    section = name = None
    header = ended = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("DIEAREA"):
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", text)[:4])
            elif text.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(text.split()[3])
            elif re.fullmatch(r"(COMPONENTS|PINS|NETS) \d+ ;", text):
                section = text.split()[0]
                declared[section] = int(text.split()[1])
            elif text.startswith("END "):
                if text == f"END {section}" and section == "COMPONENTS" and not nets:
                    break
                ended = text == "END DESIGN"
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                if len(words) < 3 or words[2] not in masters:
                    raise Failure(f"{path}:{number}: component of no known master")
                status = next((word for word in words if word in PLACED), "UNPLACED")
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                layout["components"][words[1].replace("\\", "")] = (
                    words[2], status, (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "PINS":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    layout["ports"][name] = None
                if match := re.search(r"DIRECTION (\w+)", text):
                    layout["ports"][name] = match.group(1)
            elif section == "NETS" and nets:
                # the pins come first, up to the first option; the routes after it are skipped
                if text.startswith("- "):
                    words = text.split()
                    name = words[1].replace("\\", "")
                    layout["nets"][name] = []
                    words = words[2:]
                    header = True
                elif header:
                    words = text.split()
                else:
                    continue
                index = 0
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise Failure(f"{path}:{number}: unreadable pins of net {name}")
                    layout["nets"][name].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                header = index == len(words)
    found = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["ports"]), "NETS": len(layout["nets"])}
    if layout["die"] is None or layout["units"] is None or "COMPONENTS" not in declared:
        raise Failure(f"{path}: no DIEAREA, UNITS or COMPONENTS")
    for section in (("COMPONENTS", "PINS", "NETS") if nets else ("COMPONENTS",)):
        if found[section] != declared.get(section):
            raise Failure(f"{path}: {found[section]} {section.lower()} read, {declared.get(section)} declared")
    if nets and not ended:
        raise Failure(f"{path}: no END DESIGN")
    return layout


def read_power(path):
    table = {}
    with open(need(path)) as lines:
        if next(lines, "").rstrip("\n").split("\t") != POWER_COLUMNS:
            raise Failure(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(lines, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(POWER_COLUMNS):
                    raise ValueError
                table[words[0]] = (words[1], *(float(value) for value in words[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable row")
    return table


def read_report(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
        return {name: figures[name] for name in ("placed_cells", "synth_cells", "logic_cells", "cell_area_um2")}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no sign-off figure {error}")


def classify_added(name, master):
    if master.startswith("TIE"):
        return "tie"
    for key, _, _, pattern in ADDED:
        if pattern and re.match(pattern, name):
            return key
    return "other"


def classify_synthesized(before, after, status):
    if before == after:
        return "kept"
    if function(before) == "DFFHQN" and function(after) == "SDFH":
        return "scan"
    if (function(before), function(after)) in TWINS:
        return "twin"
    if function(before) in ("BUF", "INV") and status == "FIXED":
        return "taken"
    if function(before) != function(after):
        return "other"
    return "threshold" if family(before) == family(after) else "resized"


def analyse(build, level, lef_dir, other_limit, largest):
    lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(lef_dir / "fakeregfile_64x64.lef")
    if level != PARTITION:
        lefs.append(build / PARTITION / f"{PARTITION}.lef")
    masters = read_lef(lefs)
    folder = build / level
    synthesized = read_synthesis(folder / "synth.v", level, masters)
    layout = read_def(folder / "final.def", masters)
    power = read_power(build / "signoff" / level / "power" / "instances.tsv")
    report = read_report(build / "signoff" / level / "report.json")
    components = layout["components"]

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    # synthesized cells as sign-off counts them, without macros and partitions
    synth_cells = {name: master for name, master in synthesized.items() if counted(masters[master])}
    if len(synth_cells) != report["synth_cells"]:
        raise Failure(f"{level}: {len(synth_cells)} synthesized cells against sign-off's synth_cells "
                      f"{report['synth_cells']}")

    # a class for every placed standard cell
    classes = {}
    physical = collections.Counter()
    for name, (master, status, _) in components.items():
        if status not in PLACED:
            raise Failure(f"{level}: {name} is not placed")
        kind = masters[master]["class"]
        if not kind.startswith("CORE"):
            physical["partitions" if master == PARTITION else "macros"] += 1
        elif not counted(masters[master]):
            label = ("taps" if "WELLTAP" in kind else "decaps" if "DECAP" in master
                     else "fill" if "SPACER" in kind else "other physical")
            physical[label] += 1
            physical[label + " area"] += area(master)
        elif name in synthesized:
            classes[name] = classify_synthesized(synthesized[name], master, status)
        else:
            classes[name] = classify_added(name, master)
    removed = [name for name in synth_cells if name not in components]

    # count, area and power of each class
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, key in classes.items():
        master = components[name][0]
        if power.get(name, (None,))[0] != master:
            raise Failure(f"{level}: {name} ({master}) has no row of its master in the power table")
        row = totals[key]
        row[0] += 1
        row[1] += area(master)
        for column in range(4):
            row[2 + column] += power[name][1 + column] * 1e3

    # the sums against sign-off
    placed = sum(row[0] for row in totals.values())
    cell_area = sum(row[1] for row in totals.values())
    if totals["other"][0] > other_limit:
        examples = sorted(name for name, key in classes.items() if key == "other")[:5]
        raise Failure(f"{level}: {totals['other'][0]} cells in no class, over {other_limit}: {', '.join(examples)}")
    if placed != report["placed_cells"]:
        raise Failure(f"{level}: the classes add up to {placed} cells against sign-off's placed_cells "
                      f"{report['placed_cells']}")
    if abs(cell_area - report["cell_area_um2"]) > 0.01:
        raise Failure(f"{level}: {cell_area:.3f} um2 of cells against sign-off's cell_area_um2 "
                      f"{report['cell_area_um2']:.3f}")

    # top region: the die less the partitions' outlines
    region = None
    if level != PARTITION:
        units = layout["units"]
        width, height = masters[PARTITION]["size"]
        die = [value / units for value in layout["die"]]
        boxes = [(x / units, y / units, x / units + width, y / units + height)
                 for master, _, (x, y) in components.values() if master == PARTITION]
        for index, box in enumerate(boxes):
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                raise Failure(f"{level}: a partition lies outside the die")
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in boxes[index + 1:]):
                raise Failure(f"{level}: partitions overlap")
        region = (die[2] - die[0]) * (die[3] - die[1]) - len(boxes) * width * height

    # stage of each added cell: the first database from which it stays in every later one; a
    # synthesized cell that was removed goes to the first database without it
    tracked = {name for name in classes if name not in synthesized} | set(removed)
    present = [set(read_def(folder / f"{stage}.def", masters, nets=False)["components"]) & tracked for stage in STAGES]
    stages = collections.defaultdict(collections.Counter)
    names = list(STAGES.values())
    for name in tracked:
        if name in classes:
            if name not in present[-1]:
                raise Failure(f"{level}: {name} is in final.def and not in 10_finish.def")
            first = len(names) - 1
            while first > 0 and name in present[first - 1]:
                first -= 1
            stages[classes[name]][names[first]] += 1
        else:
            gone = next((index for index, held in enumerate(present) if name not in held), len(names) - 1)
            stages["removed"][names[gone]] += 1

    # drivers and pins of the final netlist
    drivers = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                if layout["ports"].get(pin) == "INPUT":
                    drivers[net] = (owner, pin)
                continue
            direction = masters[components[owner][0]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
                outputs[owner].append(net)
            elif direction == "INPUT":
                inputs[owner].append(net)

    # up through added single-input cells to the net that a synthesized cell or a port drives
    def trace(name):
        for _ in range(1000):
            if len(inputs[name]) != 1 or inputs[name][0] not in drivers:
                raise Failure(f"{level}: the chain through {name} cannot be followed")
            net = inputs[name][0]
            owner, pin = drivers[net]
            if owner == "PIN" or owner in synthesized or classes.get(owner) not in TRACED:
                return net, owner, pin
            name = owner
        raise Failure(f"{level}: the chain through {name} does not end")

    # an unnamed gate of synthesis is named by the registers and ports a few gates before it
    @functools.cache
    def sources(net):
        found = collections.Counter()
        waiting, seen = collections.deque([(net, 0)]), set()
        while waiting:
            net, depth = waiting.popleft()
            owner, pin = drivers.get(net, (None, None))
            if owner is None or net in seen or depth > 6:
                continue
            seen.add(net)
            if owner == "PIN":
                found[fold(pin)] += 1
            elif owner not in synthesized:
                waiting += [(net, depth) for net in inputs[owner]]
            elif unnamed(owner):
                waiting += [(net, depth + 1) for net in inputs[owner]]
            else:
                found[fold(owner)] += 1
        return ", ".join(literal(name) for name, _ in found.most_common(2))

    roots = collections.defaultdict(collections.Counter)
    served = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    for name, key in classes.items():
        if key in TRACED:
            net, owner, pin = trace(name)
            root = (net, "port" if owner == "PIN" else f"{owner} {pin}")
            if owner == "PIN":
                group = named(fold(pin), "port")
            elif unnamed(owner):
                group = f"gates after {sources(net)}" if sources(net) else "unnamed gates"
            else:
                group = literal(fold(f"{owner} {pin}"))
            loads = [load for out in outputs[name] for load, _ in layout["nets"][out]
                     if classes.get(load) not in TRACED]
        elif key == "tie":
            loads = [(pin, "port") if load == "PIN" else (load, "") for out in outputs[name]
                     for load, pin in layout["nets"][out] if load != name]
            root = loads[0] if loads else ("no load", "")
            group = named(fold(root[0]), root[1])
        else:
            continue
        roots[key][root] += 1
        served[key][root] += len(loads)
        if key != "port":
            groups[group][key] += 1

    # the largest classes' nets; a port cell's net is its own port, so those are left out
    nets = {}
    for key in sorted((key for key in roots if key != "port"), key=lambda key: -totals[key][0])[:largest]:
        nets[key] = [(root, count, served[key][root],
                      sources(root[0]) if key != "tie" and unnamed(root[1].split()[0]) else "")
                     for root, count in roots[key].most_common(10)]

    return {"level": level, "report": report, "totals": totals, "placed": placed, "cell_area": cell_area,
            "region": region, "physical": physical, "removed": len(removed), "stages": stages, "nets": nets,
            "groups": groups,
            "synth_masters": collections.Counter(family(master) for master in synth_cells.values()),
            "layout_masters": collections.Counter(family(components[name][0]) for name in classes)}


def table(title, header, rows):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines) + "\n"


def write_level(result):
    level = result["level"]
    report = result["report"]
    totals = result["totals"]
    cell_area = result["cell_area"]
    region = result["region"]
    physical = result["physical"]
    labels = {key: label for key, label, *_ in ADDED + SYNTHESIZED + [OTHER]}
    out = [f"{level}\n{'-' * len(level)}\n"]

    rows = [["synthesized cells (logic cells), sign-off", f"{report['synth_cells']:,} ({report['logic_cells']:,})"],
            ["placed_cells, sign-off", f"{report['placed_cells']:,}"],
            ["placed cells, sum of the classes", f"{result['placed']:,}"],
            ["standard-cell area (um2)", f"{cell_area:,.1f}"],
            ["synthesized cells removed by the layout", f"{result['removed']:,}"]]
    for label in ("fill", "taps", "decaps", "other physical"):
        if physical[label]:
            rows.append([f"{label}, not counted (um2)", f"{physical[label]:,} ({physical[label + ' area']:,.1f})"])
    if region is not None:
        rows.append(["top region, the die less the partitions (um2)", f"{region:,.1f}"])
    out.append(table(f"{level}: cell counts", ["figure", "value"], rows))

    header = ["class", "made by", "cells", "area (um2)", "share of cell area"]
    header += ["share of top region"] if region is not None else []
    header += ["leakage (mW)", "switching (mW)", "internal (mW)", "total (mW)"]
    rows = []
    everything = [sum(row[column] for row in totals.values()) for column in range(6)]
    for key, label, made, *_ in SYNTHESIZED + ADDED + [OTHER] + [("all", "all placed cells", "")]:
        values = totals.get(key) if key != "all" else everything
        if not values or not values[0]:
            continue
        count, area, internal, switching, leakage, total = values
        row = [label, made, f"{count:,}", f"{area:,.1f}", f"{100 * area / cell_area:.1f}%"]
        row += [f"{100 * area / region:.2f}%"] if region is not None else []
        rows.append(row + [f"{leakage:.4f}", f"{switching:.3f}", f"{internal:.3f}", f"{total:.3f}"])
    out.append(table(f"{level}: placed cells by origin", header, rows))

    used = [stage for stage in STAGES.values() if any(counts[stage] for counts in result["stages"].values())]
    rows = [[labels[key]] + [f"{result['stages'][key][stage]:,}" for stage in used]
            for key, *_ in ADDED if totals.get(key)]
    rows.append(["synthesized cells removed"] + [f"{result['stages']['removed'][stage]:,}" for stage in used])
    out.append(table(f"{level}: added cells by the first stage that holds them, "
                     "removed cells by the first that lacks them", ["class"] + used, rows))

    for key, entries in result["nets"].items():
        what = "load" if key == "tie" else "net (driver)"
        rows = [[named(*root), f"{count:,}", f"{loads:,}", source] for root, count, loads, source in entries]
        out.append(table(f"{level}: {labels[key]}, the ten {'loads' if key == 'tie' else 'nets'} that take the most",
                         [what, "cells", "loads served", "named sources"], rows))

    keys = [key for key, *_ in ADDED if key in TRACED | {"tie"} and key != "port" and totals.get(key)]
    ranked = sorted(result["groups"].items(), key=lambda item: (-sum(item[1][key] for key in keys), item[0]))
    rows = [[group] + [f"{counts[key]:,}" for key in keys] + [f"{sum(counts[key] for key in keys):,}"]
            for group, counts in ranked[:10]]
    out.append(table(f"{level}: added cells by the driver or load that they serve, indices folded",
                     ["driver or load"] + [labels[key] for key in keys] + ["all"], rows))

    before = result["synth_masters"]
    after = result["layout_masters"]
    changes = sorted(set(before) | set(after), key=lambda name: (before[name] - after[name], name))
    shown = changes if len(changes) <= 15 else changes[:12] + changes[-3:]
    rows = [[literal(name), f"{before[name]:,}", f"{after[name]:,}", f"{after[name] - before[name]:+,}"]
            for name in shown]
    out.append(table(f"{level}: masters of any threshold with the largest changes",
                     ["master", "synthesis", "layout", "change"], rows))
    return "\n".join(out)


def write_block(results):
    partition = results[PARTITION]
    top = results[next(level for level in results if level != PARTITION)]
    copies = top["physical"]["partitions"]
    rows = []
    figures = (("synthesized cells", "synth_cells"), ("logic cells", "logic_cells"), ("placed_cells", "placed_cells"))
    for label, key in figures:
        rows.append([label, f"{partition['report'][key]:,}", f"{top['report'][key]:,}",
                     f"{copies * partition['report'][key] + top['report'][key]:,}"])
    fill = [sum(result["physical"][label] for label in ("fill", "taps", "decaps")) for result in (partition, top)]
    rows.append(["fill, taps and decaps", f"{fill[0]:,}", f"{fill[1]:,}", f"{copies * fill[0] + fill[1]:,}"])
    macros = [partition["physical"]["macros"], top["physical"]["macros"]]
    rows.append(["macros", f"{macros[0]:,}", f"{macros[1]:,}", f"{copies * macros[0] + macros[1]:,}"])
    out = [table(f"the block: {copies} partitions and the top", ["cells", PARTITION, top["level"], "block"], rows)]

    rows = []
    for key, label, *_ in SYNTHESIZED + ADDED + [OTHER]:
        counts = [result["totals"].get(key, [0, 0.0]) for result in (partition, top)]
        if counts[0][0] or counts[1][0]:
            rows.append([label, f"{counts[0][0]:,}", f"{counts[1][0]:,}", f"{copies * counts[0][0] + counts[1][0]:,}",
                         f"{copies * counts[0][1] + counts[1][1]:,.1f}"])
    header = ["class", PARTITION, top["level"], "block", "block area (um2)"]
    out.append(table("the block: placed cells by origin", header, rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Classify each level's placed standard cells by where they come from.")
    parser.add_argument("build", type=Path, help="build folder with LEVEL/ and signoff/LEVEL/")
    parser.add_argument("--level", action="append", choices=LEVELS, help="a level to read (default: both)")
    parser.add_argument("--other", type=int, default=20, help="most cells that may stay in no class (default 20)")
    parser.add_argument("--largest", type=int, default=3, help="classes whose ten largest nets are listed (default 3)")
    arguments = parser.parse_args()

    levels = arguments.level or list(LEVELS)
    results = {}
    try:
        if not os.environ.get("FLOW_HOME"):
            raise Failure("FLOW_HOME is not set, so the cells' LEFs cannot be found")
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
        for level in levels:
            results[level] = analyse(arguments.build, level, lef_dir, arguments.other, arguments.largest)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"placed_cells: FAIL: {error}", file=sys.stderr)
        return 1

    print(f".. generated by scripts/placed_cells.py from {arguments.build}\n")
    for level in levels:
        print(write_level(results[level]))
    if len(results) == len(LEVELS):
        print(write_block(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
