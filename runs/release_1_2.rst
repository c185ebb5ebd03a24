Release 1.2
===========

Run ``release_1_2``: ``make signoff`` and then ``make handoff`` in a clean
clone of commit ``7e05d63``, with ``build/`` a new, empty folder under
/var/cache and ``CPUS=0-7`` (every layout job at 8 threads). ``make
signoff`` ran from 09:19 to 11:33 on 2026-12-25, 134 minutes, and ended with
``signoff: every step passed`` and exit status 0. For its first 48 minutes
the sign-off command's timing checks of trial ``closure_05b`` shared the
machine. ``make handoff`` took 40 s and wrote 14 files a level with a
manifest naming commit ``7e05d63054b7``.

The one change since release 1.1 is a margin of 25 ps on the top's port
paths in the layout's repairs (run ``closure_05``). The partition's stages
gave the same final database as in release 1.1, and the top's stages the
same finish report as trial ``closure_05b``.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF OPEN prf_cluster (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN hunza_prf (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

The shift variants (power and drop only) each passed both items.

No check of the sign-off command fails at either level, and every one of the
project's own checks passes. The partition's open items are its outline goal
(12,157 um2 against 11,730 um2, listed in ``signoff/pending``) and the record,
which only a passing run writes. The top's ``levels`` item waits for the
partition's pass, and its ``record`` for its own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prf_cluster``
     - ``hunza_prf``
   * - setup, worst at SS, every mode (ps)
     - +2.1
     - +18.0 (``iss_src2[22]`` into partition 2)
   * - output setup at SS, func (ps)
     - +13.8
     - +69.9 (``res_valid[7]``)
   * - hold, worst at FF, every mode (ps)
     - +4.0
     - +9.1
   * - port skew, core clock, worst mode and corner (ps, against 55.6)
     - 20.7
     - 9.8
   * - power at TT, workload, func (mW)
     - 27.64
     - 236.6
   * - power at TT, shift (mW)
     - 6.59
     - 49.04
   * - static drop, func, VDD and VSS (sign-off's percent of 0.7 V)
     - 0.380%, 0.350% (2.66, 2.45 mV), against 0.4%
     - 0.854%, 1.124% (5.98, 7.87 mV), against 2.0%
   * - static drop, shift, VDD and VSS
     - 0.048%, 0.047%
     - 0.167%, 0.201% (1.17, 1.41 mV)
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
minimum supply (the top's VSS: 7.87 mV, 1.25%).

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
     - pass: SLVT 28.8%
   * - ``targets-hunza_prf``
     - pass: outline 623.70 x 207.90 um (3.000 to 1), SLVT 1.9%, channels
       11.56 um
   * - ``flat-timing``
     - pass, below

Flat timing (``build/flat/summary.txt``)::

  func slow: setup 15.1 ps (top > 2), hold 23.8 ps (6), chain setup 114.3 ps, chain hold 100.6 ps, port skew 21.3 ps (window 55.6 ps), PASS
  shift slow: setup 176.7 ps (top > 2), hold 23.8 ps (5), chain setup 1522.2 ps, chain hold 96.4 ps, port skew 27.0 ps (window 500.0 ps), PASS
  capture slow: setup 176.7 ps (top > 2), hold 23.8 ps (5), chain setup 1522.2 ps, chain hold 96.4 ps, port skew 27.0 ps (window 500.0 ps), PASS
  bist slow: setup 18.6 ps (top > 2), hold 23.8 ps (6), chain setup 114.3 ps, chain hold 100.6 ps, port skew 21.3 ps (window 55.6 ps), PASS
  func fast: setup 222.1 ps (top > 2), hold 8.8 ps (1), chain setup 520.2 ps, chain hold 39.8 ps, port skew 21.2 ps (window 55.6 ps), PASS
  shift fast: setup 777.2 ps (top > 2), hold 8.8 ps (4), chain setup 1922.3 ps, chain hold 43.4 ps, port skew 19.5 ps (window 500.0 ps), PASS
  capture fast: setup 777.2 ps (top > 2), hold 8.8 ps (4), chain setup 1922.3 ps, chain hold 43.4 ps, port skew 19.5 ps (window 500.0 ps), PASS
  bist fast: setup 249.3 ps (top), hold 8.8 ps (1), chain setup 520.2 ps, chain hold 39.8 ps, port skew 21.2 ps (window 55.6 ps), PASS

Every session passes. The worst flat setup path is ``res_ready[2]`` into
partition 2's ``u_issue.outstanding[0]`` at SS (+15.1 ps), and
``res_valid[7]``, which missed by 6.2 ps in release 1.1, is no longer among
the five worst. These figures equal those of trial ``closure_05b``.

The sign-off command's timer reads the top's port budgets on the kinder side
of the reference register's clock (``runs/closure_05.rst``): its +69.9 ps of
output setup on ``res_valid[7]`` is the top alone in that reading. Flat
timing reads every port path of the top the other way, and passes.

Irregularities
--------------

The two layouts were built once, in this run, and not touched after it.
Nothing was rerun by hand. The drop maps and the top's picture were drawn
from this run's build after it ended.
