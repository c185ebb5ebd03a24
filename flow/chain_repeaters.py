#!/usr/bin/env python3
import math
import re
import sys

from flowdata import FlowError, read_settings, run


def read_view(path):
    # each pin's text, and the load axis of each table template
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2)))
        axes = dict(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", match.group(2)))
        for number, variable in variables.items():
            if variable == "total_output_net_capacitance" and number in axes:
                templates[match.group(1)] = (int(number), [float(value) for value in axes[number].split(",")])
    pins = {}
    starts = [(match.group(1), match.end()) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text)]
    for index, (name, begin) in enumerate(starts):
        pins[name] = text[begin:starts[index + 1][1] if index + 1 < len(starts) else len(text)]
    if not pins:
        raise FlowError(f"{path}: no pins")
    return {"path": path, "templates": templates, "pins": pins}


def view_pin(view, name):
    # capacitance, and for an output the output slew of its first arc against the load
    if name not in view["pins"]:
        raise FlowError(f"{name} is not in {view['path']}")
    body = view["pins"][name]
    direction = re.search(r"direction\s*:\s*(\w+)", body)
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
    if not direction or not capacitance:
        raise FlowError(f"{view['path']}: pin {name} has no direction or capacitance")
    pin = {"direction": direction.group(1), "capacitance": float(capacitance.group(1))}
    slew = re.search(r"rise_transition\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", body)
    if pin["direction"] == "output" and slew:
        if slew.group(1) not in view["templates"]:
            raise FlowError(f"{view['path']}: pin {name}: no load axis in {slew.group(1)}")
        number, loads = view["templates"][slew.group(1)]
        values = [float(value) for value in slew.group(2).split(",")]
        # one row against the load, or the first row (the quickest input edge) of a table by input slew and load
        if len(values) != len(loads):
            raise FlowError(f"{view['path']}: pin {name}: {len(values)} slews on {len(loads)} loads")
        pin["loads"] = loads
        pin["slews"] = values
    return pin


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
    view = read_view(view_path)
    pins = {}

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
                pins[pin] = view_pin(view, pin)
        if pins[driver]["direction"] != "output":
            raise FlowError(f"{nets_path}:{number}: {driver} is not an output in {view_path}")
        length = abs(x2 - x1) + abs(y2 - y1)

        # an output that the view gives no arc is not timed, and its net is left as it is
        if "slews" not in pins[driver]:
            plans.append((name, length, None, []))
            continue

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
            reading = "-" if slew is None else f"{slew:.1f}"
            handle.write(f"net {name} {length:.1f} {reading} {len(spots)} {places}".rstrip() + "\n")
    timed = [plan for plan in plans if plan[2] is not None]
    if not timed:
        raise FlowError(f"{nets_path}: no net has a timed driver")
    repeaters = sum(len(spots) for _, _, _, spots in plans)
    longest = max(plans, key=lambda plan: plan[1])
    worst = max(timed, key=lambda plan: plan[2])
    print(f"chain repeaters: {len(plans)} nets ({len(plans) - len(timed)} with an untimed driver), {repeaters} "
          f"repeaters for a {target:g} ps slew at the far pin; longest {longest[1]:.1f} um, worst slew "
          f"{worst[2]:.1f} ps ({worst[0]})")


if __name__ == "__main__":
    run(main)
