SLVT share of the placed partition
==================================

Run ``cluster_vt_01``.

Cause
-----

Synthesis left 31.9% of the partition's cells in SLVT. Setup repair in the
layout then turned cells to SLVT wherever it gained time, and the placed
partition held 5,861 SLVT cells of 15,205 (38.5%), over the 35% target. The
repair's own power recovery changed nothing while the chain-input paths
miss.

Fix
---

After setup repair a short pass turns SLVT cells to LVT, then LVT cells
to RVT, wherever every pin keeps 15 ps of setup slack
(``threshold_margin``); a swap that breaks the margin is taken back.
Keeping the thresholds during repair instead (``-skip_vt_swap`` with
``-keep_sizing_vt``) held SLVT at 28% but cost 80 ps of WNS.

.. list-table::
   :header-rows: 1

   * - placement
     - SLVT cells
     - share
     - func WNS (ps)
   * - repair alone
     - 5,861
     - 38.5%
     - -68.8
   * - thresholds kept in repair
     - 4,256
     - 28.0%
     - -148.7
   * - repair, then recovery
     - 4,699
     - 30.9%
     - -69.5

The margin is thin for the clock tree and routing to come; those stages
should check the share again.
