#!/usr/bin/env python3
"""Copy a scan-stitched partition netlist with one scan flop broken, for the scan capture check to fail on."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_inputs(loads, cells, pins, net):
    """Scan flops whose SI the net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            if cells[name].startswith("SDFH") and pin == "SI":
                found.append(name)
            elif re.match(r"(BUF|INV|HB)", cells[name]) and pin == "A":
                pending.append(pins[name]["Y"])
    return found


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "stuck", "rename"],
                    help="cut: the flop's D left open; stuck: the flop's SE tied to 1; "
                    "rename: the flop given a name that the synthesized netlist does not have")
parser.add_argument("chain", type=int)
parser.add_argument("bit", type=int, help="the flop's place on the chain, 0 at scan_in")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

cells = {}
pins = {}
spans = {}
names = {}
loads = defaultdict(list)
for match in INSTANCE.finditer(text):
    cell, name, body = match.groups()
    cells[name] = cell
    pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
    spans[name] = match.span(3)
    names[name] = match.span(2)
    for pin, net in pins[name].items():
        loads[net.strip()].append((name, pin))

# walk the chain from its scan input
net = f"scan_in[{arguments.chain}]"
flop = None
for place in range(arguments.bit + 1):
    reached = scan_inputs(loads, cells, pins, net)
    if len(reached) != 1:
        sys.exit(f"chain {arguments.chain}: place {place} is reached by {len(reached)} scan inputs, not one")
    flop = reached[0]
    net = pins[flop]["QN"]

if arguments.fault == "rename":
    start, end = names[flop]
    renamed = flop.replace("$", "_moved$", 1) if "$" in flop else flop + "_moved"
    print(f"renamed {flop} (chain {arguments.chain} bit {arguments.bit}) to {renamed}")
    with open(arguments.output, "w") as target:
        target.write(text[:start] + renamed + text[end:])
    sys.exit(0)

start, end = spans[flop]
body = text[start:end]
if arguments.fault == "cut":
    broken = re.sub(r"\.D\([^()]*\)", ".D()", body)
    print(f"cut D of {flop} (chain {arguments.chain} bit {arguments.bit}) from {pins[flop]['D']}")
else:
    broken = re.sub(r"\.SE\([^()]*\)", ".SE(1'b1)", body)
    print(f"tied SE of {flop} (chain {arguments.chain} bit {arguments.bit}) to 1, from {pins[flop]['SE']}")
if broken == body:
    sys.exit(f"{flop} has no pin to break")

with open(arguments.output, "w") as target:
    target.write(text[:start] + broken + text[end:])
