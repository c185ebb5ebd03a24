Release 1.4
===========

Run ``release_1_4``: ``make signoff CPUS=8-14 THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` and then ``make handoff`` in a clean clone of
commit ``cf9ec9e``, with ``build/`` a new, empty folder under /var/cache.
Every layout job ran at 8 threads, on seven cores. ``make signoff`` ran from
18:24 to 20:59 on 2026-12-25, 156 minutes, beside the release 1.3 run until
19:42 and a CI run from 19:49 to 20:03, and ended with ``signoff: every step
passed`` and exit status 0. ``make handoff`` wrote 14 files a level with a
manifest naming commit ``cf9ec9e5646a``.

Release 1.4 places the pins from the pin order table (``flow/pin_order.csv``,
Hunza-PRF interface, Pin order) and moves the floorplan, pin and ECO
decisions into Python scripts (``doc/flow.rst``). Nothing in the RTL, the
constraints or the budgets changed.

The partition is release 1.3's: its ``2_floorplan.def`` and ``final.def``
are the same files, and its stages gave the same databases (run
``flow_scripts_01`` compares every stage). The top's floorplan differs from
release 1.3's only in its PINS section: 647 of the 2,676 pins moved, all
among the places that the decode, retire and renamed interfaces held before
(run ``pins_01``). The rest of the top follows from them.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off at commit ``cf9ec9e``. The shift variants (power
and drop only) each passed both items. The top's ``record`` item passed all 23
figures against the record of release 1.3, so the record was not written
again.

A trial of the same layout (the top's sign-off run with ``--record`` in a
build of its own, from 17:42 to 18:35) passed every item but ``levels``,
whose partition run came from another build. It gave the figures of the table
below and moved none of the recorded ones by more than the record allows
(setup 17.7 ps lower, within 2% of the period; cell area 0.4% and wire length
0.4% lower), so the release run started before it ended.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - top setup, worst at SS (ps)
     - +18.0 (``iss_src2[22]``)
     - +0.3 (``rst_n`` into partition 2)
   * - top setup at SS, BIST (ps)
     - +19.8
     - +19.3
   * - top hold, worst at FF (ps)
     - +9.1
     - +10.5
   * - top port skew (ps, against 55.6)
     - 16.0
     - 13.4
   * - block power at TT, func and shift (mW)
     - 236.6, 49.04
     - 236.9, 49.07
   * - top drop, func, VDD and VSS (percent of 0.7 V, against 2.0%)
     - 0.854%, 1.124%
     - 0.883%, 1.108%
   * - top drop, shift, VDD and VSS
     - 0.167%, 0.201%
     - 0.169%, 0.186%
   * - top placed cells, cell area (um2)
     - 57,917, 6,473.2
     - 57,472, 6,448.6
   * - top wire length (um)
     - 627,271
     - 624,467
   * - top SLVT
     - 1.9%
     - 2.9%

The partition's figures are those of release 1.3 (setup +2.1 ps at SS, hold
+4.0 ps at FF, drop 0.380%, 27.64 mW). Coverage is 100% of lines and
branches at both levels, and the mutants 29 of 30 and 19 of 20 in the
partition, 29 of 30 and 20 of 20 at the top.

The top's worst setup is the 200 ps bound on ``rst_n`` into partitions 2 and
3 in the functional constraints, whose pins did not move. The hold repair in
scan shift after the tree put five hold buffers on the trunk of ``rst_n``
that also feeds those partitions, and the routed ECO two more, where release
1.3 had one, so the bound holds by 0.3 ps against 17.3 ps. The pins of the
moved interfaces keep at least +65.7 ps of setup at SS and +10.5 ps of hold
at FF (run ``pins_01``). The cause lies in where the test-mode hold repair
puts its buffers, and it was not changed in this release. Flat timing, which
times the whole reset path in the test modes, passes it with room.

The project's own checks
------------------------

Every step passed: the scan shift (3 partition chains, longest 1,046 flops,
and all 27 chains of the top, longest 1,107), the X check, the netlist BIST
runs (``mbist_fail`` 00000000, 00100000 with a bit stuck at 1 in partition 5,
00000100 with a bit stuck at 0 in partition 2), both floorplan checks, both
targets checks (top SLVT 2.9%, channels 11.56 um, outline 3.000 to 1), the
pin check of both final layouts against the pin table (0 failed; every top
cluster pin within 0.000 um of its partition pin) and flat timing
(``build/flat/summary.txt``)::

  func slow: setup 15.5 ps (top > 2), hold 23.8 ps (6), chain setup 98.8 ps, chain hold 104.8 ps, port skew 22.9 ps (window 55.6 ps), PASS
  bist slow: setup 17.7 ps (top > 2), hold 23.8 ps (6), chain setup 98.6 ps, chain hold 104.8 ps, port skew 22.9 ps (window 55.6 ps), PASS
  func fast: setup 223.6 ps (top > 2), hold 8.8 ps (6), chain setup 511.9 ps, chain hold 42.8 ps, port skew 20.1 ps (window 55.6 ps), PASS
  shift fast: setup 754.4 ps (top > 2), hold 8.8 ps (5), chain setup 1882.4 ps, chain hold 41.7 ps, port skew 19.5 ps (window 500.0 ps), PASS

The read chains lost 15.5 ps of setup against release 1.3 (98.8 against
114.3 ps at SS) with the top's new placement, and keep it with room.

Not run
-------

The typical corner in flat timing, a capture-cycle simulation or test
patterns, and power and drop in BIST mode. The DRC deck ran on the sign-off
command's sample of windows. The sign-off timer's reading of
reference-register port budgets (``runs/closure_05.rst``) stands as before,
with flat timing in its place.
