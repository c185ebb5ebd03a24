Hunza-PRF design review
=======================

The plan was reviewed by reading, against the requirements, by reviewers who
took no part in it. Each row gives the failing case that they worked through,
its severity, the fix made in the plan and the test or run that covers it.
Rows R1 to R9 are cases found after the plan was fixed. They held for the plan
as well and were fixed in the same way. Rows R10 to R13 come from the same
kind of review of the changed plan, when the read path took its fifth cycle
and the address fields took the bank's offset. The table records no results, which
are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With one registered R0 slot, a group accepted while ``ren_ready`` drops
       in the next cycle is either overwritten or forces ``dec_ready`` low every
       other cycle, which halves rename to 3 a cycle.
     - serious
     - R0 is a two-group queue. ``dec_ready`` is set when at most one group will
       be held after the edge.
     - ``+test=workload`` (6 renames a cycle), ``+test=random`` (random
       ``ren_ready``, no group lost or repeated)
   * - DR2
     - ``rst_n`` falls just after an edge while a registered ready is 1. The
       sender counts its transfer at the next edge, but the logic behind the
       port resets and the transfer is lost.
     - serious
     - Every ready output is gated by the asynchronously asserted reset.
     - ``+test=reset`` (reset alone in mid-traffic at a random phase on each
       interface)
   * - DR3
     - A mask write that enables two clusters, or a reserve of 60 on every
       bank, leaves no way to place six destinations. Rename stalls for good,
       with the packet that could undo it queued behind.
     - serious
     - A mask write leaving fewer than three clusters is ignored. The reserve
       is a preference and never stalls a group.
     - ``+test=config``
   * - DR4
     - Two slots of one retire transfer retire the same architectural register.
       Both free the old map entry, so one register is freed twice and another
       never. A loop on one register exhausts the free lists in about 96
       cycles.
     - serious
     - A slot frees the ``ret_new`` of the youngest older slot with the same
       ``ret_arch``, and the youngest slot writes the map.
     - ``+test=retire_chain``, with register conservation checked every cycle,
       and ``+test=workload``, which must not stall
   * - DR5
     - A wrong-path group stalled in R0 at a flush is renamed afterwards and
       leaves as new work. A wrong-path configuration packet cannot be undone.
     - serious
     - A flush empties R0, R1 and R2. The decoder sends a configuration packet
       only when no older operation is unretired.
     - ``+test=flush`` (flush in each cycle of a group's passage with
       ``ren_ready`` stalled)
   * - DR6
     - A four-entry result queue with a seven-cycle credit loop passes 4/7 of an
       issue a cycle, about 9 reads and 4.6 writes against 16 and 8.
     - serious
     - The result queue has eight entries.
     - ``+test=workload`` (16 reads and 8 writes a cycle)
   * - DR7
     - A read from bank 0 into cluster 7 crosses six partitions. At 120 ps a
       partition the path misses 1,111 ps by about 45 ps with OCV and
       uncertainty, while every partition passes on its own.
     - serious
     - The chain is budgeted as a sum of 770 ps before derates, about 890 ps in
       all, and the partition constraints are derived from it.
     - the flat timing script, address and data chains at the slow corner
   * - DR8
     - With VDD and VSS alternating on one 50 um grid, each rail has one bump
       per 5,000 um2. At 16 mW of macros a partition, the top's mesh alone was
       estimated at 2.6% to 5.4% at 1.25 times peak, over its share.
     - serious
     - Each rail got its own 50 um grid, offset by 25 um. Each bump is modelled
       as points across its pad, and the split is 2.0% top and 0.4% partition
       at peak. The offset grids were withdrawn under R3.
     - the sign-off IR check at both levels, functional and shift variants
   * - DR9
     - The top's tree was balanced to the partition clock pins, so partition
       registers clock 100 ps or more after the top's, outside the 30 ps port
       skew window.
     - minor
     - The top's tree is balanced to the partitions' internal register
       arrival from their timing views.
     - the flat timing script, skew between port registers of both levels
   * - DR10
     - 3,745 um2 of macros and 2,300 um2 of cells at 46% need about 13,140 um2,
       not the 12,500 um2 planned.
     - minor
     - The partition is about 66.5 x 198 um and the die about 640 x 213 um.
     - the floorplan check script (utilization)
   * - DR11
     - With six clusters the reset map sends some architectural registers to
       banks 6 and 7, which do not exist.
     - minor
     - The reset map uses a % ``CLUSTERS`` and a / ``CLUSTERS``, and every
       per-cluster width follows ``CLUSTERS``.
     - ``+test=reset`` at the chosen ``CLUSTERS`` (reset state check)
   * - DR12
     - Shift-mode IR was planned as an own script, though the sign-off
       command's IR check takes a mode and a workload.
     - minor
     - Shift IR is run by the sign-off command in a shift variant (0.1 mW a
       macro, every chain toggling).
     - the sign-off IR check, shift variant
   * - DR13
     - Only M6 crosses the macro rows. About 1,370 chain wires at those heights
       would take nearly all 1,430 free tracks before local routing.
     - minor
     - At most about 1,150 chain wires cross at macro-row heights, and the M6
       straps there are kept thin.
     - the global route congestion map of the partition
   * - DR14
     - The partition had one chain, but its named registers alone exceed the
       specification's 1,500 flops a chain.
     - minor
     - The partition has at least two chains, fixed before hardening (three,
       after the first synthesis kept 2,746 flip-flops).
     - the floorplan check script (chains), the scan shift simulation
   * - DR15
     - A read data register gated by its own read enable keeps old data. A port
       that reads bank 5 and then bank 6 ORs both into its operand.
     - minor
     - The gate is also enabled in the cycle after a read, and the register
       loads zero when not addressed.
     - ``+test=random`` (back-to-back reads of one port from different banks)
   * - DR16
     - An operation without destination writes ``iss_dst`` over a live
       register, and its result cannot be matched.
     - minor
     - ``iss_dst_en`` and ``iss_uid`` on issue, ``res_dst_en`` and ``res_uid``
       on the result bus.
     - ``+test=random`` (operations without destination among live registers)
   * - R1
     - Reset cannot clear the read data registers while their gates are off.
       A value left by power-up or scan is ORed into the next read of that
       port.
     - serious
     - The gates are enabled during reset and the registers load zero. The
       minimum reset is four ``clk`` edges.
     - ``+test=reset`` (random start state, every read after reset checked)
   * - R2
     - A flush did not say what happens to a decode group accepted on its edge,
       or to results waiting in the result queues.
     - serious
     - The flush edge is the boundary. Everything accepted at or before it is
       dropped with its credit returned, queued results included, and
       everything after it is kept. Loads always write.
     - ``+test=flush`` (decode handover on the flush edge, results held by
       ``res_ready`` low)
   * - R3
     - The power grid of DR8 used two offset 50 um grids, which need twice the
       bumps that a 50 um pitch allows, with VDD and VSS only 35 um apart.
     - serious
     - One 50 um bump array with VDD and VSS alternating, about 27 bumps a
       rail at about 7.5 mA each. The IR split is kept and must be confirmed.
     - the sign-off IR check at both levels, functional and shift variants
       (not yet run)
   * - R4
     - Simultaneous capture on four test clock inputs relies on 8 ps of
       modelled skew, while tester and package skew between them is unknown.
     - serious
     - Capture uses the shift stagger, groups 0 to 3 at 2.5 ns intervals.
       Patterns follow that order, and cross-group paths are timed with the
       offsets.
     - sign-off timing in capture mode at the fast corner, staggered clocks
   * - R5
     - ``ren_ready`` and ``res_ready`` are inputs but had only output budgets,
       so they were left unconstrained.
     - minor
     - Both inputs get a 500 ps arrival budget, with a minimum of 0.
     - the constraints check of the sign-off command, the placed timing report
   * - R6
     - Chain fields were numbered by read port, so the fields of a cluster's
       own reads stand at heights that follow ``cluster_id``. The gather ORs
       the chain inputs of all sixteen ports under a ``cluster_id`` select
       over the partition's height, and each own address register drives the
       outputs of all sixteen ports. The placed paths take 172 to 223 ps
       against 150 ps at each end of the chain, whatever the placement.
     - serious
     - Fields are numbered from the partition. Pair j carries the cluster
       j + 1 places away and moves one pair on in each partition, macros 2d
       and 2d + 1 serve the cluster at offset d, and the gather takes pair 0
       of both data inputs. No chain path passes a select on ``cluster_id``.
       The chain pins stand in pair order up the side edges.
     - ``+test=random`` and ``+test=workload`` (reads of every bank from every
       cluster), the chain paths of the partition's synthesis, and the placed
       partition's chain timing (not yet run)
   * - R7
     - The partition gated ``res_valid`` with its ``flush`` input, a path from
       an input to an output within one cycle, which the two port budgets
       leave about 50 ps for.
     - serious
     - The partition presents its queue head as it stands and takes no
       result in the flush cycle. The top gates each cluster's ``res_valid``
       with its own flush register.
     - ``+test=flush``, and the partition's timing after the clock tree
   * - R8
     - The partition's abstract obstructed its M5 south pins, and ports stood
       beside the pins where a top M5 strap held the pin's track, so the top
       reached the pins over the partition and detailed routing left 10,234
       violations.
     - serious
     - Partitions stand on a 10.8 um grid, so their pins and M5 straps line up
       with the top's tracks and straps, and the M5 obstruction starts above
       the pins.
     - the top's detailed route and the sign-off routing check
   * - R9
     - The macro grid had M6 straps only, which the grid builder dropped, so
       each macro's current reached M6 along one core M5 strap: 2.18% of
       drop against 0.4%.
     - serious
     - The macro grid has M5 straps every 1.08 um, the core's M6 straps run
       across the macro rows, and the core's M5 straps stand every 2.7 um.
     - the partition's drop in the sign-off run, functional and shift
   * - R10
     - The note on the partition's size held the height and did not show that
       the wider partition still fits the frozen die. With the port buffers
       counted at the floorplan, a 64.4 um partition breaks the 64.8 um pitch,
       and the 10.8 um grid then needs a 75.6 um pitch and about 704 um of row.
     - serious
     - The outline is derived from the synthesized cells at 46%, as at the
       first freeze, and the port buffers count in the placed utilization (56%
       at most), like the repair buffers. The pitch holds up to a 63.8 um
       partition (2,071 um2 of synthesized cells), which the plan now states.
     - the partition's floorplan and placement, the floorplan check, and the
       outline goal in the sign-off run
   * - R11
     - The chain sum took about 50 ps for the capturing register's setup and
       the port delays 25 ps. With 50 ps, a capture term leaves 127 ps
       instead of 150 ps inside the partition.
     - minor
     - One figure, 25 ps, in both.
     - the partition's chain timing and flat timing
   * - R12
     - Near ports read one edge later than far ports, and which ports are near
       depends on ``cluster_id``. If BIST entered before the second address
       stage, offset 0 would mismatch in every partition.
     - minor
     - BIST drives the macro's address after the near select, so all sixteen
       ports read at one edge. The plan says so.
     - ``+test=bist``, the netlist BIST simulation with a planted fault
   * - R13
     - The plan did not say that the row-end chain inputs are tied. An open
       east address input of partition 0 could read on an unknown valid bit
       and OR the data into cluster 1's operands.
     - minor
     - The top ties the east inputs of partition 0 and the west inputs of
       partition 7, addresses and data, to zero. The plan says so, as the
       interface did.
     - the four-state simulation after reset and the top's early constraints
       check
