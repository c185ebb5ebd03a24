#!/usr/bin/env python3
import argparse
import re
import sys

from flowdata import FlowError, platform_lefs, read_def, read_lefs, read_settings


def pin_point(design, masters, inst, pin):
    # centre of the pin's first shape, in the instance's orientation (um)
    dbu = design["dbu"]
    master_name, x, y, orient = design["components"][inst]
    master = masters[master_name]
    shape = master["pins"][pin].get("box")
    if shape is None:
        raise FlowError(f"pin {pin} of {master_name} has no shape")
    width, height = master["size"]
    px = (shape[0] + shape[2]) / 2
    py = (shape[1] + shape[3]) / 2
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    if orient not in ("N", "S", "FN", "FS"):
        raise FlowError(f"{inst} stands in orientation {orient}")
    return x / dbu + px, y / dbu + py


def port_point(design, name):
    x1, y1, x2, y2 = design["pins"][name]["box"]
    return (x1 + x2) / 2 / design["dbu"], (y1 + y2) / 2 / design["dbu"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_path")
    parser.add_argument("settings", nargs="?")
    arguments = parser.parse_args()
    settings_path = arguments.settings or f"flow/settings/{arguments.level}.tcl"

    try:
        settings = read_settings(settings_path)
        fanout_bound = int(settings["tie_max_fanout"])
        distance_bound = float(settings["tie_max_distance"])
        count_bound = int(settings["tie_cells_max"])
        masters = read_lefs(platform_lefs(arguments.level))["masters"]
        design = read_def(arguments.def_path)
        unknown = sorted({entry[0] for entry in design["components"].values()} - set(masters))
        if unknown:
            raise FlowError(f"{unknown[0]} in no LEF")
        ties = sorted(name for name, entry in design["components"].items() if re.match(r"TIE(HI|LO)x", entry[0]))

        # each tie's net, its loads and the farthest of them
        nets = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst in ties and masters[design["components"][inst][0]]["pins"][pin]["direction"] == "OUTPUT":
                    nets[inst] = (net, connections)
        results = []
        for tie in ties:
            if tie not in nets:
                results.append((tie, "-", 0, 0.0, "no net"))
                continue
            net, connections = nets[tie]
            tie_pin = next(pin for inst, pin in connections if inst == tie)
            tx, ty = pin_point(design, masters, tie, tie_pin)
            farthest = (0.0, "-")
            for inst, pin in connections:
                if inst == tie:
                    continue
                x, y = port_point(design, pin) if inst == "PIN" else pin_point(design, masters, inst, pin)
                farthest = max(farthest, (abs(x - tx) + abs(y - ty), pin if inst == "PIN" else f"{inst}/{pin}"))
            results.append((tie, net, len(connections) - 1, farthest[0], farthest[1]))
    except KeyError as error:
        print(f"ERROR  {arguments.def_path}: {error} not found")
        return 2
    except FlowError as error:
        print(f"ERROR  {error}")
        return 2
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR  {arguments.def_path}: {type(error).__name__}: {error}")
        return 2

    failures = 0

    def line(ok, name, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        failures += not ok

    line(0 < len(ties) <= count_bound, "tie cells", f"{len(ties)} (at most {count_bound})")
    for tie, net, loads, distance, load in results:
        if loads == 0:
            line(False, "tie loads", f"{tie} drives nothing")
    if not results:
        return 1

    over = [result for result in results if result[2] > fanout_bound]
    worst = max(results, key=lambda result: result[2])
    line(not over, "tie fanout", f"{len(over)} nets over; worst {worst[1]} of {worst[0]}, {worst[2]} loads "
         f"(at most {fanout_bound})")
    far = [result for result in results if result[3] > distance_bound]
    worst = max(results, key=lambda result: result[3])
    line(not far, "tie distance", f"{len(far)} nets over; worst {worst[4]} on {worst[1]}, {worst[3]:.2f} um "
         f"from {worst[0]} (at most {distance_bound:g})")
    for tie, net, loads, distance, load in sorted(set(over + far))[:10]:
        print(f"      {net}: {tie}, {loads} loads, farthest {load} at {distance:.2f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
