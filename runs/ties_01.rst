Shared tie cells
================

Run ``ties_01``: the partition from its floorplan to GDS (``make
gds-prf_cluster``, 8 threads), then ``signoff run signoff/prf_cluster.toml
--only electrical,timing``, and the top from its synthesis to placement
(``make place-hunza_prf``), all from a copy of release 1.4's build. The top
was not run past placement.

Cause
-----

Synthesis drives each level's constant inputs from one tie cell of each
value. The placement stage's repair gave every tied pin a tie cell of its
own: 1,065 in release 1.4's partition (1,024 for the macros' ``wmask_in``
pins, 41 for the constant outputs' port cells and three register pins) and 2,410 at the top (the
2,368 chain inputs of partitions 0 and 7, the ``cluster_id`` straps and a
few scan flops). The kit's Liberty gives the tie cells no
``max_capacitance`` and no fanout limit, so no repair or sign-off limit
asked for the split.

Change
------

``flow/ties.py`` groups each tie value's loads after the port cells are
placed, with at most 64 loads on a tie and each load within 20 um of it
(``flow/settings/LEVEL.tcl``), and ``flow/ties.tcl`` puts one tie cell at
each group, kept from the repairs by do-not-touch on the cell and its net.
``flow/check_ties.py`` holds the layouts to the same bounds and to at most 64
tie cells in the partition and 128 at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ``ties_01``
   * - partition tie cells, final
     - 1,065
     - 26
   * - partition loads on a tie, most
     - 8
     - 64
   * - partition farthest load from its tie
     - 4.96 um
     - 5.62 um
   * - partition placed cells, final
     - 23,119
     - 21,609
   * - partition buffers, final
     - 6,661
     - 6,086
   * - partition setup, SS (sign-off)
     - +2.1 ps
     - +4.2 ps
   * - partition hold, FF (sign-off)
     - +4.0 ps
     - +7.6 ps
   * - top tie cells, placement
     - 2,410
     - 63
   * - top loads on a tie, most
     - 2
     - 64
   * - top farthest load from its tie
     - 2.44 um
     - 10.94 um
   * - top placed cells, placement
     - 46,174
     - 43,710
   * - top setup at placement (layout tool, ideal clocks)
     - -0.18 ps
     - 0.00 ps

The tie cells stayed at 26 through every stage of the partition
(``5_place.def`` to ``final.def``), and ``make check-ties-prf_cluster``
passes on the final layout::

  PASS  tie cells: 26 (at most 64)
  PASS  tie fanout: 0 nets over; worst tie_shared_1_net of tie_shared_1, 64 loads (at most 64)
  PASS  tie distance: 0 nets over; worst _21322_/A on tie_shared_17_net, 5.62 um from tie_shared_17 (at most 20)

The top's placement read the partition views written from this run's
partition and was synthesized again against them; ``make check-ties`` cannot
judge the top until its final layout exists, and on its placement
``check_ties.py`` gives::

  PASS  tie cells: 63 (at most 128)
  PASS  tie fanout: 0 nets over; worst tie_shared_16_net of tie_shared_16, 64 loads (at most 64)
  PASS  tie distance: 0 nets over; worst g_cluster\[7\].u_cluster/xbar_w_data_in[303] on tie_shared_53_net, 10.94 um from tie_shared_53 (at most 20)

A second build of the partition from its floorplan gave a ``final.def``
byte for byte equal to the first.

Sign-off's electrical, parasitics, slack, corners, clocks, constrained,
exceptions and sdc checks passed on the partition (8 passed, verdict
PARTIAL for the checks left out). The worst setup is
``xbar_w_addr_in[4]`` to ``u_bank.gen_port[2].read_index_q[4]`` at SS
(+4.208 ps), the worst hold in ``u_result_queue`` at FF (+7.639 ps). Slew
and capacitance pass at every mode and corner (worst capacitance 5.873 fF
of 23.04 at SS). Sign-off notes that neither Liberty nor the SDC limits
fanout, so the tie nets were judged by ``check_ties.py`` alone.

Not run: the partition's other sign-off checks (DRC, LVS, drop, power,
equivalence), the top past placement, its sign-off and flat timing, and
``make ci``. The partition's
placed cells were counted from ``final.def`` by LEF class, as
``scripts/placed_cells.py`` counts them, since that script needs a whole
sign-off run.
