#!/usr/bin/env python3
import math
import re
import sys

from flowdata import FlowError, read_settings, run


def read_view(path):
    # each pin's capacitance and, for outputs, the load axis and output slew of its first arc
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        axes = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", match.group(2))
        templates[match.group(1)] = {int(number): [float(value) for value in values.split(",")] for number, values in axes}
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text):
        body = text[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        if not direction or not capacitance:
            raise FlowError(f"{path}: pin {match.group(1)} has no direction or capacitance")
        pin = {"direction": direction.group(1), "capacitance": float(capacitance.group(1))}
        slew = re.search(r"rise_transition\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", body)
        if pin["direction"] == "output" and slew:
            template = templates.get(slew.group(1))
            if not template or 1 not in template:
                raise FlowError(f"{path}: pin {match.group(1)}: no load axis in {slew.group(1)}")
            values = [float(value) for value in slew.group(2).split(",")]
            if len(values) != len(template[1]):
                raise FlowError(f"{path}: pin {match.group(1)}: {len(values)} slews on {len(template[1])} loads")
            pin["loads"] = template[1]
            pin["slews"] = values
        pins[match.group(1)] = pin
    if not pins:
        raise FlowError(f"{path}: no pins")
    return pins


def interpolate(axis, values, point):
    for index in range(1, len(axis)):
        if point <= axis[index] or index == len(axis) - 1:
            low, high = axis[index - 1], axis[index]
            return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def far_slew(pin, length, resistance, capacitance, load):
    # the driver's slew at the wire's whole load, and the wire's own RC step to the far pin
    wire = capacitance * length
    driver = interpolate(pin["loads"], pin["slews"], wire + load)
    step = math.log(9) * resistance * length * (wire / 2 + load)
    return math.hypot(driver, step)


def main():
    if len(sys.argv) != 5:
        raise FlowError("usage: chain_repeaters.py LEVEL NETS VIEW OUT")
    level, nets_path, view_path, out_path = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    resistance = float(settings["repeater_wire_r"])
    capacitance = float(settings["repeater_wire_c"])
    target = float(settings["repeater_slew"])
    pins = read_view(view_path)

    plans = []
    for number, line in enumerate(open(nets_path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "net" or len(fields) != 8:
            raise FlowError(f"{nets_path}:{number}: not understood: {line.strip()}")
        name, driver, load = fields[1], fields[2], fields[3]
        try:
            x1, y1, x2, y2 = (float(value) for value in fields[4:])
        except ValueError:
            raise FlowError(f"{nets_path}:{number}: not understood: {line.strip()}")
        for pin in (driver, load):
            if pin not in pins:
                raise FlowError(f"{nets_path}:{number}: {pin} is not in {view_path}")
        if "slews" not in pins[driver]:
            raise FlowError(f"{nets_path}:{number}: {driver} drives nothing in {view_path}")
        length = abs(x2 - x1) + abs(y2 - y1)

        # fewest repeaters, evenly along the run, that bring every piece under the target
        count = 0
        while True:
            piece = length / (count + 1)
            slew = far_slew(pins[driver], piece, resistance, capacitance, pins[load]["capacitance"])
            if slew <= target:
                break
            count += 1
            if count > 16:
                raise FlowError(f"{nets_path}:{number}: {name} needs more than 16 repeaters")
        spots = [(x1 + (x2 - x1) * step / (count + 1), y1 + (y2 - y1) * step / (count + 1)) for step in range(1, count + 1)]
        plans.append((name, length, slew, spots))
    if not plans:
        raise FlowError(f"{nets_path}: no nets")

    with open(out_path, "w") as handle:
        handle.write(f"# repeaters on nets between partitions, written by flow/chain_repeaters.py from {nets_path}\n")
        for name, length, slew, spots in plans:
            places = " ".join(f"{x:.3f} {y:.3f}" for x, y in spots)
            handle.write(f"net {name} {length:.1f} {slew:.1f} {len(spots)} {places}".rstrip() + "\n")
    repeaters = sum(len(spots) for _, _, _, spots in plans)
    longest = max(plans, key=lambda plan: plan[1])
    worst = max(plans, key=lambda plan: plan[2])
    print(f"chain repeaters: {len(plans)} nets, {repeaters} repeaters for a {target:g} ps slew at the far pin; "
          f"longest {longest[1]:.1f} um, worst slew {worst[2]:.1f} ps ({worst[0]})")


if __name__ == "__main__":
    run(main)
