#!/usr/bin/env python3
import math
import sys

from flowdata import FlowError, read_settings, run


def read_loads(path):
    # tie nets, their cells and their loads (database units); nets with a port are kept whole
    dbu = None
    pools = {}
    kept = set()
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "dbu" and len(fields) == 2:
            dbu = int(fields[1])
        elif fields[0] == "tie" and len(fields) == 4:
            net, cell, master = fields[1:]
            pools.setdefault(master, {"cells": [], "loads": [], "nets": []})
            pools[master]["cells"].append(cell)
            pools[master]["nets"].append(net)
        elif fields[0] == "load" and len(fields) == 5 and net is not None:
            inst, pin, x, y = fields[1], fields[2], int(fields[3]), int(fields[4])
            pools[master]["loads"].append((inst, pin, x, y))
        elif fields[0] == "port" and len(fields) == 2 and net is not None:
            kept.add(net)
        else:
            raise FlowError(f"{path}:{number}: not understood: {line.strip()}")
    if dbu is None:
        raise FlowError(f"{path}: no dbu line")
    return dbu, pools, kept


def box(pins):
    xs = [pin[2] for pin in pins]
    ys = [pin[3] for pin in pins]
    return min(xs), min(ys), max(xs), max(ys)


def reach(pins):
    # farthest load from the centre of the group's box, Manhattan
    x1, y1, x2, y2 = box(pins)
    return (x2 - x1 + y2 - y1) / 2


def group(units, fanout, radius):
    # Units are the loads of one instance, kept together where they fit, so that a macro's bus gets
    # one tie. Runs of units along the longer side of the box fill a tie each, and a run that
    # reaches too far is halved.
    pins = [pin for unit in units for pin in unit]
    if len(pins) <= fanout and reach(pins) <= radius:
        return [pins]
    if len(units) == 1:
        if len(pins) == 1:
            return [pins]
        units = [[pin] for pin in pins]
    x1, y1, x2, y2 = box(pins)
    axis = 2 if x2 - x1 >= y2 - y1 else 3
    units = sorted(units, key=lambda unit: (sum(pin[axis] for pin in unit) / len(unit), unit[0][:2]))
    if len(pins) <= fanout:
        middle = len(units) // 2
        return group(units[:middle], fanout, radius) + group(units[middle:], fanout, radius)
    runs = [[]]
    for unit in units:
        if runs[-1] and sum(map(len, runs[-1])) + len(unit) > fanout:
            runs.append([])
        runs[-1].append(unit)
    groups = []
    for run_units in runs:
        groups += group(run_units, fanout, radius)
    return groups


def main():
    if len(sys.argv) != 4:
        raise FlowError("usage: ties.py LEVEL LOADS PLAN")
    level, loads_path, plan_path = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    fanout = int(settings["tie_max_fanout"])
    distance = float(settings["tie_max_distance"])
    dbu, pools, kept = read_loads(loads_path)

    # The groups take half the distance bound, so that legalization and later placement can move
    # a tie by the other half.
    radius = distance / 2 * dbu

    lines = [f"# written by flow/ties.py from {loads_path}"]
    count = 0
    worst_fanout = 0
    worst_reach = 0.0
    for master in sorted(pools):
        pool = pools[master]
        if any(net in kept for net in pool["nets"]):
            lines.append(f"# {master}: a net drives a port, so its ties stay as they are")
            continue
        if not pool["loads"]:
            continue
        units = {}
        for pin in pool["loads"]:
            units.setdefault(pin[0], []).append(pin)
        for pins in group(list(units.values()), fanout, radius):
            x1, y1, x2, y2 = box(pins)
            x = math.floor((x1 + x2) / 2)
            y = math.floor((y1 + y2) / 2)
            lines.append(f"tie tie_shared_{count} {master} {x} {y} " + " ".join(f"{pin[0]} {pin[1]}" for pin in pins))
            count += 1
            worst_fanout = max(worst_fanout, len(pins))
            worst_reach = max(worst_reach, reach(pins) / dbu)
        lines += [f"remove {cell}" for cell in pool["cells"]]
    open(plan_path, "w").write("\n".join(lines) + "\n")
    print(f"ties: {count} tie cells, at most {worst_fanout} loads (bound {fanout}) and {worst_reach:.1f} um "
          f"from the group's centre (bound {distance:g} um)")


if __name__ == "__main__":
    run(main)
