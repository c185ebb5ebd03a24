Hunza-PRF plan
==============

Hunza-PRF is the integer physical register file of one core of a 64-core
server processor. It renames six operations a cycle, steers each destination
to one of eight clustered register banks, and serves sixteen 64-bit reads and
eight 64-bit writes a cycle. It is built in ASAP7 for a 900 MHz core clock at
the SS corner (0.63 V, 100 C), with 128 SRAM macros. The estimate was about
170,000 instances as placed, and release 1.5 places 211,094 standard cells
(Size below).

The design has two levels. The top level ``hunza_prf`` holds decode input,
rename, steering, allocation, retirement and configuration. The partition
``prf_cluster`` is one cluster with its bank, operand gather, ALU and memory
BIST. It is hardened once and placed eight times. These names are used
unchanged in the RTL, the sign-off configuration and the layout.

What is seen at the ports, edge by edge, is specified in Hunza-PRF interface.
This manual describes how the block is built and derives its sizes and
margins. Figures that rest on the macro Liberty, which has a typical view
only, are estimates. This covers macro timing, macro power and every IR drop
figure.

Parameters
----------

The parameters live in ``prf_pkg``. ``CLUSTERS`` is never passed as an
instance parameter. A partition learns its own index from the strap input
``cluster_id``, which the top ties to the partition's position.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - note
   * - ``CLUSTERS``
     - 8
     - 6 to 8 are allowed, fixed after the first synthesis
   * - ``READ_PORTS``
     - 16
     - 2 x ``CLUSTERS``, port r belongs to cluster r / 2
   * - ``WIDTH``
     - 6
     - rename and retire width
   * - ``BANK_ENTRIES``
     - 64
     - registers in one bank, 64 bits each
   * - ``ARCH_REGS``
     - 32
     - architectural registers
   * - ``TAG_BITS``
     - 9
     - cluster (3 bits) and bank index (6 bits)
   * - ``RESULT_QUEUE_DEPTH``
     - 9
     - entries in each cluster's result queue
   * - ``CLUSTER_SCAN_CHAINS``
     - 3
     - scan chains in a partition
   * - ``TOP_SCAN_CHAINS``
     - 3
     - scan chains in the top level

Port widths, the reset map and the stagger groups all follow ``CLUSTERS``.
The figures in this manual are for eight clusters.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - top
     - decode input
     - queue of two decoded groups, configuration packet decode
   * - top
     - rename map
     - 32 x 9-bit speculative map, 12 source and 6 old-destination lookups, intra-group dependency override
   * - top
     - steering and allocation
     - a 64-bit free vector and a two-entry head for each bank, steering over the enabled banks
   * - top
     - rename output
     - queue of two renamed groups (R2)
   * - top
     - retirement
     - 32 x 9-bit retirement map with intra-group chaining, 512-bit committed free vector, flush recovery
   * - top
     - configuration
     - cluster enable mask, steering policy, reserve of each bank
   * - top
     - test
     - clock mux of the top's stagger group, reset synchronizer, scan and BIST fan-out
   * - partition
     - issue
     - issue input register, drive of the cluster's two read addresses into the address chains
   * - partition
     - bank
     - 16 macros, write slot register, read address registers with the near ports' second stage, two-entry write history, gated read data registers
   * - partition
     - operand gather
     - OR of the east chain, the west chain and the own bank for the cluster's two read ports, pair 3 registers of both data chains
   * - partition
     - ALU
     - 64-bit add, subtract, logic, shifts and compares in one stage, nine-entry result queue
   * - partition
     - data chain
     - OR of the bank into both data chains, pair 3 registers of both
   * - partition
     - load return
     - load input register, write slot arbitration
   * - partition
     - memory BIST
     - March C- over all 16 macros in parallel at the core clock

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``regfile_64x64``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync``. ``sync_cell``, two flip-flops in series on
the receiving clock, is not instantiated at present.

Read path and crossbar
----------------------

Each bank is built as sixteen ``fakeregfile_64x64`` macros, one for each core
read port. All sixteen hold the same data, because they are written together
by the cluster's single write port. Macros 2d and 2d + 1 of bank c serve the
two reads of cluster (c + d) mod 8, the cluster at offset d, so a bank can
serve all sixteen reads in one cycle. Offset 0 is the partition's own
cluster.

The read crossbar is two OR chains that run through the partitions along the
row. The east chain (``xbar_e_*``) flows from partition 0 towards partition 7,
and the west chain (``xbar_w_*``) flows the other way. Each chain carries 16
read addresses (10 bits each) and 16 read data words (64 bits each) in eight
pairs, one operand in each field of a pair. The pairs are numbered from the
partition. Pair j of an address input carries the read of the cluster j + 1
places upstream, and pair j of a data input the data for the cluster j places
downstream. A partition puts its own addresses into pair 0 of both address
outputs and moves every other address pair on by one, unchanged. Into pair j
of a data output it ORs the read data of offset j + 1 (east) or offset 7 - j
(west). Offset d takes its address from pair 7 - d of the east input or pair
d - 1 of the west input, of which at most one is valid.

An address names its bank by offset and not by number. The reading cluster c
sends the offset (c - b) mod 8 of bank b in the address's bank bits, which it
computes from ``cluster_id`` in its issue stage. Offset d of a bank is read
when the address is valid and its bank bits equal d. The compare is with a
constant, so no chain path passes ``cluster_id``. A bank on the wrong side of
the reader sees the same bits at a port whose offset differs, because the
pair that carries them is counted from the other end, and does not read.
Pair 7 would carry only clusters beyond the ends of the row, so its outputs
are tied to zero and its inputs are not read, and the ports keep their width.
No cut of the row carries more than 16 x 64 data bits in each direction. The
field layout is given in Hunza-PRF interface, Read crossbar chains.

A macro that was not addressed gives zero read data. A bank drives its data
into both data chains, and the copy that travels away from the reader stays
in pairs of clusters beyond the row, which no partition reads. The operand
register therefore loads the OR of pair 0 of its east input, pair 0 of its
west input and its own bank, and only the addressed bank contributes.

Read pipeline
~~~~~~~~~~~~~

A read takes five cycles from the registered address to the operand
register, the architectural limit, for every bank. The data of a bank four
or more partitions from the reader (a far read) is registered once on the
way, in pair 3 of the data chain. Every partition registers pair 3 of both
data outputs, so a far read crosses at most three partition edges before
that register and four after it. A bank at most three partitions away, the
own bank included (a near read), needs no chain register. Its port delays
the read address by one cycle instead, so that all reads reach the operand
register on the same edge and never meet in one pair.

.. list-table::
   :header-rows: 1

   * - edge
     - far read
     - near read
     - unit
   * - I0
     - issue register of the reading cluster
     - the same
     - issue
   * - I1
     - read address register of the port
     - the same
     - bank
   * - I2
     - macro samples the address
     - second read address register of the port
     - bank
   * - I3
     - read data register, corrected by the write history
     - macro samples the address
     - bank
   * - I4
     - chain register, pair 3
     - read data register, corrected by the write history
     - data chain, bank
   * - I5
     - operand register of the reading cluster
     - the same
     - operand gather

Whether a port is near is fixed by the partition's position. Offset d of
partition c reads for cluster (c + d) mod 8, which lies d partitions east
when c + d < 8 and 8 - d partitions west otherwise. The port is therefore
near for d = 0, for d <= 3 when c + d < 8, and for d >= 5 when c + d >= 8. The select is decoded from
``cluster_id`` and drives only the port's address register multiplexers, off
the chains. Memory BIST drives the macro's address after this select, so all
sixteen ports of a bank are read by BIST at the same edge.

The top ties the east chain inputs of partition 0 and the west chain inputs
of partition 7 to zero, data and addresses alike, so every address pair that
belongs to a cluster beyond the row is invalid.

A near read samples its macro one cycle later than a far read issued at the
same edge. Both see every write whose write slot loaded at or before I0 + 2.
A write that loads the slot at I0 + 3 is seen by a near read and not by a far
one. Such a read is issued before its producer's window opens, and its value
is undefined in Hunza-PRF interface, so the difference is never visible to a
scheduler that keeps the window. The bypass window, as seen at the ports,
stays at two cycles.

The address chain path (I0 to I1) crosses up to six partitions and the top
region within one cycle. A data chain segment (I3 to I4 of a far read, I4 to
I5 of both) crosses at most four partition edges. Both are budgeted as sums
in Budgets below. The registers that drive the own address pairs and the
pair 3 data registers stand at their chain pins, since the east pair leaves at
the north-east corner, about 190 um from the issue logic.

Each read data register has its own clock gate. The gate is enabled when its
bank is addressed in this cycle, was addressed in the previous one, or the
partition is in reset. The register loads zero whenever its bank is not
addressed. It therefore returns to zero after every read, and no value left by
power-up, scan or an earlier read can be ORed into another read. The pair 3
registers load at every edge. They hold zero one edge after the read data
registers do, so they are zero after a reset of four edges.

Write path and bypass window
----------------------------

Each cluster has one write slot register. It loads either an ALU result or a
load return and drives the write port of all sixteen macros, which write at
the next edge. An ALU result with a destination has priority. A load return is
registered on arrival and takes the first free write slot after that. While a
load waits, the issue logic holds ``iss_ready`` low for one cycle, which frees
a write slot six cycles later, so the wait is bounded at L + 8. ``ld_ready``
is driven from registered state.

A macro read at the same edge as a write to the same index returns an
undefined value in the macro model. The bank therefore keeps the last two
write slot values with their indices. The read data register takes the write
slot value loaded at the macro's sampling edge when its index matches, else
the one loaded at the edge before, else the macro output. This gives the
two-cycle bypass window stated in Hunza-PRF interface, Issue, read and write
timing. The ALU result loads the write slot at I6, so a consumer of an ALU
result can be issued four edges after its producer.

Every issued operation leaves on its cluster's result bus through a
nine-entry result queue. An issue credit is held from the issue handshake to
the queue's pop, which is eight cycles at the earliest, and the pop of the
current edge is not counted, to keep ``res_ready`` off the ready path. Nine
entries therefore sustain one issue a cycle while ``res_ready`` is high. Issue
credit keeps the queue from overflowing.

Rename, allocation and recovery
-------------------------------

Rename has three stages. R0 is the two-group decode queue, which lets
``dec_ready`` be a register and still accept a group every cycle. R1 reads the
rename map for sources and old destinations, applies dependencies inside the
group, steers each destination to a cluster and takes its tag from that bank's
head. R2 is a two-group output queue whose head drives the ``ren_`` outputs,
so up to five groups are held between acceptance and leaving while
``ren_ready`` is 0. The map is written at the end of R1, so the next group
reads it without a bypass.

Each bank has a 64-bit free vector and a head of two pre-picked free indices.
Every cycle a find-first-two refills the head from the vector and clears the
picked bits in the same cycle. This allocate-and-clear loop is one cycle by
architecture. Steering uses only the registered valid bits of the heads, so
the loop does not reach into R1. A bank gives at most two destinations to a
group, so a group of six destinations needs three enabled banks. A group is
accepted whole or not at all.

Retirement writes the retirement map and frees the tag that the map held
before. Within one retire transfer a slot frees the ``ret_new`` of the
youngest older slot with the same ``ret_arch``, and the youngest such slot
writes the map. A 512-bit committed free vector follows retirement.

A flush is taken at the retire handshake edge F. Edge F is the boundary.
Every decode group and issued operation accepted at or before F is dropped,
results waiting in the result queues included, and their issue credits are
returned. Everything accepted after F is kept, and load returns always write.
Recovery copies the retirement map into the rename map and the committed free
vector into the bank free vectors, and empties the heads. The partitions see
the flush on their ``flush`` input in the cycle after F. The full outcome
table is in Hunza-PRF interface, Retirement and flush.

Free registers, registers in the heads, mapped registers and registers
allocated to unretired destinations always add up to 64 x ``CLUSTERS``. At
reset, architectural register a maps to bank a % ``CLUSTERS``, index
a / ``CLUSTERS``, in both maps, and every other register is free.

Configuration
-------------

A decoded slot with ``dec_cfg`` set is a configuration packet. It is decoded
in R0, allocates nothing and takes effect from the next group. The registers
are the cluster enable mask, the steering policy and a reserve for each bank.
Their addresses, fields and reset values are listed in Hunza-PRF interface,
Configuration packets.

Two rules keep a configuration from stalling rename. A mask write that would
leave fewer than three clusters enabled is ignored, because six destinations
need three banks. The reserve is a preference only, so a bank at or under its
reserve is still used when the group needs it. A flush does not undo a
configuration write, and the decoder sends a packet only when no older
operation is unretired.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - level
     - source port
     - period
     - modes
   * - ``core_clk``
     - both
     - ``clk``
     - 1.111 ns
     - func, bist
   * - ``test_clk_g0`` to ``test_clk_g3``
     - top
     - ports of the same names
     - 10 ns
     - shift, capture
   * - ``test_clk``
     - partition
     - ``test_clk``
     - 10 ns
     - shift, capture

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - func
     - ``core_clk``
     - 0
     - 0
     - 0
   * - shift
     - test clocks
     - 1
     - 1
     - 0
   * - capture
     - test clocks
     - 1
     - 0
     - 0
   * - bist
     - ``core_clk``
     - 0
     - 0
     - 1

The test clocks are asynchronous to ``core_clk``. Setup uncertainty is 30 ps
and hold uncertainty 8 ps on every clock. In shift and in capture the four
stagger groups are clocked in order 0, 1, 2, 3, with rising edges 2.5 ns
apart. Capture is staggered like shift because simultaneous capture on four
separate test clock inputs would rest on the 8 ps of modelled skew, while the
skew of the tester and package between those inputs is unknown. Test patterns
are generated for this order, and paths between groups are timed with the
2.5 ns offsets. Hold between groups is checked at the fast corner in shift and
in capture.

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in
the top and in each partition. Every other register resets synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Each ready output is
gated by the asynchronously asserted reset, so no port accepts a transfer at
the first edge of a reset. The read data registers' clock gates are enabled
during reset, so they load zero like every other register. The minimum reset
is therefore four ``clk`` edges: two pass the synchronizer and two clear the
registers.

Test and scan
-------------

Scan uses mux-D scan flops, stitched by placement. A chain never leaves its
partition or the top, so no chain crosses a stagger group. A chain holds at
most 1,350 flops, 10% under the specification's 1,500. The groups, their
clock ports and the numbering of the scan ports are given in Hunza-PRF
integration notes, Test clocks and scan.

The partition's named registers alone come to at least 1,610 flops, which is
more than one chain can take. The first synthesis kept 2,746 flip-flops,
1,373 a chain with two chains, over the 1,350 planned. The partition
therefore has three chains (``scan_in[2:0]``, ``scan_out[2:0]``), which hold
up to 4,050 flops.

The top's named registers are tallied below. They come to about 2,540 flops
before the retire input, steering and control registers, which is 94% of
what two chains hold. The top therefore has three chains, which hold up to
4,050 flops.

.. list-table::
   :header-rows: 1

   * - top register
     - flops
   * - rename map, 32 x 9
     - 288
   * - retirement map, 32 x 9
     - 288
   * - bank free vectors, 8 x 64
     - 512
   * - committed free vector
     - 512
   * - heads, 8 x 2 x (6 + 1)
     - 112
   * - decode queue, 2 groups x 6 slots x 36
     - 432
   * - renamed group, 6 slots x 57
     - 342
   * - configuration, 8 + 1 + 8 x 6
     - 57
   * - total
     - 2,543

Both chain counts are checked against the synthesized flop count at the first
synthesis. A change moves the ports of the level and must be made before the
partition is hardened.

Memory BIST runs March C- on the sixteen macros of every partition in
parallel, through the common write port and all sixteen read ports, at the
core clock. Each partition reports done and fail, and the top combines them
into ``mbist_done`` and one fail bit a cluster. BIST leaves the bank contents
undefined, and a reset must follow it.

Floorplan
---------

The die is a 3:1 rectangle with its long edge to the south. Eight partitions
stand in one row, all in R0. Partitions 0 to 3 lie west of a central top
region and partitions 4 to 7 east of it. Channels between neighbours were
planned at 4 um and are 5.62 um at freeze (Die outline below), under the
specification's 12 um. The top region is about 60 um wide and spans
the row's height. It holds the top's logic, its clock and test muxes, and the
chain repeaters between partitions 3 and 4. A port strip at most 12 um deep
runs along the south edge and holds the port buffers.

Partition size
~~~~~~~~~~~~~~

The partition is sized at 46% utilization, macros included. The first cut
used about 2,300 um2 of cells for 19,000 instances. The first synthesis at full
size (run ``cluster_final_func`` in runs/) gave 15,128 cells, 14,865 of them
logic cells, in 1,993 um2. That gives (16 x 234.08 + 1,993) / 0.46 =
12,475 um2, which the floorplan takes as 63.07 x 198.18 um at a fixed height.
With the chain fields numbered from the partition, synthesis gives 12,285
cells in 1,644 um2, and the floorplan takes 59.18 x 198.18 um.

At RTL freeze the synthesized partition has 12,328 cells in 1,649.2 um2
(run ``cluster_freeze_synth``). With the macros' 3,745.3 um2 that gives
(3,745.3 + 1,649.2) / 0.46 = 11,727 um2, and at the fixed height of
198.18 um a width of 59.174 um, rounded up to the 0.432 um step: the frozen
partition is 59.18 x 198.18 um (11,728 um2).

The fifth read cycle adds 256 pair 3 registers and 98 second-stage address
registers. The outline is therefore derived again from the frozen synthesis,
at 46% and the same height, as at the first freeze. At the second freeze
(RTL of ``16e6717``) the synthesized partition has 13,145 cells in
1,822.2 um2, which gives (3,745.3 + 1,822.2) / 0.46 = 12,103 um2 and a width
of 61.07 um, rounded up to 61.34 um on the 0.432 um step: the partition is
61.34 x 198.18 um (12,157 um2). That is 427 um2 over the first freeze's
outline, which the partition's goal on die area still holds. Every
switching port also gets a buffer, about 4,000 cells (two for each data
feedthrough and one for each address feedthrough). They are placed cells like
the repair buffers and count in the placed utilization, which is held at 56%
at most. The die keeps its 64.8 um partition pitch while the partition is at
most 63.8 um wide, which is 12,644 um2 or 2,071 um2 of synthesized cells.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 16 macros of 8.36 x 28 um
     - 3,745 um2
   * - standard cells, first cut
     - about 2,300 um2
   * - sum
     - about 6,045 um2
   * - at 46% utilization
     - about 13,150 um2
   * - first cut outline, 66.5 x 198 um
     - 13,167 um2

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - width
     - height
   * - eight partitions
     - 8 x 66.5 = 532 um
     - 198 um
   * - top region
     - 60 um
     -
   * - eight 4 um channels between nine blocks
     - 32 um
     -
   * - south port strip
     -
     - 12 um
   * - boundary clearance
     - 16 um
     - 3 um
   * - die, first cut
     - about 640 um
     - about 213 um

The die outline follows the partition size and is fixed at RTL freeze. Its
height is the partition's 198.18 um, the 8.64 um port strip and a 1.08 um
north margin, 207.90 um on the 0.27 um row grid. Its width is three times
that, 623.70 um, so the frozen die is 623.70 x 207.90 um (129,667 um2). The
partitions stand on a 10.8 um grid, so that their pins and M5 straps line up
with the top's tracks and straps: partition c of the west group at
10.8 + 64.8c um, the east group from 356.4 um, with 5.62 um channels between
neighbours. The top region between the groups is 85 um wide, because the
top's own logic came to about 29,800 cells against the 17,000 first
estimated (see Size below).

Partition layout
~~~~~~~~~~~~~~~~

The south edge of a partition carries the cluster interface and the control
pins. The west and east edges carry the chain pins. Each pin on the west edge
lies at the height of its twin on the east edge, so neighbours connect
straight across the channel. The ALU, issue and load logic are placed in the
south part, near their pins.

The sixteen macros stand in four rows of four, in the middle of the
partition's height, as facing pairs (MY and R0) that share a pin channel.
Routing bands separate the macro rows. The macros block M1 to M4, and M5 runs
vertically, so M6 is the only horizontal layer that crosses a macro row.

Each side edge carries one input and one output of each chain:

.. list-table::
   :header-rows: 1

   * - pins on one side edge
     - count
   * - data chains, 2 x 1,024
     - 2,048
   * - address chains, 2 x 160
     - 320
   * - total
     - 2,368

Over 198 um this is an average pin pitch of 84 nm, so the side pins use both
horizontal layers M4 and M6, and M6 alone at macro-row heights. Straight
chain wires at those heights compete for M6 tracks:

.. list-table::
   :header-rows: 1

   * - M6 over the macro rows
     - figure
   * - height of four macro rows, 4 x 28 um
     - 112 um
   * - tracks at 64 nm pitch
     - 1,750
   * - tracks left after the M6 straps
     - about 1,430
   * - chain wires placed at macro-row heights
     - at most about 1,150
   * - tracks left for local routing
     - about 280

The other 1,218 or more chain wires are placed at the heights of the routing
bands and of the north and south parts, where 86 um gives about 1,790 M4 and
1,340 M6 tracks. The M6 straps over the macros are kept thin, because M5 feeds
the macros and M6 tracks are scarce there.

Each partition moves a chain's pairs on by one, so the pairs of every chain
stand in order up the side edges, and a feedthrough jogs by one place instead
of crossing the partition's height. A place holds 296 twins. Place p, counted
from the south, holds pair p of both data chains and of the west address
chain, and pair 6 - p of the east address chain. Offset p + 1 then takes its
address from both sides at one height, beside the data that it sends east.
The data that it sends west leaves from place 6 - p. Pair 0 of the data
chains feeds the gather, so place 0 is lowest, in the south part beside the
ALU, and the unused pair 7 stands at the north end. The macros of offsets 2m
and 2m + 1 stand in row m, counted from the south.

.. list-table::
   :header-rows: 1

   * - place
     - heights in the floorplan (um)
     - offset whose address arrives there
     - macro row of that offset (um)
   * - 0
     - 16 to 25
     - 1
     - 30 to 58
   * - 1
     - 25 to 51
     - 2
     - 67 to 95
   * - 2
     - 51 to 84
     - 3
     - 67 to 95
   * - 3
     - 85 to 116
     - 4
     - 103 to 131
   * - 4
     - 116 to 147
     - 5
     - 103 to 131
   * - 5
     - 147 to 172
     - 6
     - 140 to 168
   * - 6
     - 172 to 181
     - 7
     - 140 to 168
   * - 7 (unused)
     - 181 to 190
     -
     -

A jog is 26 um on average and 35 um at most, so a feedthrough runs about
85 um against 59 um for a straight crossing, within the 90 ps of an address
feedthrough and the 150 ps of a data feedthrough (Chain paths below). The
pair 3 data registers stand at place 3 of the edge that they drive. The read data
registers of offset d drive place d - 1 on the east edge and place 7 - d on
the west edge, which are six places apart for offsets 1 and 7.

Power and clock distribution
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power grid
   * - partition
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, power pins on M6, M5 straps across each macro's M4 supply stripes
   * - top
     - M1 to M7
     - M7 straps, M8 and M9 mesh fed by the bump array

In the partition, the core's M5 straps stand every 2.7 um and stop 0.27 um
from a macro, inside its 0.54 um placement halo, so that the rail of the row
beside the halo has its own vias to M5. At the top, the M8 and M9 mesh straps
are 2.0 um wide, the widest the layers allow, every 10 um.

The bump array over the block is a single array at 50 um pitch with VDD and
VSS alternating in a checkerboard. Each bump is modelled as points across its
pad on the top straps. The array is centred on the die and takes every site
whose 16 um pad lies inside it, which is 13 columns by 4 rows on the
623.7 x 207.9 um die, so each rail has 26 bumps. The 128 macros at 1.0 mW draw
128 mW, about 203 mA at 0.63 V, or about 7.8 mA a bump. Two offset 50 um
grids, one for each rail, would halve that current but need twice the bumps
that a 50 um pitch allows, with VDD and VSS bumps only 35 um apart.

Static IR drop is limited by the specification to 3% a rail at 1.25 times
peak, which is 2.4% at peak. The functional workload is the peak. The drops of
the two levels add, so the budget is split between them:

.. list-table::
   :header-rows: 1

   * - share
     - at peak
     - at 0.63 V
   * - top level (bumps, M8 and M9 mesh, M7 straps)
     - 2.0%
     - 12.6 mV
   * - partition (M6 pins down to the rails)
     - 0.4%
     - 2.5 mV
   * - total
     - 2.4%
     - 15.1 mV

The macros alone draw 16 mW in each partition, about 1.2 W/mm2, so the top's
mesh carries most of the budget. Each macro is modelled at 1.0 mW in
functional mode and 0.1 mW in shift, and the macro Liberty's power is
reconciled with these figures. The split is an estimate and must be confirmed
by the sign-off IR runs at both levels, in the functional workload and in a
shift variant in which every chain toggles. The top's share is the tightest
figure in this plan.

The core clock enters at the middle of the south edge. The top's tree drives
the eight partition clock pins, at the middle of each partition's south edge,
and the top's own registers. It is balanced to the partitions' internal
register arrival, which the partition timing views give, and not to their
clock pins, so that port registers of both levels stay within 30 ps of each
other. The views give the latest register, so buffers at each partition's
clock pin then bring the mean of its registers, which the partition run writes
beside its views, to the mean of the top's, on the placement's estimate after
the tree and on the extracted wires after routing. Each partition muxes
``clk`` and ``test_clk`` and builds its own tree, with the macros on the
register tree.

Each group test clock gets a tree of its own at the top, built in the test
mode and balanced against the insertion delay of ``test_clk`` in the
partitions' views and, for group 0, the tree behind the top's clock mux.
Buffers at the partitions' ``test_clk`` pins and at the clock mux's test input
then bring the four groups and the top's registers to one mean register
arrival. The test clock nets are kept out of the repairs before these trees
are built. The functional stages leave these trees as built. Routing repairs the functional
mode, so a stage after it repairs hold in the test mode on the routed design,
and a last stage repairs the functional mode again before fill.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - partition cells
     - 13,129 synthesized, 21,609 placed in release 1.5 (estimate 19,000, at most 38,000 logic cells)
   * - top cells
     - 30,476 synthesized, 38,222 placed in release 1.5 (estimate 17,000, at most 34,000 logic cells)
   * - partition area
     - about 13,150 um2 at 46% utilization
   * - die
     - about 640 x 213 um
   * - address chain feedthrough in one partition
     - at most 90 ps
   * - address chain path, partition 0 to 7
     - about 1,089 ps against 1,111 ps
   * - data chain feedthrough in one partition
     - at most 150 ps
   * - data chain segment, four partition edges
     - about 1,032 ps against 1,111 ps
   * - scan chain
     - at most 1,350 flops
   * - static IR at peak
     - 2.0% top, 0.4% partition
   * - port register skew between levels
     - at most 30 ps
   * - SLVT cells
     - at most 35%

The port budgets are listed in Hunza-PRF interface, Port timing.

Port budgets
~~~~~~~~~~~~

Every port path of a partition runs through the top, so the cycle is split
three ways: the chip's budget outside, the top's share for its port buffer,
wire and hold buffers, and the partition's share from its own register to its
pin or back. The partition's constraints give the sum of the first two as
their input or output delay, and the top's constraints the first alone. The
partition's share holds the 30 ps uncertainty and the setup time. All shares
count from the mean clock arrival at the registers, and the chain ports are
derived under Chain paths below.

.. list-table::
   :header-rows: 1

   * - port class
     - outside the chip (ps)
     - top share (ps)
     - partition share (ps)
   * - ``iss_*`` and ``res_ready`` inputs
     - 500
     - 30
     - 581
   * - ``ld_*`` inputs
     - 610
     - 30
     - 471
   * - ``res_*`` outputs
     - 500
     - 100
     - 511
   * - ``iss_ready``, ``ld_ready`` outputs
     - 560
     - 30
     - 521
   * - ``flush`` input, from the top's retirement register
     - none
     - 500
     - 611
   * - ``mbist_done``, ``mbist_fail`` outputs
     - 400
     - 450
     - 261
   * - ``scan_in`` in functional and BIST mode
     - 100
     - 600
     - 411
   * - ``scan_out`` in functional and BIST mode
     - 100
     - 450
     - 561

The result buses leave the chip's 500 ps, and 611 ps are left for both
levels. The partition's path from the queue head register to ``res_data``
takes about 465 ps after the mean at SS, which leaves the top 100 ps for
its port buffer and the wire to the port. The hold buffers and the port
buffer at 306 ps input slew that the top placed there when its view had no
wires took about 250 ps.

The scan ports carry nothing that the tester samples in functional and BIST
mode, so their budget there is the project's own choice, and the chip keeps
100 ps. Of the rest, ``scan_out`` gets 450 ps in the top for its six port
buffers (220 to 310 ps), and the partition keeps 561 ps against a path of
about 405 ps from the last register of its chain. ``scan_in`` gets 600 ps in
the top, because its path there also holds the hold buffers in front of the
partitions' first scan registers (485 ps), and the partition keeps 411 ps
against about 225 ps with setup.

Size
~~~~

``CLUSTERS`` is 8, the top of its range, which keeps the 128 macros of the
specification and sets the width of the read chains. The planned size is the
measured one below, from run ``release_1_5`` (commit ``15c9482``), which
``runs/release_1_5.rst`` takes apart by origin beside release 1.4.
Synthesized cells count every cell of the level's netlist, logic cells leave
out the partitions' macros and the top's partitions, and placed cells are the
sign-off figure ``placed_cells``, every standard cell with a signal pin in the
routed layout (fill, taps and row-end caps are not counted). The sign-off
ceilings of 38,000 and 34,000 logic cells are twice the first estimates.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - logic cells
     - placed cells
     - estimate
   * - ``prf_cluster``
     - 13,129
     - 12,585
     - 21,609
     - 19,000
   * - ``hunza_prf``
     - 30,476
     - 30,471
     - 38,222
     - 17,000
   * - block, eight partitions and the top
     - 135,508
     - 131,151
     - 211,094
     - about 170,000

At synthesis the partition is under its estimate and the top over it. The
retirement side of the top alone takes about 10,800 cells, because two six-tag
decodes into 512 bits (the freed set and the retired clear of the committed
free vector) cost about 3,500 cells each, and the 18 read ports of the rename
map take about 4,400.

The layout adds the rest, and the block as placed is 24% over the estimate.
The port cells at every switching port of a partition and every port of the
top add 35,220. Timing and slew repair add 28,182 buffers and rebuilt gates,
the planned chain repeaters 195, and hold repair 14,751, of which the top takes
2,223. The clock trees add 1,866 buffers, with 128 macro clock buffers and 66
alignment buffers, and the shared tie cells 271. Scan swaps 28,416 flops
without adding cells. Release 1.4 placed 242,424 cells. Its top held 12,451
slew and long-wire buffers, most of them made by the layout tool's crosstalk
repairs on nets into and over the partitions, against 585 now, and each tied
pin had a tie cell of its own (10,912 in the block). Both changes are
described in ``doc/flow.rst`` (Repairs, Tie cells) and ``runs/recovery_01.rst``.

Chain paths
~~~~~~~~~~~

Each chain path is budgeted as a sum of raw delays, and each partition's chain
constraints are derived from its terms. Each partition then meets its own
terms, and the flat timing script checks the whole path.

The address chain path runs from the issue register of partition 0 to a read
address register of partition 7, or the reverse, through six partitions and
the top region. Each feedthrough is a wire with one port buffer, which is
also the hop's repeater. A data chain segment crosses at most four partition
edges: from a read data register through two partitions into the pair 3
register of a third (I3 to I4), or from a pair 3 register or a near read data
register through three partitions to an operand register (I4 to I5). A data
feedthrough holds two port buffers and the OR of the bank.

.. list-table::
   :header-rows: 1

   * - term
     - address chain, ps
     - data segment, ps
   * - launch, register to the partition's edge
     - 150
     - 190
   * - feedthroughs
     - six at 90, 540
     - three at 150, 450
   * - across the top region
     - 100
     - 100
   * - capture, partition edge to register
     - 195
     - 190
   * - sum before derates
     - 985
     - 930
   * - 5% OCV
     - 49
     - 47
   * - setup uncertainty
     - 30
     - 30
   * - setup of the capturing register
     - about 25
     - about 25
   * - total
     - about 1,089
     - about 1,032
   * - clock period
     - 1,111
     - 1,111

The address chain keeps about 22 ps of margin at the slow corner and a data
segment about 79 ps. The terms follow the placed partition. An address
register stands at its pin, but its flop drives the pin directly, and each
capture path holds the hold buffers that a chain input's zero minimum delay
asks for. A data launch starts at a read data register beside the macros, up
to 100 um from its pin. The top region is 85 um wide. Each partition's
constraints turn its terms into port delays: a term, with 5% OCV and the
30 ps uncertainty added (and 25 ps of setup at the capturing end), is the
part of the period inside the partition, and the rest is the port delay.

.. list-table::
   :header-rows: 1

   * - chain port
     - input, outside (ps)
     - output, outside (ps)
     - feedthrough inside (ps)
   * - address
     - 1,111 - 260 = 851
     - 1,111 - 188 = 923
     - 125
   * - data
     - 1,111 - 255 = 856
     - 1,111 - 230 = 881
     - 188

The timer counts both port delays into a feedthrough's maximum delay, so an
address feedthrough is bounded by 851 + 125 + 923 ps and a data feedthrough by
856 + 188 + 881 ps. The data chain starts and ends at registers, so no macro
lies on it, and its figures do not rest on the macro Liberty.
