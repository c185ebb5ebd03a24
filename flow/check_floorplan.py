#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import glob
import os
import re
import sys

ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
WIDE_INTERFACES = ("iss_", "ld_", "res_")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match and not re.search(r"\+ USE (POWER|GROUND)", entry):
            name, layer = match.group(1), match.group(2)
            x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[2:])
            design["pins"][name] = (layer, x + x1, y + y1, x + x2, y + y2)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            pairs = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            design["nets"][match.group(1)] = [(owner.replace("\\", ""), pin) for owner, pin in pairs]
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def main():
    # LEVEL DEF [SETTINGS]
    level, def_path = sys.argv[1], sys.argv[2]
    settings_path = sys.argv[3] if len(sys.argv) > 3 else f"flow/settings/{level}.tcl"
    settings = read_settings(settings_path)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "fakeregfile_64x64.lef")] + glob.glob("build/prf_cluster/prf_cluster.lef")
    sizes = read_sizes(lefs)
    design = read_def(def_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    check = Check()

    # utilization: cells, taps and macros over the core
    area = 0.0
    for master, *_ in design["components"].values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    low = float(settings["utilization"]) - float(settings["utilization_tolerance"])
    high = float(settings["placed_utilization_max"])
    utilization = area / core
    check.judge(low <= utilization <= high, "utilization",
                f"{100 * utilization:.1f}% of {core:.0f} um2, planned {100 * low:.0f}% to {100 * high:.0f}% once scan and repair are in")

    # macros: inside the die, orientation by column, no row within the keep-out
    master = settings.get("macro_master") or settings["partition_master"]
    macros = [(x, y, orient) for name, (m, x, y, orient) in design["components"].items() if m == master]
    expected = int(settings.get("partitions", 0)) or int(settings["macro_rows"]) * int(settings["macro_columns"])
    check.judge(len(macros) == expected, "macro count", f"{len(macros)} {master}, planned {expected}")
    if macros and master in sizes:
        width, height = (round(value * dbu) for value in sizes[master])
        columns = sorted({x for x, _, _ in macros})
        orients = settings.get("macro_orients") or settings["partition_orient"]
        planned = [ORIENTS[name] for name in orients.split()]
        wrong = [(x, y, orient) for x, y, orient in macros
                 if orient != planned[columns.index(x) % len(planned)]]
        check.judge(not wrong, "macro orientation",
                    f"{len(wrong)} of {len(macros)} differ from {orients} by column")
        outside = [m for m in macros if m[0] < x0 or m[1] < y0 or m[0] + width > x1 or m[1] + height > y1]
        check.judge(not outside, "macros inside the core", f"{len(outside)} outside")
        halo = round(float(settings["macro_halo"]) * dbu)
        row_height = round(0.27 * dbu)
        intruding = 0
        for row_x, row_y, row_end in design["rows"]:
            for x, y, _ in macros:
                if (row_x < x + width + halo and row_end > x - halo
                        and row_y < y + height + halo and row_y + row_height > y - halo):
                    intruding += 1
        check.judge(intruding == 0, "macro keep-out", f"{intruding} row pieces within {settings['macro_halo']} um of a macro")

    # pins: wide interfaces south, chains west and east with each twin level
    pins = design["pins"]

    def side(name):
        _, px1, py1, px2, py2 = pins[name]
        if py1 <= y0:
            return "south"
        if py2 >= y1:
            return "north"
        if px1 <= x0:
            return "west"
        if px2 >= x1:
            return "east"
        return "inside"

    wide = [name for name in pins if name.startswith(WIDE_INTERFACES)]
    misplaced = [name for name in wide if side(name) != "south"]
    check.judge(wide and not misplaced, "wide interfaces south",
                f"{len(misplaced)} of {len(wide)} elsewhere{': ' + misplaced[0] if misplaced else ''}")
    chains = [name for name in pins if name.startswith("xbar_")]
    if chains:
        planned_side = {"e_addr_in": "west", "w_addr_out": "west", "e_data_in": "west", "w_data_out": "west",
                        "e_addr_out": "east", "w_addr_in": "east", "e_data_out": "east", "w_data_in": "east"}
        misplaced = [name for name in chains if side(name) != planned_side[re.match(r"xbar_(\w+?)\[", name).group(1)]]
        check.judge(not misplaced, "chain pin sides", f"{len(misplaced)} of {len(chains)} on the wrong edge")
        twins = {"e_addr_in": "e_addr_out", "w_addr_out": "w_addr_in", "e_data_in": "e_data_out", "w_data_out": "w_data_in"}
        unlevel = 0
        for name in chains:
            kind, bit = re.match(r"xbar_(\w+?)(\[\d+\])", name).groups()
            if kind in twins:
                twin = pins.get(f"xbar_{twins[kind]}{bit}")
                if twin is None or twin[0] != pins[name][0] or twin[2] != pins[name][2] or twin[4] != pins[name][4]:
                    unlevel += 1
        check.judge(unlevel == 0, "chain twins level", f"{unlevel} west pins not level with their east twin")

    # routing layers
    top = settings["top_layer"]
    highest = max((pin[0] for pin in pins.values()), key=layer_number, default="none")
    check.judge(settings["signal_layers"].split("-")[-1] == top and layer_number(highest) <= layer_number(top),
                "routing layers", f"signals {settings['signal_layers']}, highest signal pin {highest}, top layer {top}")

    # scan chains: followed from each scan_in through SI and QN, length and level
    nets_of = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            nets_of[(owner, pin)] = net
    limit = int(settings["scan_chain_max"])
    components = design["components"]

    def through_buffers(net):
        # the nets that a net reaches through buffers and inverters of the repair
        reached = [net]
        for current in reached:
            for owner, pin in design["nets"].get(current, []):
                if pin == "A" and owner in components and components[owner][0].startswith(("BUF", "INV", "HB")):
                    following = nets_of.get((owner, "Y"))
                    if following and following not in reached:
                        reached.append(following)
        return reached

    for name in sorted(pin for pin in pins if pin.startswith("scan_in")):
        net = nets_of.get(("PIN", name))
        length = 0
        end = None
        blocks = []
        seen = set()
        while net and net not in seen:
            seen.add(net)
            members = [member for reached in through_buffers(net) for member in design["nets"][reached]]
            end = next((pin for owner, pin in members if owner == "PIN" and pin.startswith("scan_out")), None)
            following = [owner for owner, pin in members if pin == "SI"]
            blocks += [owner for owner, pin in members if pin.startswith("scan_in") and owner != "PIN"]
            if end or not following:
                break
            length += 1
            net = nets_of.get((following[0], "QN"))
        if blocks and length == 0:
            # a partition's own chain, held to the limit at its level; here it must meet no flop of this level
            check.judge(True, f"scan chain {name}", f"runs inside {blocks[0]}")
            continue
        crosses = bool(blocks)
        check.judge(end is not None and 0 < length <= limit and not crosses, f"scan chain {name}",
                    f"{length} flops to {end or 'no scan_out'}, at most {limit}{', into ' + blocks[0] if crosses else ''}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
