Hunza-PRF integration notes
===========================

Hunza-PRF is delivered as one hard block, ``hunza_prf``, of 623.70 x
207.90 um (Hunza-PRF plan, Die outline), with the eight ``prf_cluster``
partitions placed inside it in one row. Every signal port lies on the long
south edge. The block uses M1 to M7 for signals and carries its own M8 and M9
power mesh, fed by the bump array over it. These notes give what the chip
needs to place, connect, clock, test and power the block. Port behaviour is
specified in Hunza-PRF interface, and the block's sizes are derived in
Hunza-PRF plan. The views, their corners and how they are built are listed
under Hand-off views below.

The read path takes five cycles (Hunza-PRF interface, Issue, read and write
timing). The release run of release 1.4 (``runs/release_1_4.rst``, commit ``cf9ec9e``) took
that RTL through both layouts to GDS, the sign-off command and the project's
own checks. A figure in these notes comes from that run unless another run is
named.

Clocks
------

The clocks and their periods are listed in Hunza-PRF interface, Clocks and
reset. The core clock enters at ``clk``, in the middle of the south edge. The
top's tree drives the top's registers and the clock pins of the eight
partitions. The port budgets count from the mean arrival of ``clk`` at the
block's registers, and the chip balances its own tree to that arrival. Inside
the block each level counts its budgets from the mean of its own registers,
so a partition's registers must be clocked, on average, when the top's are.
The tree builder balances each partition's clock pin against the latest
register that the partition's timing view gives, which lies about 35 ps after
the partition's mean at SS. Buffers at each partition's ``clk`` pin
(``clkbuf_align_*``) therefore delay it until the partition's mean register
latency, which is written beside its views (``clock_mean_CORNER.tcl``, 258.6
ps at SS and 165.9 ps at FF from the pin in release 1.4), meets the mean of the top's
registers. They are set after the tree on the placement's estimate and set
again on the extracted wires after detailed routing, with the count that
leaves the smaller offset at the worse of SS and FF.

The test clocks are asynchronous to ``clk``, and each has a tree of its own
at the top. ``test_mode`` selects them in the top and in every partition. The
chip holds the test clocks low in the functional and BIST modes, and ``clk``
low in shift and capture, because the top's constraints set them to 0 in
those modes. The levels of ``test_mode``, ``scan_en`` and ``mbist_en`` in
each mode are listed in Hunza-PRF plan, Clocks, resets and modes.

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

The tester makes the four group clocks from one clock and pulses the groups in
order 0, 1, 2, 3, with rising edges 2.5 ns apart, in shift and in capture
alike. The specification asks for at least 2 ns between group edges, and the
targets check of the release run read 2.50 ns. Capture is
staggered like shift, because the skew of the tester and package between the
four test clock inputs is unknown. A path from one group to a later group is
timed against the offset between them, so a later group captures the state
that the earlier group has just captured. Patterns must be generated for this
order.

In both scan modes the tester times the ports as follows:

* A functional input changes between 1 ns and 4 ns after the edge of the group
  that reads it. Bits of cluster c in a per-cluster field (``iss_``, ``ld_``,
  ``res_ready``) are read by group c / 2, and ``dec_``, ``ren_ready`` and
  ``ret_`` by group 0.
* Functional outputs are strobed 1 ns before group 0's edge, which leaves
  group 3 1.5 ns after its own edge.
* ``scan_in`` changes up to 4 ns after the edge of its chain's group, and
  ``scan_out`` must be valid 4 ns before the group's next edge.
* ``rst_n`` changes within 1 ns after group 0's edge, and in capture only
  between capture pulses. Partitions 2 and 3 must see it 1,250 ps before group
  1's edge, so the top's functional constraints bound its path from the port
  to their ``rst_n`` pins at 200 ps and leave 50 ps for the derates of the two
  groups' trees. The partitions' views leave out the synchronizers' test-mode
  bypass behind those pins, so only flat timing sees the whole path.

Each edge here is the group clock's mean arrival at its registers. Groups 1
to 3 clock no register of the top, and the top's constraints can see only up
to the partitions' pins, so for those groups the reference is the ``test_clk``
pin of the group's first partition (2, 4 or 6). An input of such a group must
then hold past that pin's arrival by the partition's own insertion delay,
which its view's hold arcs carry (run ``closure_03``).

Each group clock has a tree of its own from its port, built in the test mode
after the core clock's. The tree builder does not see the registers behind a
partition's ``test_clk`` pin or behind the top's clock mux, so after the
trees are built, buffers at each partition's ``test_clk`` pin and at the test
input of the top's clock mux bring every group's mean register arrival to the
latest of them, at SS and FF as nearly as one count of buffers allows. The
groups' edges are then 2.5 ns apart at the registers as well as at the ports,
and the top's registers are clocked with partitions 0 and 1. The test clock
nets are kept out of the repairs before their trees are built, since data
buffers placed on them there stay in the trees (run ``closure_04``).

Scan chains
~~~~~~~~~~~

Scan uses mux-D scan flops, stitched by location after a first placement.
Each chain stays inside its level, so no chain crosses a group. Bits 0 to 2 of
``scan_in`` and ``scan_out`` are the top's three chains, and partition c owns
bits 3 + 3c to 5 + 3c. The flops of the reset synchronizers are left out of
the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops per chain, release run
   * - 0, 1, 2
     - top
     - 1,107, 1,107, 1,106
   * - 3 + 3c, 4 + 3c, 5 + 3c
     - partition c
     - 1,046, 1,046, 1,045

The scan shift simulation of the release run (``runs/release_1_4.rst``)
shifted these lengths through the routed netlists with 0 bits wrong. A chain
holds at most 1,350 flops by plan, against the specification's 1,500. The
scan flop has only an inverted output, so a chain of odd length inverts
(Hunza-PRF verification, Scan shift): chains 0 and 1 and every partition's
third chain invert.

The scan capture simulation (``make capture``, Hunza-PRF verification, Scan
capture) loads every chain through the scan ports, gives each group one
capture edge in the order above and compares every unloaded bit with the
synthesized netlists set to the same state. It was added after the release
run. On the routed netlists of run ``release_1_4`` it compared all 28,416
flops in each of 34 patterns, a reset, the first edge after it and 32 random
ones, with no mismatch and no unknown capture.

Reset
-----

``rst_n`` is active low and is the block's only reset. It is asserted
asynchronously, and every ready output falls with it, so it may be asserted
in mid-traffic. It is released through a two-stage synchronizer at the top
and in each partition, so the chip needs no synchronizer of its own.

It must stay low for at least four ``clk`` edges, with ``clk`` running. The
pair 3 chain registers of the fifth read cycle have no reset of their own but
are zero by the fourth edge, so the minimum is unchanged. The behaviour at the
ports, edge by edge, is given in Hunza-PRF interface, Clocks and reset.

In test mode the synchronizers are bypassed and ``rst_n`` acts directly on
every register, timed as in Test clocks and scan. A reset must follow every
BIST run and every scan session before functional traffic, because both leave
the registers or the banks undefined.

Memory BIST
-----------

BIST runs at the core clock in the bist mode. Every partition runs March C-
over its sixteen macros in parallel, and all sixteen read ports of a bank are
read at the same edge. The chip runs it in this order:

#. Stop sending decode groups, issues, loads and retires, keep ``ren_ready``
   and ``res_ready`` at 1, and wait until the block is idle as Hunza-PRF
   interface, Memory BIST defines it.
#. Raise ``mbist_en`` and hold it.
#. Wait for ``mbist_done``.
#. Read ``mbist_fail``. Bit c set means that a macro of cluster c failed.
#. Lower ``mbist_en``.
#. Reset the block, because BIST leaves the bank contents undefined.

.. list-table::
   :header-rows: 1

   * - output
     - meaning
   * - ``mbist_done``
     - every partition has finished
   * - ``mbist_fail[c]``
     - a read of cluster c differed

Both outputs are registers. They hold until ``mbist_en`` falls and clear at
the first edge at which it is 0. No ready output is 1 while ``mbist_en`` is 1.
On the routed netlists of the release run, ``mbist_done`` rose 771 edges
after ``mbist_en`` (March C- takes 768), and a stuck-at-one bit planted in a
macro of partition 5 set ``mbist_fail`` to 00100000 (Hunza-PRF verification,
Memory BIST). The netlist check fails a run that takes more than 784 edges.
The interface sets no bound.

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

The address fields of the chains carry the bank's offset from the reader and
not its number, so no chain path passes ``cluster_id``, which is static. The
field layout is given in Hunza-PRF interface, Read crossbar chains.

Pin order
---------

All 2,676 signal pins lie on the south edge, on M5, each 24 nm wide and 84 nm
deep. Of them, 2,604 belong to the six wide interfaces (``dec_``, ``ren_``,
``iss_``, ``ld_``, ``res_`` and ``ret_``), and 72 are the clock, reset,
test, scan and BIST ports. The ports of cluster c (``iss_``, ``ld_`` and
``res_``) stand under the pins of partition c that they feed, so partitions 0
to 3 serve the west part of the edge and 4 to 7 the east part. The decode,
renamed and retire ports lie under the top region, with ``clk`` at the middle
of the die and the test and BIST ports beside it. Within a field the bits
ascend from west to east, and the bits of cluster c in a per-cluster field
lie under partition c.

The order is the pin table's (``flow/pin_order.csv``, Hunza-PRF interface, Pin
order), from which the floorplan places the pins and against which ``make
check-pins`` reads both final layouts. The decode, retire and renamed ports
stand slot by slot, each operation's fields together, with slot 0 at the west,
and each interface's valid bits stand with its ready at the end nearest
``clk``. Release 1.2 held them field by field, in the alphabetical order of
the field names. The table keeps release 1.2's places, so the positions below
are those of its layout, and only the pins within the decode, retire and
renamed stretches have changed places among themselves. Positions are from the
block's south-west corner. Within each group of four, the partitions stand on
a 64.8 um pitch.

.. list-table::
   :header-rows: 1

   * - segment, west to east
     - x (um)
     - pins
     - order
   * - cluster c, c from 0 to 3
     - 22.33 + 64.8c to 52.67 + 64.8c
     - 244 each
     - ``iss_valid``, ``iss_ready``, ``iss_src1``, ``iss_src2``,
       ``iss_dst_en``, ``iss_dst``, ``iss_fn``, ``iss_imm``, ``iss_use_imm``,
       ``iss_uid``, ``ld_valid``, ``ld_ready``, ``ld_dst``, ``ld_data``,
       ``res_valid``, ``res_ready``, ``res_dst_en``, ``res_tag``, ``res_uid``,
       ``res_data``
   * - decode slots 0 to 5
     - 276.40 to 297.13
     - 34 each
     - ``dec_dst_en``, ``dec_dst``, ``dec_src1_en``, ``dec_src1``,
       ``dec_src2_en``, ``dec_src2``, ``dec_uid`` of the slot, slot j from
       about 276.40 + 3.5j um
   * - decode handshake
     - 297.61 to 298.76
     - 13
     - ``dec_valid`` and ``dec_cfg`` of slot 0, of slot 1 and so on, then
       ``dec_ready``
   * - retire slots 0 to 5
     - 298.86 to 307.26
     - 14 each
     - ``ret_arch``, ``ret_new`` of the slot
   * - retire handshake
     - 307.36 to 308.41
     - 8
     - ``ret_valid``, ``ret_ready``, ``ret_flush``
   * - test inputs
     - 308.51 to 311.77
     - 35
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``mbist_en``,
       ``test_clk_g0`` to ``test_clk_g3``
   * - ``clk``
     - 311.87
     - 1
     -
   * - test outputs
     - 311.96 to 315.76
     - 36
     - ``scan_out``, ``mbist_done``, ``mbist_fail``
   * - renamed handshake
     - 315.85 to 316.43
     - 7
     - ``ren_ready``, ``ren_valid``
   * - renamed slots 0 to 5
     - 316.52 to 351.13
     - 56 each
     - ``ren_cluster``, ``ren_dst_en``, ``ren_dst``, ``ren_old``,
       ``ren_src1``, ``ren_src2``, ``ren_uid`` of the slot, slot j from about
       316.52 + 5.8j um
   * - cluster c, c from 4 to 7
     - 367.93 + 64.8(c - 4) to 398.27 + 64.8(c - 4)
     - 244 each
     - as for clusters 0 to 3

The 724 pins under the top region, at an average pitch of about 103 nm, are
the densest on the edge. Under a partition the average is about 125 nm.

Port budgets
------------

The budgets of the top level in the functional and BIST modes are given in
Hunza-PRF interface, Port timing, and those of the scan modes in Test clocks
and scan above. Both levels time every input as driven by a
``BUFx4_ASAP7_75t_R`` and every output into 3 fF. In the functional and BIST
modes every minimum delay is 0, so an input must hold until the mean clock
arrival and an output may change from it. In these modes ``scan_in`` and
``scan_out`` are given 100 ps outside at the top and the BIST status 400 ps,
and ``rst_n`` is bounded by one period from its port rather than clocked, and
by 200 ps to the pins of partitions 2 and 3 (Test clocks and scan).

The partition's budgets follow from the top's. In the functional and BIST
modes each cluster port has the top's budget plus 30 ps for the port buffer
and the strip wire, except ``res_*``, which have 100 ps, and the scan and
BIST ports take the top's shares derived in Hunza-PRF plan, Port budgets. In
shift and capture an input takes the tester's 4 ns in the same way, an
output that the tester strobes has 1.5 ns after its own group's edge less
those 30 ps, and a port that faces the top region or a neighbour takes half
of the 2.5 ns between groups.

.. list-table::
   :header-rows: 1

   * - ``prf_cluster`` ports
     - func and bist (ps)
     - shift and capture (ps)
   * - ``iss_*`` and ``res_ready`` inputs
     - 530
     - 4,030
   * - ``ld_*`` inputs
     - 640
     - 4,030
   * - ``res_*`` outputs
     - 600
     - 8,530
   * - ``iss_ready``, ``ld_ready``
     - 590
     - 8,530
   * - ``flush``
     - 500
     - 8,750
   * - ``xbar_*``
     - Hunza-PRF plan, Chain paths
     - 8,750
   * - ``mbist_done``, ``mbist_fail``
     - 850
     - 8,750
   * - ``scan_in``
     - 700
     - 4,030
   * - ``scan_out``
     - 550
     - 4,030
   * - ``rst_n``
     - bounded by 1,111 from the port
     - 8,750

Each figure is the input or output delay outside the partition
(``constraints/prf_cluster/``). In the scan modes ``rst_n`` and ``flush``
have 7.5 ns inside the partition to the ready and result outputs, since the
top times both ends from group 0.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1 to M6
     - partitions, signals and grid, power pins on M6
   * - M1 to M7
     - top level, signals, and M7 straps (0.544 um every 5.4 um)
   * - M8 and M9
     - power mesh over the whole block (2.0 um straps of each net every 10
       um), power pins on M9, no signals

The chip routes no signal over the block. The mesh is fed from one bump array
at 50 um pitch, with VDD and VSS alternating in a checkerboard and 16 um pads
(``flow/settings/hunza_prf.tcl``). The array is centred on the die: 13
columns from x = 11.85 um and 4 rows from y = 28.95 um, 50 um apart, with VDD
where column + row is even. That gives 26 bumps of each rail, as the
floorplan log of the release run reports, which feed the M9 straps under
their pads at 156 points (VDD) and 78 points (VSS). The block's drop figures
take each bump as an ideal source spread across its pad, so they leave out
the drop of the bumps and the package.

Static IR drop is limited by the specification to 3% a rail at 1.25 times
peak, 2.4% at peak, and split between the levels as given in Hunza-PRF plan,
Power and clock distribution.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition power, functional and shift
     - 27.37 mW, 6.52 mW
     - ``release_1_6``
   * - block power, functional and shift, eight partitions and the top
     - 231.05 mW, 54.54 mW
     - ``release_1_6``
   * - partition drop, functional, against 0.4%
     - 0.322% on VDD, 0.299% on VSS
     - ``release_1_6``
   * - partition drop in shift
     - 0.042% on VDD, 0.037% on VSS
     - ``release_1_6``
   * - top drop, functional, against 2.0%
     - 0.965% on VDD, 0.979% on VSS
     - ``release_1_6``
   * - top drop in shift
     - 0.176% on VDD, 0.209% on VSS
     - ``release_1_6``
   * - partition power in BIST
     - 26.24 mW
     - ``release_1_6``
   * - block power in BIST, eight partitions and the top
     - 214.23 mW
     - ``release_1_6``
   * - partition drop in BIST, against 0.4%
     - 0.330% on VDD, 0.303% on VSS
     - ``release_1_6``
   * - top drop in BIST, against 2.0%
     - 0.771% on VDD, 0.838% on VSS
     - ``release_1_6``

The drops are the sign-off command's percent of 0.7 V; all of them are
estimates (below).

BIST power and drop are taken by the sign-off command in a BIST variant of
each level's configuration (``signoff/LEVEL_bist.toml``, ``make
signoff-bist-LEVEL``). The activity comes from the testbench's BIST run
(``+test=bist +seed=7``) from 270 to 1120 ns, inside its first March C-,
which runs from the edge after ``mbist_en`` rises (267.3 ns) to
``mbist_done`` (1124.5 ns). Every macro is read and written at every second
edge there and draws the modelled 1.0 mW, as in functional mode, and the top
counts each partition at the 26.24 mW of the partition's BIST run. The
partition's BIST drop is 0.008% over its functional drop, at the clock buffer
of macro 0, because the macros then draw 16.30 mW against 16.05 mW. March C- toggles the read and
write enables of every macro at every edge, and the macro's view charges each
toggle. Both drops are within the share.

The static drop maps of both rails, in functional mode, in shift and in
BIST, are in ``doc/ir/`` (``make ir-maps IR_SIGNOFF=... IR_RUN=...``, with
``IR_RUN_bist=...`` where the BIST maps come from another run). Each names its run
and layout, gives the drop in mV and in percent of 0.63 V, and marks the worst
instance and the level's share. The top's run takes each partition as one macro
instance that carries the partition's power, drawn as a single point in its
blank area, and the partition's own drop adds to the top's figure there.

What the chip provides
----------------------

* ``clk`` from a tree balanced to the block's mean register arrival, and the
  four group test clocks in the stagger sequence, each clock held low in the
  modes that do not use it (Clocks, Test clocks and scan).
* ``test_mode``, ``scan_en`` and ``mbist_en`` held static at the levels of
  each mode.
* A reset of at least the minimum length after power-up, after BIST and after
  scan (Reset).
* Port timing within the budgets of Hunza-PRF interface, Port timing, with
  the driver and load of Port budgets.
* Schedulers that keep the bypass window of Hunza-PRF interface, Issue, read
  and write timing. A consumer of an ALU result issued at edge P is issued at
  P + 4 or later, and a consumer of a load accepted at edge L at L + 6 or
  later. The load wait bound (L + 8) and the nine-entry result queue are
  described in the same section.
* An idle block when ``mbist_en`` rises, and the sequence of Memory BIST.
* A load unit that, after a flush at edge F, returns no load of an operation
  that the flush drops (Hunza-PRF interface, Retirement and flush).
* The bump array of Layers and power over the whole block, and no signal
  routing over it.

The straps, the tied chain ends and the scan stitching are made inside the
block and need no connection from the chip.

Estimates and open items
------------------------

The register-file macro has a typical Liberty view only. Every figure that
rests on it is an estimate:

* the timing of every path through a macro, which the constraints derate by
  10% in place of corner views,
* the macro power, modelled at 1.0 mW in the functional mode and 0.1 mW in
  shift, and with it the partition and block power,
* every drop figure in these notes.

The shift figures of the partition overstate the macro's power, because its
view gives 0.23 mW a macro at the test clock against the model's 0.1 mW. The
data chain starts and ends at registers and does not rest on the macro view.

These items were not run or not met in the release run:

* Releases 1.5 and 1.6 pass the sign-off command at both levels, but their
  ``make signoff`` failed in flat timing, so the block is signed off at
  release 1.4 (commit ``cf9ec9e``), as the README states.
* The sign-off command's timer reads port budgets that count from a
  reference register on the kinder side: the register's late clock arrival
  for setup and its early arrival for hold, without removing the common
  path's pessimism (``runs/closure_05.rst``). At the top alone that gave
  ``res_valid[7]`` about 20 ps more setup slack than the layout tool's
  timer. Flat timing, which takes the early arrival for setup and the late
  one for hold, times every port path of the block in every mode at SS and
  FF, and passes.
* The typical corner was not timed flat. It was timed after the release on
  its layouts, in the functional and BIST modes, and passed (Hunza-PRF
  verification, Layout checks).
* The release run simulated no capture cycle, and no test pattern was
  generated. The capture check added since (Scan chains) uses random
  patterns, and neither it nor the scan shift simulation has delays, so shift
  and capture timing and the hold between groups rest on the timing sign-off
  alone.
* BIST was simulated with a stuck-at-one read bit only, and BIST-mode power
  and drop were not analysed. They were analysed after the release on its
  layouts (run ``bist_power_01``, Layers and power).
* The DRC deck ran on a sample of each level's windows (36 of 140 in the
  partition, 265 of 1,323 at the top), as the sign-off command draws them.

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
~~~~~~~~~~~~

SPEF and SDC are taken from ``HANDOFF_SIGNOFF`` (``build/signoff`` by
default, where ``make signoff`` writes). The run's report lists the checksum
of the final DEF that it judged. If that differs from the DEF of the build,
the target stops, because the parasitics and the constraints' reference
registers would belong to another layout. ``HANDOFF_OTHER_LAYOUT=1`` lets the
rules be tried against an older run. The manifest header then states that the
files come from another layout, and such a folder must not be handed over.

Timing views
~~~~~~~~~~~~

The partition's views are the ones that the top was built and signed off
with (``flow/abstract.tcl``). The top's views are written the same way by
``flow/top_views.tcl``, with each partition as its Liberty view of the same
corner. Both serve every mode. The test clocks (``test_clk`` in the partition,
``test_clk_g0`` to ``test_clk_g3`` at the top, 2.5 ns apart) are timed through
the clock muxes, asynchronous to ``core_clk``. Port driving cells are left out
of the arcs, so the chip adds its own drivers.

The macro has a typical view only, which every corner reads. Every arc that
passes a macro pin is therefore an estimate at the slow and fast corners.

The partition's views are written from its extraction, written as SPEF and
read back before the model is written, one corner a session, so their arcs
and clock insertion delays carry the extracted wires (run ``levels_01``). The
top's views read the extracted wires of the top and take the partitions' arcs
as they are. Flat timing, which reads both netlists with their SPEF, stays
the reference for paths across the partition boundary.

Netlist
~~~~~~~

The flow's ``final.v`` is written after fill, and holds every filler and tap
instance. In release 1.5 (run ``release_1_5``) 170,001 of its 191,626
partition instances are fill and taps, and 800,579 of its 838,809 top
instances. The hand-off netlist is written again from the final database
with the masters ``FILLER*``, ``TAPCELL*`` and ``DECAP*`` left out. It holds
21,625 instances in the partition (21,609 standard cells and the 16 macros)
and 38,230 at the top (38,222 standard cells and the eight partitions), which
are the sign-off figure ``placed_cells`` plus the macros or partitions. Scan
flops, tie cells, clock tree, port cells and repair buffers stay.
``runs/release_1_5.rst`` takes the standard cells apart by origin.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has one extraction model, so the three SPEF files of a run are equal.
They keep the corner names that sign-off times them under. The SDC files give
times in ns and loads in fF, as the timer writes them. Each port delay refers to the register
that sign-off took for the mean clock arrival at the slow corner
(``-reference_pin``). At the fast corner the run may take another register
near the same arrival.

The GDS of the partition holds an empty cell for ``fakeregfile_64x64``,
because the kit has no layout for it.
