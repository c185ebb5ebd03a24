Fifth read cycle at global route
================================

Runs ``read_cycle_01`` and ``read_cycle_02`` took the partition from
synthesis to global route with the five-cycle read RTL (offset bits in the
address fields, the near ports' second address register and the pair 3 data
registers), four threads on cores 4 to 7. Synthesis gave 13,174 cells in
1,822.6 um2, against 12,328 cells in 1,649.2 um2 at the last freeze, so the
floorplan took 61.34 x 198.18 um (12,157 um2) at 46%.

Budgets of the four-cycle row
-----------------------------

``read_cycle_01`` kept the chain constraints of the four-cycle read, in which
every share came from a row of seven hops. The partition read -25.7 ps at SS
and 4,976 ps of TNS, all of it on chain ends::

      102   -27.1 ps  chain input to u_gather.operand_n_q
      460   -24.4 ps  read data register to a data chain output
      156   -20.8 ps  address feedthrough
       33   -19.4 ps  address input to a read address register
       21   -15.6 ps  data input to a pair 3 register

The read enables no longer compare ``cluster_id``, and their worst end moved
from -55.4 ps (``cluster_signoff_03``) into this list. Each capture path at a
chain input holds two or three hold buffers, since the locked limits hold a
chain input's minimum delay at 0, and an address register at its pin drives
the pin from a scan flop (136.5 ps at 12.5 fF). A data feedthrough passed
its new 140 ps share.

Budgets of the five-cycle row
-----------------------------

A data segment crosses at most four partition edges, so the row's margin
moves into the launch and capture terms where the paths are. The address
chain still crosses six partitions, and its terms were set to the placed
paths (plan, Chain paths): launch 150, feedthrough 90, top region 100 and
capture 170 ps (sum with derates about 1,063 ps), and for data 190, 150, 100
and 190 ps (about 1,032 ps). ``read_cycle_02`` ran the same RTL with these.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ps)
     - TNS (ps)
     - hold at SS (ps)
     - failing ends
   * - ``read_cycle_01``
     - -25.7
     - -4,976
     - +6.1
     - 772
   * - ``read_cycle_02``
     - -6.9
     - -36
     - +16.1
     - 5

The five ends left are an address feedthrough (-5.8 ps), one operand
register (-2.2 ps) and three read address registers (-0.5 ps). Neither run
had port buffers, and neither went past global route. Flat timing of the new
chains has not been run.
