Macro clock pins on the register tree
=====================================

Run ``cluster_cts_01`` and ``cluster_cts_02``: the clock tree of the
partition with the 32 macro clock pins (``rclk`` and ``wclk`` of 16
macros) taken off before the tree and put back after it.

Cause
-----

The first tree hung each macro pin on the leaf net of its nearest
register, two pins a leaf at most. A macro clock pin has 25 fF, as much as
about 50 register clock pins, so those leaves slowed to 276 ps of slew and
the macros were clocked 150 ps after the registers beside them:

::

   363.60 source latency u_bank.gen_port[15].u_regfile.u_macro/rclk ^
  -208.89 target latency u_bank.gen_port[15].read_data_n_q[55]$_DFF_P_/CLK ^
   175.66 setup skew

Fix
---

Each macro now gets a buffer of its own (``BUFx8``), driven from the parent
net of the leaf buffer of its nearest register and placed at its clock
pins. The macro sits at the depth of the registers around it, and the
tree builder never sees it as a sink of a separate macro tree.

.. list-table::
   :header-rows: 1

   * - tree
     - register latency (ps)
     - skew (ps)
     - worst slew (ps)
   * - pins on a shared leaf
     - 224 to 239
     - 175.7
     - 275.7
   * - a sibling buffer per macro
     - 225 to 241
     - 15.9
     - 49.9

The tree was built with ``-no_gate_clones``, which keeps the AO22 clock
mux single. Latency stays near 240 ps at placement and 270 to 330 ps after
routing, which costs chain paths about 40 ps of OCV (``cluster_route_01``).
