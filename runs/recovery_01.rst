Cells taken out of the layouts after release 1.4
===============================================

Run ``recovery_01`` is a series of layouts of both levels from release 1.4's
build, on the way to release 1.5. Each trial changed one set of flow inputs and
was judged by the layout tool's stage reports and by the sign-off command's
``slack``, ``electrical`` and ``placement`` checks (``signoff run ... --only
slack,electrical,placement``) on the finished layout. The trials ran at eight
threads, as every layout run does. The constraints, port budgets, outlines and
margin settings are those of release 1.4.

Where the cells came from
-------------------------

The placed-cells record of release 1.4's build (``python3
scripts/placed_cells.py``) gives 242,424 placed cells in the block: 23,119 in
each partition and 57,472 at the top. At the top, 9,393 are slew and load
buffers, 8,255 of them added at global route, and 3,058 are long-wire buffers.
The global route's repair reports the cause:

.. code-block:: text

   [INFO RSZ-9972] Found 8835 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 9387 buffers in 8960 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. ...

These are the layout tool's own crosstalk repairs. They hold the nets into
and over the partitions to about 71 ps edges, where the cells' limit is
320 ps, and no limit of the project or of sign-off asks for them. The place
stage's repair found 2,770 long wires for the same reason. The 2,368 nets
between partitions 3 and 4 took 7,329 of these cells, 3.1 a net.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top placed cells
     - top setup at SS (ps)
     - top hold at FF (ps)
   * - release 1.4
     - none
     - 57,472
     - +0.3 (``rst_n`` bound)
     - +10.5
   * - b
     - crosstalk repairs off at the top, and the test-mode hold padding kept
       off the reset trunk, on release 1.4's partition
     - 40,829
     - +27.3
     - +8.3
   * - c
     - a 160 um wire bound at both levels, chain repeaters at the top, on a
       partition laid out again with the bound
     - not counted
     - +5.7 (``res_ready[7]``)
     - +13.1
   * - d
     - no wire bound in the partition, shared tie cells at both levels
     - 38,222
     - +8.7 (``res_ready``, ``iss_src1`` of partitions 0 and 1)
     - +11.5

With the crosstalk repairs off, the top's place stage inserted 644 buffers
against 3,985 and found no long wire, and the global route's repair inserted 4
against 9,387. The chain nets took 0.11 cells a net. The reset trunk's bound
into partitions 2 and 3 went from +0.3 to +46.9 ps at SS in trial b and read
+18.4 ps in trial d.

The wire bound cut 103 of the partition's nets. In trial c the input path
of ``res_ready`` in the partition's slow view grew from 245 to 289 ps, and the
top's port paths into the partitions then bound it. The partition takes no
bound since (``repair_wire_length 0``). With the shared tie cells and no bound
the partition's view still reads 294 ps at ``res_ready`` and 106 ps of hold,
against 221 and 157 ps in release 1.4. The window that the pin needs has grown
by 22 ps at SS and 17 ps at FF, and the registers behind it are clocked 54 ps
earlier in the partition's tree (``u_issue.outstanding[0]``: 168 against
223 ps). The top's setup and hold at these pins then leave 10 and 11.5 ps, so
moving the partitions' clock would only trade one for the other. The top's
setup target of +15 ps is not met by these layouts, for that reason.

The partition of trial d equals that of run ``ties_01`` file for file, where
sign-off read +4.2 ps of setup at SS and +7.6 ps of hold at FF against +2.1
and +4.0 ps in release 1.4. It places 21,609 cells against 23,119 and draws
27.37 mW against 27.64 mW in the functional workload, 6.52 mW in shift and
26.24 mW in BIST, which the top's shift and BIST configurations now take for
each partition (they held 5.79 and 26.41 mW).

Not run
-------

The trials ran no check but ``slack``, ``electrical`` and ``placement``, and no
flat timing. Release 1.5 ran every check on the same flow inputs.
