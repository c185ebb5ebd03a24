BIST power and drop
===================

Run ``bist_power_01``: ``make signoff-bist-prf_cluster`` and then ``make
signoff-bist-hunza_prf`` (the sign-off command's power and drop items on the
BIST variant of each level, ``signoff/LEVEL_bist.toml``, then
``flow/check_bist_power.py``) on the layouts of release 1.4 (commit
``cf9ec9e``), with the sign-off runs of run ``release_1_4`` copied beside
them, at commit ``f89fdb5`` for the configuration. Each run took one job on
one core and 12.6 to 13.9 minutes. The two levels were run twice, and the
second runs repeated every figure.

Window
------

The testbench's BIST run (``+test=bist +seed=7``) raises ``mbist_en`` at
267.3 ns, a quarter period after an edge, and the first March C- ends with
``mbist_done`` at 1124.5 ns, 771 edges later (simulation of the testbench on
RTL with a monitor on both signals). The variants count activity from 270 to
1120 ns. The activity check then read::

  pass  mbist_en high through the window (high 1.000, 0 toggles a second)
  pass  u_bank.gen_port[0].u_regfile.u_macro: read enable 0.417, write enable 0.418 of the window (March C- 0.417, at least 0.375)
  pass  macro power 16.30 mW for 16 macros at 1.0 mW (at least 15.84 mW)
  prf_cluster BIST power 26.41 mW, worst drop 0.387%: PASS, 0 of 35 items failed
  pass  each of 8 partitions at 26.41 mW, against 26.41 mW of build/signoff/prf_cluster_bist (within 2%)
  hunza_prf BIST power 217.52 mW, worst drop 0.846%: PASS, 0 of 17 items failed

Every macro of the partition gave the same enable shares.

Figures
-------

Power at TT, and drop in percent of 0.7 V, the sign-off command's figures.
The functional and shift columns are those of run ``release_1_4``.

.. list-table::
   :header-rows: 1

   * - figure
     - functional
     - shift
     - BIST
   * - partition power (mW)
     - 27.64
     - 6.59
     - 26.41
   * - partition macros (mW)
     - 16.06
     - 3.66
     - 16.30
   * - partition drop, VDD and VSS (against 0.4%)
     - 0.380, 0.350
     - 0.048, 0.047
     - 0.387, 0.363
   * - block power (mW)
     - 236.9
     - 49.07
     - 217.5
   * - top drop, VDD and VSS (against 2.0%)
     - 0.883, 1.108
     - 0.168, 0.186
     - 0.652, 0.846

BIST draws 1.2 mW less than the functional workload in a partition, since
the ALU, result queue and chains are idle, but its macros draw 0.24 mW more.
The macro's view charges 0.013 pJ for each edge on ``ren_in`` and ``wen_in``,
and March C- toggles both enables of all sixteen macros at every edge, where
functional traffic holds the write enable high and reads a macro in about
one edge of eight. The partition's worst drop, at the clock buffer of macro 14 in both
modes, is therefore 0.007% higher in BIST, 0.013% under the share. The top's
own logic is idle in BIST apart from the BIST status, so the block draws 19.4
mW less and both rails of the top drop less than in functional mode.

Failing case
------------

``make signoff-bist-bad`` ran the partition's power on 1200 to 1700 ns of
the same run, between the first and second March C-, with traffic running.
The sign-off command passed it at 24.63 mW, and the check failed 17 of 35
items::

  FAIL  mbist_en high through the window (high 0.000, 0 toggles a second)
  FAIL  u_bank.gen_port[0].u_regfile.u_macro: read enable 0.058, write enable 0.567 of the window (March C- 0.417, at least 0.375)
  prf_cluster BIST power 24.63 mW, worst drop not run: FAIL, 17 of 35 items failed

Not checked
-----------

Beside the enables, the macro's view charges only its clock edges, so its
power barely follows the access rate and rests on the modelled 1.0 mW, which
is an estimate. The
partition's activity is that of partition 0, and the top counts all eight at
its figure. Glitch power is left out, as in the other modes.
