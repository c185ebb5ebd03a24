# Hunza-PRF

Hunza-PRF is the clustered integer physical register file of one server core.
It renames six operations a cycle onto eight clustered register banks of 64
registers and serves sixteen 64-bit reads and eight 64-bit writes a cycle. The
top level `hunza_prf` holds rename, steering, free vectors, the retirement map
and configuration. The partition `prf_cluster` is one cluster (ALU pipe, a bank
of sixteen 64x64 register-file macros, operand gather, bypass and memory BIST),
hardened once and placed eight times. The target is ASAP7 at 900 MHz.

<img src="doc/hunza_prf.png" width="600" alt="hunza_prf, routed">

The routed top of release 1.6, whose layouts are release 1.5's: eight
partitions in one row on a 10.8 um grid, the top's own logic between
partitions 3 and 4, and the port strip along the south edge. The routed
partition is drawn in `doc/prf_cluster.png`, and the static drop maps of both
levels and of the functional, shift and BIST workloads in `doc/ir/`. A
register read takes five cycles from the consumer's registered address to its
operand register, for every bank (Hunza-PRF plan, Read pipeline).

**Release 1.6 is commit `826bcc7`. The sign-off command passes both levels
there, but its `make signoff` did not pass, so the design stays signed off at
release 1.4 (commit `cf9ec9e`).** A clean `make signoff
SIGNOFF_FLAGS=--release` (the sign-off command's release bars, under which no
item may stand open) ran on it (run `release_1_6`, record
`runs/release_1_6.rst`) and gave:

    SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other step passed, and `signoff/pending` is empty, but flat timing
(`flow/flat_timing.tcl`) failed on its own input check: reading the
partition's sign-off parasitics gives 1,001 warnings that several entries of
a shared tie net are summed, and 8 that a capacitor joins two nodes of a
`cluster_id` net, and the check takes every warning on reading as a miss.
Every slack that it reports is positive (func +16.0 ps setup at SS, +7.7 ps
hold at FF, read chains +187.8 and +48.4 ps). With the check changed after
the run (commit `0951521`: tie-driven nets that meet several pins of a copy
are checked as such, `doc/verification.rst`, Layout checks), all ten sessions
pass on the release build (run `flat_fix_01`); no release run has been made
with it yet. The disk that holds the builds
also filled during the run, and the top's sign-off runs and flat timing ran
again in the same build (`runs/release_1_6.rst`). Release 1.6 adds to `make signoff` the scan capture simulation on the
routed netlists, power and drop in BIST at both levels, and the typical corner
in flat timing, each with its failing case. Its layouts are those of release
1.5, file for file.

Release 1.5 (commit `15c9482`, run `release_1_5`, `runs/release_1_5.rst`)
ended the same way, flat timing failing on the same warnings:

    SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took out the cells that the layout added without need: the top's
crosstalk repairs, which no limit asks for, one tie cell for every tied pin,
and the test-mode hold padding on the reset trunk (`doc/flow.rst`, Repairs
and Tie cells; `runs/recovery_01.rst`). The block places 211,094 standard
cells against 242,424 in release 1.4. The RTL, the constraints, the budgets,
the outlines and the margin settings are release 1.4's.

Release 1.4 (commit `cf9ec9e`, `runs/release_1_4.rst`) placed the pins from
the pin order table and moved the floorplan and ECO decisions into Python
scripts, and release 1.3 (commit `376d97f`, `runs/release_1_3.rst`) signed
off the layouts of release 1.2 with the record of both levels
(`runs/signoff.csv`).

Missed: the top's worst functional setup at SS is +10.1 ps (+8.7 ps in BIST)
against the +15 ps aimed at for release 1.5. The reset bound that held it to
+0.3 ps in release 1.4 now has +18.4 ps. The paths that bind are the inputs
`res_ready` and `iss_src1` into partitions 0 and 1, whose pins need a window
about 20 ps wider in the partition of release 1.5 than in that of release 1.4:
the registers behind them are clocked about 54 ps earlier in the partition's
new clock tree. The same pins hold +11.5 ps of hold at FF, so moving the
partitions' clock would only trade one for the other (`runs/recovery_01.rst`).

Not run: test patterns from an ATPG tool (the capture simulation uses 32
random patterns and one from reset, without delays), shift and capture at the
typical corner in flat timing, and the DRC deck on all windows (it runs on the
sign-off command's sample). The hold buffers that serve a margin rather than a
miss were counted (`runs/hold_buffers_01.rst`, on release 1.4) but not taken
out.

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

Every figure comes from the release run `release_1_6` at commit `826bcc7`, whose layouts and sign-off runs equal those of `release_1_5`. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the 30 ps setup uncertainty, on extracted parasitics. The top is
timed with the partitions' timing views, which carry the partitions' wires;
flat timing reads both levels' netlists and parasitics. Drop and power rest on
the register-file macro modelled at 1.0 mW (functional and BIST) and 0.1 mW
(shift), and the macro's timing view is typical only, so those figures are
estimates.

| target | specification | measured |
|---|---|---|
| core clock, partition | 1.111 ns | setup +4.2 ps at SS in every mode |
| core clock, top | 1.111 ns | setup +10.1 ps at SS in func, +8.7 ps in BIST (partition views) |
| core clock, flat | 1.111 ns | setup +16.0 ps at SS in func, +22.7 ps in BIST, +204.8 ps in shift and capture, +162.5 ps at TT; read chains +187.8 ps (the check fails on its reading warnings, above) |
| hold, every mode | 8 ps uncertainty | partition +7.6 ps, top +11.5 ps at FF; flat +7.7 ps at FF; read chains +48.4 ps |
| renames a cycle | 6 | 6.000 (bench `+test=workload`) |
| reads a cycle | 2 x clusters = 16 | 16.000 |
| writes a cycle | clusters = 8 | 8.000 |
| partition size | 19,000 estimated, 38,000 logic cells at most | 12,585 logic cells (13,129 synthesized), 21,609 placed |
| top size | 17,000 estimated, 34,000 logic cells at most | 30,471 logic cells (30,476 synthesized), 38,222 placed |
| block size | about 170,000 instances and 128 macros as placed | 211,094 standard cells and 128 macros placed (origins in `runs/release_1_5.rst`) |
| partition utilization | 46% | 46.6% at the floorplan, 56.3% routed |
| outline | 3:1 | 623.70 x 207.90 um |
| channels | at most 12 um | 11.56 um at most (top), 1.31 um (partition) |
| wide interfaces | long south edge, in the schedulers' pin order | all 2,604 pins south, in the order of `flow/pin_order.csv` (2,676 top pins in all) |
| layers | partitions M1-M6, top M1-M7 | none above (sign-off `routing`) |
| scan chain length | at most 1,500 flops | 1,046 (partition), 1,107 (top) |
| shift stagger | at least 2 ns | 2.50 ns |
| SLVT | at most 35% | 28.2% partition, 2.1% top |
| static IR, partition share | 0.4% | 0.322% VDD, 0.299% VSS func; 0.042% shift; 0.330% BIST |
| static IR, top share | 2.0% | 0.965% VDD, 0.979% VSS func; 0.209% shift; 0.838% BIST |
| DRC and LVS | clean | clean at both levels |
| coverage | 90% lines and branches | 100% and 100% at both levels |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20 |
| memory BIST | a stuck bit reported by its cluster | pass; a bit stuck at 1 in partition 5 gives `mbist_fail` 00100000, one stuck at 0 in partition 2 gives 00000100 |
| scan capture | not set | 34 patterns through all 27 chains, 28,416 flops each, 0 unknown and 0 mismatches |
| power at TT | none set | partition 27.37 mW func, 6.52 shift, 26.24 BIST; block 231.05 mW func, 54.54 shift, 214.23 BIST |

The drop percentages are the sign-off command's, of 0.7 V. The maps in
`doc/ir/` give them in percent of 0.63 V, the minimum supply (the top's
worst, VSS in func, is 6.85 mV, 1.09%).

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
clean run at commit `434c43b` (the flow and checks of release 1.6), with an
empty HOME, took 36.2 minutes on three cores beside the resumed release runs
and passed all 9 steps; on the whole machine it takes about 15.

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
