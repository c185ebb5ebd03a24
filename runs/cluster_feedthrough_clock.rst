Chain feedthrough behind the clock tree
=======================================

Run ``cluster_cts_01``: the partition after the first clock tree, at the
slow corner, before repair.

Cause
-----

The chain ports are constrained against the mean clock arrival of the
registers (``at_mean_arrival``), so their port delays count from a
reference register's clock pin. On a port-to-port path the timer adds that
register's latency at the launch end and leaves it out of the required
time of the ``set_max_delay``, so every feedthrough lost the whole tree
latency:

::

   256.2  256.2   clock network delay (propagated)
   898.0 1154.2 v input external delay
  1925.0 1925.0   max_delay
  -923.0 1190.4   output external delay
          972.0   data required time
         -302.5   slack (VIOLATED)

``set_max_delay -ignore_clock_latency`` does not help, since the latency
sits in the input arrival itself.

Fix
---

No register of the partition lies on a feedthrough. The same port delays
and the same bound are now set on an ideal virtual clock ``chain_clk``,
and the feedthrough on ``core_clk`` (``test_clk`` in shift and capture) is
a false path. Chain paths to and from registers stay on the real clock.

.. list-table::
   :header-rows: 1

   * - feedthrough ``xbar_e_addr_in[15]`` to ``xbar_e_addr_out[15]``
     - slack (ps)
   * - on ``core_clk``, after the tree
     - -298.5
   * - on ``chain_clk``, same database
     - -12.0

Hold on the feedthrough now needs only the 8 ps uncertainty, so hold
repair no longer pads it (3,604 hold buffers before). Whether sign-off's
``exceptions`` and ``constrained`` checks accept the virtual clock is read
in ``cluster_signoff_01``.
