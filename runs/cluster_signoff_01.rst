First sign-off run of the partition
===================================

Run ``cluster_signoff_01``: ``signoff run signoff/prf_cluster.toml -j 4``
on the first routed partition (``cluster_route_01``), 81 minutes. Power
and drop were run again on the second route (``cluster_route_02``) with the
macro's power view, and equivalence again with scan listed as inserted.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, design, grid, macros, routing, lvs, drc
     - pass (drc on 36 of 140 windows, 25,051 stock markers not judged)
   * - bench, coverage, mutants, gatesim, corners, parasitics, power
     - pass
   * - equiv, rtl
     - fail: 3 scan outputs and 2,744 register next states differ; equiv
       passes once scan is listed under ``[[inserted]]``
   * - crossings
     - fail: 1,013 unlisted crossings from ``cluster_id`` and ``rst_n``
   * - electrical
     - fail: ``port_buffers``, 4,580 ports without a buffer
   * - slack
     - fail: 28 of 90 items
   * - ir
     - fail: 12.4% on VDD with the kit's macro view, 2.18% with the 1.0 mW
       view, against 0.4%
   * - clocks, constrained, sdc
     - pass (clock-pin slew, skew and port registers within 30 ps)
   * - exceptions
     - fail: 13 of 55 exceptions match no path, among them the
       ``chain_clk`` bound and its false paths, and 4 had no reason
   * - record
     - error: no row in ``runs/signoff.csv``

Some lines of the report::

  fail setup/func/SS: -0.090912 ns (at least 0), xbar_w_addr_in[38] to u_bank.gen_port[3].read_enable_q$_DFF_P_/D; 226 of 6748 endpoints miss
  fail output_setup/func/SS: -0.036988 ns (at least 0), flush to res_valid; 1206 of 2466 endpoints miss
  fail hold/func/FF: -0.012617 ns (at least 0), xbar_e_data_in[525] to u_gather.operand_n_q[13]$_DFF_P_/D; 82 of 6745 endpoints miss
  fail removal/shift/SS: -0.079744 ns (at least 0), rst_n to u_reset_sync.stage_n$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
  fail drop/VDD: 2.1844 % (at most 0.4), 15.3 mV at u_bank.gen_port[9].u_regfile.u_macro (22.26, 117.36)

Timing by mode and corner (ps), first route:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - -90.9
     - -11.1
     - 6.3
     - -10.9
     - -9.5
     - -12.6
   * - bist
     - -111.4
     - -11.1
     - 6.3
     - -10.9
     - -9.5
     - -12.6
   * - shift
     - -25.0
     - 0.7
     - 14.4
     - -79.7
     - -58.8
     - -45.3
   * - capture
     - -25.0
     - 0.7
     - 14.4
     - -79.7
     - -58.8
     - -45.3

The shift and capture hold figures are the removal check of ``rst_n`` at
the reset synchronizer. The verdict was SIGNOFF FAIL: 20 checks passed,
and equiv, rtl, crossings, ir, slack, electrical, exceptions and record
failed.

Power
-----

The kit's macro view gives 1.345 pJ for each clock edge on ``rclk`` and
``wclk``, 4.84 mW a macro at 900 MHz, and 0.129 mW of leakage: 4.97 mW
against the 1.0 mW of the model, and 89.3 mW for the partition, 79.6 mW of
it in macros. ``flow/macro_power.py`` writes a copy with 0.242 pJ an edge,
(1.0 - 0.129) mW x 1.111 ns / 4 edges, which sign-off reads as the macro's
Liberty. The partition then draws 25.6 mW, 16.05 mW in macros (1.003 mW
each). ``power.macro_mw`` must be above zero, so it is left unset.

Drop stays 5.5 times the 0.4% share at the macros of the inner columns,
where current reaches the M6 pins only through the thin M6 straps over the
macro rows. In the shift variant (``-D variant=shift``, the reset test's first 13 us
of staggered shift) the partition draws 6.14 mW and drops 0.50% on VDD and
0.47% on VSS, at the same macros. That figure overstates the macros, whose
view gives 0.23 mW each at the test clock against the 0.1 mW model.

Second route, timing alone
--------------------------

Run ``cluster_signoff_02``: ``--only slack,electrical,clocks`` on the
second route (``cluster_route_02``), read from its session reports
before the run had printed its verdict.

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - TT setup
     - FF setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - -67.4
     - 0.0
     - 16.9
     - 8.5
     - 5.9
     - 1.3
   * - bist
     - -120.1
     - 0.0
     - 16.9
     - 8.5
     - 5.9
     - 1.3
   * - shift, capture
     - -20.5
     - 3.8
     - 16.9
     - -71.6
     - -56.3
     - -44.3

Repair after routing closed hold in every mode but for the removal of
``rst_n`` in shift and capture. The worst bist path, -120.1 ps from a
read data register to ``u_mbist.fail_q``, was hidden behind the chain
paths on the first route.
