Partition view and the top's reset bound
========================================

Run ``top_place_03``.

Cause
-----

The partition's Liberty view is written with both clocks and with
``test_mode`` free, so that one view serves every mode at the top. In test
mode the reset synchronizer passes ``rst_n`` straight to the synchronous
resets of every register, so the view gave ``rst_n`` a setup arc of
1,040 ps to ``clk``. The top bounds ``rst_n`` by one period in the
functional mode, and all eight partitions missed::

  rst_n -> g_cluster[7].u_cluster/rst_n   197 ps, library setup 1056 ps
  slack -141.5 ps

Fix
---

The test-mode bypass is timed by the partition's own shift and capture
constraints, so the view now disables the arcs from ``rst_n`` into
anything but the synchronizer's flops. ``rst_n`` keeps a setup arc of
about -10 ps (the recovery of the synchronizer).

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - TNS (ps)
   * - ``top_place_03``
     - -141.5
     - -757
   * - ``top_rtl0ce_func``
     - -12.4
     - -45

The remaining -12.4 ps were six bits of the free vector's allocate-and-clear
loop, which is one cycle by architecture. Flat timing of the top with the
partitions' netlists is not run yet, so paths inside the partitions rest on
the view, which is an estimate from a placement without a clock tree.
