#!/usr/bin/env python3
"""Hold the south-edge pins of the partition and the top to the pin table."""

import argparse
import sys

# import without leaving compiled files in flow/
sys.dont_write_bytecode = True
from pins import TableError, expand, parse_def, read_table, table_pins


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def centre(design, name):
    box = design["pins"][name]
    return (box[1] + box[3]) // 2


def microns(design, value):
    return f"{value / design['dbu']:.3f} um"


def compare_order(check, name, design, expected, detail=""):
    """The pins west to east against the table's order, naming the first that differs."""
    actual = sorted(expected, key=lambda pin: centre(design, pin))
    wrong = next((index for index, (have, want) in enumerate(zip(actual, expected)) if have != want), None)
    if wrong is None:
        check.judge(True, name, f"{len(expected)} pins west to east as the table{detail}")
    else:
        check.judge(False, name, f"{actual[wrong]} stands at {microns(design, centre(design, actual[wrong]))}, "
                                 f"where the table has {expected[wrong]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_def")
    parser.add_argument("top_def")
    parser.add_argument("--table", default="flow/pin_order.csv")
    args = parser.parse_args()
    check = Check()
    levels = {"prf_cluster": parse_def(args.partition_def), "hunza_prf": parse_def(args.top_def)}
    stretches = {}

    # the table against the ports, and each pin on the table's edge and layer
    for level, design in levels.items():
        ports = design["pins"]
        try:
            stretches[level] = expand(read_table(args.table, level), ports)
            names = table_pins(stretches[level], ports, {name for name in ports if name.startswith("xbar_")})
        except TableError as error:
            check.judge(False, f"{level} table", str(error))
            continue
        check.judge(True, f"{level} table", f"{len(names)} pins, every port but the chains")
        rows_of = {name: row for places in stretches[level].values() for name, _, row, _ in places if name}
        y_south = design["die"][1]
        wrong = [name for name in names if ports[name] is None or ports[name][0] != rows_of[name]["layer"]
                 or (rows_of[name]["edge"] == "south") != (ports[name][2] <= y_south)]
        check.judge(not wrong, f"{level} edge and layer",
                    f"{len(wrong)} of {len(names)} off the table's edge or layer{': ' + wrong[0] if wrong else ''}")
    if len(stretches) < 2:
        print(f"{check.failures} failed")
        return 1

    # the partition: its whole south edge in the table's order
    partition = levels["prf_cluster"]
    order = [place[0] for stretch in ("west", "clock", "east") for place in stretches["prf_cluster"].get(stretch, []) if place[0]]
    compare_order(check, "prf_cluster order", partition, order)

    # the top: each cluster's pins under its partition in the partition's order, the rest in the top region
    top = levels["hunza_prf"]
    width = partition["die"][2] - partition["die"][0]
    origins = {}
    for name, master, x, _, _ in top["components"]:
        if master == "prf_cluster":
            origins[int(name.split("[")[1].split("]")[0])] = x
    cluster_pins = stretches["hunza_prf"].get("partition", [])
    outside = [name for name, cluster, _, _ in cluster_pins
               if not origins[cluster] <= centre(top, name) <= origins[cluster] + width]
    check.judge(not outside, "hunza_prf cluster spans",
                f"{len(outside)} of {len(cluster_pins)} cluster pins outside their partition's span{': ' + outside[0] if outside else ''}")

    offsets = []
    for cluster in sorted(origins):
        own = [(name, row, bit) for name, owner, row, bit in cluster_pins if owner == cluster]
        compare_order(check, f"hunza_prf cluster {cluster} order", top, [name for name, _, _ in own])
        for name, row, bit in own:
            inner = row["port"] if row["port"] in partition["pins"] else f"{row['port']}[{bit}]"
            if partition["pins"].get(inner):
                offsets.append(abs(centre(top, name) - origins[cluster] - centre(partition, inner)))

    # the top's cluster rows must name the partition's own order
    inner_order = [row["port"] if row["port"] in partition["pins"] else f"{row['port']}[{bit}]"
                   for name, owner, row, bit in cluster_pins if owner == min(origins)]
    compare_order(check, "hunza_prf cluster rows against the partition", partition, inner_order,
                  f", each top pin at most {microns(top, max(offsets, default=0))} from its partition pin")

    region = [place[0] for stretch in ("west", "clock", "east") for place in stretches["hunza_prf"].get(stretch, []) if place[0]]
    compare_order(check, "hunza_prf region order", top, region)
    spans = [(x, x + width) for x in origins.values()]
    under = [name for name in region if any(low <= centre(top, name) <= high for low, high in spans)]
    check.judge(not under, "hunza_prf region", f"{len(under)} of {len(region)} pins under a partition{': ' + under[0] if under else ''}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
