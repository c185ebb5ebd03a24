Floorplan and ECO decisions in Python
=====================================

Run ``flow_scripts_01`` built both levels' layout stages with the outline,
the positions of the partitions and macros, the partition's port cells, the
threshold recovery and repair swaps, and the ends of the test-mode hold ECO
chosen by the Python scripts of ``flow/`` (``doc/flow.rst``) instead of the
stages' own Tcl, at commit ``d4dcc93``. It ran at eight threads on three cores
(``make build/prf_cluster/final.def CPUS=12-14 THREADS=8``, and the top's
stages by the same commands as ``flow/flow.mk``). Both levels started from
release 1.2's synthesized netlists, and the top from release 1.2's partition
views, so the run compares the two flows on the same inputs. The run's
question was whether the move changes any decision.

Result
------

Every DEF of both levels equals release 1.2's byte for byte (``cmp``), from
``2_floorplan.def`` to ``final.def``, and so do both ``final.v`` netlists.
The stages print the same outline and counts as before:

.. code-block:: text

   outline: macros 3745.3 um2, cells 1822.2 um2, 61.34 x 198.18 um at 45.8%
   outline: 623.70 x 207.90 um, partitions 61.34 x 198.18 um every 64.80 um, top region 82.94 um wide
   port cells: 215 gates of ports alone and 1281 gates to outputs turned inverting, 1803 inputs and 646 outputs buffered at their pins, 243 feedthroughs buffered midway
   threshold repair: 51 swaps to a faster threshold, of 98 proposed and 54 tried

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - decision
     - kept
     - proposed
   * - ``prf_cluster``
     - ``5_place``
     - threshold recovery
     - 4,752
     - 5,251
   * - ``prf_cluster``
     - ``9_eco``
     - hold ends padded to 23 ps
     - 2
     - 2 of 9,701 ends
   * - ``prf_cluster``
     - ``10_finish``
     - threshold repair
     - 51
     - 98 on 27 paths
   * - ``prf_cluster``
     - ``10_finish``
     - threshold recovery
     - 3,595
     - 5,635
   * - ``hunza_prf``
     - ``5_place``
     - threshold recovery
     - 10,170
     - 14,811
   * - ``hunza_prf``
     - ``9_eco``
     - hold ends padded to 25 ps
     - 4
     - 4 of 13,740 ends
   * - ``hunza_prf``
     - ``10_finish``
     - threshold repair
     - 352
     - 733 on 200 paths
   * - ``hunza_prf``
     - ``10_finish``
     - threshold recovery
     - 12,127
     - 17,678

Each kept swap count equals the count that release 1.2's logs give for the same
step. A repair swap that is proposed but not tried belongs to a path whose end
met the margin first, or to a cell that an earlier path had already made
faster.

The first attempt at the top's floorplan stopped in the grid script, which
used the database unit that the old outline script had set; the floorplan
stage now sets it.

Not run
-------

Synthesis, the partition's views and the top's synthesis were not rebuilt,
and neither the sign-off command nor the whole of ``make ci`` was run. Of
CI's steps, ``make ci-floorplan`` (the floorplan check, the targets check's
failing cases and ``make scripts-bad``) passed.
