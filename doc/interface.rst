Hunza-PRF interface
===================

Hunza-PRF renames six operations a cycle onto eight clustered register
banks and serves sixteen 64-bit reads and eight 64-bit writes a cycle. This
manual gives what is seen at the ports of the top level ``hunza_prf`` and of
its partition ``prf_cluster``, cycle by cycle, so that a testbench can check
the block from it alone. Widths follow ``prf_pkg``; the figures below are for
``CLUSTERS`` = 8.

Conventions
-----------

Every transfer is a valid/ready handshake on the rising edge of ``clk``. A
transfer happens at an edge where both valid and ready are 1 before the edge.
Edge numbers below count rising edges of ``clk``: "at edge t" means sampled at
edge t, and a register "loads at edge t" shows its new value in the cycle
after edge t. Valid must not depend on ready. A valid operation may be
withdrawn or changed while ready is 0.

Per-slot and per-cluster fields are packed vectors, slot or cluster 0 in the
least significant bits. Slot 0 of a group is the oldest.

A physical tag has 9 bits: the cluster (bank) in bits 8 to 6 and the bank
index in bits 5 to 0. Tag ``{c, i}`` names entry i of bank c.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - used in
   * - ``core_clk``
     - ``clk``
     - 1.111 ns
     - functional and BIST modes
   * - ``test_clk_g0`` to ``test_clk_g3``
     - ports of the same names
     - 10 ns
     - shift and capture

The test clocks are asynchronous to ``core_clk``. Group 0 is the top level
with partitions 0 and 1, group 1 partitions 2 and 3, group 2 partitions 4 and
5, group 3 partitions 6 and 7. In shift and in capture the groups' rising
edges are 2.5 ns apart, group 0 first. ``test_mode`` selects the test clocks
in every partition and at the top.

``rst_n`` is the only reset. It is asserted asynchronously and released
through a reset synchronizer, two ``clk`` edges after it rises, separately at
the top and in each partition. Inside, every register but the synchronizer's
resets synchronously. In test mode the synchronizer is bypassed and
``rst_n`` acts directly.

While the internal reset is asserted, and from the moment ``rst_n`` falls,
every ready output (``dec_ready``, ``iss_ready``, ``ld_ready``,
``ret_ready``) is 0, so no transfer is accepted at the first edge of a reset
or while the logic behind a port is in reset. ``ren_valid`` and
``res_valid`` are 0 from the first edge of the reset.

The minimum length of a reset is four ``clk`` edges with ``rst_n`` low. Two of
them pass the synchronizer and two clear the synchronously reset registers,
the read data registers included. The pair 3 registers of the data chains
have no reset and load zero from the cleared read data registers at the
second of those edges. Every ready output loads 1 at the third edge after
``rst_n`` rises, so the first transfer can happen at the fourth. The test
clocks have no reset of their own: the flip-flops that they clock in test
mode are the functional ones.

A reset leaves the bank contents unchanged but undefined to the user, and
returns the rename and retirement maps to the initial mapping below, every
other register to the free state, the configuration registers to their reset
values, and every queue and pipeline to empty. A value must be written to a
register before it is read; the read data of a register that was never
written since power-up is undefined.

Initial mapping: architectural register a maps to tag ``{a % CLUSTERS, a /
CLUSTERS}`` in both maps; every other tag is free.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - reset, active low
   * - ``dec_valid``
     - 6
     - in
     - slot holds an operation or a configuration packet
   * - ``dec_ready``
     - 1
     - out
     - the whole group is accepted at this edge
   * - ``dec_cfg``
     - 6
     - in
     - slot is a configuration packet
   * - ``dec_dst_en``, ``dec_dst``
     - 6, 6 x 5
     - in
     - destination enable and architectural register
   * - ``dec_src1_en``, ``dec_src1``
     - 6, 6 x 5
     - in
     - first source enable and architectural register
   * - ``dec_src2_en``, ``dec_src2``
     - 6, 6 x 5
     - in
     - second source enable and architectural register
   * - ``dec_uid``
     - 6 x 16
     - in
     - operation identifier, passed through
   * - ``ren_valid``
     - 6
     - out
     - slot holds a renamed operation
   * - ``ren_ready``
     - 1
     - in
     - the whole renamed group leaves at this edge
   * - ``ren_cluster``
     - 6 x 3
     - out
     - cluster that executes the operation
   * - ``ren_dst_en``, ``ren_dst``
     - 6, 6 x 9
     - out
     - destination enable and new tag
   * - ``ren_old``
     - 6 x 9
     - out
     - tag that the destination's architectural register held before
   * - ``ren_src1``, ``ren_src2``
     - 6 x 9 each
     - out
     - source tags
   * - ``ren_uid``
     - 6 x 16
     - out
     - ``dec_uid`` of the slot
   * - ``iss_valid``, ``iss_ready``
     - 8, 8
     - in, out
     - issue handshake, one a cluster
   * - ``iss_src1``, ``iss_src2``
     - 8 x 9 each
     - in
     - source tags (any bank)
   * - ``iss_dst_en``, ``iss_dst``
     - 8, 8 x 6
     - in
     - destination enable and index in the cluster's own bank
   * - ``iss_fn``
     - 8 x 4
     - in
     - ALU function
   * - ``iss_imm``, ``iss_use_imm``
     - 8 x 32, 8
     - in
     - immediate, and select of the immediate for the second operand
   * - ``iss_uid``
     - 8 x 16
     - in
     - operation identifier, returned on the result bus
   * - ``ld_valid``, ``ld_ready``
     - 8, 8
     - in, out
     - load return handshake, one a cluster
   * - ``ld_dst``, ``ld_data``
     - 8 x 6, 8 x 64
     - in
     - index in the cluster's own bank and the loaded value
   * - ``res_valid``, ``res_ready``
     - 8, 8
     - out, in
     - result bus handshake, one a cluster
   * - ``res_dst_en``, ``res_tag``
     - 8, 8 x 9
     - out
     - destination enable and tag of the result
   * - ``res_uid``, ``res_data``
     - 8 x 16, 8 x 64
     - out
     - identifier and value of the result
   * - ``ret_valid``
     - 6
     - in
     - slot retires an operation with a destination
   * - ``ret_ready``
     - 1
     - out
     - the retire transfer is accepted at this edge
   * - ``ret_arch``, ``ret_new``
     - 6 x 5, 6 x 9
     - in
     - architectural register and the tag that now holds it
   * - ``ret_flush``
     - 1
     - in
     - flush after the slots of this transfer retire
   * - ``test_clk_g0`` to ``test_clk_g3``
     - 1 each
     - in
     - test clocks of the stagger groups
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - 27, 27
     - in, out
     - chains 0 to 2 in the top, chains 3 + 3c to 5 + 3c in partition c
   * - ``mbist_en``
     - 1
     - in
     - memory BIST run
   * - ``mbist_done``, ``mbist_fail``
     - 1, 8
     - out
     - BIST finished in every partition, and the failing clusters

Port timing
~~~~~~~~~~~

Budgets count from the mean arrival of ``clk`` at the registers. Input delays
are the latest arrival after the edge; output delays are the time that the
receiver needs before the next edge.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``dec_*`` inputs
     - 450 ps input delay
   * - ``iss_*`` inputs
     - 500 ps input delay
   * - ``ld_*`` inputs
     - 610 ps input delay
   * - ``ret_*`` inputs
     - 390 ps input delay
   * - ``ren_ready``, ``res_ready``
     - 500 ps input delay
   * - ``ren_*`` outputs, and the ready outputs
     - 560 ps output delay
   * - ``res_*`` outputs
     - 500 ps output delay
   * - ``scan_*`` in shift and capture mode
     - 4 ns input and output delay on the test clocks
   * - ``scan_*`` in functional and BIST mode
     - 100 ps input and output delay
   * - ``mbist_*``, ``test_mode``
     - static in each mode

Decode interface
----------------

A group of up to six slots is offered with ``dec_valid``. The group is
accepted whole at an edge where ``dec_ready`` and any bit of ``dec_valid``
are 1. Slots with ``dec_valid`` = 0 are empty and may sit anywhere in the
group. ``dec_ready`` is a register output (gated by reset). It is 1 whenever
the two-group input queue will hold at most one group after the edge, so a
group can be accepted at every edge while renamed groups leave at every edge.

Each valid slot is an operation (``dec_cfg`` = 0) or a configuration packet
(``dec_cfg`` = 1). An operation has an optional destination and up to two
sources. A source with its enable at 0 is not looked up, and its renamed tag
is 0.

Renamed interface
-----------------

Groups leave in the order in which they were accepted. A renamed group keeps
its slots: slot j of ``ren_*`` is slot j of the decoded group. Empty slots and
configuration packets leave with ``ren_valid`` = 0. A group whose slots are
all empty or configuration packets leaves nothing. The outputs are registers
and hold their value while ``ren_ready`` is 0. The latency from acceptance to
the first edge at which the group can leave is at least three edges and is not
otherwise specified.

For each valid slot j:

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``ren_uid``
     - ``dec_uid`` of slot j
   * - ``ren_dst_en``
     - ``dec_dst_en`` of slot j
   * - ``ren_dst``
     - with ``ren_dst_en``: a tag that was free, now allocated to ``dec_dst``; without: 0
   * - ``ren_cluster``
     - with ``ren_dst_en``: the bank of ``ren_dst``; without: an enabled cluster, one for all such slots of the group; which one is free
   * - ``ren_old``
     - with ``ren_dst_en``: the tag that ``dec_dst`` mapped to before this slot; without: 0
   * - ``ren_src1``, ``ren_src2``
     - with the source's enable: the tag that the source mapped to before this slot; without: 0

"Before this slot" means after every older slot of the same group and every
older group. Within a group, a source or an old destination that names the
destination of an older slot takes that slot's new tag (the youngest such
slot), and the map is written with the youngest slot's tag for each
architectural register. A slot's own destination never feeds its own sources.

Allocation and steering
~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a 64-bit free vector and a head of up to two free indices that
are taken out of the vector. A destination is steered to an enabled cluster
whose head holds an index. One group takes at most two destinations from one
bank. A group is renamed only when all its destinations can be allocated at
once; otherwise it waits in R1, and no later group passes it.

The steering policy register chooses the order in which banks are tried.
Policy 0 (round robin) starts each group at the bank after the one that took
the last destination of the previous group. Policy 1 (fixed order) starts at
bank 0. A bank whose free count is at or under its reserve is tried only
after every bank over its reserve, so the reserve is a preference and never
stalls a group that other banks cannot serve. A bank's free count includes
the indices in its head. Beyond the first bank that the policy tries and the
reserve's preference, which bank and index a destination takes is free.

A register freed by a retire transfer at edge t returns to its bank's free
vector at edge t + 1 and can appear on ``ren_dst`` from edge t + 4.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet carries the register address in ``dec_src1`` and the
data in ``dec_uid``. It allocates nothing and leaves no renamed operation. It
takes effect for the next group accepted after its own; the other slots of its
group are renamed under the old settings. Packets of one group take effect in
slot order. A write to an unused address is ignored. There is no read path.
The decoder sends a packet only when no older operation is unretired, because
a flush does not undo a configuration write.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - meaning
   * - 0
     - cluster enable mask
     - data[7:0]
     - all ones
     - a write that leaves fewer than three clusters enabled is ignored
   * - 1
     - steering policy
     - data[0]
     - 0
     - 0 round robin, 1 fixed order
   * - 8 to 15
     - reserve of bank 0 to 7
     - data[5:0]
     - 0
     - free registers kept back as a preference

Issue, read and write timing
----------------------------

Each cluster c has one issue port. An operation issued at edge I0 reads
``iss_src1`` as its first operand and ``iss_src2`` as its second, whatever
``iss_use_imm`` is. Any tag can be read from any cluster.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - I0
     - issue handshake; the issue register loads
   * - I1
     - every bank's read address registers load the addresses
   * - I2
     - the addressed macros of far banks sample the read address; near banks
       load it into a second read address register
   * - I3
     - far banks' read data registers load the data, corrected by the write
       history; the addressed macros of near banks sample the read address
   * - I4
     - pair 3 registers of the data chains load far banks' data; near banks'
       read data registers load the data, corrected by the write history
   * - I5
     - the operand registers load the gathered operands
   * - I6
     - the ALU result loads the write slot and the result queue
   * - I6 + 1
     - the bank's macros write the value

A bank is near when it lies at most three partitions from the reading
cluster, the reader's own bank included, and far otherwise. Every read
reaches the operand register at I5, five edges after the issue register
loaded.

Bypass window. A read issued at edge I0 returns the value of the latest write
whose write slot loaded at or before edge I0 + 2. The schedulers must
therefore issue a consumer no earlier than two edges before its producer's
write slot loads: for an ALU producer issued at edge P, at edge P + 4 or
later, in any cluster. A write whose slot loads at edge I0 + 3 is seen by a
read of a near bank and not by a read of a far one, so such a read returns an
undefined value.

The write slot of a cluster loads at most one value an edge. An ALU result
with a destination has priority. A load accepted at edge L loads the write
slot at the first edge from L + 1 on at which no ALU result with a
destination is due, and no later than L + 8. While a load waits, the cluster
holds ``iss_ready`` at 0 for one cycle, which leaves a free write slot six
edges later. ``ld_ready`` is computed from registered state and is 0 while
the load register is full and will stay full after the edge. A result that a
flush at edge F drops still counts as due at F + 1 for the load, and at F + 2
for ``ld_ready``. A consumer of a loaded register may be issued from edge
L + 6 on.

If an ALU result and a load write the same index, the one that loads the write
slot later holds the register. The schedulers avoid this.

Result bus
~~~~~~~~~~

Every issued operation, with or without destination, leaves exactly once on
its cluster's result bus, in issue order, through a nine-entry result
queue. ``res_tag`` is ``{c, iss_dst}``, ``res_dst_en`` is ``iss_dst_en``,
``res_uid`` is ``iss_uid`` and ``res_data`` is the ALU result. The earliest
edge at which a result can leave is I6 + 1. Issue credit keeps the queue from
overflowing: ``iss_ready`` is 0 while the operations in the pipeline and the
queue could fill it. After a flush at edge F, ``iss_ready`` at edges F + 1 and
F + 2 may still count the dropped operations. With ``res_ready`` at 1, a
cluster accepts an issue at every edge.

ALU functions
~~~~~~~~~~~~~

The first operand a is the value of ``iss_src1``. The second operand b is the
value of ``iss_src2``, or the sign-extended ``iss_imm`` when ``iss_use_imm``
is 1. Shifts use b[5:0]. Comparisons give 1 or 0.

.. list-table::
   :header-rows: 1

   * - ``iss_fn``
     - result
     - ``iss_fn``
     - result
   * - 0
     - a + b
     - 8
     - a < b, signed
   * - 1
     - a - b
     - 9
     - a < b, unsigned
   * - 2
     - a & b
     - 10
     - a == b
   * - 3
     - a | b
     - 11
     - a != b
   * - 4
     - a ^ b
     - 12
     - b
   * - 5
     - a << b[5:0]
     - 13
     - a & ~b
   * - 6
     - a >> b[5:0], logical
     - 14
     - a | ~b
   * - 7
     - a >> b[5:0], arithmetic
     - 15
     - ~(a ^ b)

Retirement and flush
--------------------

A retire transfer happens at an edge where ``ret_ready`` is 1 and any bit of
``ret_valid`` or ``ret_flush`` is 1. ``ret_ready`` is 1 outside reset and
BIST. Each valid slot retires one operation with a destination:
``ret_arch`` is its architectural register and ``ret_new`` the tag that it was
renamed to. Slot j frees the ``ret_new`` of the youngest older slot of the
transfer with the same ``ret_arch``, or the retirement map's entry when there
is none, and the youngest slot for each ``ret_arch`` writes the retirement
map. A freed register returns to its bank's free vector and to the committed
free vector.

A flush is a retire transfer with ``ret_flush`` at 1, at edge F. The valid
slots of that transfer retire first. Edge F is the boundary:

.. list-table::
   :header-rows: 1

   * - accepted at or before edge F
     - fate
   * - decode groups, in the input queue, R1 or R2, and the group accepted at F
     - dropped; never leave on ``ren_*``
   * - renamed groups that left at or before F
     - the scheduler drops them
   * - issued operations in the pipeline or the result queue
     - dropped: no write of the bank, no result on ``res_*``, credit returned
   * - results that loaded the write slot at or before edge F
     - write the bank, but leave no result after edge F
   * - load returns
     - always write the bank; after edge F the load unit returns no load of an operation that the flush drops
   * - configuration writes
     - kept, also those of a dropped group, in order, before any group accepted after edge F

Everything accepted after edge F is kept. After the flush the rename map
equals the retirement map, each bank's free vector equals its part of the
committed free vector, and the heads are empty. The first group accepted after
edge F is renamed against the recovered map. The partitions see the flush on
their ``flush`` input in the cycle after edge F. In that cycle the top holds
``res_valid`` at 0 and the partition takes no result from its queue, and at
edge F + 1 the partition drops every operation that it accepted before F + 1. An issue accepted at edge F + 1 is
kept.

Register conservation holds at every edge: the free registers, the registers
in the heads, the registers mapped by the rename map and the registers
allocated to renamed but unretired destinations add up to 64 x ``CLUSTERS``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register, consumer issued at P + 4 or later
     - the read returns the new value (write history or macro)
   * - read and write of one register, consumer issued before P + 4
     - read issued at P + 3: undefined value; at or before P + 2: the value before the write
   * - ALU result and load return for one write slot edge
     - the ALU result takes the slot; the load waits (at most to L + 8)
   * - two destinations of one architectural register in a group
     - both allocate; the younger's ``ren_old`` is the older's new tag; the map keeps the younger
   * - a source naming an older slot's destination in the group
     - takes the youngest such slot's new tag
   * - two retires of one architectural register in a transfer
     - each frees what the previous holder held; the youngest writes the map
   * - a configuration packet among operations in a group
     - the operations are renamed under the old settings
   * - a mask write leaving fewer than three enabled clusters
     - ignored; the mask is unchanged
   * - the largest reserve (63) on every bank
     - a preference only; a full group is still renamed
   * - an operation without destination
     - allocates nothing, writes nothing, still leaves on the result bus with ``res_dst_en`` = 0
   * - a flush and a decode, issue, load or retire transfer at one edge
     - as the flush table above
   * - retirement and allocation of one bank at one edge
     - the freed register can appear on ``ren_dst`` from the fourth edge after
   * - BIST and any transfer
     - no ready output is 1 while ``mbist_en`` is 1

Memory BIST
-----------

``mbist_en`` is raised only when the block is idle and held at 1 until
``mbist_done`` is 1. The block is idle when no decode group, issue or load
return was accepted at the last ten edges and ``ren_valid`` and ``res_valid``
are 0. Groups still waiting in rename are lost in the reset that follows.
Every partition then runs March C- over its sixteen macros in parallel at the
core clock: write 0 everywhere, then read 0 and write 1 ascending, read 1 and
write 0 ascending, read 0 and write 1 descending, read 1 and write 0
descending, and read 0 everywhere. The sixteen macros are written through the
shared write port and read through their own read ports. ``mbist_fail[c]`` is
1 if any read of cluster c differed, and ``mbist_done`` is 1 once every
partition has finished. Both stay until ``mbist_en`` falls. Both are
registers: they clear at the first edge at which ``mbist_en`` is 0 and stay 0
while it is 0. BIST leaves the bank contents undefined, and a reset must
follow it. A reset while ``mbist_en`` is 1 starts BIST again when it ends.

Partition ports
---------------

``prf_cluster`` has the cluster interface of one cluster (``iss_``, ``ld_``
and ``res_`` without the cluster index), and:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``test_clk``
     - 1, 1
     - in
     - core clock and its stagger group's test clock
   * - ``rst_n``
     - 1
     - in
     - reset, synchronized inside
   * - ``cluster_id``
     - 3
     - in
     - strap, the partition's own index
   * - ``flush``
     - 1
     - in
     - drop every operation accepted before this edge
   * - ``xbar_e_addr_in``, ``xbar_e_addr_out``
     - 160, 160
     - in, out
     - address chain flowing east
   * - ``xbar_w_addr_in``, ``xbar_w_addr_out``
     - 160, 160
     - in, out
     - address chain flowing west
   * - ``xbar_e_data_in``, ``xbar_e_data_out``
     - 1024, 1024
     - in, out
     - data chain flowing east
   * - ``xbar_w_data_in``, ``xbar_w_data_out``
     - 1024, 1024
     - in, out
     - data chain flowing west
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 3, 3
     - in, out
     - three scan chains
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 1, 1, 1
     - in, out, out
     - BIST control and status

Read crossbar chains
~~~~~~~~~~~~~~~~~~~~

Field f of an address chain (bits 10f + 9 to 10f) holds one read address:
valid in bit 9, the bank's offset in bits 8 to 6 and index in bits 5 to 0.
The reading cluster c writes the offset of bank b as (c - b) mod 8, so the
bits name the bank relative to the reader and not by its number. Field f of a
data chain (bits 64f + 63 to 64f) holds one read data word. Fields 2j and
2j + 1 form pair j, which carries the first and the second operand
(``iss_src1`` and ``iss_src2``) of one cluster's read. Pairs are numbered
from the partition and not from the row, so every partition treats its
chains in the same way. In partition c, pair j belongs to the following
cluster:

.. list-table::
   :header-rows: 1

   * - chain
     - input pair j
     - output pair j
   * - ``xbar_e_addr``
     - c - 1 - j
     - c - j
   * - ``xbar_w_addr``
     - c + 1 + j
     - c + j
   * - ``xbar_e_data``
     - c + j
     - c + 1 + j
   * - ``xbar_w_data``
     - c - j
     - c - 1 - j

Macros 2d and 2d + 1 of the bank serve the two operands of cluster
(c + d) mod 8, the cluster at offset d. Offset 0 is the partition's own
cluster. The partition drives its chain outputs and loads its registers as
follows, with j from 0 to 6:

.. list-table::
   :header-rows: 1

   * - output or register
     - value
   * - pair 0 of both address outputs
     - the addresses of the partition's own read, from its issue register in
       the cycle after I0 (all zero when no issue was accepted at I0)
   * - pair j + 1 of an address output, j up to 5
     - pair j of the same chain's input, unchanged
   * - read address of offset 0
     - the addresses of the partition's own read
   * - read address of offset d, d from 1 to 7
     - pair 7 - d of ``xbar_e_addr_in`` OR pair d - 1 of ``xbar_w_addr_in``
   * - pair j of ``xbar_e_data_out``
     - pair j + 1 of ``xbar_e_data_in`` OR the read data of offset j + 1
       (for pair 6, the read data of offset 7 alone)
   * - pair j of ``xbar_w_data_out``
     - pair j + 1 of ``xbar_w_data_in`` OR the read data of offset 7 - j
       (for pair 6, the read data of offset 1 alone)
   * - pair 3 of both data outputs
     - a register that loads the value above at every edge
   * - operand registers (I5)
     - pair 0 of ``xbar_e_data_in`` OR pair 0 of ``xbar_w_data_in`` OR the
       read data of offset 0
   * - pair 7 of every output
     - zero; pair 7 of every input is not read

A macro of offset d is read when its address is valid and its offset bits
equal d. Offset d serves cluster (c + d) mod 8, which lies d partitions east
when c + d < 8 and 8 - d partitions west otherwise. When that distance is at
most three (and for d = 0), the port is near: its address passes a second
read address register, and the macro samples it one edge later than a far
port's macro does. Its read data is zero when it was not read. The east inputs of
partition 0 and the west inputs of partition 7 are tied to zero at the top,
so an address pair that belongs to a cluster outside 0 to 7 is zero, and at
most one of the two address inputs of an offset is valid. Every bank drives
its read data into both data chains. The copy that travels away from the
reader stays in pairs that belong to clusters outside 0 to 7 and leaves the
row unread.

Read data registers
~~~~~~~~~~~~~~~~~~~

Each read data register is clock gated. Its gate is enabled when its bank is
addressed in this cycle, was addressed in the previous one, or the partition
is in reset. It loads zero when its bank is not addressed and during reset, so
it is zero after every read and after every reset, whatever it held at
power-up or after scan.

Pin order
---------

Every signal pin of both levels but the chain pins stands on the south edge,
on M5, 24 nm wide and 84 nm deep. The order of the pins along the edge, west
to east, is the schedulers' pin order and is kept in one table,
``flow/pin_order.csv``. The floorplan of each level places its pins from it
(``flow/pins.py``), and ``make check-pins`` holds the final layouts of both
levels to it.

.. list-table::
   :header-rows: 1

   * - level
     - south edge
     - west and east edges
     - signal pins
   * - ``hunza_prf``
     - 2,676
     - none
     - 2,676
   * - ``prf_cluster``
     - 262
     - 4,736 chain pins
     - 4,998

Of the top's 2,676 pins, 2,604 belong to the six wide interfaces (217
``dec_``, 343 ``ren_``, 640 ``iss_``, 576 ``ld_``, 736 ``res_`` and 92
``ret_``) and 72 to the clock, reset, test, scan and BIST ports. Of the
partition's 262 south pins, 244 belong to its cluster interface.

Each row of the table names a port, its bits a slot and the slots that it
covers. Rows that follow each other with the same stretch, group and slots are
laid slot by slot: every row's bits of the first slot, then those of the next.
The bits of a field ascend from west to east, and so do the slots. A row
without a port is an empty place. The stretches are placed as follows.

.. list-table::
   :header-rows: 1

   * - stretch
     - place
   * - ``clock``
     - ``clk``, on the first free track at or east of the middle of the die
   * - ``west``, ``east``
     - outward from ``clk`` on every second free M5 track, or wider apart
       when few pins share the side; at the top, inside the top region
   * - ``partition``
     - at the top, the pins of cluster c under partition c, each on the free
       track nearest the partition pin that it feeds

The top's edge therefore holds, west to east, the pins of clusters 0 to 3, the
decode and retire slots, the test inputs, ``clk``, the test outputs, the
renamed slots, and the pins of clusters 4 to 7.

The decoded operations, the renamed operations and the retire frees are
ordered slot by slot, with each operation's fields together. The decoder
drives one operation a slot, and a scheduler writes one renamed operation
into one entry through one write port, so each slot's 34 decode, 14 retire
and 56 renamed pins form one span of about 3.5, 1.3 and 5.8 um, and the wires
of one slot cross no other slot's. Field by field, one entry's 56 bits would
be gathered from the whole 35 um of the renamed stretch. Inside the top each
slot's fields are loaded into registers first (the input queue, the output
queue and the retire stage), so their order acts only on the wires between
the pins and those registers.

The valid bits are read as a group, with the ready: the input queue accepts a
group on ``dec_ready`` and any bit of ``dec_valid``, and the schedulers take
a renamed group in the same way. The six valid bits of each interface, with
``dec_cfg`` beside each decode valid bit, therefore stand with the group's
ready, and with ``ret_flush``, at the end of the stretch nearest the middle of
the top region, where the queues' control logic is. In a trial layout with
the valid bits in their slots, the input queue's control and the flush
register were placed at the west end of the region (x = 270 to 274 um,
against 293 to 296 um in release 1.2), and the path from ``ret_flush`` into
the rename stage kept 23 ps of setup slack at SS in the layout's reading,
against 56 ps in release 1.2 and 118 ps with the valid bits gathered (run
``pins_01``).

On the result bus ``res_tag`` stands west of ``res_data``, so that the
scheduler's wakeup, which compares the tag before its bypass selects the
data, meets the tag first. The partition's order is that of release 1.2 and
is fixed, because the partition is hardened. The empty place after
``iss_dst`` is part of that order.

.. csv-table:: Pin order, west to east (``flow/pin_order.csv``)
   :file: ../flow/pin_order.csv
   :header-rows: 1
