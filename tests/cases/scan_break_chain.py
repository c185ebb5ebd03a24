#!/usr/bin/env python3
"""Copy a scan-stitched netlist with one chain broken, for the scan shift check to fail on."""

import argparse
import re
import sys


def cut(text):
    flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\(", text, re.M))
    if not flops:
        sys.exit("no scan flops in the netlist")
    flop = flops[len(flops) // 2]
    end = text.index(";", flop.end())
    pin = re.compile(r"\.SI\(([^()]*)\)")
    found = pin.search(text, flop.end(), end)
    if not found:
        sys.exit(f"{flop.group(1)} has no SI connection")
    print(f"cut SI of {flop.group(1)} from {found.group(1)}")
    return text[: found.start()] + ".SI()" + text[found.end() :]


def swap(text):
    references = re.findall(r"scan_out\[[01]\]", text)
    if len(set(references)) != 2:
        sys.exit("scan_out[0] and scan_out[1] are not both driven in the netlist")
    print("swapped the drivers of scan_out[0] and scan_out[1]")
    return re.sub(r"scan_out\[([01])\]", lambda bit: f"scan_out[{1 - int(bit.group(1))}]", text)


def join(text):
    # chain 1's head: the one pin that reads scan_in[1], a scan flop's SI or the port cell in front
    # of it; chain 0's tail: the net that an assign gives scan_out[0], or the output port itself where
    # a port cell drives it
    heads = re.findall(r"\.\w+\(scan_in\[1\]\)", text)
    if len(heads) != 1:
        sys.exit(f"scan_in[1] is read by {len(heads)} pins, not one")
    tail = re.search(r"assign scan_out\[0\] = (\S+);", text)
    source = tail.group(1) if tail else "scan_out[0]"
    print(f"joined chain 0 ({source}) to the head of chain 1 ({heads[0]})")
    return text.replace(heads[0], heads[0].replace("scan_in[1]", source))


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "swap", "join"],
                    help="cut: the middle scan flop's SI left open; swap: scan_out[0] and scan_out[1] exchanged; "
                    "join: chain 0 continued into chain 1")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()
broken = {"cut": cut, "swap": swap, "join": join}[arguments.fault](text)
with open(arguments.output, "w") as target:
    target.write(broken)
