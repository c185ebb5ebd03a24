Release 1.5
===========

Run ``release_1_5``: ``make signoff CPUS=0-6 THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` and then ``make handoff`` in a clean clone of
commit ``15c9482``, with ``build/`` a new, empty folder under /var/cache.
Every layout job ran at 8 threads, on seven cores, beside the release 1.6 run
on the other eight. ``make signoff`` started at 00:32 on 2026-12-26. At 02:38
the disk that holds the builds filled up (older builds on it), and the steps
then running stopped: the top's sign-off run and its shift variant, and flat
timing, which waits for them. Every other step had passed by then, the
partition's sign-off run among them. After older builds were removed, the
three steps ran again in the same build from the same commit, at 02:46, by
``make build/signoff-status/signoff-hunza_prf
build/signoff-status/signoff-shift-hunza_prf build/signoff-status/flat-timing``
with the same settings (cores 8-14, from 02:46 to 03:58). So the release bars were met by one
clean build in two invocations of make, not by one uninterrupted ``make
signoff``. ``make handoff`` then wrote 14 files a level was not run on this build.

Release 1.5 takes out the cells that the layout added without need, with the
RTL, constraints, port budgets, outlines (61.34 x 198.18 um and 623.70 x
207.90 um) and margin settings of release 1.4. The changes, each judged on a
trial layout first (run ``recovery_01``):

* The top's repairs no longer make the layout tool's crosstalk repairs, which
  sharpened the edges of nets into and over the partitions though no limit
  asks for it (``noise_repair 0``). The repairs bound the unbuffered wire at
  160 um at the top and leave the partition's unbounded (``doc/flow.rst``,
  Repairs).
* The 2,368 chain nets across the top region get the repeaters that
  ``flow/chain_repeaters.py`` plans from the wire and the partition's view:
  195, one on each address net whose far pin would read over 107 ps.
* Tie cells are shared under a fanout and distance rule (``flow/ties.py``,
  ``flow/check_ties.py``): 26 in the partition and 63 at the top.
* The test-mode hold repair at the top pads the ends that miss on a branch of
  their own below the last net that carries a setup-critical or bounded path
  (``flow/hold_branches.py``). The reset synchronizer's two ``RESETN`` pins
  are cut off the ``rst_n`` trunk, which keeps the 200 ps bound into
  partitions 2 and 3.

The layouts of this run equal those of run ``recovery_01`` and of release 1.6
file for file (``final.def`` of both levels).

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures that moved by more than the record allows were recorded before
the release from the same layouts (run ``recovery_01``: the partition's whole
run with ``--record``, then the top's placement, routing and power), and this
run's ``record`` items compared every figure against them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.4
     - release 1.5
   * - placed cells in the block (sign-off ``placed_cells``), at most 228,000
     - 242,424
     - 211,094 (21,609 a partition, 38,222 at the top)
   * - partition power at TT, func and shift (mW)
     - 27.64, 6.59
     - 27.37, 6.52 (BIST 26.24)
   * - top power at TT, func and shift (mW), the block's
     - 236.9, 49.07
     - 231.05, 54.54 (BIST 214.23)
   * - top worst functional setup at SS, at least +15 ps
     - +0.3 (``rst_n`` bound)
     - +10.1 (``res_ready[1]`` into partition 1), missed; the ``rst_n`` bound +18.4
   * - every sign-off item at both levels
     - pass
     - pass (flat timing, the project's own check, failed on reading)

Of the partition's 27.37 mW the sixteen macros draw 16.05 mW and the cells
11.31 mW (16.06 and 11.58 mW in release 1.4). Of the block's 231.05 mW the
eight partitions draw 218.96 mW and the top's cells 12.10 mW (221.08 and
15.78 mW). In shift the block reads 54.54 mW against 49.07 mW, because the
top's shift configuration now counts each partition at its own shift power,
6.52 mW, where it held a stale 5.79 mW (release 1.4's partition drew 6.59 mW
in shift, so release 1.4's figure was 6.4 mW low); the top's own cells draw
2.38 mW in shift against 2.75 mW. The shift target is missed on paper for
that reason alone. The top's drop in the functional workload is 0.965% on VDD
and 0.979% on VSS (0.883% and 1.108%), in shift 0.176% and 0.209%, against
2.0%; the partition's 0.322% and 0.299% (0.380% and 0.350%), against 0.4%.

Timing
------

Worst slack by level and mode, from the sign-off reports (ps):

.. list-table::
   :header-rows: 1

   * - level, check
     - release 1.4
     - release 1.5
   * - partition setup at SS, func and BIST / shift and capture
     - +2.1 / +2.1
     - +4.2 / +15.0
   * - partition hold at FF, every mode
     - +4.0
     - +7.6
   * - top setup at SS, func / BIST
     - +0.3 / +19.3
     - +10.1 / +8.7
   * - top setup at SS, shift and capture
     - +882.0
     - +866.4
   * - top hold at FF, func / shift
     - +10.5 / +10.5
     - +11.5 / +13.0
   * - ``rst_n`` bound into partitions 2 and 3 at SS
     - +0.3
     - +18.4
   * - flat setup at SS, func / BIST
     - +15.5 / +17.7
     - +16.0 / +22.7
   * - flat hold at FF
     - +8.8
     - +7.7
   * - read chains, setup at SS / hold at FF
     - +98.8 / +41.7
     - +187.8 / +48.4

The top's BIST setup lost 10.6 ps and its functional setup is held at +10.1
ps by the inputs ``res_ready`` and ``iss_src1`` of partitions 0 and 1. Their
pins need a window about 20 ps wider in the partition of release 1.5, whose
clock tree reaches the registers behind them about 54 ps earlier, and the
same pins hold +11.5 ps at FF (``runs/recovery_01.rst``). Flat hold lost 1.1
ps. The read chains gained 89 ps of setup with the crosstalk repairs gone.

Flat timing (``build/flat/summary.txt``) failed, in every mode and corner,
on its own rule that a warning on reading an input is a miss, while every
slack it reports is positive::

  func slow: setup 16.0 ps (top > 1), hold 24.9 ps (0), chain setup 187.8 ps, chain hold 109.4 ps, port skew 23.5 ps (window 55.6 ps), FAIL, 1009 misses, first: parasitics of g_cluster[0].u_cluster: [WARNING STA-3280] build/signoff/prf_cluster/parasitics/SS.spef: several entries for tie_shared_15_net are summed.
  bist slow: setup 22.7 ps (7), hold 24.9 ps (0), chain setup 187.8 ps, chain hold 99.1 ps, port skew 23.5 ps (window 55.6 ps), FAIL, 1009 misses, ...
  func fast: setup 240.1 ps (top > 0), hold 7.7 ps (1), chain setup 579.1 ps, chain hold 51.9 ps, port skew 18.7 ps (window 55.6 ps), FAIL, 1009 misses, ...
  shift fast: setup 794.1 ps (top > 2), hold 7.7 ps (6), chain setup 2006.7 ps, chain hold 48.4 ps, port skew 19.7 ps (window 500.0 ps), FAIL, 1009 misses, ...
  func typical: setup 162.5 ps (top > 0), hold 17.0 ps (2), chain setup 447.9 ps, chain hold 76.2 ps, port skew 20.5 ps (window 55.6 ps), FAIL, 1009 misses, ...

The 1,009 misses of each session are 1,001 warnings STA-3280 (several
entries of one of the partition's 26 shared tie nets are summed, 63 to 64 a
net and copy) and 8 warnings STA-3493 (a capacitor joins two nodes of a
``cluster_id`` net), all from reading the partition's sign-off parasitics
into its eight copies. Both came with the shared tie cells, which release 1.4
did not have, and the trials ran no flat timing, so they showed first here.
The tie nets are constant and carry no timing, and sign-off's own ``lvs``
traced them to their pins, but the cause of the split entries was not found
here. The release runs therefore do not pass ``make signoff``.

After the runs the check was changed (commit ``0951521``, Hunza-PRF
verification, Layout checks): the summing warnings are silenced while the
parasitics are read, every top net that meets two or more pins of one copy
must be driven by a tie cell alone, and a capacitor warning is a note only on
a tie-driven net. On release 1.6's build, whose layouts and sign-off runs are
this run's, all ten sessions then pass with the same slacks (run
``flat_fix_01``, one minute at eight threads): 49 top nets meet several pins
of a copy, each driven by a tie cell, and the 8 capacitor warnings are on the
``cluster_id`` straps. A release run with the changed check has not been
made.

Placed cells by origin
----------------------

``scripts/placed_cells.py`` on this run's build and on release 1.4's gives
the block's placed cells by origin (eight partitions and the top):

.. list-table::
   :header-rows: 1

   * - class
     - partition, 1.4
     - partition, 1.5
     - top, 1.4
     - top, 1.5
     - block, 1.4
     - block, 1.5
   * - synthesized, same master
     - 6,799
     - 6,590
     - 19,531
     - 20,451
     - 73,923
     - 73,171
   * - scan flops swapped in
     - 3,137
     - 3,137
     - 3,320
     - 3,320
     - 28,416
     - 28,416
   * - port gates turned inverting
     - 1,477
     - 1,449
     - 0
     - 0
     - 11,816
     - 11,592
   * - buffers taken as port cells
     - 331
     - 331
     - 0
     - 0
     - 2,648
     - 2,648
   * - resized
     - 287
     - 324
     - 2,747
     - 1,460
     - 5,043
     - 4,052
   * - threshold only
     - 793
     - 706
     - 4,430
     - 4,887
     - 10,774
     - 10,535
   * - port cells
     - 4,072
     - 4,072
     - 2,635
     - 2,644
     - 35,211
     - 35,220
   * - tie cells
     - 1,063
     - 26
     - 2,408
     - 63
     - 10,912
     - 271
   * - chain repeaters
     - 0
     - 0
     - 0
     - 195
     - 0
     - 195
   * - slew and load buffers
     - 681
     - 664
     - 9,393
     - 585
     - 14,841
     - 5,897
   * - setup rebuffers
     - 1,814
     - 1,858
     - 5,974
     - 1,860
     - 20,486
     - 16,724
   * - rebuilt logic
     - 324
     - 659
     - 673
     - 289
     - 3,265
     - 5,561
   * - hold buffers
     - 2,095
     - 1,566
     - 3,026
     - 2,223
     - 19,786
     - 14,751
   * - hold branch buffers
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - clock tree buffers
     - 230
     - 211
     - 206
     - 178
     - 2,046
     - 1,866
   * - macro clock buffers
     - 16
     - 16
     - 0
     - 0
     - 128
     - 128
   * - clock alignment buffers
     - 0
     - 0
     - 71
     - 66
     - 71
     - 66
   * - long-wire buffers
     - 0
     - 0
     - 3,058
     - 0
     - 3,058
     - 0
   * - all placed cells
     - 23,119
     - 21,609
     - 57,472
     - 38,222
     - 242,424
     - 211,094

The chain nets across the top region take 0.31 cells a net (195 planned
repeaters and 542 setup rebuffers on 2,368 nets) against 3.1. The top's
``mbist_en``, ``test_mode`` and ``u_retire.flush_q`` trees hold 12, 11 and 18
cells for 10, 12 and 52 loads across about 540 um (19, 31 and 43 in release
1.4): a spine of at least four for the 160 um bound, and setup rebuffers,
sixteen on ``flush_q`` (the one-cycle flush into each partition). No planned
tree or sized driver was written for them.

Not run
-------

Test patterns from an ATPG tool, shift and capture at the typical corner in
flat timing, and the DRC deck on every window (it ran on the sign-off
command's sample). The hold buffers that serve a margin were counted on
release 1.4 (``runs/hold_buffers_01.rst``) and not taken out.
