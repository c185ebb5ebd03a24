Partition budgets in shift and capture
======================================

Runs ``cluster_test_01`` and ``cluster_test_02``.

Cause
-----

In the first test-mode constraints every port that faces another
partition or the top region took 8,750 ps outside (half of the 2.5 ns
stagger step), and every port that faces the tester 4,030 ps. The result
valid output is gated by ``flush`` without a register, so the path from
``flush`` to ``res_valid`` had 8,750 + 4,030 ps outside a 10 ns period::

  flush -> res_valid   slack -2850.8 ps (shift and capture)

At the top the same path runs from group 0's flush register through a
partition of another group to a port, so the budget had to come from the
top's timing of both ends, not from the partition's group.

Fix
---

The top now times every functional output against group 0, strobed 1 ns
before its edge, which leaves group 3 (the last) 1.5 ns; inputs keep the
tester's 4 ns against their own group, and ``rst_n`` comes 1 ns after
group 0's edge so that it settles before group 1's. The partition follows
from that: tester inputs 4,030 ps, tester outputs 8,530 ps, neighbour ports
8,750 ps, and 7.5 ns from ``rst_n`` and ``flush`` to the ready and result
outputs, since the top times both ends from group 0.

.. list-table::
   :header-rows: 1

   * - run
     - shift WNS (ps)
     - shift TNS (ps)
   * - ``cluster_test_01``
     - -2,850.8
     - -11,184
   * - ``cluster_test_02``
     - -8.5
     - -161

The remaining -8.5 ps are chain feedthroughs, the same as in the
functional mode. Hold across groups at the fast corner is not checked yet:
the flow times the slow corner only.
