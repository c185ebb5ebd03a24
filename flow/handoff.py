#!/usr/bin/env python3
# python3 flow/handoff.py signoff RUN LEVEL DEF OUT_DIR [--other-layout]
# python3 flow/handoff.py manifest OUT_DIR COMMIT FILE=STAGE ...
import argparse
import hashlib
import json
import os
import shutil
import sys

EXTRACTION_CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture", "bist"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def take_signoff(arguments):
    run = os.path.join(arguments.run, arguments.level)
    with open(os.path.join(run, "report.json")) as source:
        report = json.load(source)
    signed = report["inputs"].get(f"build/{arguments.level}/final.def")
    if signed is None:
        print(f"{run}: the report names no build/{arguments.level}/final.def")
        return 1
    built = digest(arguments.definition)
    note = os.path.join(arguments.out, f"{arguments.level}_signoff_run.txt")
    if signed != built:
        print(f"{run}: signed off layout {signed[:8]}, but {arguments.definition} is {built[:8]}")
        if not arguments.other_layout:
            return 1

    # parasitics of every extraction corner, and each mode's constraints as timed at the slow corner
    os.makedirs(arguments.out, exist_ok=True)
    copies = [(os.path.join(run, "parasitics", f"{corner}.spef"), f"{arguments.level}_{corner}.spef")
              for corner in EXTRACTION_CORNERS]
    copies += [(os.path.join(run, "timing", mode, "SS", "effective.sdc"), f"{arguments.level}_{mode}.sdc")
               for mode in MODES]
    for source, name in copies:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            print(f"{source}: missing or empty")
            return 1
        shutil.copyfile(source, os.path.join(arguments.out, name))
    with open(note, "w") as out:
        out.write(f"run {os.path.abspath(run)}\n")
        out.write(f"verdict {report.get('verdict')}\n")
        out.write(f"signed layout final.def {signed}\n")
        out.write(f"handed layout final.def {built}\n")
        if signed != built:
            out.write("The SPEF and SDC files come from a run of another layout than the one handed over.\n")
    print(f"{arguments.out}: SPEF and SDC from {run}, layout {signed[:8]}")
    return 0


def write_manifest(arguments):
    rows = []
    failed = False
    for entry in arguments.files:
        name, _, stage = entry.partition("=")
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path):
            print(f"{path}: missing")
            failed = True
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"{path}: empty")
            failed = True
            continue
        rows.append((name, size, digest(path), stage))
    if failed:
        return 1
    with open(os.path.join(arguments.out, "manifest.tsv"), "w") as out:
        out.write(f"# commit {arguments.commit}\n")
        # the sign-off run's record goes into the header, so that a run of another layout shows there
        for name, _, _, _ in rows:
            if name.endswith("_signoff_run.txt"):
                with open(os.path.join(arguments.out, name)) as record:
                    out.writelines(f"# {line}" for line in record)
        out.write("file\tbytes\tsha256\tstage\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"{arguments.out}/manifest.tsv: {len(rows)} files, commit {arguments.commit}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    signoff = commands.add_parser("signoff")
    signoff.add_argument("run")
    signoff.add_argument("level")
    signoff.add_argument("definition")
    signoff.add_argument("out")
    signoff.add_argument("--other-layout", action="store_true")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("out")
    manifest.add_argument("commit")
    manifest.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "signoff":
        return take_signoff(arguments)
    return write_manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
