#!/usr/bin/env python3
"""Write the scan capture check's reference and chain map from the routed and synthesized netlists."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
REFERENCE_FLOP = re.compile(r"DFFHQNx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO = "fakeregfile_64x64"
PARTITION = "prf_cluster"

STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
REFERENCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?$")
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|\d+$")


class Netlist:
    """One flat module: its ports, instances and the loads of every net."""

    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        start = text.find("module ")
        end = text.rfind("endmodule")
        if start < 0 or end < 0:
            sys.exit(f"{path}: no module")
        header_end = text.index(";", start)
        self.name = text[start + len("module "):header_end].split("(")[0].strip()
        self.widths = {}
        self.instances = {}
        self.loads = defaultdict(list)
        for statement in text[header_end + 1:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = name.strip()
                    self.widths[name] = (int(msb), int(lsb)) if msb is not None else None
                continue
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not read: {statement[:80]}")
            instance = STATEMENT.match(statement)
            if not instance:
                sys.exit(f"{path}: statement not understood: {statement[:80]}")
            cell, name, body = instance.groups()
            pins = {}
            marks = list(PIN.finditer(body))
            for index, mark in enumerate(marks):
                stop = marks[index + 1].start() if index + 1 < len(marks) else len(body)
                expression = body[mark.end():stop].rstrip().rstrip(",").rstrip()
                if not expression.endswith(")"):
                    sys.exit(f"{path}: pin {mark.group(1)} of {name} not understood")
                pins[mark.group(1)] = self.bits(expression[:-1].strip(), path)
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or (cell == PARTITION and pin != "scan_in"):
                    continue
                for position, net in enumerate(nets):
                    if net is not None:
                        self.loads[net].append((name, pin, len(nets) - 1 - position))

    def bits(self, expression, path):
        """Nets of an expression, most significant first; None for a constant or an open pin."""
        if not expression:
            return [None]
        if expression.startswith("{"):
            if not expression.endswith("}"):
                sys.exit(f"{path}: concatenation not understood: {expression[:80]}")
            nets = []
            for part in expression[1:-1].split(","):
                nets.extend(self.bits(part.strip(), path))
            return nets
        if CONSTANT.match(expression):
            return [None]
        reference = REFERENCE.match(expression)
        if not reference:
            sys.exit(f"{path}: net not understood: {expression[:80]}")
        name, index = reference.groups()
        if index is not None:
            return [f"{name} [{index}]"]
        width = self.widths.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name} [{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + plain(name) + " "


def is_scan_out(net):
    return port_bit(net, "scan_out") is not None


def trace(netlist, net):
    """Follow a net through buffers and inverters to the scan pins that it reaches."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if is_scan_out(current):
            ends.append(("port", current, parity))
        for name, pin, bit in netlist.loads.get(current, []):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", name, parity))
            elif cell == PARTITION and pin == "scan_in":
                ends.append(("partition", (name, bit), parity))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted = 1 if INVERTER.match(cell) else 0
                for output in pins.get("Y", [None]):
                    if output is not None:
                        pending.append((output, parity ^ inverted))
    return ends


def port_bit(net, port):
    found = re.fullmatch(rf"{port} \[(\d+)\]", net)
    return int(found.group(1)) if found else None


def chains_of(netlist, path):
    """Each chain from scan_in[c] to scan_out[c]: its flops, or a partition's chain, with parities."""
    chains = []
    on_chain = set()
    width = netlist.widths.get("scan_in")
    if not width:
        sys.exit(f"{path}: no scan_in port")
    for chain in range(abs(width[0] - width[1]) + 1):
        ends = trace(netlist, f"scan_in [{chain}]")
        flops = []
        parity = 0
        while True:
            if len(ends) != 1:
                found = ", ".join(f"{kind} {plain(str(what))}" for kind, what, _ in ends) or "nothing"
                where = plain(flops[-1][0]) if flops else f"scan_in[{chain}]"
                sys.exit(f"{path}: chain {chain}: {where} reaches {found}, not one scan input")
            kind, what, step = ends[0]
            if kind == "port":
                if port_bit(what, "scan_out") != chain:
                    sys.exit(f"{path}: chain {chain} ends at {what}")
                chains.append({"flops": flops, "out": parity ^ step})
                break
            if kind == "partition":
                instance, bit = what
                _, pins = netlist.instances[instance]
                outputs = pins["scan_out"]
                source = outputs[len(outputs) - 1 - bit]
                after = trace(netlist, source)
                if len(after) != 1 or after[0][0] != "port" or port_bit(after[0][1], "scan_out") != chain:
                    sys.exit(f"{path}: chain {chain}: scan_out[{bit}] of {plain(instance)} does not reach scan_out[{chain}] alone")
                chains.append({"partition": (instance, bit), "in": parity ^ step, "out": after[0][2]})
                break
            if what in on_chain:
                sys.exit(f"{path}: chain {chain} returns to {plain(what)}")
            on_chain.add(what)
            parity ^= step
            flops.append((what, parity))
            _, pins = netlist.instances[what]
            # a scan flop holds its SI and drives the inverse on QN
            parity ^= 1
            ends = trace(netlist, pins["QN"][0])
    every = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    missed = sorted(every - on_chain)
    for name in missed:
        print(f"unmatched: {plain(name)} is a scan flop on no chain")
    return chains, missed


def reference_names(path):
    flops = []
    macros = []
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
            if not found:
                continue
            if REFERENCE_FLOP.match(found.group(1)):
                flops.append(found.group(2))
            elif found.group(1) == MACRO:
                macros.append(found.group(2))
    return flops, macros


def write_reference(path, out, level, order):
    """The synthesized netlist with its own module names, flops that can be set, and the load tasks."""
    with open(path) as source:
        text = source.read()
    text = re.sub(rf"^(\s*module\s+){level}\b", rf"\g<1>{level}_reference", text, flags=re.M)
    text = re.sub(rf"^(\s*){PARTITION}(\s+\\)", rf"\g<1>{PARTITION}_reference\g<2>", text, flags=re.M)
    text = re.sub(r"^(\s*)DFFHQNx\d+_ASAP7_75t_\w+(\s)", r"\g<1>capture_reference_flop\g<2>", text, flags=re.M)
    text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)S?L(\s)", r"\g<1>R\g<2>", text, flags=re.M)
    width = len(order)
    tasks = [f"  task automatic capture_load(input logic [{width - 1}:0] state);"]
    tasks += [f"    {escaped(name)}.state = state[{index}];" for index, name in enumerate(order)]
    tasks += ["  endtask", "", f"  function automatic logic [{width - 1}:0] capture_unload();"]
    tasks += [f"    capture_unload[{index}] = {escaped(name)}.state;" for index, name in enumerate(order)]
    tasks += ["  endfunction", ""]
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(tasks) + "\n" + text[end:]
    out.write(f"// written by tb/capture/capture_reference.py from {path}\n")
    out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", action="store_true", help="the top with its partitions, else the partition alone")
    parser.add_argument("--cluster-routed", required=True)
    parser.add_argument("--cluster-synth", required=True)
    parser.add_argument("--top-routed")
    parser.add_argument("--top-synth")
    parser.add_argument("--out", required=True, help="folder for the reference, the map and the access module")
    arguments = parser.parse_args()
    failed = False

    # partition chains and names
    cluster = Netlist(arguments.cluster_routed)
    if cluster.name != PARTITION:
        sys.exit(f"{arguments.cluster_routed}: module {cluster.name}, expected {PARTITION}")
    cluster_chains, missed = chains_of(cluster, arguments.cluster_routed)
    failed |= bool(missed)
    cluster_order = [name for chain in cluster_chains for name, _ in chain["flops"]]
    cluster_macros = sorted(name for name, (cell, _) in cluster.instances.items() if cell == MACRO)
    reference_flops, reference_macros = reference_names(arguments.cluster_synth)
    failed |= match(cluster_order, reference_flops, cluster_macros, reference_macros, PARTITION)

    chains = []
    macros = []
    if arguments.top:
        top = Netlist(arguments.top_routed)
        top_chains, missed = chains_of(top, arguments.top_routed)
        failed |= bool(missed)
        top_order = [name for chain in top_chains if "flops" in chain for name, _ in chain["flops"]]
        top_macros = sorted(name for name, (cell, _) in top.instances.items() if cell == MACRO)
        reference_flops, reference_macros = reference_names(arguments.top_synth)
        failed |= match(top_order, reference_flops, top_macros, reference_macros, "hunza_prf")
        partitions = sorted((name for name, (cell, _) in top.instances.items() if cell == PARTITION),
                            key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
        own = sum("flops" in entry for entry in top_chains)
        for chain, entry in enumerate(top_chains):
            if "partition" in entry:
                instance, bit = entry["partition"]
                inner = cluster_chains[bit]
                if (partitions.index(instance), bit) != divmod(chain - own, len(cluster_chains)):
                    sys.exit(f"{arguments.top_routed}: chain {chain} runs through scan_in[{bit}] of {plain(instance)}")
                chains.append({
                    "scope": instance,
                    "group": partitions.index(instance) // 2,
                    "flops": [(name, parity ^ entry["in"]) for name, parity in inner["flops"]],
                    "out": entry["in"] ^ inner["out"] ^ entry["out"],
                    "slice": bit,
                })
            else:
                chains.append({"scope": None, "group": 0, "flops": entry["flops"], "out": entry["out"], "slice": chain})
        macros = [(partition, name) for partition in partitions for name in cluster_macros]
        scopes = [(None, "hunza_prf", top_chains)] + [(partition, PARTITION, cluster_chains) for partition in partitions]
    else:
        for bit, entry in enumerate(cluster_chains):
            chains.append({"scope": None, "group": 0, "flops": entry["flops"], "out": entry["out"], "slice": bit})
        macros = [(None, name) for name in cluster_macros]
        scopes = [(None, PARTITION, cluster_chains)]

    if failed:
        print("CAPTURE FAIL flop names of the routed netlist not matched in the reference")
        sys.exit(1)

    # reference netlists
    with open(f"{arguments.out}/reference.v", "w") as out:
        write_reference(arguments.cluster_synth, out, PARTITION, cluster_order)
        if arguments.top:
            write_reference(arguments.top_synth, out, "hunza_prf", top_order)

    write_map(arguments, chains, macros, scopes)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"capture map: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"{len(macros)} macros, every flop matched")


def match(routed, reference, routed_macros, reference_macros, level):
    failed = False
    for name in sorted(set(routed) - set(reference)):
        print(f"unmatched: {level} {plain(name)} is in no flop of the synthesized netlist")
        failed = True
    for name in sorted(set(reference) - set(routed)):
        print(f"unmatched: {level} {plain(name)} of the synthesized netlist is on no chain")
        failed = True
    for name in sorted(set(routed_macros) ^ set(reference_macros)):
        print(f"unmatched: {level} macro {plain(name)} is not in both netlists")
        failed = True
    return failed


def sv_bits(values):
    """A bit vector literal, element 0 in bit 0."""
    text = "".join(str(value) for value in reversed(values))
    return f"{len(values)}'b{text}" if values else "1'b0"


def write_map(arguments, chains, macros, scopes):
    longest = max(len(chain["flops"]) for chain in chains)
    bench = "capture_tb.g_top" if arguments.top else "capture_tb.g_cluster"

    with open(f"{arguments.out}/capture_map.sv", "w") as out:
        out.write("// written by tb/capture/capture_reference.py\n")
        out.write("package capture_map;\n\n")
        out.write(f"  localparam int CHAINS = {len(chains)};\n")
        out.write(f"  localparam int LONGEST = {longest};\n")
        out.write(f"  localparam int MACROS = {len(macros)};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(c['flops'])) for c in chains)}}};\n")
        out.write(f"  localparam int GROUP [CHAINS] = '{{{', '.join(str(c['group']) for c in chains)}}};\n")
        out.write(f"  localparam bit OUT_PARITY [CHAINS] = '{{{', '.join(str(c['out']) for c in chains)}}};\n\n")
        out.write("  // parity from scan_in to each flop's state, bit k for the k-th flop from scan_in\n")
        out.write(f"  localparam bit [LONGEST-1:0] IN_PARITY [CHAINS] = '{{\n")
        out.write(",\n".join(f"    {longest}'({sv_bits([p for _, p in c['flops']])})" for c in chains))
        out.write("\n  };\n\n")
        written = set()
        for chain in chains:
            key = chain_key(chain)
            if key in written:
                continue
            written.add(key)
            names = ", ".join(f"\"{plain(name)}\"" for name, _ in chain["flops"])
            out.write(f"  localparam string FLOPS_{key} [{len(chain['flops'])}] = '{{{names}}};\n")
        out.write("\n")
        out.write("  function automatic string flop_name(int chain, int position);\n")
        out.write("    case (chain)\n")
        for index, chain in enumerate(chains):
            prefix = plain(chain["scope"]) + "/" if chain["scope"] else ""
            out.write(f"      {index}: return {{\"{prefix}\", FLOPS_{chain_key(chain)}[position]}};\n")
        out.write("      default: return \"\";\n    endcase\n  endfunction\n")
        out.write("\nendpackage\n\n")

        # reference loads and macro presets, by path from the bench
        out.write("module capture_access;\n\n  import capture_map::*;\n\n")
        out.write("  task automatic load_reference();\n")
        for scope, level, level_chains in scopes:
            path = f"{bench}.reference" + (f".{escaped(scope)}" if scope else "")
            parts = chain_parts(chains, scope, level_chains)
            out.write(f"    {path}.capture_load({{{', '.join(f'capture_tb.loaded[{c}][{n - 1}:0]' for c, n in reversed(parts))}}});\n")
        out.write("  endtask\n\n  task automatic unload_reference();\n")
        for scope, level, level_chains in scopes:
            path = f"{bench}.reference" + (f".{escaped(scope)}" if scope else "")
            parts = chain_parts(chains, scope, level_chains)
            out.write(f"    {{{', '.join(f'capture_tb.expected[{c}][{n - 1}:0]' for c, n in reversed(parts))}}} = {path}.capture_unload();\n")
        out.write("  endtask\n\n  task automatic preset_macros();\n")
        for number, (scope, name) in enumerate(macros):
            inside = (f"{escaped(scope)}." if scope else "") + f"{escaped(name)}.rdata_out"
            for design in ("dut", "reference"):
                out.write(f"    force {bench}.{design}.{inside} = capture_tb.macro_data[{number}];\n")
                out.write(f"    release {bench}.{design}.{inside};\n")
        out.write("  endtask\n\n  function automatic string macro_name(int number);\n    case (number)\n")
        for number, (scope, name) in enumerate(macros):
            prefix = plain(scope) + "/" if scope else ""
            out.write(f"      {number}: return \"{prefix}{plain(name)}\";\n")
        out.write("      default: return \"\";\n    endcase\n  endfunction\n\nendmodule\n")

    with open(f"{arguments.out}/chains.txt", "w") as out:
        out.write("# written by tb/capture/capture_reference.py: chain, bit from scan_in, flop, parity from scan_in\n")
        for index, chain in enumerate(chains):
            prefix = plain(chain["scope"]) + "/" if chain["scope"] else ""
            for position, (name, parity) in enumerate(chain["flops"]):
                out.write(f"{index} {position} {prefix}{plain(name)} {parity}\n")


def chain_key(chain):
    return f"{'cluster' if chain['scope'] else 'level'}_{chain['slice']}"


def chain_parts(chains, scope, level_chains):
    """The bench's chains that make up one level's load vector, in that level's chain order."""
    parts = []
    for slice_index in range(len(level_chains)):
        for index, chain in enumerate(chains):
            if chain["scope"] == scope and chain["slice"] == slice_index:
                parts.append((index, len(chain["flops"])))
    return parts


if __name__ == "__main__":
    main()
