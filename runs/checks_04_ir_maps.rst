Checks: IR maps, hot spots and the footprint bound of the summed drop
======================================================================

The static IR maps of both levels at the virus load are drawn from the sign-off outputs, and the
summing check now bounds the top's part under each tile by the top's worst drop over that tile's
footprint. The figures of the sections below come from the sign-off outputs of the second full
sign-off (``build/signoff/efpga_tile/ir`` and ``build/signoff/efpga_top/ir``, with each level's power
table, netlist and DEF), where the top was still fed over its whole M9 straps. The pictures now in
``doc/`` are those of the clean full sign-off, whose top is fed at its bumps (last section). The
supply is that of the power corner, SS at 0.63 V.

Pictures
--------

``make ir-maps`` runs ``scripts/power/ir_maps.py`` with klayout's python on the folders named by
``SIGNOFF_TILE`` and ``SIGNOFF_TOP`` and writes three pictures into ``IR_MAPS`` (``doc`` by default).
The pictures in ``doc/`` are generated files, made by that target, and are remade whenever the
sign-off maps change.

.. list-table::
   :header-rows: 1

   * - picture
     - content
   * - ``doc/ir_tile.png``
     - the tile's own drop at the virus power, VDD and VSS side by side
   * - ``doc/ir_top.png``
     - the top's own drop at the virus power, VDD above VSS, with each tile's single node and its value
   * - ``doc/ir_sum.png``
     - both levels summed at 1.25 times the virus power over the whole macro, each tile's own map raised by
       the top's footprint bound of that copy

Each map shows the worst drop of the map points in bins of 1.08 um (tile) or 2 um (top and sum), so
that no hot point is averaged away. The colour scale is given in mV and in percent of 0.63 V. The worst
point of every panel is ringed in red and labelled. The tile outline, the cluster quadrants and the
monitor hole are drawn in every tile, and the top's panels show the eight footprints.

::

   VDD: tile 2.31 mV 0.366% at (1.32, 32.67), top 2.70 mV 0.429% at (313.82, 0.81),
     summed at 1.25 x 5.38 mV 0.853% at (285.58, 45.63)
   VSS: tile 2.21 mV 0.350% at (1.32, 30.78), top 2.26 mV 0.359% at (136.27, 1.08),
     summed at 1.25 x 5.47 mV 0.868% at (285.58, 130.14)
   IR MAPS written to doc: ir_tile.png, ir_top.png, ir_sum.png (supply 0.63 V at SS)

With the top folder missing, the target prints ``IR MAPS FAIL: missing sign-off folder ...`` and exits
non-zero.

Hot spots in the tile
---------------------

The tile grid has M1 and M2 rails of 0.018 um at a 0.54 um pitch, and M5 and M6 strap pairs at a base
pitch of 9.504 um. Over the middle half of each quadrant, which holds the cluster's crossbar and LUT
pairs, a further pair stands halfway between the base pairs in both directions, so the cores see a
4.752 um pitch. The hole cuts the rails and the straps that cross it, and a ring closes it: an M5 pair
0.4 um off its west and east sides and an M6 pair 0.4 um off its south and north sides, on which the cut
straps end. The M5 pairs (VSS to the west, VDD 0.192 um east of it) are centred at x = 5.77, 10.52,
15.28, 20.03, 24.78, 29.53, 34.28, 43.79, 48.54, 52.09 (ring), 53.29, 58.04, 62.80, 65.20 (ring), 67.55
and 72.30 um, and the M6 pairs follow the same pattern in y.

The rails are narrow (at the sign-off's sheet resistance a 0.018 um M1 rail has about 70 ohm per um),
so the worst points are where a rail runs farthest from a strap rather than where the current is
highest.

.. list-table:: Drop of the tile alone at the virus power
   :header-rows: 1

   * - region
     - VDD worst
     - VSS worst
     - grid there
   * - whole tile
     - 2.305 mV (0.366%) at (1.32, 32.67), ``input2597``
     - 2.205 mV (0.350%) at (1.32, 30.78), ``output2777``
     - west edge of cluster 0's quadrant
   * - west edge, x below 5.6 um
     - 2.305 mV (0.366%)
     - 2.205 mV (0.350%)
     - rails fed from the east alone, 4.7 um from the core edge to the first pair
   * - middle column, x from 34.2 to 43.7 um
     - 2.140 mV (0.340%) at (39.45, 52.65)
     - 1.800 mV (0.286%) at (39.69, 52.38)
     - 9.5 um between the base pairs at 34.28 and 43.79 um, with no core pair, along the quadrant
       boundary
   * - beside the hole, within 2 um
     - 1.340 mV (0.213%) at (60.16, 52.11)
     - 0.854 mV (0.136%) at (60.02, 51.84)
     - ring pairs, the rails cut at the hole end on them
   * - core of cluster 0 (south-west)
     - 0.770 mV
     - 0.942 mV
     - core pairs at 4.752 um
   * - core of cluster 1 (south-east)
     - 0.791 mV
     - 0.692 mV
     - core pairs at 4.752 um
   * - core of cluster 2 (north-west)
     - 0.922 mV
     - 0.829 mV
     - core pairs at 4.752 um
   * - core of cluster 3 (north-east, holds the hole)
     - 1.340 mV
     - 0.854 mV
     - core pairs, cut by the hole and closed by the ring

The cluster cores average 0.236 mV on both rails. The row just south of the hole is the hottest place in
any core, at 1.34 mV (0.213%) on VDD, so the cut does raise the drop there, though the ring keeps it
below the edge and the middle column. The middle column's worst points lie on the rows at the height of
the hole's south edge (y = 52.4 to 52.7 um), 13 um west of the hole. Why those rows are worse than the rest
of the column was not traced further. The tile's worst clock cells sit in that column too:
``clkbuf_leaf_21_cfgclk`` at (39.74, 19.17) with 1.305 mV (0.207%) on VDD, and ``clkbuf_1_1__f_cfgclk``
at (38.34, 52.38) with 1.694 mV (0.269%) on VSS. Both levels stay far inside their targets, so no strap
was added. A pair on the quadrant boundary and one near each die edge would be the first change if the
margin were needed.

Hot spots at the top
--------------------

The top's grid has M1 and M2 rails in the strips and channels, M7 pairs (0.544 um wide) at a ninth of
the tile pitch, 9.792 um, across the tiles and channels and joined to the tiles' M6 pins, and M8 and M9
pairs 1.6 um wide at a 10 um pitch. The worst points of its own cells lie in the south strip, on its
first rows: ``output259`` at (313.82, 0.81) with 2.70 mV (0.429%) on VDD and ``output204`` at
(136.27, 1.08) with 2.26 mV (0.359%) on VSS. The drop at the tiles' nodes grows from west to east:

.. list-table:: Top's drop at each tile's node at the virus power (mV)
   :header-rows: 1

   * - tile
     - column 0
     - column 1
     - column 2
     - column 3
   * - row 1, VDD
     - 1.650
     - 1.671
     - 1.832
     - 1.882
   * - row 0, VDD
     - 1.775
     - 1.797
     - 1.951
     - 1.996
   * - row 1, VSS
     - 2.037
     - 1.948
     - 2.083
     - 2.169
   * - row 0, VSS
     - 2.034
     - 1.944
     - 2.077
     - 2.162

Footprint bound of the sum
--------------------------

The top's analysis takes each tile's current at one node a rail, so its map does not resolve the drop
across a tile's footprint. ``ir_sum.py`` now takes, for every tile copy and rail, the worst drop of all
the top's map points inside the copy's bounding box (from its placement and orientation in the top's
DEF and the tile's die), and adds it to the tile's own drop at every tile cell. The tile's own node must
still lie on one of its supply pins of that rail. Everything else of the check is unchanged.

On these inputs each footprint holds exactly one point of the top's map per rail, the tile's own node,
because no cell of the top lies over a tile. The bound therefore equals the drop at the node, and the
figures are the same as before, to every digit of the check's report (the clock-cell CSV is identical).

.. list-table:: Summed at 1.25 times the virus power
   :header-rows: 1

   * - rail
     - top under the worst tile, before (node)
     - after (footprint bound)
     - summed, before
     - summed, after
     - clock cells, before
     - clock cells, after
   * - VDD
     - 0.317% (``g_row[0].g_col[3]``)
     - 0.317% (1 point)
     - 0.85%
     - 0.85%
     - 0.65%
     - 0.65%
   * - VSS
     - 0.344% (``g_row[1].g_col[3]``)
     - 0.344% (1 point)
     - 0.87%
     - 0.87%
     - 0.77%
     - 0.77%

::

   VDD top: 0.317% over the footprint of g_row[0].g_col[3].u_tile, worst of 1 map point there at
     (326.493, 57.163) (target under the tiles 1.0%), own cells 0.429% at output259, ...
   IR SUM PASS: at 1.25 x virus power, worst VDD 0.85% (clock cells 0.65%), VSS 0.87% (clock cells
     0.77%); limits 3.0% per rail, 2.0% at 760 clock cells per tile x 8 tiles and 118 at the top

Two doctored copies of the top's VDD map in ``build/h2_ir`` show the check failing. With the node of
``g_row[0].g_col[0]`` raised to 9.5 mV of drop, both methods fail. With the map unchanged but one added
point at (150, 60), over ``g_row[0].g_col[1]`` and away from its node, at 10.5 mV, the previous method
passes and the footprint bound fails:

::

   VDD top: 1.667% over the footprint of g_row[0].g_col[1].u_tile, worst of 2 map points there at
     (150.000, 60.000) (target under the tiles 1.0%), ...
   IR SUM FAIL: at 1.25 x virus power, worst VDD 2.54% (clock cells 2.34%), VSS 0.87% (clock cells
     0.77%); ...; VDD 2.34% summed at clock cells

Not run or not covered
----------------------

* The bound is only as fine as the top's map. The voltage files list instance terminals alone, so the
  top's straps over a tile (M7 to M9) have no points, and the drop that the top's grid would show across
  a footprint with the tile's current spread out is not known. It is bounded here by the node that
  carries the whole current, the highest point of its footprint in the top's model.
* The top's analysis takes every M9 strap of a net, over its full height, as an ideal source (the
  script of the top's ``ir`` check lists 37 M9 sources per net), while the specification's power grid
  section names the bump footprints on M9 as the sources. The drop along M9 from a bump to the rest of a
  strap is therefore not in these maps.
* The cause of the hot rows at y = 52.4 to 52.7 um in the tile's middle column was not traced.
* No sign-off run was made for this record. The figures are those of the second sign-off's outputs.

On the clean run's maps, fed at the bumps
-----------------------------------------

The clean full sign-off (run record "Clean full sign-off from an empty build") feeds the top at the
points of its bump footprints (run record "Top level: hold repaired at both corners, and bump
sources"). Its own ``make ir-maps`` step stopped, since the colour scale ended at six steps of 2 mV::

   IR MAPS FAIL: drop of 12.4 mV is off the scale

The scale now takes steps of up to 10 mV, and the pictures in ``doc/`` were drawn from that run's
maps with ``make ir-maps`` pointed at its sign-off folders:

::

   VDD: tile 2.31 mV 0.366% at (1.32, 32.67), top 7.13 mV 1.132% at (267.00, 0.81), summed at 1.25 x 11.56 mV 1.835% at (285.58, 132.03)
   VSS: tile 2.21 mV 0.350% at (1.32, 30.78), top 7.69 mV 1.220% at (326.49, 143.18), summed at 1.25 x 12.37 mV 1.963% at (285.58, 130.14)

The tile's maps are unchanged. The top's drop is now 6 to 8 mV nearly everywhere, lowest along the
bump columns and highest in the south strip and at the north-east tile's supply node, which is the
farthest from a VSS bump. The summed worst lies in the north-east tile. ``make ir-sum`` on the same
maps: VDD 1.83% (clock cells 1.64%) and VSS 1.96% (clock cells 1.86%) at 1.25 times the virus power,
against 3% and 2%. The top's drop at the tiles' nodes (1.10% VDD, 1.22% VSS) is above the design
target of 1.0% under the tiles; the sign-off puts each tile's current into that one node, which
overstates it, and the grid was not changed for it.

