Top congestion, threshold share after routing and test-group references
=======================================================================

Runs ``closure_03a`` to ``closure_03d``. The base is a clean ``make
signoff`` at commit ``3a75360`` (8 threads, build under /var/cache), stopped
during the top's detailed routing once the cause below was found. The trials
took that run's databases (the partition's ``9_eco.odb``, the top's
``4_stitch.odb`` and the partition views) and ran the changed stages alone
with the same thread count. Figures are the layout tool's stage reports:
setup at SS and hold at FF.

Top: detailed routing that did not converge
-------------------------------------------

At ``3a75360`` global routing of the top ended with 8 tracks of overflow on
M2, all in one spot::

  [INFO GRT-9011] Tightest area (302.1, 11.4) (304.4, 13.7) um: 120% of what detailed routing can fill; 1.6% of the die is above 100%.

and detailed routing was still at 74 violations in its eighth iteration after
46 minutes, every one of them between x = 280 and 320 um and y = 20 and 40
um, in the top region between partitions 3 and 4, just above the south-edge
ports. Cell area in 10 um bins of the top region (``7_groute.def``) showed
why: the bins at x = 280 to 310 um and y = 20 to 40 um were 92 to 100% full,
against 65 to 80% in the rest of the region and under 25% in its upper half.
Of the 6,800 cells in that spot, 2,182 were slew buffers and 845 rebuffers
from the repairs after global placement, which place a buffer beside the
cells that it drives; the rename map's and free vectors' wide fanout trees
meet there.

Fix: ``flow/place.tcl`` spreads the repaired netlist again
(``global_placement -incremental -routability_driven``) to the level's
``place_spread_density`` (0.55 at the top, unset in the partition), then
repairs slew and setup again before legalisation.

.. list-table::
   :header-rows: 1

   * - top, stage
     - ``3a75360``
     - spread (``closure_03b``)
   * - fullest 10 um bin of the top region after placement
     - 100%
     - 61%
   * - global route, first routes' overflow (tracks)
     - 10,209
     - 3,825
   * - global route, final overflow (tracks)
     - 8 (M2)
     - 0
   * - setup at global route (ps)
     - -36.2
     - -4.2
   * - detailed route
     - 74 violations after 46 minutes, stopped
     - 80 s, 21 violations left
   * - setup, hold after routing (ps)
     -
     - +6.3, +11.2

The 21 violations left are end-of-line rules on M7 between shapes of VDD or
VSS alone (14 ``Lef58EolKeepOut``, 7 ``Lef58SpacingEndOfLine``), at x =
73.4, 203.0 and 419.0 um, in the channels beside partitions 1, 3 and 5. No
signal net is among them.

Partition: SLVT share after routing
-----------------------------------

The threshold recovery ran at placement only (``cluster_thresholds``). The
clock tree, the routed repairs and the test-mode ECO then added SLVT buffers
and turned cells to SLVT, and the final partition held 37.9% SLVT cells
against the 35% target (``targets-prf_cluster`` failed). The finish stage now runs the same recovery after its repair, but leaves the
clock network (any cell that drives a net of clock type) and the registers
alone: a slower register needs more hold time, and every other cell only
gets slower, which hold gains from. A swap keeps the cell's footprint and
pins, so the wires stand.

.. list-table::
   :header-rows: 1

   * - partition, finish stage
     - ``3a75360``
     - recovery after routing (``closure_03a``)
   * - SLVT cells
     - 37.9% (8,759 of 23,119)
     - 28.7% (6,638 of 23,119)
   * - cells swapped
     -
     - 3,585
   * - setup, hold (ps)
     - +0.3, +7.9
     - +0.3, +7.9

Top: test groups without a register of the top
----------------------------------------------

In shift and capture the ports of each stagger group count from the mean
clock arrival at that group's registers. Groups 1 to 3 clock only
partitions, whose registers the views hide, so the mean arrival found no
register and the scan and per-cluster inputs of partitions 2 to 7 counted
from the clock's edge at its port. The test clock reaches partition 6's
``test_clk`` pin 335.7 ps later at SS, and its view's hold arc adds 163.5 ps,
so the test-mode ECO read ``scan_in[21]`` at -303.8 ps and padded it with up
to 22 hold buffers. Those paths are also timed in the functional mode, where
the padded ``scan_in[22]`` then missed setup by 310.8 ps.

Fix: in the top's shift and capture constraints a group without a register of
the top counts from the ``test_clk`` pin of its first partition, the nearest
point of the group's tree that the top can see. Against that pin an input
must still hold through the partition's own insertion delay, which the
view's hold arc carries.

.. list-table::
   :header-rows: 1

   * - top (spread layout)
     - group port reference (``closure_03c``)
     - first partition's ``test_clk`` (``closure_03d``)
   * - shift hold before the ECO, SS and FF (ps)
     - -303.8, -182.3
     - +40.7, +11.5
   * - functional setup after the finish stage (ps)
     - -310.8 (``scan_in[22]``)
     - +3.6

Not checked in the trials
-------------------------

The trials were not run through the sign-off command but for one: the top's
timing and electrical groups on the spread layout with the test-group
references (``closure_03d``), with the partition views of ``3a75360``, passed
every slack item (setup +5.3 ps, hold +11.4 ps) and every electrical item.

In the release run
------------------

The clean run at ``dbf7a90`` (``release_1_0``) confirmed the three fixes and
found two costs:

* The top routed in the same way, with the 21 end-of-line violations on VDD
  and VSS alone; they are 32 nm slivers of M7 straps that the grid keeps at
  the partitions' halo edges, and the sign-off command's DRC marks two of
  their vias (``V7.M7.EN.1``). LVS passes.
* The partition's SLVT share is 28.8%, and a speed-up pass added before the
  recovery (``flow/threshold_repair.tcl``) took its setup from -0.9 ps to
  +2.1 ps at sign-off. The recovery also slowed the partition's ``iss_*``
  input paths to within 15 ps of its budget, and the top, whose reference
  register is clocked about 57 ps after the partitions' port registers, then
  missed setup by 15.7 ps into those pins, where it had passed on the views
  written before the recovery.
* Shift hold at the top passes at sign-off (+13.8 ps at FF).
