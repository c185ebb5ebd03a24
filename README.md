# Hunza-PRF

Hunza-PRF is the clustered integer physical register file of one server core.
It renames six operations a cycle onto eight clustered register banks of 64
registers and serves sixteen 64-bit reads and eight 64-bit writes a cycle. The
top level `hunza_prf` holds rename, steering, free vectors, the retirement map
and configuration. The partition `prf_cluster` is one cluster (ALU pipe, a bank
of sixteen 64x64 register-file macros, operand gather, bypass and memory BIST),
hardened once and placed eight times. The target is ASAP7 at 900 MHz.

<img src="doc/prf_cluster.png" width="150" alt="prf_cluster, routed">

The routed partition: sixteen macros in four rows of facing pairs, the chain
pins on the west and east edges and the cluster logic in the south part.

The design is **not signed off**. Both levels are synthesized and placed at
full size. Clock tree, routing, GDS and the sign-off runs are open, and
`signoff/pending` lists what the sign-off command does not pass yet.

## Targets

Figures come from the runs named in `runs/runs.csv`, at the commit given there.
Timing is the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 30 ps setup
uncertainty, on the placed design with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.111 ns | setup WNS -26.7 ps placed | `cluster_final_func` |
| core clock, top | 1.111 ns | setup WNS -6.0 ps placed | `top_final_func` |
| hold | 8 ps uncertainty, every mode | not measured (no clock tree yet) | |
| renames a cycle | 6 | 6.000 | bench `+test=workload` |
| reads a cycle | 2 x clusters = 16 | 16.000 | bench `+test=workload` |
| writes a cycle | clusters = 8 | 8.000 | bench `+test=workload` |
| partition size | 38,000 planned cells | 15,128 synthesized | `cluster_final_func` |
| top size | 34,000 planned cells | 29,603 synthesized | `top_final_func` |
| partition utilization | 46% | 45.9% planned, 50.4% placed | `cluster_final_func` |
| outline | 3:1 | 623.70 x 207.90 um | `top_final_func` |
| channels | at most 12 um | 4 um | `top_final_func` |
| scan chain length | at most 1,500 flops | 915 (partition), about 1,107 (top) | `cluster_final_func` |
| shift stagger | at least 2 ns | 2.5 ns | constraints |
| SLVT | at most 35% | 29.0% partition, 1.0% top, placed | `cluster_final_func` |
| static IR | 3% at 1.25 x peak | not measured | |

## Building

The flow needs the installed tools named in `tools/README.rst`, OpenROAD for
pictures, and the sign-off command `signoff`. Results go to `build/`.

| command | does |
|---|---|
| `make` | testbench, both levels through placement, timing reports and pictures |
| `make bench` | every testbench run in the simulator of the sign-off command |
| `make bench-four-state` | testbench runs in the four-state simulator |
| `make ci` | the test command: what CI runs on every landing |
| `make signoff` | the sign-off command on every level |

`make ci` runs the sign-off command's lock, design, bench and mutant checks at
both levels, the partition's flow through placement with its timing reports
and floorplan check, an equivalence proof of the placed partition against its
RTL, and the early constraints check of both levels.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `models/` | the simulation model of the register-file macro |
| `tb/` | the testbench and reference model |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, pins, scan, placement and report scripts |
| `tools/` | the tool commands, synthesis script and equivalence script |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | plan, interface, integration notes, verification and design review |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | inputs written for the project's own checks |
