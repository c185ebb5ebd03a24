Global route overflow in the middle columns
===========================================

Runs ``cluster_groute_01`` to ``cluster_groute_04``, global routing on M2
to M6 after the clock tree, judged at global route alone.

Cause
-----

The first global route ended with 48,643 tracks of overflow, and 39% of
the die asked for more than detailed routing can fill, up to 255% near
(37.6, 83.2) um. The congestion report put nearly all of it on
horizontal edges between x = 19 and 44 um and y = 60 and 130 um: the two
inner macro rows and the bands between them, where M2 and M4 are blocked
over the macros. The nets there were chain data wires (``xbar_*_data_*``)
and the gather terms. Two causes added up:

- the pin plan put 1,150 chain wires over the macro rows and filled the
  bands with chain pins for the inner rows;
- placement packed the cells at 62% density into the middle columns,
  although standard cells use only a quarter of the free core.

Fix
---

The macro rows now take 800 chain wires, each band at most half of its
free tracks (``band_chain_share``), and the rest go to the north and south
parts. Global placement runs routability driven at a target density of
35%.

.. list-table::
   :header-rows: 1

   * - pins over rows, band share
     - placement density
     - edges short of tracks
     - die over capacity
   * - 1,150, all
     - 0.62
     - 6,716
     - 43%, up to 256%
   * - 1,150, half
     - 0.62
     - 4,282
     - 46%, up to 222%
   * - 800, half
     - 0.62
     - 2,304
     - 41%, up to 189%
   * - 800, half
     - 0.35, routability driven
     - 0
     - up to 137%, "most such dies close"
   * - 800, half
     - 0.45, routability driven
     - 0
     - up to 141%, "one in four on asap7"

Layer adjustments are 0.1 on M2 and none above. With the first settings
the stock 0.25 left 48,643 tracks of overflow and none at all left 48,532,
so capacity was not the limit. Setup at placement moved from -19.9 to
-39.4 ps with the lower density.
