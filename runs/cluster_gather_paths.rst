Partition paths that miss in the RTL
====================================

Run ``cluster_rtl0ce_func`` (commit ``ef2b3c7``, RTL of ``0ce27fe``): the
placed partition at the slow corner with 5% OCV, the 30 ps uncertainty and
ideal clocks. Of 314 failing endpoints, 294 are in two paths of the RTL that
no placement can bring within the chain budget. Their budget is 150 ps of
raw delay inside the partition at each end of a chain (898 ps outside the
inputs, 923 ps outside the outputs).

Chain input to the operand registers
------------------------------------

The gather ORs the east and west chain inputs of all sixteen read ports
with the bank's own read data, and ``own_select`` (from ``cluster_id``)
keeps the two ports of this cluster. The chain pins of the sixteen ports
stand over the whole height of the partition, beside their macro rows, so
the OR tree to the 128 operand bits and 6 shift-amount bits spans about
140 um of height and the full width.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - delay inside (ps)
     - slack (ps)
     - endpoints
   * - ``xbar_w_data_in[962]``
     - ``u_gather.shift_amount_q[2]``
     - 8 (NOR2, AND2, INV, AO332, INV, NAND3, BUF, AND2)
     - 223
     - -69.5
     - 6
   * - ``xbar_w_data_in[962]``
     - ``u_gather.operand_q[66]``
     - 7
     - 206
     - -65.2
     - 128

Address chain drive
-------------------

The own address leaves ``u_issue.east_address`` (and ``west_address``)
and reaches the chain outputs of every read port, since the ports that it
drives follow ``cluster_id``. Each register bit fans out to sixteen output
pins over the whole height.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - delay (ps)
     - slack (ps)
     - endpoints
   * - ``u_issue.east_address[3]``
     - ``xbar_e_addr_out[143]``
     - clock to QN, 3 INV, AO22
     - 198
     - -39.8
     - 160

Suggested changes
-----------------

Both would meet their budget with one register near each macro row. The
read takes four cycles against the architectural five, so a register on
the chain inputs before the gather (the spare cycle, which the
architecture keeps for exactly this) removes the first path. Four copies
of the own-address registers, one for each macro row's ports, shorten the
second.

The other 20 failing endpoints are chain feedthroughs (-8.4 ps, an AO22
driving the far edge from an input pin that also feeds the read address
registers) and two read-enable registers (-6.5 ps), which later repair may
close. Nothing here was routed, and hold is not repaired before the clock
tree.

After the RTL change
--------------------

The RTL of ``c79bf1c`` and ``bdc6a6a`` takes each chain input through one
select gate and a tree of two-input gates to operand registers that hold
the complement, holds the read data and address copies inverted so that a
flop drives each chain output through one AND-OR, and keeps one address
copy for each macro row's pair of clusters. Run ``cluster_final_func``
(commit ``3baeab1``):

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
     - endpoints after
   * - chain input to ``u_gather.operand_n_q``
     - -65.2
     - -26.7
     - 123
   * - chain input to ``u_gather.shift_amount_n_q``
     - -69.5
     - -17.7
     - 6
   * - address register to ``xbar_*_addr_out``
     - -39.8
     - -12.0
     - 225
   * - feedthroughs
     - -8.4
     - -6.3
     - 5

The worst is now ``xbar_e_data_in[962]`` to ``u_gather.operand_n_q[66]``
through seven cells (OAI21, BUF, NAND2, NOR2, BUF, NAND2, NOR2), 172 ps from
the pin against 150 ps, with the input pin's two loads 10 fF apart.

Next step
---------

The gather stays long because the chain fields of a cluster's own two read
ports lie at heights that follow ``cluster_id``, so every partition must
collect all sixteen fields over the full height of its edges. Numbering the
chain fields relative to the receiving partition would remove that select.
Field j of the chain that enters partition c would carry read port
(2c + j) mod 16, each partition would pass field j + 2 of its input to field
j of its output, and macro j of every bank would serve relative port j. The
own ports would then always arrive on fields 0 and 1, whose pins can stand
beside the ALU, and the gather would be one OR of three terms. The select
moves nowhere, since a bank that drives a port's data on both chains
disturbs no reader (the copy that flows away from the reader meets no other
driver of that field in the same cycle). The change keeps every port name
and width and the behaviour at the top's ports, but it changes the chain
layout of the plan, so it needs the plan's review before it is taken. It
has not been tried.
