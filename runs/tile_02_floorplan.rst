Tile: floorplan, pins, power grid and abstract
==============================================

The floorplan stage sizes a square core from the synthesized cell area at 50% utilization with the
monitor hole added, so the side is ceil(sqrt(2821.2 / 0.5 + 144) / 0.27) x 0.27 = 76.14 um, and the
die adds 1.08 um on each side.

::

   floorplan: 25784 instances, cell area 2821.2 um2, core 76.14 um, die 78.30 um
   [INFO IFP-0102] Core area:                         5797.300 um^2
   monitor hole: 52.704 52.650000000000006 64.70400000000001 64.65
   [INFO RSZ-0026] Removed 1729 buffers.

The hole is snapped to the site (x) and row (y) grid, 0.02 um and 0.08 um off the exact 75% point.
It is a placement blockage and an obstruction on M1 to M6. Rows that cross it are cut into a west and
an east part, so end caps close them at its sides. Free area is 5,653 um2 and the starting
utilization 0.499.

Pins
----

Channel pins are placed from the port names, 20 in and 20 out per segment, interleaved at 0.192 um
on the M5 (north, south) and M4 (east, west) tracks, ending 1 um short of the north-east corner of
the quadrant whose segment they carry. The 50 frame, clock, reset and scan pins take the middle of
the south edge (34.35 to 43.95 um), so the south group of cluster column 0 moves west of them
(26.17 to 33.85 um). Pins are 0.4 um long and lie inside the die edge.

Power grid
----------

M1 and M2 rails, M5 and M6 pairs at a base pitch of 9.504 um (four pairs per quadrant, at the same
places in each), and three more pairs in the middle half of each quadrant, where the crossbar and LUT
pairs sit, which halves the pitch over the cluster cores. The straps that cross the hole are cut by
its obstructions, and full-length M5 pairs beside its west and east sides and M6 pairs beside its
south and north sides close a ring on which the cut straps end. The M6 straps are the supply pins.

::

   pdn: base strap pitch 9.504 um
   pdn: M5 core pairs centred from 9.50 um from the core edge, 3 pairs
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first run left the held kit cells off the supplies: global_connect skips cells under dont_touch
(``[WARNING ODB-0383] ... is marked do not touch and will be skipped in global connections``, 5,004
cells). The stage now lifts the hold around global_connect and counts unconnected supply pins after
pdngen, which reads 0. A first grid with a 10.8 um base pitch gave cluster 0 one extra pair and
cluster 3 two, because the quadrant is not a multiple of the pitch, so the pitch is now derived from
the quadrant.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` from the grid database: 78.30 x 78.30 um, 370 signal
pins on M4 and M5, VDD and VSS on M6 (20 rectangles each), and M1 to M6 obstructed over the whole
tile, hole included, so the top routes over the tile on M7 only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 78.30 x 78.30 um (about 70 planned)
   * - core
     - 76.14 x 76.14 um, 282 rows
   * - hole
     - 12 x 12 um at (52.704, 52.650)
   * - taps and end caps
     - 1,062
   * - starting utilization
     - 0.499

Rail under the hole's south edge
--------------------------------

The hole's south edge lies on a row edge, so the M1 and M2 rail there is cut over the hole's width,
while the row below it still ran under the hole. The cells placed there had no VDD, which pdngen's own
check did not see at the grid stage (no cells yet) and the constraint step of CI did on the placed
tile:

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (53.730um, 52.641um) - (54.378um, 52.659um), layer: M1.
   [WARNING PSM-0039] Unconnected instance place1791/VDD at location (53.892um, 52.650um).

Rows whose edge touches the hole are now cut too. check_power_grid on the placed tile is clean in all
three modes, and the tile has 1,062 taps and end caps.

Not checked: the static IR drop of this grid under the virus load (no power analysis was run), and
DRC of the ring corners, which only routing and the deck will show.
