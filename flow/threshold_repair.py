#!/usr/bin/env python3
import re
import sys

from flowdata import FlowError, platform_lefs, read_lefs, read_settings, run

FASTER = {"R": "L", "L": "SL"}


def steps(master, masters):
    # RVT to LVT to SLVT, as far as the library has twins
    found = []
    while True:
        match = re.fullmatch(r"(.*)_ASAP7_75t_(R|L)", master)
        if not match:
            return found
        twin = f"{match.group(1)}_ASAP7_75t_{FASTER[match.group(2)]}"
        if twin not in masters:
            return found
        found.append((master, twin))
        master = twin


def main():
    if len(sys.argv) != 4:
        raise FlowError("usage: threshold_repair.py LEVEL PATHS OUT")
    level, paths_path, list_path = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    masters = read_lefs(platform_lefs(level))["masters"]
    setup_margin = float(settings["setup_margin"])
    hold_floor = max(float(settings["hold_margin"]), float(settings["test_hold_margin"]))

    # Each path names its cells from start to end. Registers, cells that drive a clock net and cells
    # kept from the repairs keep their threshold; every other cell is listed with its steps, even
    # one already at SLVT, because the stage looks at the path's slack after each listed cell.
    lines = [f"# threshold repair, written by flow/threshold_repair.py from {paths_path}",
             f"margin {setup_margin!r} {hold_floor!r}"]
    paths = 0
    proposals = 0
    done = set()
    endpoint = None
    for number, line in enumerate(open(paths_path), 1):
        fields = line.split()
        if fields[:1] == ["path"] and len(fields) == 4:
            lines.append(line.strip())
            paths += 1
            endpoint = fields[2]
            done = set()
        elif fields[:1] == ["cell"] and len(fields) in (3, 6) and endpoint:
            name = fields[1]
            if name in done:
                continue
            done.add(name)
            if len(fields) == 3:
                continue
            _, _, master, dont_touch, sequential, clock_driver = fields
            if "1" in (dont_touch, sequential, clock_driver):
                continue
            found = steps(master, masters)
            lines.append(f"cell {name}")
            lines += [f"swap {name} {before} {after} path={endpoint}" for before, after in found]
            proposals += len(found)
        else:
            raise FlowError(f"{paths_path}:{number}: not understood: {line.strip()}")
    with open(list_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"threshold repair: {proposals} swaps proposed on {paths} paths under {setup_margin:g} ps of setup slack")


if __name__ == "__main__":
    run(main)
