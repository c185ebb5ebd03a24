South-edge pin order
====================

Runs ``pins_01a`` and ``pins_01b``: the top's layout from the floorplan to
GDS (``make build/hunza_prf/final.gds``, 8 threads on 4 cores) with the pins
placed from the pin table (``flow/pin_order.csv``) by ``flow/pins.py``. The
partition and the top's netlist are those of release 1.2 (run
``release_1_2``). Figures are the layout tool's stage reports
(``build/hunza_prf/*.rpt``), which count the 25 ps port margin of the top's
layout, setup at SS and hold at FF unless named. The slack of each
interface's worst path was read on the same databases with the same
constraints.

Floorplans
----------

With the table in the old order, both levels' floorplans gave the pins of
release 1.2 exactly. With the new order the partition's floorplan DEF is
identical to release 1.2's, pins included, and the top's differs in its pins
alone: 647 of the 2,676 change places, all of them ``dec_``, ``ren_`` and
``ret_`` pins among the places that those interfaces held before (up to 34.7
um), and no cluster, test or clock pin moves. ``make check-pins`` passes on
both final layouts.

Valid bits in their slots (``pins_01a``)
----------------------------------------

The first order put every field of a slot together, the valid bits included.
The top's worst paths were unchanged (cluster ports), but two port paths lost
slack:

.. list-table::
   :header-rows: 1

   * - path, setup at SS (ps)
     - release 1.2
     - ``pins_01a``
     - ``pins_01b``
   * - ``ret_flush`` to ``u_rename``, placed
     - 162.7
     - 22.7
     - 233.5
   * - ``ret_flush`` to ``u_rename``, final
     - 55.6
     - 22.6
     - 118.0
   * - ``dec_valid`` to ``u_decode_queue``, final
     - 71.0
     - 17.3
     - 57.2

The logic on the flush path is the same in both layouts. The input queue's
control (``read_index``, ``ready_q``, ``cfg_valid``) and ``u_retire.flush_q``
were placed at x = 270 to 274 um, the west end of the top region, against 293
to 296 um in release 1.2, because the queue's accept (``dec_ready`` and any
``dec_valid``) now read six pins spread over the 22 um of the decode stretch,
the westmost 276.4 um. The flush fan-out inverter stood at 343.5 um, and the
repair buffered the net across the region (three BUFx2 in series after it).

Fix: the valid bits are read as a group with the ready, so each interface's
six valid bits (with ``dec_cfg`` beside each decode valid bit) stand with its
ready, and ``ret_flush``, at the end of the stretch nearest ``clk``. The
other fields stay slot by slot.

Result (``pins_01b``)
---------------------

.. list-table::
   :header-rows: 1

   * - report
     - release 1.2 setup / hold (ps)
     - ``pins_01b`` setup / hold (ps)
   * - ``6_cts``
     - -16.1 / 5.1
     - -16.7 / 7.2
   * - ``7_groute``
     - -23.7 / 11.0
     - -25.0 / 10.4
   * - ``8_route``
     - -8.5 / 9.5
     - -4.0 / 10.8
   * - ``10_finish``
     - -8.0 / 10.3
     - -3.9 / 13.2
   * - ``10_finish``, setup TNS
     - -235.3
     - -79.6

The worst paths after finishing are the cluster ports in both layouts
(``iss_src2`` into partition 4 and ``res_ready[1]`` at -4.1 and -3.8 ps,
against ``iss_src2[22]`` and ``res_ready[2]`` at -8.0 and -7.9 ps in release
1.2), which did not move. Without the 25 ps margin they keep about 21 ps. On
the moved interfaces the worst setup at SS after finishing is:

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.2 (ps)
     - ``pins_01b`` (ps)
   * - ``dec_`` inputs
     - 71.0
     - 57.2
   * - ``dec_ready``
     - 183.3
     - 227.4
   * - ``ren_`` outputs
     - 17.6
     - 17.3
   * - ``ren_ready``
     - 103.3
     - 156.3
   * - ``ret_`` inputs (``ret_flush``)
     - 55.6
     - 118.0
   * - ``ret_ready``
     - 195.0
     - 214.4

Hold at FF on these interfaces stays between 11.5 and 54.4 ps (release 1.2:
11.1 to 65.4 ps). Global routing ended with an overflow of 2 tracks (release
1.2: 1), and detailed routing with no violation.

Sign-off timing (``pins_01b``)
------------------------------

The sign-off command's timing groups alone (``signoff run
signoff/hunza_prf.toml --only timing``) passed every item (slack, clocks,
electrical, parasitics, corners, sdc, constrained, exceptions), with the
port budgets as specified:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (ps)
     - ``pins_01b`` (ps)
   * - setup, func, SS
     - +18.0 (``iss_src2[22]``)
     - +0.3 (``rst_n`` to partition 2)
   * - setup, BIST, SS
     - +19.8
     - +19.3
   * - hold, func, FF
     - +9.1
     - +10.5
   * - ``dec_`` paths, setup SS and hold FF
     - +103.4 and +10.9
     - +87.8 and +12.5
   * - ``ren_`` paths, setup SS and hold FF
     - +71.0 and +38.9
     - +65.7 and +32.2
   * - ``ret_`` paths, setup SS and hold FF
     - +242.0 and +9.1
     - +198.0 and +10.5

The setup figure at SS in func is the 200 ps bound on ``rst_n`` into
partitions 2 and 3 (functional constraints), whose pins did not move. The
scan-mode hold repair after the tree put five hold buffers on the trunk of
``rst_n`` that also feeds partitions 2 and 3 (``6_cts``), and the routed ECO
two more, where the same path in release 1.2 passed one. The bound then holds
by 0.7 ps in the layout and 0.3 ps in sign-off, against 17.3 ps in release
1.2. The cause lies in where the hold repair puts its buffers, not in the pin
order, and it was not changed here. The next paths are the
cluster ports at +19.3 ps, as in release 1.2.

Not run: the rest of sign-off and flat timing on this layout, and the IR
drop. The partition
was not rebuilt for these runs beyond a repeat of its stages, which gave
databases identical to release 1.2's.
