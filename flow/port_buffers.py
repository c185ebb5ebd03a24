#!/usr/bin/env python3
import re
import sys

from flowdata import FlowError, platform_lefs, read_def, read_lefs, read_order, read_settings, run, tcl_round

# two-stage gates and their inverting twins, with the inputs or the output inverted
TWINS = {"inputs": [("OR2", "NAND2"), ("AND2", "NOR2")],
         "output": [("OR2", "NOR2"), ("OR3", "NOR3"), ("AND2", "NAND2"), ("AND3", "NAND3")]}


class Netlist:
    # the placed netlist, changed as the stage will change it, so that each rule sees what the
    # rules before it left
    def __init__(self, design, order, library):
        self.library = library
        self.masters = {name: master for name, (master, *_) in design["components"].items()}
        self.dont_touch = set(order["dont_touch"])
        self.pins = {}
        self.nets = {}
        self.ports = {}
        for net, connections in design["nets"].items():
            self.nets[net] = []
            for owner, pin in connections:
                if owner == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                else:
                    self.nets[net].append((owner, pin))
                    self.pins[(owner, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def direction(self, inst, pin):
        mterm = self.library["masters"][self.masters[inst]]["pins"][pin]
        return None if mterm["use"] in ("POWER", "GROUND") else mterm["direction"]

    def driver(self, net):
        return next((inst for inst, pin in self.nets[net] if self.direction(inst, pin) in ("OUTPUT", "INOUT")), "")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if self.direction(inst, pin) in ("INPUT", "INOUT")]

    def inputs(self, inst):
        pins = self.library["masters"][self.masters[inst]]["pins"]
        return [(inst, pin) for pin in pins if self.direction(inst, pin) in ("INPUT", "INOUT")]

    def connect(self, inst, pin, net):
        old = self.pins.pop((inst, pin), None)
        if old is not None:
            self.nets[old].remove((inst, pin))
        if net is not None:
            self.nets[net].append((inst, pin))
            self.pins[(inst, pin)] = net

    def move_port(self, port, net):
        self.ports[self.port_net[port]].remove(port)
        self.ports.setdefault(net, []).append(port)
        self.port_net[port] = net


def main():
    if len(sys.argv) != 4:
        raise FlowError("usage: port_buffers.py DEF ORDER OUT")
    def_path, order_path, list_path = sys.argv[1:]
    design = read_def(def_path)
    order = read_order(order_path)
    level = design_name(def_path)
    settings = read_settings(f"flow/settings/{level}.tcl")
    library = read_lefs(platform_lefs(level))
    netlist = Netlist(design, order, library)
    masters = library["masters"]
    dbu = library["dbu"]
    inverter, buffer, through = (settings[key] for key in ("port_inverter_cell", "port_buffer_cell", "feedthrough_buffer_cell"))
    for name in (inverter, buffer, through):
        if name not in masters:
            raise FlowError(f"no LEF macro {name}")
    die = design["die"]
    inset = tcl_round(1.0 * dbu)
    changes = []

    def size(master):
        return tuple(round(value * dbu) for value in masters[master]["size"])

    def center(port):
        x1, y1, x2, y2 = design["pins"][port]["box"]
        return (x1 + x2) // 2, (y1 + y2) // 2

    # macros with their halo
    halo = tcl_round(float(settings["macro_halo"]) * dbu)
    macro_boxes = []
    for name in order["instances"]:
        master, x, y, orient = design["components"][name]
        if masters[master]["class"] == "BLOCK":
            width, height = size(master) if orient in ("N", "S", "FN", "FS") else size(master)[::-1]
            macro_boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))

    # inside the core, a micron in from the pin; a pin over a macro gets its cell beside the macro's
    # inner side, at the pin's height
    def by_pin(port, master):
        x, y = center(port)
        width, height = size(master)
        x = min(max(x, die[0] + inset), die[2] - inset - width)
        y = min(max(y, die[1] + inset), die[3] - inset - height)
        for x0, y0, x1, y1 in macro_boxes:
            if x + width <= x0 or x >= x1 or y + height <= y0 or y >= y1:
                continue
            x = x1 if x < die[2] // 2 else x0 - width
        return x, y

    def is_buffer(inst):
        return netlist.masters[inst].startswith("BUF")

    def is_inverter(inst):
        return netlist.masters[inst].startswith("INV")

    def port_of(net):
        return next((port for port in netlist.ports.get(net, []) if design["pins"][port]["direction"] == "INPUT"), "")

    def is_tied(net):
        inst = netlist.driver(net)
        if not inst:
            return False
        if netlist.masters[inst].startswith("TIE"):
            return True
        return is_buffer(inst) and is_tied(netlist.pins[(inst, "A")])

    def twin(inst, side):
        for before, after in TWINS[side]:
            match = re.match(rf"^{before}(x.*)$", netlist.masters[inst])
            if not match:
                continue
            for suffix in (match.group(1), "x2_ASAP7_75t_SL", "x1_ASAP7_75t_SL"):
                if after + suffix in masters:
                    return after + suffix
        return None

    def swap(inst, master, rule, port):
        netlist.masters[inst] = master
        changes.append(f"swap {inst} {master} {rule} {port}")

    def place(inst, location, rule, port):
        netlist.dont_touch.add(inst)
        changes.append(f"place {inst} {location[0]} {location[1]} {rule} {port}")

    def add_cell(name, master, net, loads, output, location, rule, port):
        if name in netlist.masters:
            raise FlowError(f"instance {name} exists already")
        netlist.masters[name] = master
        netlist.dont_touch.add(name)
        netlist.nets[f"{name}_net"] = []
        netlist.connect(name, "A", net)
        netlist.connect(name, "Y", f"{name}_net")
        for inst, pin in loads:
            netlist.connect(inst, pin, f"{name}_net")
        if output:
            netlist.move_port(output, f"{name}_net")
        moved = " ".join(f"{inst} {pin}" for inst, pin in loads)
        changes.append(f"insert {name} {master} {net} {location[0]} {location[1]} {rule} {port} {output or '-'} {moved}".rstrip())

    def label(port):
        return port.replace("[", "_").replace("]", "")

    unbuffered = settings["unbuffered_ports"].split()
    switching = [port for port in order["ports"]
                 if design["pins"][port]["use"] not in ("POWER", "GROUND") and port not in unbuffered]
    switching_set = set(switching)

    # A buffer costs two stages. Where a two-stage gate meets ports, it becomes its inverting twin
    # and the lost inversion goes to the pin, so the port cell costs one stage.

    # gates whose inputs are all ports: an inverter at each pin
    merged = 0
    for inst in order["instances"]:
        pins = netlist.inputs(inst)
        if not pins:
            continue
        ports = [port_of(netlist.pins[pin]) if pin in netlist.pins else None for pin in pins]
        if None in ports:
            raise FlowError(f"{inst}: an input is not connected")
        if not all(port in switching_set for port in ports):
            continue
        master = twin(inst, "inputs")
        if not master:
            continue
        for pin, port in zip(pins, ports):
            name = f"port_{label(port)}_" + re.sub(r"[.\[\]$]", "_", inst.replace("\\", ""))
            add_cell(name, inverter, netlist.pins[pin], [pin], "", by_pin(port, inverter), "gate_of_ports", port)
        swap(inst, master, "gate_of_ports", ports[0])
        merged += 1

    # gates that alone drive an output port: an inverter at the pin
    inverted = 0
    for port in switching:
        net = netlist.port_net[port]
        if design["pins"][port]["direction"] != "OUTPUT":
            continue
        inst = netlist.driver(net)
        if not inst or len(netlist.ports.get(net, [])) != 1 or netlist.loads(net):
            continue
        master = twin(inst, "output")
        if not master:
            continue
        swap(inst, master, "gate_to_output", port)
        add_cell(f"port_{label(port)}", inverter, net, [], port, by_pin(port, inverter), "gate_to_output", port)
        inverted += 1

    # feedthroughs midway, then a buffer at the pin for every other load of an input
    feedthroughs = 0
    buffered_inputs = 0
    for port in switching:
        if design["pins"][port]["direction"] != "INPUT":
            continue
        net = netlist.port_net[port]
        others = []
        for inst, pin in netlist.loads(net):
            if inst in netlist.dont_touch:
                continue
            far = ""
            if is_buffer(inst):
                out = netlist.pins[(inst, "Y")]
                if len(netlist.ports.get(out, [])) == 1 and not netlist.loads(out):
                    far = netlist.ports[out][0]
            if not far:
                others.append((inst, pin))
                continue
            (x1, y1), (x2, y2) = center(port), center(far)
            swap(inst, through, "feedthrough", port)
            place(inst, ((x1 + x2) // 2, (y1 + y2) // 2), "feedthrough", port)
            feedthroughs += 1
        if others:
            add_cell(f"port_{label(port)}", buffer, net, others, "", by_pin(port, buffer), "input_port", port)
            buffered_inputs += 1

    # a buffer at the pin of every other output; one that drives the port alone is taken for it
    outputs = 0
    for port in switching:
        if design["pins"][port]["direction"] != "OUTPUT":
            continue
        net = netlist.port_net[port]
        inst = netlist.driver(net)
        if not inst:
            raise FlowError(f"output {port} has no driving cell")
        if is_tied(net) or inst in netlist.dont_touch:
            continue
        if len(netlist.ports.get(net, [])) == 1 and not netlist.loads(net) and (is_buffer(inst) or is_inverter(inst)):
            master = buffer if is_buffer(inst) else inverter
            swap(inst, master, "output_driver", port)
            place(inst, by_pin(port, master), "output_driver", port)
        else:
            add_cell(f"port_{label(port)}", buffer, net, [], port, by_pin(port, buffer), "output_port", port)
        outputs += 1

    summary = (f"port cells: {merged} gates of ports alone and {inverted} gates to outputs turned inverting, "
               f"{buffered_inputs} inputs and {outputs} outputs buffered at their pins, {feedthroughs} feedthroughs buffered midway")
    print(summary)
    with open(list_path, "w") as handle:
        handle.write(f"# port cells of {level}, written by flow/port_buffers.py from {def_path}\n")
        handle.write(f"# {summary}\n")
        handle.write("\n".join(changes) + "\n")


def design_name(path):
    match = re.search(r"^DESIGN (\S+) ;", open(path).read(4096), re.M)
    if not match:
        raise FlowError(f"{path}: no DESIGN line")
    return match.group(1)


if __name__ == "__main__":
    run(main)
