Partition chain budgets
=======================

Runs ``cluster_place_01`` and ``cluster_place_02``: the partition from the
first RTL with a body, synthesized, floorplanned, scan stitched and placed,
timed at the slow corner with ideal clocks.

Cause
-----

The first constraints gave each chain port 150 ps inside the partition
with the 30 ps uncertainty, the setup time and 5% OCV all taken out of it,
so that a chain input had about 95 ps to its register and a feedthrough
40 ps. The row budget of the architecture is a sum of raw delays (770 ps
before derates, about 890 ps with OCV, uncertainty and setup), so the
partition was held to far less than its share. Setup repair in the layout
also used the thin ``xp`` cells, which synthesis bars, and the worst
feedthrough ran through ``INVxp33`` and ``OAI21xp5``::

  xbar_e_data_in[961] -> xbar_e_data_out[961]   117 ps   slack -77.0
  xbar_e_data_in[103] -> u_gather.operand_q[103] 224 ps   slack -128.6

Fix
---

Each share is now raw delay with 5% OCV and the uncertainty on top, and
the capturing end also 25 ps of setup: chain inputs 898 ps outside, chain
outputs 923 ps, feedthrough 104 ps (70 ps raw). The layout bars the same
cells as synthesis, and setup repair closes the reachable endpoints around
the few that miss by far.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``cluster_place_01``
     - -128.6
     - -125,417
     - about 2,500
   * - ``cluster_place_02``
     - -68.8
     - -7,538
     - 314

What remains is in the RTL (``cluster_gather_paths.rst``). Hold is not
repaired before the clock tree, and nothing here was routed.
