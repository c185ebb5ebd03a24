#!/usr/bin/env python3
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

# Each lane runs its steps in order on its own half of the cores. A step waits for the steps that it
# needs, in either lane, and is not run when one of them failed, so that two lanes never build the
# same files.
LAYOUT = [
    ("partition synthesis and placement", "place-prf_cluster", []),
    ("routed partition views, top synthesis and floorplan", "ci-top-inputs", ["place-prf_cluster"]),
    ("partition flow checks through global placement", "ci-flow", ["place-prf_cluster"]),
    ("equivalence of the placed partition netlist", "ci-equiv", ["place-prf_cluster"]),
    ("floorplan, scan and pin targets", "ci-floorplan", ["place-prf_cluster", "ci-top-inputs"]),
    ("early constraints check of the partition", "ci-early-prf_cluster", ["place-prf_cluster"]),
    ("early constraints check of the top", "ci-early-hunza_prf", ["ci-top-inputs"]),
]
FUNCTION = [
    ("lock, design, bench, coverage and mutants of the partition", "ci-bench-prf_cluster", []),
    ("lock, design, bench, coverage and mutants of the top", "ci-bench-hunza_prf", ["ci-top-inputs"]),
]

LOGS = Path("build/ci")


def cpu_list(cpus):
    ranges = []
    for cpu in cpus:
        if ranges and cpu == ranges[-1][1] + 1:
            ranges[-1][1] = cpu
        else:
            ranges.append([cpu, cpu])
    return ",".join(f"{first}-{last}" if last > first else f"{first}" for first, last in ranges)


cpus = sorted(os.sched_getaffinity(0))
half = (len(cpus) + 1) // 2
layout_cpus = cpus[:half]
function_cpus = cpus[half:] or cpus

LOGS.mkdir(parents=True, exist_ok=True)
begin = time.time()
output = threading.Lock()
done = {target: threading.Event() for _, target, _ in LAYOUT + FUNCTION}
results = {}


def run_step(name, target, needs, lane, lane_cpus):
    for need in needs:
        done[need].wait()
    start = time.time() - begin
    failed_needs = [need for need in needs if results[need][0] != "PASS"]
    log = LOGS / f"{target}.log"
    text = ""
    try:
        if failed_needs:
            status, note = "FAIL", f"not run, because {', '.join(failed_needs)} failed"
        else:
            listed = cpu_list(lane_cpus)
            command = ["taskset", "-c", listed, "make", "--no-print-directory",
                       f"CPUS={listed}", f"THREADS={len(lane_cpus)}", target]
            with open(log, "w") as handle:
                returncode = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
            text = log.read_text(errors="replace")
            status = "PASS" if returncode == 0 else "FAIL"
            note = f"exit {returncode}, log in {log}"
    except Exception as error:
        status, note = "FAIL", f"could not run: {error}"
    seconds = time.time() - begin - start
    results[target] = (status, name, lane, start, seconds)
    with output:
        print(f"== {name}: make {target} ({lane} lane)", flush=True)
        sys.stdout.write(text)
        print(f"{status} {name} ({seconds:.0f} s, {note})", flush=True)
    done[target].set()


def run_lane(steps, lane, lane_cpus):
    for name, target, needs in steps:
        run_step(name, target, needs, lane, lane_cpus)


print(f"ci: layout lane on cores {cpu_list(layout_cpus)}, function lane on cores {cpu_list(function_cpus)}", flush=True)
lanes = [threading.Thread(target=run_lane, args=(LAYOUT, "layout", layout_cpus)),
         threading.Thread(target=run_lane, args=(FUNCTION, "function", function_cpus))]
for lane in lanes:
    lane.start()
for lane in lanes:
    lane.join()

# summary, in the order the steps started
print(f"\n{'':<5}{'step':<60} {'lane':<9} {'start':>7} {'time':>7}")
for status, name, lane, start, seconds in sorted(results.values(), key=lambda result: result[3]):
    print(f"{status:<5}{name:<60} {lane:<9} {start / 60:6.1f}m {seconds / 60:6.1f}m")
print(f"ci: {(time.time() - begin) / 60:.1f} minutes")
passed = sum(1 for result in results.values() if result[0] == "PASS")
failed = len(results) - passed
print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
