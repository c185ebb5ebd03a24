Hunza-PRF integration notes
===========================

Hunza-PRF is delivered as one hard block, ``hunza_prf``, about 640 x 213 um
in its first cut, with the eight ``prf_cluster`` partitions placed inside it.
Every signal port lies on the long south edge. The block uses M1 to M7 for
signals and carries its own M8 and M9 power mesh, fed by the bump array over
it. This manual gives what the chip needs to place, connect, clock, test and
power the block. Port behaviour is specified in Hunza-PRF interface, and the
block's sizes are derived in Hunza-PRF plan.

Clocks
------

The core clock enters at ``clk``, in the middle of the south edge. The top's
tree drives the top's registers and the clock pins of the eight partitions.
It is balanced to the arrival at the partitions' internal registers, which the
partition timing views give, so that the port registers of both levels are
clocked within a 30 ps window. The port budgets in Hunza-PRF interface, Port
timing count from the mean arrival of ``clk`` at those registers. The chip
balances its own tree to the insertion delay given in the block's Liberty
view.

The four test clocks ``test_clk_g0`` to ``test_clk_g3`` are 10 ns clocks,
asynchronous to ``clk``. ``test_mode`` selects them in the top and in every
partition.

Test clocks and scan
--------------------

The partitions are clocked in four stagger groups, so that the whole core
never shifts on one edge. The top joins group 0.

.. list-table::
   :header-rows: 1

   * - group
     - test clock port
     - contents
     - ``scan_in`` and ``scan_out`` bits
   * - 0
     - ``test_clk_g0``
     - top, partitions 0 and 1
     - 0 to 2 (top), 3 to 8
   * - 1
     - ``test_clk_g1``
     - partitions 2 and 3
     - 9 to 14
   * - 2
     - ``test_clk_g2``
     - partitions 4 and 5
     - 15 to 20
   * - 3
     - ``test_clk_g3``
     - partitions 6 and 7
     - 21 to 26

Bits 0 to 2 of ``scan_in`` and ``scan_out`` are the top's three chains.
Partition c owns bits 3 + 3c to 5 + 3c. Each chain stays inside its level,
so no chain crosses a group.

The tester pulses the groups in order 0, 1, 2, 3, with rising edges 2.5 ns
apart, in shift and in capture alike. The specification asks for at least
2 ns between group edges. Capture is not simultaneous, because the skew of the
tester and package between the four test clock inputs is unknown. The
patterns are generated for this order. A path from one group to a later group
is timed against the offset between them, and a later group therefore
captures the state that the earlier group has just captured.

In both scan modes the tester changes the functional inputs between 1 ns and
4 ns after the edge of the group that reads them, and strobes the functional
outputs 1 ns before group 0's edge. Scan inputs change up to 4 ns after their
group's edge.

Straps and chain ends
---------------------

These connections are made inside the top level and are listed for checking
the netlist only.

.. list-table::
   :header-rows: 1

   * - connection
     - value
   * - ``cluster_id`` of partition c
     - tied to c
   * - ``test_clk`` of partition c
     - test clock port of group c / 2
   * - ``xbar_e_addr_in`` and ``xbar_e_data_in`` of partition 0
     - tied to zero
   * - ``xbar_w_addr_in`` and ``xbar_w_data_in`` of partition 7
     - tied to zero
   * - ``xbar_e_*_out`` of partition 7, ``xbar_w_*_out`` of partition 0
     - left open

Pin order
---------

All wide interfaces sit on the south edge in the schedulers' pin order. The
pins of cluster c (``iss_``, ``ld_`` and ``res_``) lie under partition c,
so partitions 0 to 3 serve the west half and 4 to 7 the east half. The
decode, renamed and retire pins (``dec_``, ``ren_`` and ``ret_``) lie under
the top region, with ``clk``, ``rst_n`` and the test and BIST ports beside
them. Within an interface the pins keep the bit order of the packed vectors.

.. list-table::
   :header-rows: 1

   * - south edge segment
     - width
     - pins
     - average pitch
   * - under each partition (``iss_`` 80, ``ld_`` 72, ``res_`` 92)
     - 66.5 um
     - 244
     - 270 nm
   * - under the top region (``dec_`` 217, ``ren_`` 343, ``ret_`` 92, clock, reset, test and BIST 56)
     - about 60 um
     - 708
     - 85 nm

The pins under the top region are the densest on the edge.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1 to M6
     - partitions, signals and grid
   * - M1 to M7
     - top level, signals and M7 straps
   * - M8 and M9
     - power mesh over the whole block, no signals

The chip routes no signal over the block. The mesh is fed from one bump array
at 50 um pitch, with VDD and VSS alternating in a checkerboard. About 27 bumps
of each rail fall over the block. The static IR limit is split between the
two levels as given in Hunza-PRF plan, Power and clock distribution. The
block's IR figures take each bump as an ideal source spread across its pad.

The static drop maps of both rails, in functional mode and in shift, are in
``doc/ir/`` (``make ir-maps IR_SIGNOFF=... IR_RUN=...``). Each names its run
and layout, gives the drop in mV and in percent of 0.63 V, and marks the worst
instance and the level's share. The top's run takes each partition as one macro
instance that carries the partition's power, drawn as a single point in its
blank area, and the partition's own drop adds to the top's figure there.

Reset
-----

``rst_n`` is active low and is the block's only reset. It must stay low for at
least four ``clk`` edges, with ``clk`` running. It may be asserted in
mid-traffic, because the ready outputs fall with it. Its behaviour is given in
Hunza-PRF interface, Clocks and reset.

Memory BIST
-----------

BIST runs at the core clock in the bist mode of Hunza-PRF plan, Clocks,
resets and modes. The chip runs it in this order:

#. Stop sending decode groups, issues, loads and retires, and wait until the
   block is idle.
#. Raise ``mbist_en`` and hold it.
#. Wait for ``mbist_done``.
#. Read ``mbist_fail``. Bit c set means that a macro of cluster c failed.
#. Lower ``mbist_en``.
#. Reset the block, because BIST leaves the bank contents undefined.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/prf_cluster``
and ``build/handoff/hunza_prf``. Each view is taken from the level's final
database or from the sign-off run of that database, so no layout stage runs
again. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - rests on
   * - GDS
     - ``LEVEL.gds``
     - the flow's GDS merge (``flow/gds_merge.py``) of the final DEF
     - the kit's cell layouts and, at the top, the partition's GDS in each of the eight places
   * - LEF abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` on the final database
     - pins, one obstruction on each layer, and the supply pins (M6 in the partition, M9 at the top)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model``, one session a corner with only that corner's libraries loaded
     - the final database, the functional constraints without port drivers, both clocks propagated
   * - netlist
     - ``LEVEL.v``
     - ``flow/handoff_netlist.tcl`` on the final database
     - the routed netlist with scan chains, without fill and taps
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off run's extraction
     - the routed layout of the run
   * - SDC
     - ``LEVEL_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - the sign-off run's effective constraints of each mode at the slow corner
     - the project's constraints of that mode, resolved on the run's layout

Each folder also holds ``LEVEL_signoff_run.txt``, which names the sign-off run
and the two final DEF checksums, and ``manifest.tsv``, which lists every file
with its size, SHA-256 and the stage that wrote it, under the commit of the
checkout. The target fails when a view is missing or empty. ``make
handoff-bad`` takes a view out of a linked copy of the partition's folder and
expects the manifest step to fail.

Sign-off run
^^^^^^^^^^^^

SPEF and SDC are taken from ``HANDOFF_SIGNOFF`` (``build/signoff`` by
default, where ``make signoff`` writes). The run's report lists the checksum
of the final DEF that it judged. If that differs from the DEF of the build,
the target stops, because the parasitics and the constraints' reference
registers would belong to another layout. ``HANDOFF_OTHER_LAYOUT=1`` lets the
rules be tried against an older run. The manifest header then states that the
files come from another layout, and such a folder must not be handed over.

Timing views
^^^^^^^^^^^^

The partition's views are the ones that the top was built and signed off
with (``flow/abstract.tcl``). The top's views are written the same way by
``flow/top_views.tcl``, with each partition as its Liberty view of the same
corner. Both serve every mode. The test clocks (``test_clk`` in the partition,
``test_clk_g0`` to ``test_clk_g3`` at the top, 2.5 ns apart) are timed through
the clock muxes, asynchronous to ``core_clk``. Port driving cells are left out
of the arcs, so the chip adds its own drivers.

The macro has a typical view only, which every corner reads. Every arc that
passes a macro pin is therefore an estimate at the slow and fast corners.

The partition's views are written after a plain extraction, which the timer
does not see until a SPEF is read back. Their arcs hold cell delays without
the extracted wires. On the clock to ``xbar_e_data_out[0]`` arc at the slow
corner, the current view gives 217 ps at the smallest load, and a view
written with the extracted wires 339 ps (an estimate, from the macro's
typical model). The top's views read the extracted wires of the top, but take
the partitions' arcs as they are. Until the partition's views are rewritten,
flat timing, which reads both netlists with their SPEF, is the reference for
paths across the partition boundary.

Netlist
^^^^^^^

The flow's ``final.v`` is written after fill, and holds every filler and tap
instance. Of its 198,210 partition instances 180,755 are fill and taps, and
of its 924,524 top instances 867,159. The hand-off netlist is written again
from the final database with the masters ``FILLER*``, ``TAPCELL*`` and
``DECAP*`` left out, which leaves 17,455 instances in the partition and
57,365 at the top, the eight partitions included. Scan flops, tie cells,
clock tree and repair buffers stay.

Parasitics and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit has one extraction model, so the three SPEF files of a run are equal.
They keep the corner names that sign-off times them under. The SDC files give
times in ns and loads in fF, as the timer writes them. Each port delay refers to the register
that sign-off took for the mean clock arrival at the slow corner
(``-reference_pin``). At the fast corner the run may take another register
near the same arrival.

The GDS of the partition holds an empty cell for ``fakeregfile_64x64``,
because the kit has no layout for it.
