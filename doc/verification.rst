Hunza-PRF verification
======================

The top level ``hunza_prf`` is verified by one self-checking testbench,
``tb/hunza_prf_tb.sv``, and a reference model, ``tb/prf_model.sv``. Both are
written from Hunza-PRF interface alone. The design stands once in the
testbench, as ``dut``, with its eight partitions and their macros, and it is
driven and observed only at its ports.

Testbench
---------

The testbench takes the place of everything around the block. It is the
decoder, the schedulers of the eight clusters, the load unit and the
retirement logic, and it checks every output transfer against the model.

.. list-table::
   :header-rows: 1

   * - interface
     - the testbench
   * - ``dec_``
     - offers groups of up to six operations, configuration packets and empty
       slots, and may withdraw a group while ``dec_ready`` is 0
   * - ``ren_``
     - takes renamed groups with ``ren_ready``, driven late in the cycle, and
       enters their operations into a window kept in program order
   * - ``iss_``
     - issues on each cluster the oldest operation whose sources are ready,
       else a replay or a filler operation
   * - ``ld_``
     - returns a value for every operation that it chose to be a load, on the
       cluster of ``ren_dst`` and with ``ld_dst`` set to its index
   * - ``res_``
     - takes results with ``res_ready``, driven late in the cycle
   * - ``ret_``
     - retires finished operations in program order, up to six a transfer,
       and flushes

Inputs change a quarter period after the rising edge. ``ren_ready`` and
``res_ready`` change three quarters of a period after it, and every output is
sampled just before the next rising edge. A transfer is counted at the edge
where both valid and ready were 1 before it. Stimulus comes from the bench's
own generator, seeded by ``+seed``, so that every simulator sees the same
run. Each draw is a statement of its own. A draw is never placed in an
argument list, whose order of evaluation differs between simulators, in bits
that a cast discards, or in one arm of a wide conditional assignment, which
Verilator evaluates in full unless coverage counters split the branches.

Scheduling rules
~~~~~~~~~~~~~~~~

The bench keeps the schedulers' side of the interface:

* A consumer of an ALU result issued at edge P is issued at P + 4 or later,
  and a consumer of a load accepted at edge L at L + 6 or later. The model
  fails the run if the bench reads a register earlier.
* Every register is written before it is read. After each reset the 32
  mapped registers are written through load returns, four on each cluster.
* An operation leaves the window only when every issue of it has returned its
  result, and a load only nine edges after its return was accepted, once its
  write slot has loaded (by L + 8), so that no register is freed while a read
  or write of it is in flight.
* A replay issues an operation again with the same sources. It writes the
  same value, so the model is unchanged. Replays keep all eight issue ports
  busy in the sustained workload.
* A filler is an operation without destination whose sources are committed
  registers. Fillers read from a different bank than the port's previous
  read whenever they can.
* A source with its enable at 0 is issued with the tag of the other source,
  or of a committed register that has been written, and the operation waits
  until one exists. Its operand is then unused: the function is ``b`` (12)
  for an unused first source, and the immediate replaces an unused second
  source. Only fillers, which have no destination, may read a register that
  was never written. Their result may then be unknown in a four-state
  simulation, and its value is not compared.
* Configuration packets are sent only when no operation is in flight, and
  stand in the lowest slots of their group.

Reference model
---------------

The model holds the rename map, the retirement map, the state of each of the
512 tags (free, committed, or renamed and not yet retired), the value of
every register, the configuration registers, the accepted groups in order
and the expected results of each cluster in issue order. It checks:

.. list-table::
   :header-rows: 1

   * - transfer
     - checked
   * - renamed group
     - it is the oldest accepted group with an operation, at least three edges
       after its acceptance; ``ren_valid`` matches the operation slots;
       ``ren_uid`` and ``ren_dst_en`` match; ``ren_src1``, ``ren_src2`` and
       ``ren_old`` equal the map after the older slots; a disabled source
       gives 0, and ``ren_dst`` and ``ren_old`` are 0 without a destination;
       ``ren_dst`` was free,
       lies in an enabled bank, at most two a bank, and ``ren_cluster`` is its
       bank; a tag freed by a retire transfer at edge t is not seen on
       ``ren_dst`` before edge t + 4; without destination ``ren_cluster`` is
       enabled; all outputs hold while ``ren_ready`` is 0; the reserve
       preference (below)
   * - result
     - the oldest expected result of the cluster: ``res_uid``,
       ``res_dst_en``, ``res_tag`` (``{c, iss_dst}``) and ``res_data``,
       computed from the model's register values, no earlier than I6 + 1
   * - load return
     - a write slot is left free for it by L + 8: the ALU results with
       destination due on its cluster, one for each issue with destination
       six edges before and not dropped by a flush, may not take every edge
       from L + 1 to L + 8
   * - retire transfer
     - updates the retirement map slot by slot, so that a repeated
       architectural register frees the previous slot's tag
   * - flush
     - every accepted group and every expected result is dropped, packets
       are kept, the rename map returns to the retirement map; no result
       leaves in the cycle after the flush
   * - every edge
     - conservation: 32 committed tags, exactly those of the retirement map,
       and free, committed and renamed tags together make 512; no tag of the
       rename map is free

Beyond the first bank that the policy tries and the reserve's preference,
the interface leaves the tag and bank that rename picks free. The reserve
preference is checked only where it is certain. A group is judged when the
previous group left three or more edges before it loaded, so that every head
has refilled. A bank counts as at or
under its reserve when the model's free count is at or under it, because
steering can only have seen fewer free registers. It counts as well over its
reserve when the free count, less the frees of the last four edges and a
margin of 12 for heads and groups in flight, is above the reserve and at
least 2. When the banks well over their reserve could take
two destinations each of the whole group, no destination may go to a bank at
or under its reserve.

The config run also checks the rule at its boundary, where the model's count
is exact. With retirement held and every other bank at reserve 0, one bank
gets a reserve 1 to 3 below its free count, and single destinations are
renamed one at a time, each after the previous one has left. Nothing is
freed, so the model counts exactly what steering counts, and the bank must
stop at its reserve.

Reset, BIST and control outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At power-up ``rst_n`` falls before the first clock edge, so that no register
runs from its random start without a reset. Every later reset falls at a
random point of the cycle. From the moment ``rst_n`` falls, and at every
edge while it is low, no ready output may be 1. From the second edge of a reset on, ``ren_valid`` and
``res_valid`` are 0. No ready output may be 1 at the first three edges after
``rst_n`` rises, and the accesses that stay offered through the reset
(a decode group, the initial load returns, a filler issue and, in some
cases, a flush) must be taken within twelve edges after it rises. Outside
reset ``ret_ready`` is 1, and no control output (``dec_ready``, ``iss_ready``,
``ld_ready``, ``ret_ready``, ``ren_valid``, ``res_valid``, ``mbist_done``,
``mbist_fail``) may be unknown. While ``mbist_en`` is 1, every ready output
and every valid output is 0 although the bench offers random transfers on
every input. Outside BIST ``mbist_done`` and ``mbist_fail`` are 0. After
``mbist_en`` falls they are checked from the second edge on, since both are
registers that clear at the first edge.

Liveness
~~~~~~~~

A group waiting in the block must be renamed within 64 edges with
``ren_ready`` high once the window is empty, since every register but the 32
committed ones is then free. Retirement must advance at least once in 400
edges while operations are in flight, except while the bench holds it to
fill the register file. A cluster whose ``res_ready`` has been
high for ten edges, with no load return in the last ten edges, no flush in
the last three and no reset in the last thirteen, must have ``iss_ready``
high. Every run stops with a failure at 20,000 edges.

Runs
----

Each run is one plusargs entry. All runs use ``+period_ns=1.111``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
     - review findings
   * - ``+test=workload``
     - six-wide groups of ALU operations with two sources each, every slot
       valid, sources written five or more groups earlier, ``ren_ready`` and
       ``res_ready`` always 1, six retires a cycle;
       all eight ports issue every cycle (replays fill the gaps); measures
       renames, reads and writes a cycle over 1,000 edges after 200 edges of
       warm-up, fails below 6, 16 and 8, and gives the activity for power
     - DR1, DR6
   * - ``+test=random +seed=1``
     - random traffic in phases of 250 edges: back-pressure on every ready,
       empty slots, loads, operations without destination, fillers, replays,
       withdrawn decode groups, retire groups with gaps, flushes at 1% a
       cycle
     - DR1, DR4, DR5
   * - ``+test=random +seed=2`` with a random start state
     - as above, from random values in every register and memory
     - DR2, DR15
   * - ``+test=flush +seed=3``
     - random flushes; a flush at each edge from 0 to 6 after a decode
       handshake with ``ren_ready`` held low (input queue, R1, R2 and the
       outputs); flushes while ``res_ready`` holds results in the result
       queues; flushes at 8% a cycle at full rate; requires a flush at the
       same edge as a decode, an issue, a load, a renamed group and retire
       slots, and an issue after a flush that is kept
     - DR5
   * - ``+test=retire_chain +seed=4``
     - groups that mostly write r5 and r6 and read their own destination
       (``addi r5, r5, 1``), retired six at a time and then in random groups
       with gaps, for 2,500 edges; then, with retirement held, groups sized to
       what the banks can still give until all 480 free registers are
       allocated, each renamed within 64 edges; conservation every edge and
       the fill show that no register is lost or freed twice
     - DR4
   * - ``+test=config +seed=5``
     - after draining, masks of two, zero and two clusters (ignored), three
       clusters, an ignored mask on top, a mask written in a group whose
       younger slots must still use the old mask, the reserve of 63 on banks
       0 to 3 with traffic under the preference check, the reserve of 63 on
       every bank, fixed order, writes to unused addresses and the reset
       values; each is followed by a full-width group that must be renamed
       within 100 edges; then 24 steps of a random mask of three or more
       clusters, random banks at reserve 63 and a random policy under groups
       of six destinations, so that the steering sees holes in every tier;
       then every bank brought to its reserve (above) three times; then the
       register file fill of the retire_chain run
     - DR3, DR4
   * - ``+test=reset +seed=6`` with a random start state
     - after the power-up reset, random data shifted through every scan chain
       (1,400 shifts on the staggered test clocks, 10 ns period) and a reset;
       then eight resets of the minimum length, four edges, at a random phase
       in mid-traffic: alone, with result queues
       held full, with a flush offered, with ``ren_ready`` held low, and a
       flush or other accesses offered in the first cycle after the reset;
       the last two resets are longer
     - DR2, DR11, DR15
   * - ``+test=bist +seed=7``
     - traffic, drain, BIST with random offers on every input, ``mbist_done``
       within 40,000 edges and held, ``mbist_fail`` at 0, status at 0 once
       ``mbist_en`` has fallen, then a reset and traffic again; a second pass
       with a stuck-at-one read bit in every macro
       (``models/fakeregfile_fault.sv``) must set every bit of
       ``mbist_fail``; a third with one bit of one word stuck at 0 in a random
       macro of a random cluster must set that cluster's bit alone
     - 
   * - ``+test=bypass +seed=8``
     - consumers of recent results with a random extra delay of 0 to 3 edges,
       loads among them, replays that keep the write slots busy, and fillers
       that change bank on every read, for 1,800 edges; then 400 edges each
       with clusters 0, 1 and 7 enabled, with 0, 6 and 7, and with all eight,
       so that producers and consumers stand at both ends of the row;
       requires consumers at exactly P + 4, P + 5, P + 6 and P + 7 at every
       distance from reader to bank (-7 to 7, so near and far in both
       directions), consumers at L + 6 of a near and of a far bank,
       consumers of loads whose write slot loaded at I0 + 2, I0 + 1 and I0,
       back-to-back reads of one port from different banks in each order of
       near and far, a load return against an ALU result for one write slot,
       and operations without destination
     - DR15, DR16
   * - ``+test=random +seed=10 +uid_start=61440``
     - the random traffic of seed 1 with uids from F000h, so that bit 15 is 1
       in every entry of the result queues and the uids wrap through 0
     - 

The random start state comes from ``+verilator+rand+reset+2`` in Verilator
and from the simulator's two-state random start of ``hunza_prf`` in
``make bench-four-state`` (``SIM_RANDOM_START``, set in ``tools/``). A run that misses one of its required cases fails
with "not covered".

Figures
-------

The workload run prints its throughput as ``FIGURE`` lines, and the start
and end of its measuring window in nanoseconds for the power analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - goal
   * - ``renames_per_cycle``
     - valid renamed slots that left per edge
     - 6
   * - ``reads_per_cycle``
     - two reads for every issue handshake, per edge
     - 16
   * - ``writes_per_cycle``
     - issues with destination and load returns, per edge
     - 8
   * - ``clusters``
     - ``CLUSTERS``
     - 8
   * - ``workload_start_ns``, ``workload_end_ns``
     - the measuring window
     -

Running
-------

``make bench`` builds the testbench in Verilator at 1ns/1ps, as the sign-off
builds do, and runs every entry, writing one log a run to ``build/bench/``. ``make bench-four-state`` runs four of
them and a random-start reset run in the four-state simulator (see
``tools/``). The variables of ``tb/bench.mk`` hold the run list and the
files. ``+trace`` prints every decode, rename, issue and load handshake.

A run that fails on a fault of the design stays in the list and is entered in
``tb/pending`` with the fault until the design is mended.

Not checked
-----------

The bench leaves the following unchecked, or checks it only in part:

* The bench holds a register from its rename as a destination until its
  producer's window opens, so neither the undefined read at P + 3 nor the
  value before the write that a read at or before P + 2 returns is compared.
* The chain address fields, the bank offset in them and the pair 3 registers
  lie inside the top. The bench sees them only through the reads that they
  carry, at every distance and direction above.
* The pair 3 registers' reset (zero from the cleared read data registers)
  cannot be seen at the ports. They load at every edge, so they hold
  read data again long before the first read of a written register.
* The edge at which a load's write slot loads is derived from the priority
  rule, only for the L + 8 check and for coverage. Consumers of loads are
  still issued from L + 6, as the interface asks.
* How many issues a cluster takes while ``res_ready`` is held at 0 is not
  stated. The nine-entry queue is checked only as the sustained issue rate
  with ``res_ready`` at 1 (Liveness).
* The latency from decode to rename has a minimum of three edges and no
  maximum. The bench uses the liveness bounds above instead.
* A freed register "can appear on ``ren_dst`` from edge t + 4". Following
  the conventions, this is read as sampled at edge t + 4 at the earliest, so
  the renamed outputs may load it at edge t + 3.
* The cluster of an operation without destination is checked for its enable
  only, not for being one cluster for all such slots of the group.
* How soon a head refills after a group takes its entries is not stated. The
  reserve check assumes three edges, which the reuse latency of t + 4
  implies.
* Steering policies 0 and 1 are written to, but the first bank that each
  tries is not checked.
* Every ready output loads 1 at the third edge after reset. The bench checks
  that none rises earlier and that offered accesses are taken within twelve
  edges. ``iss_ready`` is checked to be 1 with ``res_ready`` held high only
  more than ten edges after a load and three after a flush, so its value and
  that of ``ld_ready`` around a flush are not checked edge by edge.
* BIST starts only after the block has drained, so no group waits in rename
  when ``mbist_en`` rises, and no reset comes while ``mbist_en`` is 1. Neither
  case of Hunza-PRF interface, Memory BIST is exercised.
* ``mbist_done`` and ``mbist_fail`` are 0 while ``mbist_en`` is 0, but the
  RTL clears them at the first edge after ``mbist_en`` falls, and ``mbist_*``
  are static in each mode. The bench skips that first edge. The length of
  BIST is not specified.
* ``mbist_done`` is the AND of the partitions' done bits, but every partition
  runs the same BIST from the same clock, reset and ``mbist_en`` and finishes
  at the same edge. No stimulus within the interface can show a partition
  that is left out of the AND.
* ``ret_ready`` between the end of BIST and the reset that must follow it is
  not specified and not checked.
* Whether ``res_valid`` may be withdrawn while ``res_ready`` is 0 is not
  stated (the renamed outputs must hold). The bench checks only the order and
  count of results.
* ``res_tag`` is checked as ``{c, iss_dst}`` also when ``res_dst_en`` is 0,
  as written.
* A renamed group or a result that leaves at the first edge of a reset is
  allowed, and the bench drops it with the rest of its state.
* The write of a load accepted at or before a flush for a dropped operation
  cannot be seen at the ports, since the bench never reads a register before
  its new owner writes it.
* Scan chains exist only in the netlist. In RTL the scan shift only clocks
  the functional registers from the test clocks, and the random start state
  stands in for scan data. The model is not compared from the start of scan
  to the reset that follows it.

Results
-------

The figures below come from the sign-off command's bench, coverage and
mutant checks at each level (``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants``) on commit ``e6ab0f7``. ``make bench``
and ``make bench-four-state`` pass on the same sources.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``hunza_prf``
     - 100%
     - 100%
     - 29 of 30 (26 needed)
     - 20 of 20 (14 needed)
   * - ``prf_cluster``
     - 100%
     - 100%
     - 29 of 30 (26 needed)
     - 19 of 20 (14 needed)

Both ``coverage/uncovered.txt`` files are empty. Two partition mutants
that survived release 1.2 are now caught. Bit 15 of entry 4's uid stuck at 0
in the result queue (``cluster_result_queue.sv:105``) fails the run with uids
from F000h. ``all_ones`` stuck at 1 in the BIST compare
(``cluster_mbist.sv:76``) fails the BIST run with a bit stuck at 0, since
only the reads of ones see it. A third, a read data register's clock gate held
enabled (``cluster_bank.sv:162``) now fails an assertion in the bank when the
mutant is written into a copy of the RTL, but the sign-off command
reads the RTL without assertions and its mutant runs still report it as a
survivor.

The survivors have these reasons:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - reason
   * - ``hunza_prf.sv:381``
     - partition 3's done bit stuck at 1 in ``mbist_done``
     - equivalent: every partition gets the same ``mbist_en`` and reset and
       counts the same March C- sequence, so the eight done bits are equal at
       every edge after reset and the AND never sees bit 3 differ from the
       others. No assertion can tell the mutant apart, since it changes only
       the AND's copy of a bit that equals its seven neighbours.
   * - ``cluster_bank.sv:162``
     - a read data register's clock gate held enabled
     - equivalent at the ports: the register then loads zeros while its
       macro is idle, and neither the gather nor the chains read it then.
       The bank's assertion that the gate is disabled while the macro is
       idle catches it when the mutant is written into a copy of the RTL
       (``+test=random +seed=1`` stops at the first idle cycle), but the
       sign-off command's mutant runs leave assertions out. The testbench may not reach inside the design, so no
       bench check stands in.
   * - ``cluster_bank.sv:151``
     - write history match active during BIST
     - equivalent under the interface: the match also needs a port read,
       and BIST starts from an idle block and accepts no transfer, so no port
       reads while it runs. The bank asserts that no port reads during BIST.

Netlist checks
--------------

Four short simulations run on the routed netlists, ``build/prf_cluster/final.v``
and ``build/hunza_prf/final.v``, in the four-state simulator. The top runs with its eight partitions, each an
instance of the partition netlist, with the kit's cell models and the macro
model. Specify paths are off, so the runs check connections and logic, not
delays. The kit models only the R cells, and the L and SL cells have the same
functions, so the copies that are simulated (``build/netlist/``) name the R
cell throughout. ``NETLIST_STAGE=5_place`` runs the placed netlists of both
levels in place of the routed ones. The scan and X checks are in ``tb/scan/``,
the BIST run in ``tb/bist/`` and the capture check in ``tb/capture/``.

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts every chain of the partition alone, and then every
chain of the top with its partitions. ``test_mode`` and ``scan_en`` are 1 and
the functional inputs 0. The four test clocks run at 10 ns, with rising edges
2.5 ns apart, group 0 first, and each chain is driven and strobed on the
clock of its own group, 0.5 ns before the rising edge.

Each chain is first flushed with 3,000 zeros, after which ``scan_out`` shows
the chain's polarity. A random pattern follows, drawn separately for each
chain and starting with a one. The shift at which that one reaches
``scan_out`` gives the chain's length, and one chain length of pattern bits
is then compared bit by bit as it leaves. Each scan flop (SDFH) has only a
QN output, so a chain of odd length inverts. A chain fails if:

* ``scan_out`` is unknown after the flush or at any shift after it,
* the leading one does not arrive within 3,000 shifts,
* a pattern bit leaves with the wrong value,
* ``scan_out`` changes other than in the 1 ns after its own group's edge, as
  it would on a partition clocked by another group,
* it holds more than 1,500 flops, the specification's limit.

A polarity that does not match the length, as an inverter in a chain would
give, is printed but does not fail. The figures below come from the routed
netlists of the release run (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - flops per chain
     - run time
   * - ``prf_cluster``
     - 0, 1, 2
     - 1,046, 1,046, 1,045
     - about 0.5 s
   * - ``hunza_prf`` with partitions
     - 0, 1, 2 (top)
     - 1,107, 1,107, 1,106
     - about 2.7 s
   * -
     - 3 + 3c to 5 + 3c (partition c)
     - 1,046, 1,046, 1,045 in every partition
     -

The partition's third chain (1,045 flops) and the top's first two (1,107
flops) invert.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` runs the top with its partitions in functional mode from an
unknown state. Every register and macro word starts at X, and ``rst_n`` is X
until it falls a quarter period before the first edge of ``clk`` (1.111 ns).
All other inputs are 0. ``rst_n`` stays low for four edges, the minimum
length of a reset, and rises between the fourth and fifth. The control
outputs are sampled a quarter period after every edge, up to 16 edges after
the release, and any unknown bit fails.

.. list-table::
   :header-rows: 1

   * - outputs
     - checked from
   * - ``dec_ready``, ``iss_ready``, ``ld_ready``, ``ret_ready``
     - the fall of ``rst_n``
   * - ``ren_valid``, ``res_valid``, ``mbist_done``, ``mbist_fail``
     - the first edge

At the start every control output is X. At the last edge the ready outputs
are 1 and the valid and BIST outputs 0. The run takes about 1 s.

Memory BIST
~~~~~~~~~~~

``make bist-netlist`` runs March C- over the 128 macros of the top with its
partitions, from the top's ports. Every register and macro word starts at X.
``rst_n`` falls a quarter period before the first edge of ``clk`` (1.111 ns),
stays low for four edges and rises between the fourth and fifth.
``mbist_en`` rises a quarter period after the third edge after the release,
when the block is idle, and every other input is 0. The outputs are sampled a
quarter period after each edge.

.. list-table::
   :header-rows: 1

   * - when
     - checked
   * - third edge after each reset
     - every ready output 1, ``ren_valid``, ``res_valid`` and the BIST status 0
   * - every edge until ``mbist_done``
     - every ready output 0, ``mbist_done`` and ``mbist_fail`` known
   * - ``mbist_done`` rises
     - from edge 768 to edge 784 after ``mbist_en``, ``mbist_fail`` 0
   * - four edges after that
     - ``mbist_done`` and ``mbist_fail`` held
   * - first edge after ``mbist_en`` falls
     - ``mbist_done`` and ``mbist_fail`` 0

A reset of four edges follows, since BIST leaves the banks undefined. March
C- has six elements, and each visits the 64 words of ``BANK_ENTRIES`` in two
edges, so the sequence takes 768 edges. The start, the two-edge compare and
the done register add three, and ``mbist_done`` rises at edge 771. The bound
of 784 edges is derived from ``BANK_ENTRIES`` with a margin of 16 edges, so
that a longer read pipeline still passes. Because the macros start at X, a
macro that is never written, or whose read data does not reach the compare,
leaves ``mbist_fail`` unknown and fails the run.

``make bist-netlist-fault`` runs the same sequence with a stuck-at-one read
bit in one word of one macro, planted through the fault package
(``models/fakeregfile_fault.sv``). The plusargs ``+stuck_cluster``,
``+stuck_macro`` (read port r, ``gen_port[r]``), ``+stuck_index``,
``+stuck_bit`` and ``+stuck_value`` choose it, and ``BIST_STUCK`` in
``tb/bist/bist.mk`` sets them to cluster 5, macro 11, word 42, bit 17, stuck
at 1. ``make bist-netlist-fault-zero`` plants a bit stuck at 0 instead
(``BIST_STUCK_ZERO``: cluster 2, macro 6, word 19, bit 40), which only the
elements that read ones can see. A run passes only when ``mbist_fail`` is
exactly that cluster's bit and the word was read five times, once in each
read element, which shows that the fault sat in exactly one macro.

.. list-table::
   :header-rows: 1

   * - run
     - ``mbist_done``
     - ``mbist_fail``
     - run time
   * - ``bist-netlist``
     - edge 771
     - 00000000
     - about 4 s
   * - ``bist-netlist-fault``
     - edge 771
     - 00100000
     - about 3 s
   * - ``bist-netlist-fault-zero``
     - edge 771
     - 00000100
     - about 4 s

The figures come from the netlists of release 1.2 (commit ``7e05d63``) with
the testbench of commit ``3729711``. Each run time is the simulation alone,
after the netlists are compiled. ``bist_netlist_tb`` also runs on the RTL unchanged, where ``mbist_done``
rises at the same edge.

Scan capture
~~~~~~~~~~~~

``make capture`` runs capture cycles on the partition alone and then on the
top with its partitions. Every chain is loaded through ``scan_in``, each
stagger group gets one capture edge with ``scan_en`` at 0, and every chain is
unloaded through ``scan_out``. Each captured bit is compared with a reference,
the synthesized netlists (``build/prf_cluster/synth.v`` and
``build/hunza_prf/synth.v``), which have no scan and no layout. The reference
is simulated beside the routed netlists, with its flops set to the loaded
state and given the same capture edges in the same order.

The reference is written by ``tb/capture/capture_reference.py`` into
``build/capture/RUN/``. The script traces each chain of the routed netlist
from ``scan_in`` through buffers and inverters, flop by flop, to ``scan_out``,
and records each flop's polarity from ``scan_in``. A chain that splits, loops
or ends at another port stops the script. The layout keeps the synthesized
instance names, so each routed scan flop is matched by name with a flop of the
synthesized netlist. A routed flop without a synthesized twin, or a
synthesized flop on no chain, is printed as unmatched and fails the run before
the simulation. The copy of the synthesized netlists has its modules renamed
(``prf_cluster_reference``, ``hunza_prf_reference``), and each of its flops is
replaced by a model whose state the testbench sets and reads by name
(``tb/capture/capture_reference_flop.sv``).

.. list-table::
   :header-rows: 1

   * - step
     - routed netlist
     - reference
   * - load
     - one shift per bit of the longest chain (1,107 at the top), with the
       timing of the shift check and the previous pattern's unload
     - no clock
   * - before capture
     - ``scan_en`` falls, the functional inputs take the pattern's values
     - flops set to the loaded state, same inputs
   * - capture
     - one rising edge on each group's test clock, group 0 first, 2.5 ns apart
     - the same edges
   * - after capture
     - ``scan_en`` rises, and the next load unloads every chain
     - flop states read

``test_mode`` is 1 and ``clk`` and ``mbist_en`` are 0 throughout. Each run has
34 patterns:

* Pattern 0 starts from a random state and holds ``rst_n`` low for four
  capture cycles, the minimum reset.
* Pattern 1 loads the state that the reference reached in pattern 0 and
  captures the first edge after the reset, with every functional input at 0.
* Patterns 2 to 33 load a random state and drive random values on every
  functional input (at the partition alone, also on ``cluster_id`` and the
  chain inputs). The seed is ``CAPTURE_SEED`` (1 unless set), passed as
  ``+seed``.

The register-file macros are not on the chains, and their read data register
holds whatever the last shift read, which is X for a word never written. Before
each capture the testbench therefore sets the read data of every macro, in
both netlists, to the same random word. A trial on the release 1.4 partition
that left the routed netlist's macros unset gave 3,202 mismatches, all in read
data registers.

A captured bit fails as a mismatch when the reference's bit is known and the
routed bit differs from it or is unknown. A bit that is X or Z in either
netlist is an unknown capture. It is printed with its flop and with the
netlist where the X arose, and since no flop has a written reason in the
testbench, every unknown capture fails. The run also fails if no flop changes
at the capture edges. Bit k of a chain is the k-th flop from ``scan_in``, and
every failing bit is printed with its pattern, chain, bit and flop name, then
summed per flop in ``MISMATCH`` lines.

The figures below come from the routed and synthesized netlists of release
1.4 (run ``release_1_4``, commit ``cf9ec9e``), with the checks of commit
``556d7e9``, on one core.

.. list-table::
   :header-rows: 1

   * - run
     - chains
     - flops
     - captures compared
     - changed at capture
     - unknown
     - mismatches
     - run time
   * - ``prf_cluster``
     - 3
     - 3,137
     - 106,658
     - 36,565
     - 0
     - 0
     - 3 s
   * - ``hunza_prf`` with partitions
     - 27
     - 28,416
     - 966,144
     - 311,611
     - 0
     - 0
     - 62 s

Each run time is the simulator's, compiling included. The whole target took
72 s with the reference script, which takes about 7 s for the top. A trial on
the same netlists in which the reference's four groups were clocked together,
while the routed netlist kept the stagger, gave 10,335 mismatches in 1,888
flops of groups 1 to 3. The order of the capture edges therefore matters, and
the routed netlist captures in the stagger order.

``make capture-bad`` runs the partition alone on three broken copies of its
routed netlist (Failing inputs). It passes only when a flop with its D input
left open and a flop with its SE tied to 1 each fail with one ``MISMATCH``
line, at the chain and bit where the fault was planted, and when a renamed
flop stops the run as unmatched. The copies of the release 1.4 partition
failed as listed there.

In the release run of release 1.6 (run ``release_1_6``, commit ``826bcc7``,
the layouts of release 1.5) both runs passed again with the same counts of
flops and captures, 0 unknown captures and 0 mismatches; 36,565 partition
captures and 311,728 top captures changed the loaded state, and the top's run
took 45 s. ``capture-bad`` failed on its three copies as above, at chain 1
bit 762 and chain 2 bit 415.

Failing inputs
~~~~~~~~~~~~~~

Each check has a target that passes only when the check fails on a broken
input, for the reason expected. ``tests/cases/scan_break_chain.py`` and
``tests/cases/capture_break_flop.py`` make the broken copies of the partition
netlist, and ``tests/cases/bist_break_top.py`` those of the top.

.. list-table::
   :header-rows: 1

   * - target
     - broken input
     - result
   * - ``scan-shift-bad``
     - SI of the middle scan flop left open (``cut``)
     - chain 2: ``scan_out[2]`` is X after the flush
   * -
     - drivers of ``scan_out[0]`` and ``scan_out[1]`` exchanged (``swap``)
     - chains 0 and 1: 513 of 1,046 pattern bits wrong in each
   * -
     - chain 0 continued into the head of chain 1 (``join``), at the port
       cell that reads ``scan_in[1]``
     - chain 1: 2,092 flops, over the limit, and 1,052 of its pattern bits
       wrong
   * - ``xcheck-bad``
     - ``mbist_en`` held at X (``tests/cases/xcheck_bist_unknown.f``)
     - every ready output X from the third edge after the release
   * - ``bist-netlist-bad``
     - ``mbist_fail`` of partitions 5 and 6 exchanged in the top, with the
       stuck bit in cluster 5 (``swap``)
     - ``mbist_fail`` 01000000, expected 00100000
   * -
     - ``mbist_done`` of partition 5 left open in the top (``open``)
     - ``mbist_done`` X at edge 771, when the other partitions finish
   * - ``capture-bad``
     - D of ``u_bank.gen_port[4].held_q``, chain 1 bit 762, left open
       (``cut``)
     - that flop alone wrong, X in 34 of 34 patterns
   * -
     - SE of ``u_bank.gen_port[10].held_q``, chain 2 bit 415, tied to 1
       (``stuck``)
     - that flop alone wrong, in 16 of 34 patterns
   * -
     - the flop at chain 0 bit 300 renamed (``rename``)
     - unmatched flop names, no simulation

Not checked
~~~~~~~~~~~

* Shift timing and the hold paths between groups are left to the timing
  sign-off, since the runs have no delays.
* The capture check has no delays either, so capture timing also rests on
  the timing sign-off. Its patterns are random, not generated for faults, and
  it compares the flops only, not the functional outputs or the macros'
  contents.
* The reset synchronizers' flops are outside the chains, and no shift covers
  them.
* The X check holds every input at 0 and checks only the control outputs.
  Data outputs such as ``ren_dst`` and ``res_data`` are not checked.
* A reset longer than four edges, or asserted in mid-traffic, is left to the
  testbench on RTL.
* The BIST run starts from an idle block after power-up, with every input at
  0. BIST after traffic, with offers on the inputs, is left to the testbench
  on RTL.
* Only single stuck read bits are planted, one at 1 and one at 0. Coupling
  and address faults, which March C- also detects, are not simulated.

Layout checks
-------------

Four scripts of the project cover what the sign-off command does not judge.
The first three run in ``make signoff``, and the BIST activity check in
``make signoff-bist-LEVEL``.

Flat timing (``flow/flat_timing.tcl``, ``make flat-timing``) reads the final
netlists of both levels from their sign-off runs, links the top with its
eight partitions, and reads each partition's parasitics once for each copy,
by its instance path, with the top's own. Each mode is timed at the slow and
fast corners, and the functional and BIST modes also at the typical corner
(TT cells and each level's ``TT.spef``), each in a session of its own. The
report lists the worst setup and hold slack, the worst chain paths with the
partitions that they cross, and the spread of clock arrival at the registers
on port paths of both levels, which must stay within 5% of the period (55.6
ps at the core clock) of the mean, as the sign-off command holds each level
alone. Any miss, and any input that cannot be read or linked, fails the
check. Where the top ties many input pins of an end partition to one shared
tie net, each copy's parasitics name that net once a pin, and the reader sums
the entries with a warning each. These warnings are silenced while the
parasitics are read, and instead every top net that meets two or more pins of
one copy must be driven by a tie cell alone, or the check fails. A warning
that a capacitor joins two nodes of one net is a note on a tie-driven net
(the ``cluster_id`` straps) and a miss on any other. ``make
flat-timing-bad`` also times a top whose partition 0 has ``res_ready`` moved
onto the net of its ``iss_valid`` (``tests/cases/flat_join_pins.py``), which
must fail with a miss for that net; the capacitor rule has no failing input.

The typical corner passed on the layouts of release 1.4 (commit ``cf9ec9e``,
the sign-off runs of run ``release_1_4``) in run ``flat_typical_01``, which
took 3 minutes for all ten sessions:

.. list-table::
   :header-rows: 1

   * - mode
     - setup
     - hold
     - chain setup
     - chain hold
     - port skew
   * - func
     - +157.1 ps (top to partition 2)
     - +14.3 ps (partition 2)
     - +366.3 ps
     - +65.7 ps
     - 19.0 ps
   * - bist
     - +166.1 ps (top)
     - +14.3 ps (partition 2)
     - +366.0 ps
     - +65.7 ps
     - 19.0 ps

The BIST activity check (``flow/check_bist_power.py``) reads the activity and
report of the BIST variant's power run. In the partition, ``mbist_en`` must
be high and ``mbist_done`` low through the window, each macro's clock pins
must toggle at the core clock, and the read and write enables of each macro
must each be high for at least 0.375 of the window. March C- reads in five of
its six elements and writes in five, at every second edge, which gives 5/12
(0.417) for a window inside the test, and the bound is nine tenths of that.
Functional traffic reads a macro in about one edge of eight, so neither an
idle window nor a functional one passes. The sixteen macros must also draw at
least 99% of their modelled 16 mW. At the top, each partition's
``mbist_en`` and ``mbist_done`` are held to the same rule, and the power
counted for each partition must lie within 2% of the partition's own BIST
run. A run of the sign-off command that did not pass its power item, or a
file that cannot be read, fails the check.

The targets check (``flow/check_targets.py``, ``make targets-LEVEL``) reads a
level's final DEF and constraints. The partition's utilization is judged at
its floorplan, where the outline is sized, and the final figure is given
beside it.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - partition utilization
     - 46% +/- 1%
   * - plain channels
     - at most 12 um
   * - outline
     - 3:1 within 0.01
   * - wide interfaces
     - every pin on the long south edge
   * - SLVT
     - at most 35% of cells
   * - scan chains
     - at most 1,500 flops
   * - group shift edges
     - at least 2 ns apart
   * - clock-path slew
     - judged where an SDC limits it (none does)

Each check fails on a bad input: ``flat-timing-bad`` gives flat timing a
partition netlist without the partition, at the slow and the typical corner,
``signoff-bist-bad`` runs the partition's power on a window of the BIST run
between its first and second March C- (``tests/cases/prf_cluster_bist_idle.toml``),
which the sign-off command passes and the BIST activity check must fail on
``mbist_en`` and on all sixteen macros, and ``targets-bad`` plants one fault
for each target in small layouts and constraints written by
``tests/cases/targets_bad.py``, and fails on exactly those lines.

The pin check (``flow/check_pins.py``, ``make check-pins``) reads the final
DEF of both levels and holds every south-edge pin to the pin table
(``flow/pin_order.csv``, Hunza-PRF interface, Pin order): every port but the
chain pins is in the table once, stands on the table's edge and layer, and
follows the table's order from west to east. At the top, the pins of cluster
c must lie within the span of partition c, in the order of the partition's
own pins, and the other pins in the top region. CI runs the same check on the
floorplans of both levels. ``check-pins-bad`` swaps ``ret_ready`` and
``ret_flush`` in a copy of the table and must fail on the top region's order
alone, and ``pins-bad`` gives the placement script (``flow/pins.py``) a table
without ``ren_ready`` and one whose cluster rows swap ``iss_valid`` and
``iss_ready``, and must stop on each.
