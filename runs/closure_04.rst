Clock alignment between the levels, M7 channel straps and the reset into group 1
==================================================================================

Runs ``closure_04a`` to ``closure_04h``. The base is release 1.0 (commit
``dbf7a90``, run ``release_1_0``). The partition was not changed: its stages
ran again from the placement at 8 threads and gave the same final DEF and
netlist, with and without the layout hooks, so the trials took its views and
sign-off run from ``release_1_0`` and ran the top's changed stages alone at
8 threads. Figures marked LT are the layout tool's stage reports; the others
are the sign-off command's timing groups and flat timing
(``make flat-timing``) on the trial layouts.

Top: setup into the partitions
------------------------------

Release 1.0 missed setup at SS by 15.7 ps from ``iss_src2`` into the
partitions' ``iss_*`` pins. Both levels count their port budgets from the mean
clock arrival at their own registers, but the top's tree balances each
partition's ``clk`` pin against the latest register of the partition's view.
The partition's mean register latency is 258.6 ps at SS from its pin, its
latest about 293 ps, and on the routed top the partitions' means lay 30 to 40
ps before the top's::

  clock_align: round 0 g_cluster[7].u_cluster/clk slow 33.3 ps before 429.0 ps

Fix: ``flow/abstract.tcl`` writes the partition's mean latency of ``clk`` and
``test_clk`` for each corner beside its views (``clock_mean_CORNER.tcl``), and
``flow/clock_align.tcl`` puts buffers at each partition's ``clk`` pin until
its mean meets the top's, with the count that leaves the smaller offset at the
worse of SS and FF. It runs after the tree on the placement's estimate and
again after detailed routing on extracted wires.

The routed pass was needed twice over. On the placement's estimate alone the
routed partitions still lay 2 to 17 ps early (``closure_04a``). The global
routes' estimate put them 30 ps early where extraction read 2 to 17, so a pass
there (``closure_04b``) was stopped. In ``closure_04f`` the repairs at global
route moved the top's own registers 54 ps earlier (a register at 455.7 ps
after the tree, 383.8 ps routed), the partitions then lay 32 to 44 ps late,
and flat timing missed by 25.6 ps from ``res_ready`` into partition 4. The
routed pass now also takes buffers out (8 in ``closure_04g``).

.. list-table::
   :header-rows: 1

   * - top
     - ``release_1_0``
     - after the tree only (``closure_04a``)
     - routed pass adds (``closure_04c``)
     - routed pass adds or removes (``closure_04g``)
   * - partitions' means against the top's, routed, SS (ps)
     - 30 to 40 early
     - 2 to 17 early
     - 1 to 3 early
     - 3 to 6 late
   * - sign-off setup at SS, func (ps)
     - -15.7
     -
     - +11.6
     - +4.9 (the reset bound below)
   * - sign-off hold at FF, func (ps)
     - +13.8
     -
     - +15.0
     - +8.6
   * - flat setup at SS, func (ps)
     - -29.7
     -
     - +2.2
     - +3.2
   * - flat hold at FF, func (ps)
     - -8.2
     -
     - +8.8
     - +8.8

Top: test clocks
----------------

Flat timing in shift read hold at -188.0 ps on ``ren_*`` at SS: the top's
registers took ``test_clk_g0`` at a mean of about 275 ps, partitions 0 and 1
at about 610 ps, and the group's flat reference lies among the partitions'
registers. Groups 1 and 2 were clocked about 130 ps before group 0, which
took that much from the reset's path into partition 2 (-135.5 ps).

The placement's repairs had put chains of up to six RVT buffers on the test
clock nets, which are held at 0 in the functional mode, and the trees of the
test mode were then built above them. ``flow/place.tcl`` now keeps those nets
out of the repairs. After the test trees are built, buffers at each
partition's ``test_clk`` pin and at the test input of the top's clock mux
bring every group and the top's registers to the latest group's mean. The
first attempt (``closure_04d`` and ``closure_04e``) aligned at SS alone: 26
buffers at the clock mux gave 338 ps at SS and 234 ps at FF, where the offset
they stood in for was about 140 ps, so the top's registers were about 95 ps
late at FF, and the test-mode ECO padded partition 1's ``res_data`` outputs
with up to 10 hold buffers, which broke functional setup by 118.1 ps (LT).
With the trees built on clean nets and the count chosen on both corners, the
clock mux took one buffer and each partition's ``test_clk`` pin one to five
(``closure_04h``).

.. list-table::
   :header-rows: 1

   * - top, flat timing
     - ``release_1_0``
     - SS alignment, old trees (``closure_04d``)
     - both corners, clean trees (``closure_04g``)
   * - shift setup at SS (ps)
     - -135.5 (``rst_n`` into partition 2)
     - +28.3
     - +157.2
   * - shift hold at SS, FF (ps)
     - -188.0, -100.0
     - +23.8, -7.9
     - +22.4, +8.8
   * - port skew in shift at SS (ps, window 500)
     - 281.9
     - 23.5
     - 21.2

Top: reset into group 1
-----------------------

In shift and capture the tester applies ``rst_n`` 1 ns after group 0's edge,
and partitions 2 and 3 take it 1,250 ps before group 1's edge, so the top has
250 ps for it. The partitions' views leave out the synchronizers' test-mode
bypass behind the pin, so no top check saw the path, and release 1.0 took 343
ps through slow RVT buffers. A bound of 200 ps from the port to those two pins
in the functional constraints, where ``rst_n`` is not clocked, leaves 50 ps
for the derates of the two groups' trees. A bound in the test constraints
counted the input delay's reference latency too (-502 ps on ``closure_04c``)
and was dropped. In flat timing the pins are hierarchical and the bound is
left out, since the whole path is timed there.

M7 straps in the partition channels
-----------------------------------

The partitions stand every 12 M7 pitches with their east edges 1.944 um past
a pitch, and no M7 pair of the top's core grid fell in the 1.46 um between
two halos. The grid then filled each channel with M7 pieces of its own, 61 of
them 32 nm wide, whose V7 vias broke ``V7.M7.EN.1``. The pairs now start at
3.32 um, so a pair spans 3.048 to 4.296 um of each pitch inside the channel
(2.944 to 4.400 um). The new floorplan holds no M7 piece narrower than a
strap, and the sign-off DRC of ``closure_04c`` found no ``V7.M7.EN.1`` marker
in the 265 windows where release 1.0 had two.

Flat timing: freed paths
------------------------

On ``closure_04c`` flat timing stopped in shift and capture at SS. The chain
section read the levels that a listed path crosses after a second path
search, which frees the paths of the first. The count of failing chain paths
now comes first.

Top: margin for flat timing
---------------------------

On ``closure_04g`` flat timing missed by 3.4 ps at SS in BIST on
``ren_src2[8]``, a path of the top alone that sign-off read with margin. The
top's setup margin went from 5 to 15 ps (``closure_04h``).

.. list-table::
   :header-rows: 1

   * - top
     - setup margin 5 ps (``closure_04g``)
     - 15 ps (``closure_04h``)
   * - finish stage, setup at SS and hold at FF (ps, LT)
     - +5.8, +9.9
     - +15.3, +12.7
   * - sign-off setup at SS, hold at FF, every mode (ps)
     - +4.9, +8.6
     - +13.4, +10.9
   * - flat setup at SS, func and BIST (ps)
     - +3.2, -3.4 (``ren_src2[8]``)
     - -6.2, -6.2 (``res_valid[7]``)

The margin gave sign-off more room but did not close flat timing: in
``closure_04h`` the path from ``u_retire.flush_q`` to ``res_valid[7]``, a
chain of seven RVT slew buffers, reads -6.2 ps flat, while sign-off passes
every slack item. The output delay counts from the reference register that
the constraints pick near the mean clock arrival. Flat timing picks a
register of partition 2, clocked at 383.1 ps at SS (early arrival), and a
timing session of the same top layout with the top's constraints alone picked
a register of the top clocked at 430.9 ps, where that path has +36.4 ps. The
top's paths to its ports therefore have up to about 45 ps less in flat
timing than at the top's own sign-off. Flat shift and capture pass at both
corners in both runs.

The targets check runs the constraints in a bare interpreter, where the
reset bound's first test for hierarchy (``!`` on ``is_hierarchical``) met an
empty answer and stopped the top's clock-slew line; CI caught it at
``ae4b39c`` (``targets-bad``), and the bound now tests with ``string is
false``.

Not checked in the trials
-------------------------

The trials ran the sign-off command's timing, electrical and clock groups and
its DRC, not the rest, and none of them was a clean build. The clock group ran
on ``closure_04c`` only, and the DRC group on ``closure_04c`` only.

In the release run
------------------

The clean run at ``f94b255`` (``release_1_1``) gave the figures of
``closure_04h`` at the top: every slack item and the DRC pass (setup +13.4 ps
at SS, hold +10.9 ps at FF, no ``V7.M7.EN.1`` marker), and flat timing
misses by 6.2 ps on ``res_valid[7]`` in func and BIST at SS alone.
