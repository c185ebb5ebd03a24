First routed partition
======================

Run ``cluster_route_01``: the partition from the placed database through
the clock tree, global and detailed routing and fill, timed on extracted
parasitics at SS and FF in the layout tool.

Routing
-------

Detailed routing first stopped before it began (DRT-0073): 2,600 macro pins
lay off the M4 tracks, because the macros stood at multiples of the row
height. ``place_macro`` now puts them on the tracks. The next route left
three M5 spacing faults, each a south pin 60 nm from a VSS strap; the pin
plan now keeps 72 nm. Filler placement then stopped on the LVT and SLVT
implants (DPL-0050), and each threshold now gets its own fillers. The
final route ended with no violation in 30 s, and ``check_antennas`` finds
nothing (the kit has no antenna rules).

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS (ps)
     - SS TNS (ps)
     - FF WNS (ps)
     - hold WNS (ps)
   * - placement (ideal clocks)
     - -39.4
     - -2,296
     -
     -
   * - clock tree, repaired
     - -61.1
     - -24,213
     - 6.7
     - -17.2
   * - global route, repaired
     - -90.3
     - -36,751
     - -22.2
     - 0.0
   * - routed, extracted
     - -109.0
     - -45,495
     - -22.1
     - -10.7

Nearly every failing end is a chain path (``cluster_gather_paths``): the
chain inputs to the operand and read address registers, and the
registers and feedthroughs to the chain outputs. The worst runs from
``xbar_w_data_in[912]`` through five gates to ``u_gather.operand_n_q[16]``,
with 200 ps of logic against a 150 ps budget. The clock tree adds about
40 ps on these paths, because the 5% derates act on 290 to 330 ps of
latency at each end. Detailed routing was started at -90 ps
(``route_setup_limit``), since no layout setting recovers the chain
budgets. The route was not repaired after extraction, which left the hold
misses.

Second route
------------

Run ``cluster_route_02`` repairs the routed partition on extracted wires
(``repair_routed_timing``) and builds the tree from SLVT buffers in
clusters of 30. Latency stayed at 228 to 239 ps at placement, since most
of it lies in the port, the AO22 mux (51 to 60 ps at SS) and the clock
gates.

.. list-table::
   :header-rows: 1

   * - run
     - SS WNS (ps)
     - SS hold (ps)
     - FF WNS (ps)
     - FF hold (ps)
     - router violations
   * - ``cluster_route_01``
     - -109.0
     - -10.7
     - -22.1
     - -8.4
     - 0
   * - ``cluster_route_02``
     - -64.3
     - 0.9
     - -5.5
     - -7.3
     - 0

The FF hold miss is ``flush`` to ``res_valid``, a port-to-port path timed
against the mean arrival at both ends, so it carries 15 ps of derate on
the clock latency. The repair judged its rounds too small a gain there.
