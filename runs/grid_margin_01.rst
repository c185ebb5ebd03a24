Drop margin of both grids
=========================

The last whole sign-off run of main read the partition's VDD drop at 0.392%
against its 0.4% share and the top's VSS drop at 1.93% against 2.0%. Port
buffers and scan flops still to come will add 10 to 15% to the partition's
power, and with it to the top's current, so neither grid would hold. Both
grids were changed, and each change was compared first with a static estimate
on the routed layouts and then checked with the sign-off command's power and
ir groups where they could run.

Estimate
--------

The estimate is ``analyze_power_grid`` in OpenROAD on the routed layout, with
each instance's power from the sign-off run's ``power/instances.tsv`` (cells
renamed since that run take the mean of their master), the sign-off's sheet
and cut resistances, the 0.7 V supply, and the feed that sign-off uses: the M6
supply pins for the partition, the bumps' M9 feed points for the top. Each
variant's grid was built again by the flow's grid script on the routed layout,
with the router's grid commands. On sign-off's own layouts the estimate gave
exactly the sign-off figures (partition 2.75 mV VDD and 1.86 mV VSS, top
13.5 mV VSS, top shift 3.12 mV VSS), so it can stand in for the ir group at a
given power. Static drop is linear in current, so the figures for 15% more
power are the measured ones times 1.15.

Partition
---------

The drop of the current run was built up in the rail just below the west
macro of the bottom row. The voltage file showed that whole rail at one level,
far below the rows around it::

  clkbuf_leaf_25__03292_,VDD,M1,5.1840,29.4300,0.697253
  FILLER_108_10,VDD,M1,0.5940,29.4300,0.697271

The row below, at 28.89 um, read 0.30 mV of drop there, and this one 2.73 mV.

The router's grid builder warned of the same rail, and of one beside each of
the 16 macros::

  [WARNING PDN-0257] Rails beside macro u_bank.gen_port\[0\].u_regfile.u_macro
  have no via up over two pitches of the straps: VDD (0.0000, 29.4210) -
  (11.2320, 29.4390) on M2

The macro grid's halo was the 0.54 um placement halo, so the core's M5 straps
stopped 0.02 um above that rail and took no via to it. The rail, 0.018 um
wide on M1 and M2, fed its row from the pin channel 6 um east. The grid's halo is
now a setting of its own, 0.27 um, and the straps reach the rail. All 16
warnings are gone. The worst point moves to the clock buffers at the channel
edges beside the macros, which draw through one via stack each.

A denser M5 was tried as well. At 1.8 um the estimate fell to 0.20% VDD and
0.24% VSS, but the via stacks from the rails to M5 took M3 and M4 tracks.
Global route still closed, but half of the die asked for more than detailed
routing can fill (43% at the 2.7 um pitch), 10,454 tracks stood over 115%
against 6,325, and setup fell from -41.5 ps to -78.8 ps. At 1.35 um global
route failed with overflow on M4. Offsets of the 2.7 um straps other than
0.3 um, and straps 0.216 um wide, lost the vias of the VSS rail on the die's
south edge (0.65 to 0.76%), so the M5 straps stay as they were.

.. list-table::
   :header-rows: 1

   * - partition grid
     - VDD
     - VSS
     - global route
   * - sign-off of main, its layout
     - 0.392%
     - 0.265%
     - 
   * - estimate, current routed layout, halo 0.54 um (route of main)
     - 0.42%
     - 0.29%
     - 0 overflow, 5,795 tracks over 115%
   * - estimate, halo 0.27 um
     - 0.30%
     - 0.29%
     - 0 overflow, 6,325 tracks over 115%
   * - estimate, halo 0.27 um, M5 every 1.8 um
     - 0.20%
     - 0.24%
     - 0 overflow, 10,454 tracks over 115%
   * - sign-off ``grid_margin_01s``, halo 0.27 um
     - 0.315%
     - 0.318%
     - 
   * - the same at 15% more power
     - 0.36%
     - 0.37%
     - 

The sign-off run read 24.65 mW and placed both worst points at the
partition's clock root buffer ``clkbuf_0__03292_`` at (42.39, 75.33) um, in a
pin channel. In shift, the drop is 0.054% VDD and 0.040% VSS
(``grid_margin_01ss``, 5.70 mW), against 0.05% and 0.04% before.

Top
---

The top's drop was highest over the last partition. The bump array started
half a pitch from the west edge, so on the 623.7 um die its twelfth column
stood at 575 um and the east 49 um had no bump, against 25 um at the west
edge. The partitions read from 9.6 mV (partition 3) to 13.5 mV
(partition 7) of VSS drop. Centred, the array takes 13 columns with 11.85 um
left at each edge, and 26 bumps a rail instead of 24. That alone brought the
estimate only to 1.88%, with the worst point at the top's own input buffers
in the middle of the south edge. Most of the drop lay in the M8 and M9 mesh,
1.6 um straps every 12.5 um. It is now 2.0 um, the layers' widest, every
10 um. The top routes no signals above M7, so the mesh costs no tracks.

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD func
     - VSS func
     - VDD shift
     - VSS shift
   * - sign-off of main
     - 1.02%
     - 1.93%
     - 0.22%
     - 0.45%
   * - estimate, current layout, old grid
     - 1.01%
     - 1.93%
     - 0.22%
     - 0.45%
   * - estimate, centred array
     - 
     - 1.88%
     - 
     - 
   * - estimate, centred array, mesh 2.0 um every 8.33 um
     - 
     - 0.92%
     - 
     - 
   * - estimate, centred array, mesh 2.0 um every 10 um
     - 0.80%
     - 1.02%
     - 0.15%
     - 0.19%
   * - sign-off ``grid_margin_01ts``, centred array, mesh 2.0 um every 10 um
     - 
     - 
     - 0.154%
     - 0.183%

The shift sign-off read 48.93 mW, with the worst VSS point at partition 2 and
the worst VDD point at a clock leaf buffer of the top at (343.44, 13.77) um.
At 15% more power the functional estimate reads 0.92% VDD and 1.17% VSS. The
top's own logic does not grow with the partitions, so this is an upper bound.

Not run
-------

The sign-off runs read the routed layouts of main with the grid built again
by the new scripts on them, not layouts routed around the new grids. The
top's functional sign-off ran but is no confirmation. It counts each partition
with the power of the partition's own run only where that run read the same
GDS, and the power and ir groups read none, so the partitions drew nothing
(15.9 mW in all). Its functional figures above are the estimate's. The
partition's global route was run with the new grid and closed. Its detailed
route, the top's floorplan to route with the wider mesh, and the sign-off's
drc, lvs and timing groups on either level were not run. The growth of 15%
was applied evenly, while the port buffers will stand at the partition's
edges.
