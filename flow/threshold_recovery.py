#!/usr/bin/env python3
import re
import sys

from flowdata import FlowError, platform_lefs, read_lefs, read_settings, run

FROM = {"L": "SL", "R": "L"}


def main():
    if len(sys.argv) != 6:
        raise FlowError("usage: threshold_recovery.py LEVEL SLOWER KEEP_CLOCKED CELLS OUT")
    level, slower, keep_clocked, cells_path, list_path = sys.argv[1:]
    if slower not in FROM or keep_clocked not in ("0", "1"):
        raise FlowError(f"threshold {slower} or keep-clocked flag {keep_clocked} not understood")
    margin = float(read_settings(f"flow/settings/{level}.tcl")["threshold_margin"])
    masters = read_lefs(platform_lefs(level))["masters"]

    # cells a threshold faster than the target that have a twin there
    # With keep_clocked (on a layout with its trees and hold repair), the clock network's cells and the
    # registers keep their threshold, because a slower clock buffer moves the skew that hold repair
    # was built on, and a slower register needs more hold time at its data pin.
    candidates = []
    for number, line in enumerate(open(cells_path), 1):
        fields = line.split()
        if len(fields) != 6:
            raise FlowError(f"{cells_path}:{number}: not understood: {line.strip()}")
        name, master, dont_touch, sequential, clock_driver, slack = fields
        if dont_touch == "1" or (keep_clocked == "1" and "1" in (sequential, clock_driver)):
            continue
        match = re.fullmatch(r"(.*)_ASAP7_75t_(SL|L)", master)
        if not match or match.group(2) != FROM[slower]:
            continue
        twin = f"{match.group(1)}_ASAP7_75t_{slower}"
        if twin not in masters or float(slack) > 1e20:
            continue
        candidates.append((float(slack), name, master, twin))

    # most slack first, down to the margin; the stage keeps a swap only where the cell keeps the margin
    candidates.sort(key=lambda candidate: candidate[0], reverse=True)
    proposals = [candidate for candidate in candidates if candidate[0] >= margin]
    with open(list_path, "w") as handle:
        handle.write(f"# threshold recovery to {slower}VT, written by flow/threshold_recovery.py from {cells_path}\n")
        handle.write(f"margin {margin!r}\n")
        for slack, name, master, twin in proposals:
            handle.write(f"swap {name} {master} {twin} slack={slack!r}\n")
    print(f"threshold recovery to {slower}VT: {len(proposals)} of {len(candidates)} candidates have {margin:g} ps of slack")


if __name__ == "__main__":
    run(main)
