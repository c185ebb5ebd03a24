# Hunza-PRF

Hunza-PRF is the clustered integer physical register file of one server core.
It renames six operations a cycle onto eight clustered register banks of 64
registers and serves sixteen 64-bit reads and eight 64-bit writes a cycle. The
top level `hunza_prf` holds rename, steering, free vectors, the retirement map
and configuration. The partition `prf_cluster` is one cluster (ALU pipe, a bank
of sixteen 64x64 register-file macros, operand gather, bypass and memory BIST),
hardened once and placed eight times. The target is ASAP7 at 900 MHz.

<img src="doc/hunza_prf.png" width="600" alt="hunza_prf, routed">

The routed top: eight partitions in one row on a 10.8 um grid, the top's own
logic between partitions 3 and 4, and the port strip along the south edge.
The routed partition is drawn in `doc/prf_cluster.png`, and the static drop
maps of both levels in `doc/ir/`.

The design is **not signed off**. Both levels are routed to GDS and have been
through the sign-off command whole, in every mode, from one `make signoff`
(commit `607e6bc`). The layout has changed since (commits up to `d6a4ce5`,
record `runs/layout_eco_01.rst`): the top's test clocks have trees of their
own, a routed ECO stage repairs hold in the test mode, the partitions' timing
views carry the test clock's tree, and the partition's address registers stand
at their chain pins. A whole `make signoff` of that layout has not been run;
only the timing group of the sign-off command was run on it, as listed below.
Every miss is listed in `signoff/pending`:

* Partition slack (`cluster_signoff_03`): setup -55.4 ps at SS (chain address
  compare to the read enable), output setup -36.5 ps (own address register to
  its far chain pair), chain feedthroughs -29.3 ps in the scan modes. The
  layout tool's own report on the new layout reads -44.3 ps at SS after the
  final repair (`layout_eco_07`), with the feedthroughs, the gather's operand
  registers and the read enables worst. The sign-off timing group on that
  layout reads -38.5 ps at SS, but hold at FF now misses by 8.5 to 9.8 ps at
  the gather (up to 77 endpoints), and three pins of constant nets break the
  320 ps slew limit (`runs/layout_eco_01.rst`, Sign-off timing).
* Partition port buffers: 3,499 chain and cluster ports have none. A buffer
  on every port cost the partition 20 to 30 ps more (`layout_eco_05`).
* Top hold in shift and capture: -262.6 ps (`top_signoff_02`) now passes.
  The sign-off timing group at `d6a4ce5` passes slack in every mode and
  corner on the partitions' views (setup +8.0 ps at SS, hold +9.9 ps at FF in
  shift), with electrical limits met; the other groups were not rerun.
* Top: the 840 unconstrained partition chain inputs are named as constants
  (the top's early check passes in CI); the levels check, which needs a passing
  partition; no row in `runs/signoff.csv` for either level.
* Flat timing (`607e6bc`, not rerun on the new layout): functional setup
  -245.3 ps at SS (path not yet traced), the data chain from partition 7 to
  partition 0 -47.3 ps, and shift hold -490.5 ps, measured before the
  test clocks had trees and before the views carried the test clock's tree.

Functional and BIST timing of the top on the partitions' views, drop at both
levels, DRC, LVS, crossings, exceptions, clocks, coverage and mutants pass in
the whole runs at `607e6bc`. The records are in `runs/`
(`cluster_signoff_03.rst`, `top_signoff_02.rst`, `layout_eco_01.rst`).

## RTL freeze

The RTL is frozen at commit `4012a28`. The synthesized partition has 12,328
cells in 1,649.2 um2 beside its sixteen macros (3,745.3 um2), which at 46%
utilization gives a partition of 59.18 x 198.18 um. The die is 623.70 x
207.90 um (129,667 um2), a 3:1 rectangle. The derivation is in
`doc/plan.rst` (Partition size, Die outline). A later RTL change needs a
reason from a report, a review or a failing test.

## Targets

Figures come from the sign-off runs of `make signoff` at commit `607e6bc`
(`cluster_signoff_03`, `top_signoff_02` and the shift variants in
`runs/runs.csv`) and from the project's own checks in the same run. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 30 ps setup
uncertainty, on extracted parasitics. The top is timed with the partitions'
timing views; the flat timing reads both levels' netlists and parasitics.
Drop and power rest on the register-file macro modelled at 1.0 mW
(functional) and 0.1 mW (shift), so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.111 ns | setup WNS -55.4 ps (func, BIST), output setup -36.5 ps; -38.5 ps on the layout at `c44ea0d` | `cluster_signoff_03`, `layout_check_02` |
| core clock, top | 1.111 ns | setup WNS +74.6 ps (partition views) | `top_signoff_02` |
| core clock, flat | 1.111 ns | setup -245.3 ps; data chain -47.3 ps | `make flat-timing` |
| hold, every mode | 8 ps uncertainty | partition +0.3 ps (-9.8 ps at FF on the layout at `c44ea0d`); top -262.6 ps in shift and capture, +9.9 ps at `d6a4ce5` | as above, `layout_check_02`, `layout_check_03` |
| renames a cycle | 6 | 6.000 | bench `+test=workload` |
| reads a cycle | 2 x clusters = 16 | 16.000 | bench `+test=workload` |
| writes a cycle | clusters = 8 | 8.000 | bench `+test=workload` |
| partition size | 38,000 planned cells | 12,312 | `cluster_signoff_03` |
| top size | 34,000 planned cells | 31,711 synthesized | `top_signoff_02` |
| partition utilization | 46% | 46.9% at the floorplan (taps included), 52.5% routed | `make targets-prf_cluster` |
| outline | 3:1 | 623.70 x 207.90 um | `make targets-hunza_prf` |
| channels | at most 12 um | 10.8 um at most (5.62 um between partitions) | `make targets-hunza_prf` |
| wide interfaces | long south edge | all 2,604 pins south | `make targets-hunza_prf` |
| layers | partitions M1-M6, top M1-M7 | none above | sign-off `routing` |
| scan chain length | at most 1,500 flops | 875 (partition), 1,107 (top) | `make scan-shift` |
| shift stagger | at least 2 ns | 2.5 ns | `make targets-hunza_prf` |
| SLVT | at most 35% | 30.8% partition, 6.6% top | `make targets-LEVEL` |
| static IR, partition share | 0.4% | 0.392% func, 0.051% shift | `cluster_signoff_03`, `cluster_ir_shift_02` |
| static IR, top share | 2.0% | 1.02% VDD, 1.93% VSS func; 0.22% shift | `top_signoff_02`, `top_ir_shift_02` |
| DRC and LVS | clean | clean at both levels (LVS traces metal only on ASAP7) | as above |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 29 and 20 (top), 28 and 17 (partition) | sign-off `mutants` |

## Building

The flow needs the installed tools named in `tools/README.rst`, OpenROAD for
pictures, and the sign-off command `signoff`. Results go to `build/`.

| command | does |
|---|---|
| `make` | testbench, both levels through placement, timing reports and pictures |
| `make bench` | every testbench run in the simulator of the sign-off command |
| `make bench-four-state` | testbench runs in the four-state simulator |
| `make ci` | the test command: what CI runs on every landing |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the partition's flow through placement with its
timing reports and floorplan check, the targets check's failing cases, an
equivalence proof of the placed partition against its RTL, and the early
constraints check of both levels. The top's synthesis, floorplan and checks
read the partition's views at the routed partition's paths, so CI also routes
the partition. `scripts/ci.py` runs the steps in two lanes side by side, each
on half of the cores. The layout lane builds both levels and runs the flow,
equivalence and early checks, and the function lane runs the sign-off
command's function checks, the top's once its floorplan is there. Each step's
log is in `build/ci/`, and the run ends with a table of the steps' times. A
clean run at commit `add22a2` took 21.0 minutes on seven cores that other jobs
shared, and passed.

`make signoff` builds both levels to GDS, then runs side by side, logging
each step's status under `build/signoff-status/`: the sign-off command on each
level and on its shift variant (power and drop only), flat timing across the
hierarchy (`flow/flat_timing.tcl`), the scan shift simulation through all 27
chains on the routed netlists, the four-state check that no control output is
unknown after reset, the floorplan check, and the targets check
(`flow/check_targets.py`). Each of the project's own checks has a target that
feeds it a bad input and must fail (`*-bad`). The run at commit `607e6bc`
took 139 minutes on this machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `models/` | the simulation model of the register-file macro |
| `tb/` | the testbench, reference model and netlist checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing, GDS, abstract and check scripts |
| `tools/` | the tool commands, synthesis script and equivalence script |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | plan, interface, integration notes, verification, design review, pictures |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | inputs written for the project's own checks |
