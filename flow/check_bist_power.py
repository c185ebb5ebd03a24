#!/usr/bin/env python3
# python3 flow/check_bist_power.py LEVEL RUN_DIR [--partition PARTITION_RUN_DIR]
import argparse
import json
import os
import re
import sys

PERIOD_NS = 1.111

# March C- reads in five of its six elements and writes in five, each index taking two cycles, so
# a window wholly inside the test holds each enable high for 5/12 of it. A window may start or end
# a few cycles off the test, and nine tenths of that rate are asked for.
MARCH_DUTY = 5 / 12
BUSY_DUTY = 0.9 * MARCH_DUTY

# the macro's view is charged on its clock edges, which must run at the core clock
CLOCK_TOGGLES = 2 / (PERIOD_NS * 1e-9)

# modelled power of a busy macro
MACRO_MW = 1.0

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

failures = []
passes = []


def judge(ok, text):
    (passes if ok else failures).append(text)


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise SystemExit(f"FAIL  {path}:{number}: not understood")
            name = found.group(1).replace("\\", "")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SystemExit(f"FAIL  {path}: no pin activity")
    return activity


def read_instances(path, cell):
    names = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise SystemExit(f"FAIL  {path}:1: not understood")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"FAIL  {path}:{number}: not understood")
            if fields[1] == cell:
                names.append(fields[0])
    if not names:
        raise SystemExit(f"FAIL  {path}: no instance of {cell}")
    return names


def read_report(run):
    path = os.path.join(run, "report.json")
    with open(path) as source:
        report = json.load(source)
    power = report["checks"].get("power")
    if not power or power["status"] != "pass":
        raise SystemExit(f"FAIL  {path}: the power check did not pass")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    if ", mode bist," not in total:
        raise SystemExit(f"FAIL  {path}: power was not taken in the bist mode ({total})")
    return report


def pin(activity, name):
    if name not in activity:
        raise SystemExit(f"FAIL  no activity for {name}")
    return activity[name]


def busy_macros(activity, macros):
    for macro in macros:
        shares = []
        for enable in ("ren_in", "wen_in"):
            _, duty = pin(activity, f"{macro}.{enable}")
            shares.append(duty)
        slowest = min(pin(activity, f"{macro}.{clock}")[0] for clock in ("rclk", "wclk"))
        judge(min(shares) >= BUSY_DUTY,
              f"{macro}: read enable {shares[0]:.3f}, write enable {shares[1]:.3f} of the window "
              f"(March C- {MARCH_DUTY:.3f}, at least {BUSY_DUTY:.3f})")
        judge(slowest >= 0.99 * CLOCK_TOGGLES,
              f"{macro}: clock pins toggle {slowest:.3g} a second (core clock {CLOCK_TOGGLES:.3g})")


def bist_running(activity, prefix):
    toggles, duty = pin(activity, f"{prefix}mbist_en")
    judge(toggles == 0 and duty == 1,
          f"{prefix}mbist_en high through the window (high {duty:.3f}, {toggles:.3g} toggles a second)")
    _, done = pin(activity, f"{prefix}mbist_done")
    judge(done <= 0.01, f"{prefix}mbist_done low through the window (high {done:.3f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("run")
    parser.add_argument("--partition")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.run)
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        figures = report["figures"]
        if arguments.level == "prf_cluster":
            macros = read_instances(os.path.join(arguments.run, "power", "instances.tsv"), "fakeregfile_64x64")
            bist_running(activity, "")
            busy_macros(activity, macros)
            expected = len(macros) * MACRO_MW
            judge(figures["macro_power_mw"] >= 0.99 * expected,
                  f"macro power {figures['macro_power_mw']:.2f} mW for {len(macros)} macros at {MACRO_MW} mW "
                  f"(at least {0.99 * expected:.2f} mW)")
        else:
            if not arguments.partition:
                raise SystemExit("FAIL  the top's check needs the partition's BIST run (--partition)")
            partitions = read_instances(os.path.join(arguments.run, "power", "instances.tsv"), "prf_cluster")
            for partition in partitions:
                bist_running(activity, f"{partition}.")
            partition_report = read_report(arguments.partition)
            partition_mw = partition_report["figures"]["power_mw"]
            each_mw = figures["macro_power_mw"] / len(partitions)
            judge(abs(each_mw - partition_mw) <= 0.02 * partition_mw,
                  f"each of {len(partitions)} partitions at {each_mw:.2f} mW, against {partition_mw:.2f} mW of "
                  f"{arguments.partition} (within 2%)")
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  {arguments.run}: cannot read: {error}")
        return 1
    except SystemExit as stop:
        print(stop)
        return 1

    for text in passes:
        print(f"pass  {text}")
    for text in failures:
        print(f"FAIL  {text}")
    power = figures["power_mw"]
    drop = f"{figures['ir_drop_pct']:.3f}%" if "ir_drop_pct" in figures else "not run"
    verdict = "FAIL" if failures else "PASS"
    print(f"{arguments.level} BIST power {power:.2f} mW, worst drop {drop}: {verdict}, "
          f"{len(failures)} of {len(passes) + len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
