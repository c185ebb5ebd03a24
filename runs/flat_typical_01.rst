Flat timing at the typical corner
=================================

Run ``flat_typical_01``: ``make flat-timing CPUS=12-13 THREADS=3`` at commit
``6286209`` on the layouts of release 1.4 (commit ``cf9ec9e``), reading the
netlists and parasitics of the sign-off runs of run ``release_1_4``. The
functional and BIST modes are now timed at the typical corner as well, with
the TT cells and each level's ``TT.spef``. All ten sessions took 3.0 minutes
and passed. The eight lines of the slow and fast corners equal those of the
release run. From ``build/flat/summary.txt``::

  func typical: setup 157.1 ps (top > 2), hold 14.3 ps (2), chain setup 366.3 ps, chain hold 65.7 ps, port skew 19.0 ps (window 55.6 ps), PASS
  bist typical: setup 166.1 ps (top), hold 14.3 ps (2), chain setup 366.0 ps, chain hold 65.7 ps, port skew 19.0 ps (window 55.6 ps), PASS

.. list-table::
   :header-rows: 1

   * - corner
     - func setup (ps)
     - func hold (ps)
     - chain setup (ps)
     - chain hold (ps)
   * - SS
     - +15.5
     - +23.8
     - +98.8
     - +104.8
   * - TT
     - +157.1
     - +14.3
     - +366.3
     - +65.7
   * - FF
     - +223.6
     - +8.8
     - +511.9
     - +42.8

The worst hold at TT is a scan path inside each partition (read data register
of port 7 into the scan input of port 6's), the same kind as at FF. The worst
setup in BIST is in the top, from the output queue's read index to
``ren_old``. ``make flat-timing-bad`` now runs the partition-less netlist
(``tests/cases/flat_no_partition.v``) at SS and at TT, and both sessions stop
on the link::

  func slow: trial FAIL, 16 misses, first: g_cluster[0].u_cluster is not linked to the partition netlist
  func typical: trial FAIL, 16 misses, first: g_cluster[0].u_cluster is not linked to the partition netlist

The shift and capture modes were not timed at TT, since their test clock has
ten times the period.
