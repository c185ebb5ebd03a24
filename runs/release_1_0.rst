Release 1.0
===========

Run ``release_1_0``: ``make signoff`` and then ``make handoff`` in a clean
clone of commit ``dbf7a90``, with ``build/`` a new, empty folder under
/var/cache and ``CPUS=7-14`` (every layout job at 8 threads; ``CPUS`` only
pins the jobs to cores). ``make signoff`` ran from 00:22 to 02:43 on
2026-12-25, 141 minutes: both layouts to GDS in 14 minutes, the rest the
sign-off runs and the project's own checks. For its first 23 minutes a run of
the commit before shared the machine (it was stopped then), and for 19
minutes CI of the same commit, so the time is longer than the run alone
would take. The target
ended with exit status 2 because two steps failed, as listed below.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF OPEN prf_cluster (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hunza_prf (not signed off): 26 passed; failed: drc, slack; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

The shift variants (power and drop only) each passed both items
(``SIGNOFF PARTIAL``, the other checks not run by design).

The partition passes every check that it can pass on its own. Its open items
are the outline goal (12,157 um2 against 11,730 um2, the fifth read cycle's
outline, listed in ``signoff/pending``) and the record, which only a passing
run writes. The top fails:

* ``slack``: setup -15.7 ps at SS in func and BIST on 72 endpoints, from
  ``iss_src2`` to the partitions' ``iss_*`` pins::

    fail setup/func/SS: -0.015691 ns (at least 0), iss_src2[67] to g_cluster[7].u_cluster/iss_src2[4]; 72 of 12647 endpoints miss, by 0.6239 ns in all

  The top's port budgets count from the reference register that its
  constraints pick, clocked at 447 ps at SS in this path, and partition 7's
  port registers are clocked at about 390 ps (116 ps to its clock pin and a
  mean of 274 ps inside, from the partition run's port skew item). The top's tree balances
  each partition's clock pin against the view's latest register (about 293 ps at SS), not its mean. The threshold recovery after routing (``closure_03``)
  left the partition's ``iss_*`` input paths within 15 ps of the partition's
  own budget, which that offset takes. The same top run on views written
  before that recovery passed every slack item (``closure_03``, setup +5.3
  ps).
* ``drc``: two ``V7.M7.EN.1`` markers in the 265 of 1,323 windows that the
  deck ran::

    fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (73.42, 165.02) in hunza_prf, (548.62, 45.02) in hunza_prf

  Where a 0.544 um M7 strap of the top's core grid crosses a partition's
  halo edge, the grid keeps a 32 nm sliver of it: 61 pieces at seven x
  positions in the final DEF. The router reports the same slivers' ends as
  its 21 end-of-line violations on VDD and VSS alone.
* ``levels`` and ``record`` stay open while the partition is not signed off.

Both misses stand in ``signoff/pending`` with these figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``prf_cluster``
     - ``hunza_prf``
   * - setup, worst at SS, every mode (ps)
     - +2.1
     - -15.7 (above)
   * - output setup at SS, func (ps)
     - +13.8
     - +48.8
   * - hold, worst at FF, every mode (ps)
     - +4.0
     - +13.8
   * - port skew at SS, func (ps, against 55.6)
     - 19.4
     - 9.6
   * - power at TT, workload, func (mW)
     - 27.64
     - 237.3
   * - power at TT, shift (mW)
     - 6.59
     - 49.06
   * - static drop, func, VDD and VSS (sign-off's percent of 0.7 V)
     - 0.380%, 0.350% (2.66, 2.45 mV), against 0.4%
     - 0.927%, 1.107% (6.49, 7.75 mV), against 2.0%
   * - static drop, shift, VDD and VSS
     - 0.048%, 0.047%
     - 0.172%, 0.209%
   * - synthesized cells (logic cells, registers)
     - 13,129 (12,585, 3,139)
     - 30,632 (30,627, 3,322)
   * - die area (um2)
     - 12,157
     - 129,667
   * - DRC, LVS
     - pass, pass
     - 2 markers (above), pass
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20

The maps in ``doc/ir/`` give the same drops in percent of 0.63 V, the
minimum supply (the top's VSS: 7.75 mV, 1.23%).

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
     - pass: no control output unknown from the fall of ``rst_n`` to 16
       edges after its release
   * - ``bist-netlist-all``
     - pass: ``mbist_done`` at edge 771 (March C- 768, bound 784),
       ``mbist_fail`` 00000000; with a stuck-at-one bit planted in
       partition 5's macro 11, ``mbist_fail`` 00100000
   * - ``check-floorplan-prf_cluster``, ``check-floorplan-hunza_prf``
     - pass
   * - ``targets-prf_cluster``
     - pass: utilization 46.6% at the floorplan, SLVT 28.8%, channels 1.41
       um, longest chain 1,046
   * - ``targets-hunza_prf``
     - pass: outline 623.70 x 207.90 um (3.000 to 1), SLVT 1.6%, channels
       11.56 um, all 2,604 wide-interface pins on the south edge, shift
       edges 2.50 ns apart
   * - ``flat-timing``
     - fail, below

Flat timing (``build/flat/summary.txt``)::

  func slow: setup -29.7 ps (7 > top), hold 23.8 ps (4), chain setup 133.9 ps, chain hold 109.0 ps, port skew 23.6 ps (window 55.6 ps), FAIL, 1 misses, first: setup slack -29.7 ps
  shift slow: setup -135.5 ps (top > 2), hold -188.0 ps (top), chain setup 1528.9 ps, chain hold 107.5 ps, port skew 281.9 ps (window 500.0 ps), FAIL, 2 misses, first: setup slack -135.5 ps
  capture slow: setup -135.5 ps (top > 2), hold -188.0 ps (top), chain setup 1528.9 ps, chain hold 107.5 ps, port skew 281.9 ps (window 500.0 ps), FAIL, 2 misses, first: setup slack -135.5 ps
  bist slow: setup -19.1 ps (top), hold 23.8 ps (4), chain setup 133.9 ps, chain hold 109.0 ps, port skew 23.6 ps (window 55.6 ps), FAIL, 1 misses, first: setup slack -19.1 ps
  func fast: setup 219.8 ps (top > 6), hold -8.2 ps (top), chain setup 513.6 ps, chain hold 44.8 ps, port skew 28.0 ps (window 55.6 ps), FAIL, 1 misses, first: hold slack -8.2 ps
  shift fast: setup 651.4 ps (top > 2), hold -100.0 ps (top), chain setup 1923.9 ps, chain hold 45.5 ps, port skew 143.4 ps (window 500.0 ps), FAIL, 1 misses, first: hold slack -100.0 ps
  capture fast: setup 651.4 ps (top > 2), hold -100.0 ps (top), chain setup 1923.9 ps, chain hold 45.5 ps, port skew 143.4 ps (window 500.0 ps), FAIL, 1 misses, first: hold slack -100.0 ps
  bist fast: setup 225.8 ps (top), hold -7.9 ps (top), chain setup 513.6 ps, chain hold 44.8 ps, port skew 28.0 ps (window 55.6 ps), FAIL, 1 misses, first: hold slack -7.9 ps

Both read chains meet in flat timing at both corners: the data chain with
its fifth read cycle and the address chain with its feedthrough buffers
(chain setup +133.9 ps at SS, chain hold +44.8 ps at FF). Every miss is at a
port of the top:

* func and BIST at SS: the top's outputs (``mbist_done`` from partition 7,
  -29.7 ps; ``res_valid`` and ``ren_*``, -18.8 to -15.5 ps) and at FF the
  top's inputs (``dec_cfg``, ``ret_new``, -8.2 ps hold). Flat timing counts
  the ports from the mean over all registers, partitions included, which is
  earlier than the top's own registers by the offset above, so the top's
  outputs leave late and its inputs are held short against it.
* shift and capture at SS: ``rst_n`` into partition 2's read data registers,
  -135.5 ps. In test mode the reset acts through the synchronizers' bypass,
  which the partition view leaves out (``flow/abstract.tcl``), so only flat
  timing sees this path; the top's budget gives the reset 1 ns after group
  0's edge, and partition 2 is clocked in group 1.
* shift and capture hold: the top's ``ren_*`` outputs, -188.0 ps at SS and
  -100.0 ps at FF, against group 0's flat mean, which partitions 0 and 1
  take later than the top's registers.

Irregularities
--------------

The two layouts were built once, in this run, and not touched after it.
``make handoff`` ran after ``make signoff`` on the same build. Nothing was
rerun by hand. The release commit's ``signoff/pending`` held no row for the
two misses above, so the run reads them as failures; their rows were added
after the run.
