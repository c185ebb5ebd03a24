Hold cells past their target in release 1.4
===========================================

Release 1.4 (run ``release_1_4``, commit ``cf9ec9e``) places 2,095 hold
cells in each ``prf_cluster`` partition and 3,026 in the ``hunza_prf`` top
(``runs/placed_cells_01.rst`` classes them by the ``hold`` instance name).
They come from ``repair_timing -hold`` after the clock tree and at global
route, from the routed repairs and from the routed test-mode ECO
(``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/eco.tcl``,
``flow/eco_hold.py``). Run ``hold_buffers_01`` counts how many of them
serve a margin rather than a violation. Nothing in the design, the settings
or the release build was changed.

Method
------

``make hold-buffers HOLD_RELEASE=/var/cache/hunza/build-relH CPUS=14`` runs
``scripts/hold_buffers.py``, which copies each level's sign-off layout
(``signoff/LEVEL/layout/final.odb``) and its SS and FF parasitics into
``build/hold_buffers/`` and times the layout with ``scripts/hold_buffers.tcl``
in OpenROAD, one thread on core 14. The session reads the Liberty files that
sign-off's own run of that mode and corner lists, the parasitics before and
after the SDC as sign-off does, and the project's constraints. Three
sessions a level are run: the functional and shift modes at FF, with the
worst end through each hold cell, and the functional mode at SS. Each
session must give sign-off's worst hold and setup slack within 0.01 ps, or
the script stops. At both levels all three did (hold +3.986 ps and setup
+47.483 ps in func at FF at the partition, for instance). The top's sessions
took about five minutes each.

For each hold cell the script reads its delay (the larger of rise and fall,
at the early arrivals), the worst hold slack of the paths through its output
at FF in both modes and at SS, the worst setup slack through it at SS, and
the end that its worst hold path reaches. The end's own hold slack comes
from sign-off's table (``timing/MODE/FF/sta.tsv``). Each cell is judged in
the mode of the repair that made it:

.. list-table:: targets
   :header-rows: 1

   * - repair
     - mode
     - target at the cell's end
   * - after the tree and at global route (functional), routed repair
     - func
     - ``hold_margin`` (8 ps partition, 0 ps top)
   * - after the tree (test mode, the stage's last hold repair)
     - shift
     - ``test_hold_beyond`` past 0 ps (15 ps)
   * - routed test-mode ECO
     - shift
     - ``test_hold_margin`` + ``test_hold_beyond`` (23 ps partition, 25 ps top)

A cell counts as removable if taking its delay out keeps every path through
it, through the hold cells before it in its chain and through those after it
at or above the target, in the functional mode at FF and SS and in the shift
mode at FF, where a functional cell must keep ``test_hold_margin`` so that
the ECO would not pad the end again. Cells are tried from the smallest
delay up, and each removal is charged to the chain before it and after it.
The removal was not tried in the timer (see Not checked).

The delay cells are compared from the kit's SS and FF Liberty
(``asap7sc7p5t_INVBUF_RVT``) at one input transition and a 1 fF load. The
flow's don't-use list (``flow/load.tcl``, ``tools/synth.tcl``) bars
``*xp*_ASAP7*``, which was set to keep the thin ``xp`` gates out of setup
repair (``runs/cluster_chain_budgets.rst``) and also bars ``HB1xp67`` to
``HB4xp67``, so every hold cell of the release is a ``BUF``.

Results
-------

.. list-table:: hold cells past their target
   :header-rows: 1

   * - figure
     - prf_cluster
     - hunza_prf
   * - hold cells
     - 2,095
     - 3,026
   * - ends served
     - 1,136
     - 1,554
   * - ends past their target (cells)
     - 1,125 (2,063)
     - 1,532 (3,004)
   * - median excess of those ends
     - 18.8 ps
     - 24.5 ps
   * - ends past their target by 50 ps or more (cells)
     - 14 (16)
     - 626 (1,429)
   * - ends at or under their target (cells)
     - 11 (32)
     - 22 (22)
   * - cells removable with the margins unchanged
     - 908 (43%)
     - 1,784 (59%)
   * - the same, with the ECO's ends held at the test margin
     - 912
     - 2,190
   * - cells on paths with under 50 ps of setup slack at SS (removable)
     - 928 (398)
     - 7 (0)

Almost every end that a hold cell serves stands past its target at
sign-off, and half of them by more than one ``BUFx2`` delay (14.8 ps at FF
on average). The global-route repair has the largest removable share (596 of
908 cells), the repair after the tree 302 of 1,160. Of the 22 test-mode
cells, 9 can go, none of the ECO's three. The 1,151 cells that stay on ends
past their target are held by another path through them, by the hold check
at SS, or by a delay larger than the excess of their end. The cells kept at
the test margin instead of the ECO's target add only 4 cells, so the test
mode's extra 15 ps costs little here.

At the top, 1,405 of the 1,567 cells of the global-route repair serve
output ports (``res_data`` 409 ends, ``res_uid`` 128, ``res_tag`` 48) that
sign-off reads 50 ps or more past the top's 0 ps margin, and 1,500 of the
1,567 are removable on sign-off's reading. The layout's session padded these
ports against its own port budgets, which sign-off reads differently
(``runs/closure_05.rst``), and sign-off's reading is the kinder one for hold
on port paths. Flat timing, which stands in for these paths, was not run
here, so the 1,424 removable cells on ends 50 ps or more past their target
are candidates, not a result. The ECO's 439 cells
hold the test target of 25 ps: only 2 can go, but 399 could go if the ECO's
ends kept only the 10 ps test margin, which would change what the ECO does
and so is outside this recovery.

A hold cell costs setup where it sits. 928 of the partition's hold cells
lie on paths with less than 50 ps of setup slack at SS, and 398 of them
are among the removable. At the top only 7 are, none of them removable.

The kit's delay cells give a chain's delay in fewer cells. ``HB4xp67``
gives 46.9 ps at FF, the delay of three ``BUFx2`` (14.4 ps each), in the
area of one ``BUFx4``, and slows at SS by the same ratio as the buffers
(2.26 against 2.20), so a chain turned into delay cells keeps about the same
setup cost. Of the 1,174 cells left in single-load chains after the removal,
the 552 in chains of two and three would become 236 delay cells, and all
1,174 would become 842 (101.6 um2 to 63.3 um2). At the top the 1,232 cells
left in such chains would become 875 (104.1 um2 to 61.3 um2). A single hold cell gains
nothing in count, but ``HB1xp67`` gives 16.4 ps against ``BUFx2``'s 14.4 ps
in 80% of its area and 59% of its input load.

Recommendation
--------------

With the margins unchanged, two changes could take out most of these
cells:

- A trimming pass after the last hold repair: in the routed stage after the
  ECO, on the flow's own extraction, remove the hold cells whose ends stand
  past their target by more than the cell's delay in every mode and at SS
  and FF, from the smallest delay up, route the changed nets again and
  check hold in both modes. In the partition this would reach up to 908
  cells, most of them from the global-route repair. At the top it would
  reach 360 cells on ends less than 50 ps past their target, and up to
  1,424 more on the output ports once flat timing agrees.
- Delay cells for hold repair only: lift ``HB1xp67`` to ``HB4xp67`` from the
  don't-use list for ``repair_timing -hold`` and for the ECO, and keep the
  ban on the thin gates for setup repair and synthesis. Chains of two or
  more would shrink to about a third of their cells. Whether the repair
  picks these cells when they are allowed was not tried.

Neither can take out the cells of ends at or under their target (32 in the
partition, 22 at the top), the cells whose removal would break another path
through them or hold at SS (1,151 and 660), nor, with the test target kept,
the ECO's cells at the top (437 of 439).

Not checked
-----------

The removal was not tried. A first version of the script took the
removable cells out in the timer with OpenROAD's buffer removal, which
removed 4,057 buffers of the partition, every buffer rather than the 908
listed, so that trial was dropped. The removable count therefore rests on
delays added along each chain, with the wire of a removed cell's output
left to the cell before it, and is an estimate.

The capture and BIST modes, the shift mode at SS and the typical corner were
not read. Sign-off gives the same worst hold in capture as in shift and in
BIST as in func at FF, which suggests, but does not show, that they bind no
cell that the two modes read leave free. The stage of a test-mode cell after
the tree rests on the repair's cell numbers (the stage's last
``Inserted N hold buffers`` line of ``6_cts.log`` gives N). The delay cells
were compared from the Liberty tables alone.

Flat timing was not run on the trimmed top, and the top's port ends were
read with sign-off's port budgets alone.

Generated tables
----------------

The tables below are generated by ``scripts/hold_buffers.py`` from the
release build::

  python3 scripts/hold_buffers.py /var/cache/hunza/build-relH build/hold_buffers --level prf_cluster
  python3 scripts/hold_buffers.py /var/cache/hunza/build-relH build/hold_buffers --level hunza_prf

The top's run gives the delay cells' table again, which is left out below.

.. list-table:: the kit's buffers and delay cells (RVT), worst of rise and fall
   :header-rows: 1

   * - cell
     - area (um2)
     - input (fF)
     - FF delay (ps) at 10 ps, 1 fF
     - SS delay (ps) at 20 ps, 1 fF
     - SS over FF
   * - ``BUFx2_ASAP7_75t_R``
     - 0.0729
     - 0.577
     - 14.4
     - 31.5
     - 2.20
   * - ``BUFx3_ASAP7_75t_R``
     - 0.0875
     - 0.694
     - 13.3
     - 29.1
     - 2.18
   * - ``BUFx4_ASAP7_75t_R``
     - 0.1021
     - 0.582
     - 18.7
     - 41.2
     - 2.20
   * - ``BUFx6f_ASAP7_75t_R``
     - 0.1458
     - 1.333
     - 12.3
     - 26.6
     - 2.16
   * - ``HB1xp67_ASAP7_75t_R``
     - 0.0583
     - 0.338
     - 16.4
     - 36.2
     - 2.20
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.0729
     - 0.517
     - 25.4
     - 56.9
     - 2.24
   * - ``HB3xp67_ASAP7_75t_R``
     - 0.0875
     - 0.661
     - 35.6
     - 80.3
     - 2.26
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.1021
     - 0.802
     - 46.9
     - 105.8
     - 2.26

prf_cluster
-----------

Generated by ``scripts/hold_buffers.py`` from sign-off's timing at FF and SS: 2,095 hold cells. Targets: 8 ps in the functional mode, 15 ps for the test-mode repair after the tree, 23 ps for the routed test-mode ECO, and at least 8 ps in the test mode for every other cell.

.. list-table:: prf_cluster: hold cells by repair
   :header-rows: 1

   * - repair
     - cells
     - removable
     - removable, test mode held at its margin
   * - functional, after the clock tree
     - 1,160
     - 302
     - 302
   * - functional, at global route
     - 908
     - 596
     - 597
   * - functional, at detailed route
     - 5
     - 1
     - 1
   * - test mode after the tree
     - 19
     - 9
     - 12
   * - routed test-mode ECO
     - 3
     - 0
     - 0
   * - all
     - 2,095
     - 908
     - 912

.. list-table:: prf_cluster: hold cells by master, mean delay through the cell on sign-off's parasitics
   :header-rows: 1

   * - master
     - cells
     - FF delay (ps)
     - SS delay (ps)
     - removable
   * - ``BUFx2_ASAP7_75t_R``
     - 1,302
     - 14.8
     - 32.2
     - 718
   * - ``BUFx4_ASAP7_75t_R``
     - 635
     - 18.4
     - 40.0
     - 89
   * - ``BUFx2_ASAP7_75t_SL``
     - 94
     - 11.0
     - 19.6
     - 60
   * - ``BUFx2_ASAP7_75t_L``
     - 42
     - 10.9
     - 21.1
     - 28
   * - ``BUFx4_ASAP7_75t_SL``
     - 10
     - 14.5
     - 25.5
     - 6
   * - ``BUFx3_ASAP7_75t_R``
     - 5
     - 13.0
     - 28.5
     - 3
   * - ``BUFx3_ASAP7_75t_SL``
     - 5
     - 9.6
     - 16.9
     - 3
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 13.9
     - 27.8
     - 0
   * - ``BUFx6f_ASAP7_75t_SL``
     - 1
     - 7.7
     - 13.4
     - 1

.. list-table:: prf_cluster: ends served by hold cells, by hold slack at FF past the target
   :header-rows: 1

   * - excess over the target
     - ends
     - cells
     - removable cells
   * - 0 to 5 ps
     - 44
     - 170
     - 10
   * - 5 to 10 ps
     - 45
     - 110
     - 8
   * - 10 to 20 ps
     - 550
     - 904
     - 350
   * - 20 to 50 ps
     - 472
     - 863
     - 531
   * - 50 ps and more
     - 14
     - 16
     - 9
   * - at or under the target
     - 11
     - 32
     - 0
   * - all ends served
     - 1,136
     - 2,095
     - 908

.. list-table:: prf_cluster: cells per end past its target
   :header-rows: 1

   * - cells on the end
     - ends
     - cells
   * - 1
     - 605
     - 605
   * - 2
     - 282
     - 564
   * - 3
     - 116
     - 348
   * - 4
     - 95
     - 380
   * - 5
     - 12
     - 60
   * - 6 and more
     - 15
     - 106

.. list-table:: prf_cluster: hold cells kept, by reason
   :header-rows: 1

   * - reason
     - cells
   * - another path through it, or the SS hold, or its delay above the excess
     - 1,151
   * - its end at or under the target
     - 32
   * - the shift target alone (kept at the test margin it goes)
     - 4

Setup at SS: 928 hold cells lie on paths with less than 50 ps of setup slack (398 of them removable).

.. list-table:: prf_cluster: single-load chains kept after the removal, as HB1xp67 to HB4xp67 cells of at least their FF delay
   :header-rows: 1

   * - cells in the chain
     - chains
     - cells now
     - delay cells
     - area now (um2)
     - area as delay cells (um2)
   * - 1
     - 582
     - 582
     - 593
     - 49.9
     - 40.9
   * - 2
     - 123
     - 246
     - 123
     - 22.8
     - 10.7
   * - 3
     - 102
     - 306
     - 113
     - 25.9
     - 10.6
   * - 4
     - 5
     - 20
     - 5
     - 1.5
     - 0.5
   * - 5 and more
     - 4
     - 20
     - 8
     - 1.5
     - 0.6
   * - all
     - 816
     - 1,174
     - 842
     - 101.6
     - 63.3

prf_cluster summary: 2095 hold cells on 1136 ends, 1125 ends past their target (median excess 18.8 ps) with 2063 cells, 908 cells removable (912 with the test mode held at its margin)

hunza_prf
---------

Generated by ``scripts/hold_buffers.py`` from sign-off's timing at FF and SS: 3,026 hold cells. Targets: 0 ps in the functional mode, 15 ps for the test-mode repair after the tree, 25 ps for the routed test-mode ECO, and at least 10 ps in the test mode for every other cell.

.. list-table:: hunza_prf: hold cells by repair
   :header-rows: 1

   * - repair
     - cells
     - removable
     - removable, test mode held at its margin
   * - functional, after the clock tree
     - 901
     - 255
     - 255
   * - functional, at global route
     - 1,567
     - 1,500
     - 1,500
   * - test mode after the tree
     - 119
     - 27
     - 36
   * - routed test-mode ECO
     - 439
     - 2
     - 399
   * - all
     - 3,026
     - 1,784
     - 2,190

.. list-table:: hunza_prf: hold cells by master, mean delay through the cell on sign-off's parasitics
   :header-rows: 1

   * - master
     - cells
     - FF delay (ps)
     - SS delay (ps)
     - removable
   * - ``BUFx2_ASAP7_75t_R``
     - 2,171
     - 13.5
     - 29.7
     - 1,427
   * - ``BUFx4_ASAP7_75t_R``
     - 673
     - 17.1
     - 37.7
     - 182
   * - ``BUFx2_ASAP7_75t_L``
     - 117
     - 11.6
     - 23.1
     - 117
   * - ``BUFx2_ASAP7_75t_SL``
     - 38
     - 10.2
     - 18.7
     - 38
   * - ``BUFx4_ASAP7_75t_L``
     - 13
     - 15.0
     - 29.8
     - 13
   * - ``BUFx6f_ASAP7_75t_SL``
     - 8
     - 8.4
     - 15.1
     - 1
   * - ``BUFx4_ASAP7_75t_SL``
     - 2
     - 13.6
     - 24.8
     - 2
   * - ``BUFx3_ASAP7_75t_R``
     - 2
     - 13.4
     - 29.0
     - 2
   * - ``BUFx3_ASAP7_75t_SL``
     - 1
     - 10.2
     - 18.5
     - 1
   * - ``BUFx3_ASAP7_75t_L``
     - 1
     - 11.4
     - 22.2
     - 1

.. list-table:: hunza_prf: ends served by hold cells, by hold slack at FF past the target
   :header-rows: 1

   * - excess over the target
     - ends
     - cells
     - removable cells
   * - 0 to 5 ps
     - 295
     - 295
     - 0
   * - 5 to 10 ps
     - 107
     - 117
     - 0
   * - 10 to 20 ps
     - 275
     - 795
     - 197
   * - 20 to 50 ps
     - 229
     - 368
     - 163
   * - 50 ps and more
     - 626
     - 1,429
     - 1,424
   * - at or under the target
     - 22
     - 22
     - 0
   * - all ends served
     - 1,554
     - 3,026
     - 1,784

.. list-table:: hunza_prf: cells per end past its target
   :header-rows: 1

   * - cells on the end
     - ends
     - cells
   * - 1
     - 739
     - 739
   * - 2
     - 256
     - 512
   * - 3
     - 431
     - 1,293
   * - 4
     - 93
     - 372
   * - 5
     - 3
     - 15
   * - 6 and more
     - 10
     - 73

.. list-table:: hunza_prf: hold cells kept, by reason
   :header-rows: 1

   * - reason
     - cells
   * - another path through it, or the SS hold, or its delay above the excess
     - 660
   * - the shift target alone (kept at the test margin it goes)
     - 405
   * - shift hold below the test margin without it
     - 155
   * - its end at or under the target
     - 22

Setup at SS: 7 hold cells lie on paths with less than 50 ps of setup slack (0 of them removable).

.. list-table:: hunza_prf: single-load chains kept after the removal, as HB1xp67 to HB4xp67 cells of at least their FF delay
   :header-rows: 1

   * - cells in the chain
     - chains
     - cells now
     - delay cells
     - area now (um2)
     - area as delay cells (um2)
   * - 1
     - 562
     - 562
     - 562
     - 43.0
     - 34.0
   * - 2
     - 147
     - 294
     - 147
     - 28.6
     - 12.9
   * - 3
     - 104
     - 312
     - 138
     - 26.5
     - 11.7
   * - 4
     - 4
     - 16
     - 7
     - 1.4
     - 0.6
   * - 5 and more
     - 7
     - 48
     - 21
     - 4.5
     - 2.1
   * - all
     - 824
     - 1,232
     - 875
     - 104.1
     - 61.3

hunza_prf summary: 3026 hold cells on 1554 ends, 1532 ends past their target (median excess 24.5 ps) with 3004 cells, 1784 cells removable (2190 with the test mode held at its margin)

