#!/usr/bin/env python3
import sys

from flowdata import FlowError, read_settings, run


def read_critical(path):
    critical = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "net" or len(fields) != 3:
            raise FlowError(f"{path}:{number}: not understood: {line.strip()}")
        critical[fields[1]] = float(fields[2])
    return critical


def read_paths(path):
    ends = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "end" and len(fields) == 3:
            ends.append({"pin": fields[1], "slack": float(fields[2]), "steps": []})
        elif fields[0] == "step" and len(fields) == 3 and ends:
            ends[-1]["steps"].append((fields[1], fields[2]))
        else:
            raise FlowError(f"{path}:{number}: not understood: {line.strip()}")
    return ends


def main():
    if len(sys.argv) != 5:
        raise FlowError("usage: hold_branches.py LEVEL CRITICAL_NETS HOLD_PATHS OUT")
    level, critical_path, paths_path, out_path = sys.argv[1:]
    settings = read_settings(f"flow/settings/{level}.tcl")
    guard = float(settings["test_hold_guard"])
    critical = read_critical(critical_path)
    ends = read_paths(paths_path)

    # Hold padding goes below the last net of the path that also carries a setup-critical or
    # bounded end; the critical nets on the path are kept from the repair while it pads.
    protect = set()
    branches = {}
    for end in ends:
        if not end["steps"]:
            raise FlowError(f"{paths_path}: {end['pin']} has no path")
        shared = [index for index, (net, _) in enumerate(end["steps"]) if net in critical]
        if not shared:
            continue
        for index in shared:
            protect.add(end["steps"][index][0])
        net, pin = end["steps"][shared[-1]]
        branches.setdefault(net, set()).add(pin)

    with open(out_path, "w") as handle:
        handle.write(f"# test-mode hold branches, written by flow/hold_branches.py from {paths_path}\n")
        for net in sorted(protect):
            handle.write(f"protect {net} {critical[net]!r}\n")
        for net in sorted(branches):
            handle.write(f"branch {net} {' '.join(sorted(branches[net]))}\n")
    print(f"hold branches: {len(ends)} ends under the target, {len(branches)} branches cut below nets with "
          f"setup slack under {guard:g} ps, {len(protect)} nets kept from the padding")


if __name__ == "__main__":
    run(main)
