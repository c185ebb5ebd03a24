Flat timing at the top's ports
==============================

Runs ``closure_05a`` to ``closure_05c``. The base is release 1.1 (commit
``f94b255``, run ``release_1_1``), where flat timing missed setup at SS by
6.2 ps in func and BIST on ``res_valid[7]``, while the top's own sign-off
passed every slack item. The partition was not changed, so the trials took
its sign-off run from ``release_1_1`` and ran the top's stages again from the
placement at 8 threads. Figures marked LT are the layout tool's stage
reports; the others are the sign-off command's timing and electrical groups
and flat timing (``make flat-timing``) on the trial layouts.

The path in three readings (``closure_05a``)
--------------------------------------------

The path runs from ``u_retire.flush_q`` through seven RVT slew buffers, an
AND gate and the output cell to ``res_valid[7]``: 487.9 ps from the clock
edge at the register, launched at 427.0 ps (late arrival). The port budget
(500 ps outside) counts from the reference register that the constraints
pick near the mean clock arrival. The same layout and parasitics were timed
three ways at SS:

.. list-table::
   :header-rows: 1

   * - reading
     - reference register
     - its arrival in the check (ps)
     - pessimism removed (ps)
     - slack (ps)
   * - flat timing, both levels' netlists
     - ``g_cluster[2]...read_data_n_q[52]``
     - 383.1 (early)
     - 4.8
     - -6.2
   * - flat timing, reference moved to the top's register
     - ``u_retire.committed[107]``
     - 376.2 (early)
     - 36.6
     - +18.7
   * - the layout tool's timer, the top alone
     - ``u_retire.committed[107]``
     - 376.2 (early)
     - 36.6
     - +16.9
   * - the sign-off command's timer, the top alone
     - ``u_retire.committed[107]``
     - 430.9 (late)
     - 0.0
     - +36.4

Cause: at the top alone the reference is a register of the top, whose clock
shares the tree with ``flush_q`` down to ``clkbuf_0__022283_`` (311 ps), so
the derates on the shared part are removed again. In flat timing the mean
over all 28,434 registers (412.4 ps) picks a partition's register, whose
clock leaves the top's tree at the root buffer: only 4.8 ps are removed, and
the path loses the derates of the tree below the root. For inputs the flat
reference also starts the path later (late arrival 442.1 ps against
430.7 ps for the top's register). The gap on this path is 23.1 ps against
the layout tool's own reading of the top.

The sign-off command's timer took the reference register's late arrival for
this setup check and its early arrival (376.2 ps) for the hold check on the
same port, in both cases without pessimism removal. The layout tool's timer
and flat timing take the early arrival for setup and the late one for hold,
with pessimism removal, as a capture clock is taken. The sign-off reading is
the kinder one at both checks: about 20 ps on this setup path. No sign-off
item fails from it, so it stands here and in the README as a weakness of the
sign-off command's port timing; flat timing, which times every port path of
the top with the other reading, covers those paths in every mode at SS and
FF.

Fix: a margin on the top's port paths in the layout
---------------------------------------------------

The functional constraints add ``port_setup_margin`` to every port's maximum
delay when the layout flow sets it (``flow/settings/hunza_prf.tcl``, 25 ps),
and every other reader (sign-off, flat timing, the views, the placed timing
reports) takes 0. The repairs and the threshold recovery then keep 25 ps more
slack on the top's port paths, on top of the 15 ps setup margin.

``closure_05b`` put the margin on every port, with the constraints and
settings of commit ``7e05d63`` but for their comments; ``closure_05c`` only on the
ports that meet the top's own registers (the outputs and the decode,
retirement and ``ren_ready`` inputs), since the issue, load-return and
``res_ready`` inputs go to the partitions' pins, whose clock leaves the tree
at the root in both readings. ``closure_05c`` passed with less room, on the
``res_ready`` inputs (the later start above) and on the reset's hold in the
test modes, so the margin stands on every port.

.. list-table::
   :header-rows: 1

   * - top
     - ``release_1_1``
     - every port (``closure_05b``)
     - top's registers only (``closure_05c``)
   * - finish stage, setup at SS, hold at FF (ps, LT, with the margin)
     - +15.3, +12.7
     - -8.0, +10.3 (``iss_src2`` into partition 2)
     - +10.6, +15.9
   * - top design area (um2, LT)
     - 104,079
     - 104,165
     - 104,109
   * - sign-off setup at SS, hold at FF, every mode (ps)
     - +13.4, +10.9
     - +18.0, +9.1
     - pass (not read further)
   * - sign-off slack, electrical and clocks
     - pass
     - pass (90, 25 and 20 items)
     - slack and electrical pass (90 and 25 items); clocks stopped
   * - flat setup at SS, func and BIST (ps)
     - -6.2, -6.2
     - +15.1, +18.6
     - +9.8, +14.6
   * - flat setup at SS, shift and capture (ps)
     - +168.9
     - +176.7
     - +167.4
   * - flat hold at FF, every mode (ps)
     - +8.8
     - +8.8
     - +2.0 (``rst_n`` in shift and capture)
   * - read chains flat, setup at SS, hold at FF (ps)
     - +144.3, +45.5
     - +114.3, +39.8
     - +125.4, +41.1

The worst flat setup path in both trials is ``res_ready`` into a partition's
``u_issue.outstanding[0]`` (17.6 ps in the top, 447.3 ps in the partition).
``res_valid[7]`` is no longer among the five worst.

Not checked in the trials
-------------------------

The trials ran the sign-off command's slack, electrical and clock groups and,
on ``closure_05b`` with the final constraints, its sdc, constrained and
exceptions checks, not the rest, and none of them was a clean build.
