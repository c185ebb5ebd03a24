Timing views with wires, and port budgets split between the levels
===================================================================

Run ``levels_01``: the partition's three timing views made again from its
routed database of ``d6a4ce5`` with ``make abstract-prf_cluster`` at
``6e0f8f9``, the top built again from its floorplan through GDS with
``make gds-hunza_prf`` at ``fcde824``, and ``make flat-timing`` on the new
top, every mode at SS and FF. The partition's layout was not built again,
so its netlist and parasitics in the flat run are those of ``flat_03``. The
top's netlist and parasitics come from the sign-off command's timing group
on the new layout (``signoff run signoff/hunza_prf.toml --only timing --out
build/signoff-levels/hunza_prf``).

Cause
-----

``flat_03`` traced the worst functional paths to two faults. The view script
extracted the partition's wires but wrote the model before the timer had
read them, so the views held neither the wires nor the clock tree's wire
delay. The top's trees were balanced to an insertion delay about 107 ps
short, and its repair saw arcs of a partition without wires. Then the
constraints of both levels gave ``scan_in`` and ``scan_out`` the chip's whole
555 ps in functional and BIST mode, and the partition gave ``res_*`` 530 ps,
which left the top 30 ps for a path that took about 250 ps.

Fix
---

``flow/abstract.tcl`` now writes the extraction of each corner and reads it
back before ``write_timing_model``, one corner a session and from the SDC
without driving cells as before. The top's clock tree stage depends on the
views in ``flow/flow.mk``, so new views build the top again from its tree.

The budgets are split as derived in the plan (Budgets, Port budgets). In
functional and BIST mode the chip keeps 100 ps outside the scan ports, the
top gets 600 ps on ``scan_in`` and 450 ps on ``scan_out``, and the partition
the rest. The result buses keep the specification's 500 ps outside, and the
top's share goes from 30 to 100 ps. The same figures are in both levels'
``[[timing.port]]`` entries.

With the new views, repair at the top buffered 6,655 more of the chain nets
between neighbouring partitions, whose pins now carry their input wires, and
global routing stopped with 219 overflowing gcell edges in the 5.6 um
channels (``GRT-0232``). ``flow/place.tcl`` now keeps the 14,208 nets that
join two neighbouring partitions unbuffered, as they were in ``d6a4ce5``.
Global routing then overflowed on 2 edges, and detailed routing ended with
no violation.

The views against the partition
-------------------------------

The partition was timed alone on its sign-off extraction with its own
constraints, derates off, inputs at 0 ps slew and outputs at 3 fF, and the
view read at the same slew and at its pin's capacitance plus 3 fF.

.. list-table::
   :header-rows: 1

   * - arc
     - old view, SS (ps)
     - new view, SS (ps)
     - partition, SS (ps)
     - new view, FF (ps)
     - partition, FF (ps)
   * - ``clk`` to ``scan_out[2]``
     - 257.2
     - 624.3
     - 626.8
     - 416.1
     - 417.8
   * - ``clk`` to ``res_data[1]``
     - 445.0
     - 682.0
     - 683.6
     - 401.2
     - 403.0
   * - ``clk`` to ``iss_ready``
     - 309.3
     - 461.2
     - 498.3
     - 250.9
     - 292.9
   * - setup at ``iss_valid``
     - 173.1
     - 213.5
     - 167.3
     - 121.2
     - 80.3
   * - setup at ``scan_in[2]``
     - -67.2
     - -66.8
     - -56.0
     - -23.5
     - -24.9
   * - setup at ``xbar_e_data_in[100]``
     - -59.7
     - -88.7
     - -94.2
     - -51.5
     - -55.8
   * - setup at ``xbar_e_addr_in[5]``
     - -34.8
     - -127.5
     - -126.2
     - -85.9
     - -95.2
   * - latest register clock after ``clk``
     - 173.9
     - 281.1
     - 276.2
     - 177.3
     - 177.4

The output arcs and the insertion delay agree within 5 ps, the chain inputs
within 10 ps. Two arcs differ more. The view's ``iss_ready`` is 37 ps short
because the view disables the reset synchronizer's bypass, through which the
partition times ``release_n`` to ``iss_ready``. The view's setup at
``iss_valid`` is 46 ps longer than the partition's worst path from that pin,
which was not traced further.

The top's own timing
--------------------

The flow's reports on the top's extraction, functional mode after the last
stage (``10_finish.rpt``) and scan shift after the ECO (``9_eco_shift.rpt``):

.. list-table::
   :header-rows: 1

   * - report
     - ``d6a4ce5``
     - ``levels_01``
   * - func, SS setup (ps)
     - +7.1
     - -134.7 (TNS -15,434.5)
   * - func, FF hold (ps)
     - +10.1
     - +12.0
   * - shift, SS and FF hold (ps)
     - +39.0, +10.9
     - +15.4, +6.9
   * - max slew violations
     - 0
     - 518

Now that the views have wires, the top's own timing shows the result-bus
paths that only flat timing showed before::

   155.2  155.2   clock network delay (propagated)
   609.8  765.0 v g_cluster[7].u_cluster/res_data[58] (prf_cluster)
    50.1  815.1 v wire61495/Y (BUFx2_ASAP7_75t_R)
   ...    (nine BUFx2 more)
    27.9 1120.9 v hold58281/Y (BUFx2_ASAP7_75t_L)
  -500.0  986.5   output external delay
          -134.7   slack (VIOLATED)

The top spends 356 ps from the partition's pin to ``res_data[506]``, against
its 100 ps, on a wire of eleven buffers to the port. The next misses are
``scan_in`` to partitions 6 and 7 (-85.0 ps), whose path holds 16 hold
buffers (about 650 ps) from the shift-mode ECO. The slew violations are
mostly inputs of the chain nets kept unbuffered (327 pins at up to 302 ps
against 184 ps), 78 ``res_data`` pins at the partition's 320 ps limit and the
eight ``scan_out[2]`` pins at 666 ps, which the partition drives through a
``BUFx2`` and 186 ps of its own wire.

The top's sign-off timing group (``build/signoff-levels/hunza_prf``) reads
the same two classes, every hold item passing::

  FAIL  slack        86 of 90 items passed
        fail setup/func/SS: -0.074674 ns (at least 0), scan_in[21] to g_cluster[6].u_cluster/scan_in[0]; 34 of 10855 endpoints miss
        fail output_setup/func/SS: -0.084996 ns (at least 0), g_cluster[7].u_cluster/res_data[58] to res_data[506]; 123 of 1100 endpoints miss
        fail setup/bist/SS: -0.075056 ns (at least 0), scan_in[21] to g_cluster[6].u_cluster/scan_in[0]; 34 of 9952 endpoints miss
        fail output_setup/bist/SS: -0.084614 ns (at least 0), g_cluster[7].u_cluster/res_data[58] to res_data[506]; 118 of 1098 endpoints miss
  FAIL  electrical   13 of 25 items passed
        fail slew/func/SS: 494 pins over; worst g_cluster[6].u_cluster/scan_out[2] 0.6659 ns (at most 0.32)
  PASS  parasitics, corners

``layout_check_03`` passed every slack item on the old views, with setup
+8.0 ps and hold +9.9 ps.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - data chain setup (ps)
     - port skew (ps, window)
     - ``flat_03`` setup, hold, skew (ps)
   * - func, SS
     - -153.6
     - +16.4
     - -15.2
     - 37.7 (55.6)
     - -238.7, +27.8, 78.5
   * - func, FF
     - +216.2
     - -25.5
     - +364.8
     - 37.2 (55.6)
     - +26.0, +0.3, 45.5
   * - shift, SS
     - +58.4
     - -193.1
     - +1409.7
     - 305.5 (500)
     - +132.2, +0.7, 116.5
   * - shift, FF
     - +728.9
     - -105.4
     - +1804.5
     - 152.6 (500)
     - +747.3, -18.9, 69.8
   * - bist, SS
     - -181.3
     - +21.1
     - -15.2
     - 37.7 (55.6)
     - -237.8, +27.4, 78.5
   * - bist, FF
     - +213.8
     - -26.1
     - +364.8
     - 37.2 (55.6)
     - +21.3, -5.5, 45.5

Capture equals shift. The scan ports are out of the functional misses (one
``scan_out`` and four ``scan_in`` ends remain of 675), the port skew check
passes in func and BIST, and the data chain went from -58.8 to -15.2 ps.
The worst functional path is now the result bus, and flat and the top's own
timing name the same path::

  setup, 675 endpoints under 0, by kind:
       414  g_cluster[*].u_cluster/u_result_queue.head_q[*]$_SDFFE_PP0P_/QN -> res_data[*]
       119  g_cluster[*].u_cluster/u_result_queue.head_q[*]$_SDFFE_PP0P_/QN -> res_uid[*]
  -153.6 ps  7 > top  g_cluster[7].u_cluster/u_result_queue.gen_entry[3].entry_data[58]$_DFF_P_/QN -> res_data[506]
  time in each level on the worst: 7 231.4, top 356.8 ps

The top's core clock registers are now clocked 428.0 ps after the edge at SS,
33 to 53 ps after the partitions' (375 to 396 ps), where they were 61 to 67
ps before them. The tree is balanced to the views' latest register, not to
their mean, so it overshoots. Flat hold at FF in func and BIST (-25.5 ps,
``ret_arch[4]`` to ``u_retire.stage_arch[4]``) comes from that: the flat
mean is over all registers, and the top's inputs are held against it.

Shift hold got worse. The test-clock trees of the top were built on the new
views with a skew of 422.8 ps (group 0) and 126.0 ps (group 1) at the tree
stage, against 24.8 ps before. In the flat at SS, group 0 clocks partitions
0 and 1 at 631.3 and 579.8 ps and the top at 306.7 ps, and the top's ``ren_*``
outputs miss hold by up to 193.1 ps against that mean.

Open
----

- The result buses: the top's path from the partition's pin to the port must
  come down from 356 ps to its 100 ps share, with the port near the
  partition's pins or a buffer at the pin, or the partition's queue-to-pin
  path must shorten.
- The test-clock trees on the new views, and the core tree's target (the
  partitions' mean register arrival, not their latest).
- ``scan_in`` hold buffers in the top (16 on ``scan_in[21]``) and the
  partitions' ``scan_out[2]`` slew of 666 ps.
- The chain nets kept unbuffered break the chain inputs' slew limits of the
  views (327 pins). The chain work must give them stronger drivers or room
  for a buffer.
- The view's ``iss_ready`` arc through the reset synchronizer, and its setup
  at ``iss_valid``.

Not checked
-----------

The top's sign-off timing group was stopped after 45 minutes, while two
sessions were still running after the slack, electrical, parasitics and
corners items above, so the clocks item and its port skew were not judged
and the run left no verdict. The typical corner was not timed flat. The partition's layout was not built
again, and the sign-off command's timing of the partition was not run on its
new budgets. The partition session above read them on its sign-off
extraction at SS: ``res_data`` +14.9 ps in func and +14.2 ps in BIST,
``scan_out`` +124.5 ps and ``scan_in`` +143.5 ps. The views were compared on
the arcs in the table only, and the old view's figures were read the same
way at its own pin capacitance.
