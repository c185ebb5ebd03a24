Top BIST status budget
======================

Runs ``top_place_01`` and ``top_place_02``: the top synthesized with the
partition as a black box under its placed slow view, floorplanned, stitched
and placed.

Cause
-----

``mbist_done`` is the AND of the eight partitions' done bits, taken in the
top region and sent to the port at the middle of the south edge. With half a
period outside at the top and 250 ps allowed for the run across the top,
partition 7's bit missed::

  g_cluster[7].u_cluster/mbist_done  113 ps (partition view)
  eleven buffers and two AND gates   432 ps
  mbist_done (out)                   slack -19.4 ps

Fix
---

The status is static (it changes once, at the end of a run), so the top
now leaves it 400 ps outside and the partition 850 ps, 450 ps of which are
for the run to the top region and the port.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - failing endpoints
   * - ``top_place_01``
     - -19.4
     - 1
   * - ``top_place_02``
     - +30.5
     - 0
