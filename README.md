# Hunza-PRF

Hunza-PRF is the clustered integer physical register file of one server core.
It renames six operations a cycle onto eight clustered register banks of 64
registers and serves sixteen 64-bit reads and eight 64-bit writes a cycle. The
top level `hunza_prf` holds rename, steering, free vectors, the retirement map
and configuration. The partition `prf_cluster` is one cluster (ALU pipe, a bank
of sixteen 64x64 register-file macros, operand gather, bypass and memory BIST),
hardened once and placed eight times. The target is ASAP7 at 900 MHz.

<img src="doc/hunza_prf.png" width="600" alt="hunza_prf, routed">

The routed top of release 1.4: eight partitions in one row on a 10.8 um grid,
the top's own logic between partitions 3 and 4, and the port strip along the
south edge. The routed partition is drawn in `doc/prf_cluster.png`, and the
static drop maps of both levels in `doc/ir/`. A register read takes five
cycles from the consumer's registered address to its operand register, for
every bank (Hunza-PRF plan, Read pipeline).

**Release 1.4 is commit `cf9ec9e`, and the design is signed off at that
commit.** A clean `make signoff SIGNOFF_FLAGS=--release` (the sign-off
command's release bars, under which no item may stand open) and `make
handoff` ran on it (run `release_1_4`, record `runs/release_1_4.rst`) and gave:

    SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every one of the project's own checks passed, flat timing and the pin check
included, and `signoff/pending` is empty. Release 1.4 places the pins from the
pin order table (`flow/pin_order.csv`, Hunza-PRF interface, Pin order) and
computes the floorplan, the pins and the ECO decisions in Python scripts
(`doc/flow.rst`); the partition is release 1.3's, file for file.

Release 1.3 (commit `376d97f`, `runs/release_1_3.rst`) was signed off the same
way with the layouts of release 1.2, the partition's outline goal of the
second freeze, the record of both levels (`runs/signoff.csv`) and the
testbench's new run and BIST pass.

Not run: the typical corner in flat timing, a capture-cycle simulation or
test patterns, and power and drop in BIST mode; the DRC deck ran on the
sign-off command's sample of windows. The top's worst setup, +0.3 ps on the
200 ps bound of `rst_n` into partitions 2 and 3, is 17.7 ps below release
1.3's, because the scan-mode hold repair now puts seven buffers on the
reset's shared trunk; it was not changed (`runs/release_1_4.rst`).

A weakness of the sign-off command, found by a probe and failing no item
(`runs/closure_05.rst`): its timer reads port budgets that count from a
reference register with that register's late clock arrival for setup and its
early arrival for hold, without removing the common path's pessimism, which
is the kinder side of both checks (about 20 ps on `res_valid[7]` at the top
alone). Flat timing (`flow/flat_timing.tcl`), the project's own check, reads
them the other way and stands in for those paths in every mode at SS and FF.

Release 1.1 (`f94b255`, `runs/release_1_1.rst`) missed flat setup by 6.2 ps
at SS on `res_valid[7]`. Flat timing takes its port budgets from a
partition's register, whose clock leaves the top's tree at the root, so the
top's port paths lose the derates of the tree below it. The layout now keeps
25 ps more setup slack on the top's port paths (`port_setup_margin`, run
`closure_05`); the constraints' budgets are unchanged.

The tools that the flow needs, their versions and the step that each runs are
listed in `tools/README.rst`.

## RTL freeze

The RTL was frozen again at commit `be1c9a2` (RTL of `16e6717`), once the
five-cycle read and the bank offset in the address fields were in and the
testbench passed. The synthesized partition has 13,145 cells in 1,822.2 um2
beside its sixteen macros (3,745.3 um2), which at 46% utilization gives a
partition of 61.34 x 198.18 um (12,157 um2, over the first freeze's 11,730 um2
goal; the locked goal now follows the second freeze, 12,160 um2). The die stays 623.70 x 207.90 um
(129,667 um2), a 3:1 rectangle. The derivation is in `doc/plan.rst` (Partition
size, Die outline). A later RTL change needs a reason from a report, a review
or a failing test.

## Targets

Every figure comes from the release run `release_1_4` at commit `cf9ec9e`. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the 30 ps setup uncertainty, on extracted parasitics. The top is
timed with the partitions' timing views, which carry the partitions' wires;
flat timing reads both levels' netlists and parasitics. Drop and power rest on
the register-file macro modelled at 1.0 mW (functional) and 0.1 mW (shift),
and the macro's timing view is typical only, so those figures are estimates.

| target | specification | measured |
|---|---|---|
| core clock, partition | 1.111 ns | setup +2.1 ps at SS in every mode |
| core clock, top | 1.111 ns | setup +0.3 ps at SS in every mode (partition views) |
| core clock, flat | 1.111 ns | setup +15.5 ps at SS in func, +17.7 ps in BIST, +162.8 ps in shift and capture; read chains +98.8 ps |
| hold, every mode | 8 ps uncertainty | partition +4.0 ps, top +10.5 ps at FF; flat +8.8 ps at FF; read chains +41.7 ps |
| renames a cycle | 6 | 6.000 (bench `+test=workload`) |
| reads a cycle | 2 x clusters = 16 | 16.000 |
| writes a cycle | clusters = 8 | 8.000 |
| partition size | 19,000 estimated, 38,000 logic cells at most | 12,585 logic cells (13,129 synthesized), 23,119 placed |
| top size | 17,000 estimated, 34,000 logic cells at most | 30,516 logic cells (30,521 synthesized), 57,472 placed |
| block size | about 170,000 instances and 128 macros as placed | 242,424 standard cells and 128 macros placed (origins in `runs/placed_cells_01.rst`) |
| partition utilization | 46% | 46.6% at the floorplan, 56.9% routed |
| outline | 3:1 | 623.70 x 207.90 um |
| channels | at most 12 um | 11.56 um at most (top), 1.41 um (partition) |
| wide interfaces | long south edge, in the schedulers' pin order | all 2,604 pins south, in the order of `flow/pin_order.csv` (2,676 top pins in all) |
| layers | partitions M1-M6, top M1-M7 | none above (sign-off `routing`) |
| scan chain length | at most 1,500 flops | 1,046 (partition), 1,107 (top) |
| shift stagger | at least 2 ns | 2.50 ns |
| SLVT | at most 35% | 28.8% partition, 2.9% top |
| static IR, partition share | 0.4% | 0.380% VDD, 0.350% VSS func; 0.048% shift |
| static IR, top share | 2.0% | 0.883% VDD, 1.108% VSS func; 0.186% shift |
| DRC and LVS | clean | clean at both levels |
| coverage | 90% lines and branches | 100% and 100% at both levels |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20 |
| memory BIST | a stuck bit reported by its cluster | pass; a bit stuck at 1 in partition 5 gives `mbist_fail` 00100000, one stuck at 0 in partition 2 gives 00000100 |
| power, workload at TT | none set | 27.64 mW partition, 236.9 mW top; shift 6.59 and 49.07 mW |

The drop percentages are the sign-off command's, of 0.7 V. The maps in
`doc/ir/` give them in percent of 0.63 V, the minimum supply (the top's
worst, VSS in func, is 7.76 mV, 1.23%).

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
| `make handoff` | the integration views of both levels from their final databases and the sign-off run, into `build/handoff/` |
| `make ir-maps IR_RUN=NAME` | the static drop maps in `doc/ir/` from the sign-off runs in `build/signoff/` |

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the partition's flow through placement with its
timing reports, floorplan check and tie check, the pin check of both floorplans against
the pin order table (`flow/pin_order.csv`), the failing cases of the targets
check, the pin scripts and the floorplan and ECO scripts, an equivalence proof
of the placed partition against its RTL, and the early constraints check of
both levels. The top's synthesis, floorplan and checks
read the partition's views at the routed partition's paths, so CI also routes
the partition. `scripts/ci.py` runs the steps in two lanes side by side, each
on half of the cores. The layout lane builds both levels and runs the flow,
equivalence and early checks, and the function lane runs the sign-off
command's function checks, the top's once its floorplan is there. Each step's
log is in `build/ci/`, and the run ends with a table of the steps' times. A
clean run at commit `29948e9` (the flow and checks of release 1.4), with an
empty HOME, took 14.1 minutes beside the
release 1.4 run and passed all 9 steps.

`make signoff` builds both levels to GDS, then runs side by side, logging
each step's status under `build/signoff-status/`: the sign-off command on each
level and on its shift and BIST variants (power and drop only; the BIST runs
must also pass `flow/check_bist_power.py`, which fails a window without March
C- activity), flat timing across the hierarchy (`flow/flat_timing.tcl`, at SS
and FF in every mode and at TT in func and BIST), the scan shift simulation
through all 27 chains on the routed netlists, the scan capture simulation
(every chain loaded, one capture edge a stagger group, every chain unloaded
and compared with the synthesized netlists, `tb/capture/`), the four-state
check that no control output is unknown after reset, the memory BIST simulation on the routed netlists of the
top and its eight partitions (March C- over all 128 macros from the `mbist_`
ports, then again with a bit stuck at 1 and with a bit stuck at 0, each
planted in one macro, which must be reported by the right cluster), the floorplan check, the targets check
(`flow/check_targets.py`), the tie check (`flow/check_ties.py`) and the pin check of both final layouts against the
pin order table (`flow/check_pins.py`). Each of the project's own checks has a target that
feeds it a bad input and must fail (`*-bad`); those of the BIST variant, flat
timing and the capture simulation are steps of `make signoff` too. The release run of release 1.4
took 156 minutes at seven cores beside other runs (`runs/release_1_4.rst`),
that of release 1.3 125 minutes at eight.

`make handoff` runs after `make signoff` on the same build. Each level's
folder under `build/handoff/` holds its GDS, LEF abstract, Liberty views at
SS, TT and FF, routed netlist, SPEF of each extraction corner and SDC of each
mode, with a manifest that names each file, the commit and the stage that
wrote it; the target fails when a view is missing or empty
(`make handoff-bad` removes one and must fail). How each view is made and
what it rests on is in `doc/integration.rst` (Views).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `models/` | the simulation model of the register-file macro |
| `tb/` | the testbench, reference model and netlist checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages in Tcl, the floorplan and ECO scripts in Python (`doc/flow.rst`), GDS, abstract and check scripts |
| `tools/` | the tool commands, synthesis script, equivalence script and the layout tool's hooks |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | plan, interface, integration notes, layout flow, verification, design review, pictures |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | inputs written for the project's own checks |
