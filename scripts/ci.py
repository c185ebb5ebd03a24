#!/usr/bin/env python3
import subprocess
import sys
import time

steps = [
    ("lock, design, bench, coverage and mutants of the partition", ["make", "ci-bench-prf_cluster"]),
    ("lock, design, bench, coverage and mutants of the top", ["make", "ci-bench-hunza_prf"]),
    ("partition flow through global placement", ["make", "ci-flow"]),
    ("equivalence of the placed partition netlist", ["make", "ci-equiv"]),
    ("early constraints check of the partition", ["make", "ci-early-prf_cluster"]),
    ("early constraints check of the top", ["make", "ci-early-hunza_prf"]),
    ("floorplan and scan targets", ["make", "ci-floorplan"]),
]

passed = 0
failed = 0
for name, command in steps:
    start = time.time()
    print(f"== {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    seconds = time.time() - start
    if result.returncode == 0:
        passed += 1
        print(f"PASS {name} ({seconds:.0f} s)", flush=True)
    else:
        failed += 1
        print(f"FAIL {name} (exit {result.returncode}, {seconds:.0f} s)", flush=True)

print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
