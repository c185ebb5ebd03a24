Flat timing of the layout with test-clock trees
===============================================

Run ``flat_03``: ``make flat-timing`` at commit ``472975b`` on the layouts of
``d6a4ce5`` (both levels built at ``553d33d``), every mode at SS and FF. The
netlists and parasitics come from the sign-off command's export and
extraction of the same DEFs (``signoff run ... --only parasitics``, stopped
once the parasitics were written). The partition's DEF is the one that
``layout_check_02`` timed, and the top's the one of ``layout_check_03``.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - data chain setup (ps)
     - port skew (ps, window)
     - ``flat_02`` setup, hold (ps)
   * - func, SS
     - -238.7
     - +27.8
     - -58.8
     - 78.5 (55.6)
     - -245.3, +30.4
   * - func, FF
     - +26.0
     - +0.3
     - +356.8
     - 45.5 (55.6)
     - +1.6, +0.2
   * - shift, SS
     - +132.2
     - +0.7
     - +1337.7
     - 116.5 (500)
     - -4.3, -490.5
   * - shift, FF
     - +747.3
     - -18.9
     - +1766.0
     - 69.8 (500)
     - +690.3, -245.2
   * - bist, SS
     - -237.8
     - +27.4
     - -58.8
     - 78.5 (55.6)
     - -248.5, +29.3
   * - bist, FF
     - +21.3
     - -5.5
     - +356.8
     - 45.5 (55.6)
     - +17.5, -5.7

Capture equals shift. The shift hold of -490.5 ps in ``flat_02`` is gone
with the test-clock trees and the routed ECO: +0.7 ps at SS and -18.9 ps at
FF, where the worst end is now an output of the top, not a partition's scan
input. The address chain meets at +64.4 ps.

The worst paths, from the report's new section on them::

  setup, 590 endpoints under 0, by kind:
       334  g_cluster[*].u_cluster/u_result_queue.head_q[*]$_SDFFE_PP0P_/QN -> res_data[*]
       128  g_cluster[*].u_cluster/u_result_queue.head_q[*]$_SDFFE_PP0P_/QN -> res_uid[*]
        48  g_cluster[*].u_cluster/u_result_queue.head_q[*]$_SDFFE_PP0P_/QN -> res_tag[*]
        34  g_cluster[*].u_cluster/u_bank.gen_port[*].read_data_n_q[*]$_SDFF_PP1_/QN -> g_cluster[*].u_cluster/u_gather.operand_n_q[*]$_DFF_P_/D
         8  g_cluster[*].u_cluster/u_bank.gen_port[*].read_index_q[*]$_DFF_P_/QN -> scan_out[*]
         7  scan_in[*] -> g_cluster[*].u_cluster/u_gather.operand_n_q[*]$_DFF_P_/SI
  setup, worst endpoints:
      -238.7 ps  6 > top  g_cluster[6].u_cluster/u_bank.gen_port[12].read_index_q[5]$_DFF_P_/QN -> scan_out[23]
  hold, 271 endpoints under 0, by kind:                    (shift, FF)
        96  u_output_queue.g_entry[*].entry_uid[*]$_DFF_P_/QN -> ren_uid[*]
        44  u_output_queue.g_entry[*].entry_src2[*]$_DFF_P_/QN -> ren_src2[*]
  mean clock arrival at the registers, and at those of each level without macros:
    core_clk: 371.8 ps over 24330 registers (371.9 ps with the 128 macros); 0 381.5, 1 381.4,
      2 376.6, 3 376.4, 4 382.9, 5 382.9, 6 381.8, 7 381.8, top 315.4 ps
    test_clk_g0: 226.4 ps over 8574 registers (226.6 ps with the 32 macros); 0 250.0, 1 251.1,
      top 188.4 ps                                         (shift, FF)

Worst functional path
---------------------

The worst path of the design in functional and BIST mode at SS is the last
flop of a partition's scan chain (``u_bank.gen_port[12].read_index_q[5]``)
to the chip's ``scan_out`` port, which both levels' constraints give 555 ps
outside in these modes. In ``flat_02`` it was the same flop of partition 2 to
``scan_out[11]``. The flat path::

  g_cluster[6].u_cluster/u_bank.gen_port[12].read_index_q[5]/CLK       412.9
  g_cluster[6].u_cluster/load_slew1341/Y  (42.2 fF, slew 224.7)        608.9
  load_slew6080/A  (slew 602.4, wire 196.2)                            805.1
  scan_out[23] after six top buffers                                  1115.6
  required, against the mean register g_cluster[3]...entry_uid[3]     877.0   slack -238.7

The top's own sign-off timed the same end at +214.6 ps (``layout_check_03``,
``slack max output setup 0.214571 scan_out[23]
g_cluster[6].u_cluster/scan_out[2]``), because the partition's timing view
gives the arc from ``clk`` to ``scan_out[2]`` as 283.8 ps at 4.2 fF. That arc
holds neither the partition's wire from ``load_slew1341`` to its pin nor the
wires of its clock tree. The view script extracts parasitics, but the timer
does not use the extraction until it is written and read back, and the script
writes the model before that. The view's latest clock tree path is 174 to 199
ps (rise, SS, over its slew index), while in the flat the partition's
registers are clocked up to about 275 ps after its ``clk`` pin, 238 ps on
average.

A trial view, made by the same script with the extraction written and read
back before the model, gives 281 to 306 ps for that path, and the top's
own timing with it reads -316.2 ps on ``scan_out[23]`` at SS, against
+172.6 ps with the committed view in the same session. The same view moves
the top's worst hold at FF to -91.0 ps in shift (``scan_in[22]`` to
partition 6) and -23.8 ps in BIST (``iss_imm[35]`` to partition 1), since
the hold arcs at the partition's inputs grow with the insertion delay.

The partition passes this path on its own because its constraints give
``scan_out`` the chip's 555 ps, so none of the half period is left for the
top's six buffers (about 220 ps with a sharp input, 310 ps in the flat).
``scan_in`` has the same split, and its seven misses to the gather's scan
inputs (-123.5 ps) spend 485 ps in the top, four hold buffers among them.
The 530 ps that the partition gives ``res_*`` leaves the top 30 ps, while the
``res_data`` paths spend about 250 ps in the top: the port buffer at 306 ps
input slew (101 ps) and three hold buffers (100 ps). These are the 527
``res_*`` misses, the worst at -106.3 ps.

Worst hold paths
----------------

In shift, capture and BIST at FF the worst hold ends are the top's renamed
outputs (``ren_src2[18]``, -18.9 ps and -5.5 ps). Their budget counts from the
mean clock arrival at the registers, which the flat takes over all 24,330
registers, and the top's own run over the top's alone, since there the
partitions are macros. The top's registers are clocked 34 to 41 ps before
the partitions' on the core clock at FF (61 to 67 ps at SS), and 62 ps before
partitions 0 and 1 on group 0's test clock at FF, so the flat mean lies later
and the outputs' hold is harder. The same spread puts ``u_retire.flush_q``
78.5 ps before the mean of the port registers at SS, outside the 55.6 ps
window. The top's trees were balanced to the view's
insertion delay, which is about 107 ps short of the trial view's, so this
too goes back to the view.

Data chain
----------

The data chain misses by -58.8 ps at SS from partition 0's read data to
partition 7's operand register, 37 endpoints. The report splits the path by
level (from the launching register's output, the wire into a level counted
with it)::

  time in each level on the worst: 0 65.2, 1 60.6, 2 147.4, 3 68.3, top 257.8, 4 98.1, 5 68.5, 6 80.1, 7 139.9 ps

.. list-table::
   :header-rows: 1

   * - share
     - budget, with 5% OCV (ps)
     - flat (ps)
   * - launch, clock to output of the read data register and partition 0
     - 157.5
     - 137.1
   * - six feedthroughs
     - 441
     - 523.0 (60.6 to 147.4 each)
   * - top region between partitions 3 and 4
     - 52.5
     - 257.8
   * - capture, partition 7 and setup
     - 182.5
     - 172.3
   * - launch clock later than capture
     - 0
     - 55.5

The top region is 85 um wide, not the 60 um of the 50 ps term, and the path
crosses it through four ``BUFx2`` with 148 ps slew into partition 4. Each
feedthrough's ``OR2x2`` drives the channel and the neighbour's input wire,
11 to 34 fF and up to 245 ps of slew at the next gate, where the partition's
constraints assume a ``BUFx4`` driver and a 3 fF load. The launching read
data register is clocked at 417.4 ps and the capturing gather register at
361.9 ps, inside partitions whose ``clk`` pins are within 2 ps of each other.

The register that will cut the data chain (the fifth read cycle) must let
each half meet these flat shares, not the present terms: about 260 ps across
the top region, 60 to 150 ps for a feedthrough with the real driver and
load, 65 ps after the read data register's clock-to-output delay and 140 ps
plus setup into the gather. The budgets derived for it must also count the
55 ps by which the read data registers are clocked after the gather
registers, and the partition's constraints must give the chain ports the
neighbour's driver and the channel's load.

Fix
---

Nothing in the top's constraints is wrong, and the flat script reads what it
should. Each partition copy gets its own parasitics by instance path, with no
net left unannotated that has a load. One corner is loaded a session, with the
constraints' 5% derates and the 10% on the typical-only macro. Clocks are
propagated through the hierarchy (the partitions' ``clk`` pins at 138 to 144
ps at SS, within 2 ps of the top's own session for the two compared), and
every partition holds its 143 constant pins in each mode. The flat reference
counts the 128 macros that sign-off leaves out, which moves the mean by 0.1
ps. The top's cells on the reset path have the delays of the top's sign-off
report.

Commits ``4e87294`` and ``472975b`` make the flat report trace its own worst
paths: the endpoints under 0 grouped by start and end, the five worst of setup
and hold with the levels they cross, the time in each level on the worst path
and on each chain's worst, and the mean clock arrival at each level's
registers. The summary line names the levels of the worst paths. The figures
are unchanged.

Not done here, because they lie in the view script, the partition's
constraints and the layout:

- Write the view's extraction out and read it back before the timing model
  is written, and make the three views again. Then the top's trees must be
  balanced to the new insertion delay and the top's hold repaired again.
- Split the functional-mode budgets of ``scan_in`` and ``scan_out`` between
  the levels as for the other ports, or place each chain's last flop next to
  its ``scan_out`` pin. The top's 555 ps is the least that
  ``signoff/hunza_prf.toml`` allows.
- Give ``res_*`` a top share that holds the port buffer at the real input
  slew.

Not checked
-----------

The typical corner was not timed flat. The trial views were made at SS and
FF only, and the top was timed with them in functional mode at SS and in
shift and BIST at FF, outside the sign-off command. The sign-off command's
own timing of both levels was not run on this layout in this run, and the
extraction runs were stopped before their timing, so they left no
``report.json``. ASAP7 has one RC set, so the SS and FF parasitics are the
same.
