#!/usr/bin/env python3
import sys

from flowdata import FlowError, read_settings, run


def main():
    if len(sys.argv) != 4:
        raise FlowError("usage: eco_hold.py LEVEL ENDS OUT")
    level, ends_path, list_path = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    margin = float(settings["test_hold_margin"])
    beyond = float(settings["test_hold_beyond"])

    # Every end under the margin is padded to the margin and the distance beyond it. The layout
    # tool's routed repair chooses the cells, so the stage hands it the two figures and then holds
    # each listed end to its target.
    pads = []
    ends = 0
    for number, line in enumerate(open(ends_path), 1):
        fields = line.split()
        if len(fields) != 2:
            raise FlowError(f"{ends_path}:{number}: not understood: {line.strip()}")
        ends += 1
        if float(fields[1]) < margin:
            pads.append((fields[0], float(fields[1])))
    if not ends:
        raise FlowError(f"{ends_path}: no timing ends")

    with open(list_path, "w") as handle:
        handle.write(f"# hold in {settings['test_hold_mode']} mode, written by flow/eco_hold.py from {ends_path}\n")
        handle.write(f"repair {margin!r} {beyond!r}\n")
        for end, slack in pads:
            handle.write(f"pad {end} {slack!r} {margin + beyond!r} rule=under_{margin:g}ps\n")
    print(f"hold ECO: {len(pads)} of {ends} ends under {margin:g} ps, each padded to {margin + beyond:g} ps")


if __name__ == "__main__":
    run(main)
