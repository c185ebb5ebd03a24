Release 1.1
===========

Run ``release_1_1``: ``make signoff`` and then ``make handoff`` in a clean
clone of commit ``f94b255``, with ``build/`` a new, empty folder under
/var/cache and ``CPUS=0-7`` (every layout job at 8 threads). ``make
signoff`` ran from 05:14 to 07:45 on 2026-12-25, 151 minutes: both layouts to
GDS in 13 minutes, the rest the sign-off runs and the project's own
checks. For its first 17 minutes CI of the same commit shared the machine.
The target ended with exit status 2 because flat timing failed, as listed
below. ``make handoff`` took 37 s and wrote 14 files a level with a manifest
naming commit ``f94b2555ea9c``.

The commits since release 1.0 change the top alone: the partitions' clocks
aligned with the top's in every mode, the test clock nets kept out of the
placement's repairs, the M7 straps in the partition channels, a 200 ps bound
on the reset into partitions 2 and 3, 15 ps of setup margin at the top, and
the layout tool's own commands behind the hooks in ``tools/`` (run
``closure_04``). The partition's stages gave the same final database as in
release 1.0.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF OPEN prf_cluster (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN hunza_prf (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

The shift variants (power and drop only) each passed both items.

No check of the sign-off command fails at either level. The partition's open
items are its outline goal (12,157 um2 against 11,730 um2, listed in
``signoff/pending``) and the record, which only a passing run writes. The
top's ``levels`` item waits for the partition's pass, and its ``record`` for
its own. The top's slack and DRC rows of release 1.0 are gone from the
pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prf_cluster``
     - ``hunza_prf``
   * - setup, worst at SS, every mode (ps)
     - +2.1
     - +13.4
   * - hold, worst at FF, every mode (ps)
     - +4.0
     - +10.9
   * - port skew (ps, against 55.6)
     - 20.7
     - 12.4
   * - power at TT, workload, func (mW)
     - 27.64
     - 236.3
   * - power at TT, shift (mW)
     - 6.59
     - 48.97
   * - static drop, func, VDD and VSS (sign-off's percent of 0.7 V)
     - 0.380%, 0.350% (2.66, 2.45 mV), against 0.4%
     - 0.876%, 1.068% (6.13, 7.47 mV), against 2.0%
   * - static drop, shift, VDD and VSS
     - 0.048%, 0.047%
     - 0.167%, 0.186% (1.17, 1.30 mV)
   * - synthesized cells (logic cells)
     - 13,129 (12,585)
     - 30,521 (30,516)
   * - die area (um2)
     - 12,157
     - 129,667
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20

The drop maps in ``doc/ir/`` give the same drops in percent of 0.63 V, the
minimum supply (the top's VSS: 7.47 mV, 1.19%).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``scan-shift``
     - pass: 3 partition chains (1,046, 1,046, 1,045 flops) and all 27
       chains of the top with its partitions (longest 1,107), 0 bits wrong
   * - ``xcheck``
     - pass
   * - ``bist-netlist-all``
     - pass: ``mbist_done`` at edge 771 (March C- 768, bound 784),
       ``mbist_fail`` 00000000; with the planted bit, 00100000
   * - ``check-floorplan-prf_cluster``, ``check-floorplan-hunza_prf``
     - pass
   * - ``targets-prf_cluster``
     - pass: utilization 46.6% at the floorplan, SLVT 28.8%
   * - ``targets-hunza_prf``
     - pass: outline 623.70 x 207.90 um (3.000 to 1), SLVT 1.3%, channels
       11.56 um
   * - ``flat-timing``
     - fail, below

Flat timing (``build/flat/summary.txt``)::

  func slow: setup -6.2 ps (top), hold 23.8 ps (6), chain setup 144.3 ps, chain hold 105.5 ps, port skew 21.7 ps (window 55.6 ps), FAIL, 1 misses, first: setup slack -6.2 ps
  shift slow: setup 168.9 ps (top > 2), hold 23.8 ps (4), chain setup 1525.5 ps, chain hold 103.4 ps, port skew 20.6 ps (window 500.0 ps), PASS
  capture slow: setup 168.9 ps (top > 2), hold 23.8 ps (4), chain setup 1525.5 ps, chain hold 103.4 ps, port skew 20.6 ps (window 500.0 ps), PASS
  bist slow: setup -6.2 ps (top), hold 23.8 ps (6), chain setup 144.3 ps, chain hold 105.5 ps, port skew 21.7 ps (window 55.6 ps), FAIL, 1 misses, first: setup slack -6.2 ps
  func fast: setup 222.2 ps (top > 2), hold 8.8 ps (6), chain setup 530.0 ps, chain hold 45.5 ps, port skew 20.9 ps (window 55.6 ps), PASS
  shift fast: setup 778.3 ps (top > 2), hold 8.8 ps (2), chain setup 1928.6 ps, chain hold 45.6 ps, port skew 19.2 ps (window 500.0 ps), PASS
  capture fast: setup 778.3 ps (top > 2), hold 8.8 ps (2), chain setup 1928.6 ps, chain hold 45.6 ps, port skew 19.2 ps (window 500.0 ps), PASS
  bist fast: setup 252.2 ps (top), hold 8.8 ps (6), chain setup 530.0 ps, chain hold 45.5 ps, port skew 20.9 ps (window 55.6 ps), PASS

Six of the eight sessions pass. The one miss, in func and BIST at SS, is a
path of the top alone, from ``u_retire.flush_q`` through seven RVT slew
buffers to ``res_valid[7]`` (-6.2 ps), which the top's own sign-off passes.
Flat timing takes as reference a register of partition 2, clocked at 383.1
ps at SS (early arrival), where the top's constraints alone pick a register
of the top at about 431 ps, so the top's paths to its ports have less time
flat (``closure_04``). These figures equal those of trial ``closure_04h``,
which ran the same top stages.

Irregularities
--------------

The two layouts were built once, in this run, and not touched after it.
Nothing was rerun by hand. The drop maps and the top's picture were drawn
from this run's build after it ended.
