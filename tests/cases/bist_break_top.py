#!/usr/bin/env python3
"""Copy the top netlist with one partition's BIST status miswired, for the BIST run to fail on."""

import argparse
import re
import sys


def instance(text, cluster):
    start = re.search(rf"^\s*prf_cluster\s+\\g_cluster\[{cluster}\]\.u_cluster\s+\(", text, re.M)
    if not start:
        sys.exit(f"no instance of partition {cluster} in the netlist")
    return start.end(), text.index(";", start.end())


def connection(text, cluster, port):
    begin, end = instance(text, cluster)
    found = re.compile(rf"\.{port}\(([^()]*)\)").search(text, begin, end)
    if not found:
        sys.exit(f"partition {cluster} has no {port} connection")
    return found


def swap(text, cluster):
    other = (cluster + 1) % 8
    first = connection(text, cluster, "mbist_fail")
    second = connection(text, other, "mbist_fail")
    print(f"swapped mbist_fail of partitions {cluster} ({first.group(1)}) and {other} ({second.group(1)})")
    edits = sorted([(first, second.group(1)), (second, first.group(1))], key=lambda edit: edit[0].start(), reverse=True)
    for found, net in edits:
        text = text[: found.start(1)] + net + text[found.end(1) :]
    return text


def open_done(text, cluster):
    found = connection(text, cluster, "mbist_done")
    print(f"left mbist_done of partition {cluster} open ({found.group(1)})")
    return text[: found.start(1)] + text[found.end(1) :]


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["swap", "open"],
                    help="swap: mbist_fail of the partition and the next exchanged; open: the partition's mbist_done unconnected")
parser.add_argument("cluster", type=int)
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()
broken = {"swap": swap, "open": open_done}[arguments.fault](text, arguments.cluster)
with open(arguments.output, "w") as target:
    target.write(broken)
