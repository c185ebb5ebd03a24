Release 1.3
===========

Run ``release_1_3``: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` in a clean clone of commit ``376d97f``, with ``build/`` a new,
empty folder under /var/cache and ``CPUS=0-7`` (every layout job at 8
threads). Both levels' whole runs took the sign-off command's release bars,
under which no item may stand open. ``make signoff`` ran from 17:36 to
19:42 on 2026-12-25, 125 minutes, and ended with ``signoff: every step passed`` and exit
status 0. From 17:42 a trial sign-off run of the next release's top,
and from 18:25 that release's own run, shared the machine (on cores 8 to 14).
``make handoff`` took 27 s and wrote 14 files a level with a manifest naming
commit ``376d97f08ffd``.

Nothing in the RTL's function, the constraints or the layout changed since
release 1.2. The bank gained two assertions, which synthesis leaves out (the
partition's netlist is the same), and the testbench gained a run and a BIST
pass (``doc/verification.rst``). The partition's outline goal follows the
second freeze (12,160 um2 at most), and ``runs/signoff.csv`` holds the record
of both levels. Both layouts came out equal to release 1.2's: every DEF of
both levels from the floorplan to ``final.def`` is the same file.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off at commit ``376d97f``. The partition's ``levels``
item has no level below it, ``antenna`` has no rules in the kit, and no
item is frozen, rebuilt or planted as a fault. ``signoff/pending`` is empty.

The shift variants (power and drop only) each passed both items.

The record
----------

``runs/signoff.csv`` was written by runs with ``--record`` on a copy of
release 1.2's build, the partition's first, at commit ``4887d45``, which
passed (``SIGNOFF PASS prf_cluster: 28 passed``). The top's, at commit
``e6ab0f7``, recorded its 21 figures but ended ``SIGNOFF FAIL`` on two items
that hold none of them. Its ``gatesim`` failed the BIST run with the new
stuck-at-zero bit, whose macro the testbench named by a path that the
flattened top netlist spells differently (fixed in ``0c7931d`` and
``376d97f``, after which both levels' ``gatesim`` passed), and its ``levels``
item found the partition's run older than the bank's new assertions. The
figures come from the layouts, which this release rebuilt unchanged, and the
release's ``record`` item compares them at both levels.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prf_cluster``
     - ``hunza_prf``
   * - setup, worst at SS, every mode (ps)
     - +2.1
     - +18.0
   * - hold, worst at FF, every mode (ps)
     - +4.0
     - +9.1
   * - port skew, core clock (ps, against 55.6)
     - 20.7
     - 16.0
   * - power at TT, workload, func (mW)
     - 27.64
     - 236.6
   * - power at TT, shift (mW)
     - 6.59
     - 49.04
   * - static drop, func, worst rail (sign-off's percent of 0.7 V)
     - 0.380%, against 0.4%
     - 1.124%, against 2.0%
   * - static drop, shift, worst rail
     - 0.048%
     - 0.201%
   * - synthesized cells (logic cells), placed cells
     - 13,129 (12,585), 23,119
     - 30,521 (30,516), 57,917
   * - die area (um2)
     - 12,157, against 12,160
     - 129,667, against 129,670
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

Every figure that release 1.2 gave is the same here, as the layouts are. The
mutant counts of the partition rose from 28 and 18, with the run of uids from
F000h and the stuck-at-zero BIST pass. The port skew figures are those of
``report.json`` (``port_skew_ns``), the worst mode and corner.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``scan-shift``
     - pass: 3 partition chains (longest 1,046 flops) and all 27 chains of
       the top with its partitions (longest 1,107), 0 bits wrong
   * - ``xcheck``
     - pass: no control output unknown from ``rst_n`` falling to 16 edges
       after its release
   * - ``bist-netlist-all``
     - pass: ``mbist_done`` at edge 771, ``mbist_fail`` 00000000; with a bit
       stuck at 1 in partition 5, 00100000; with a bit stuck at 0 in
       partition 2, 00000100
   * - ``check-floorplan-prf_cluster``, ``check-floorplan-hunza_prf``
     - pass
   * - ``targets-prf_cluster``
     - pass: utilization 46.6% at the floorplan, SLVT 28.8%, channels 1.41 um
   * - ``targets-hunza_prf``
     - pass: outline 623.70 x 207.90 um (3.000 to 1), SLVT 1.9%, channels
       11.56 um, 2,604 interface pins south
   * - ``flat-timing``
     - pass, below

Flat timing (``build/flat/summary.txt``), the same lines as release 1.2's::

  func slow: setup 15.1 ps (top > 2), hold 23.8 ps (6), chain setup 114.3 ps, chain hold 100.6 ps, port skew 21.3 ps (window 55.6 ps), PASS
  bist slow: setup 18.6 ps (top > 2), hold 23.8 ps (6), chain setup 114.3 ps, chain hold 100.6 ps, port skew 21.3 ps (window 55.6 ps), PASS
  func fast: setup 222.1 ps (top > 2), hold 8.8 ps (1), chain setup 520.2 ps, chain hold 39.8 ps, port skew 21.2 ps (window 55.6 ps), PASS
  shift fast: setup 777.2 ps (top > 2), hold 8.8 ps (4), chain setup 1922.3 ps, chain hold 43.4 ps, port skew 19.5 ps (window 500.0 ps), PASS

Not run
-------

The typical corner in flat timing, a capture-cycle simulation or test
patterns, and power and drop in BIST mode. The DRC deck ran on the sign-off
command's sample of windows (36 of the partition's 140, 265 of the top's
1,323). The sign-off timer's reading of reference-register port budgets
(``runs/closure_05.rst``) stands as before, with flat timing in its place.
