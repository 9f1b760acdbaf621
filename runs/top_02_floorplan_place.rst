Top level, floorplan and placement
==================================

The top was floorplanned, given its power grid and placed with ``make top-place``, which runs the
stages ``flow/efpga_top/floorplan.tcl``, ``pdn.tcl`` and ``place.tcl`` in OpenROAD on four
threads. Each stage reads the database of the one before and runs again when the content of its
inputs changes. Timing is read at SS with the constraints of the functional mode, which carry the
5% derates and the clock uncertainties, and with ideal clocks.

Floorplan
---------

The die is built from the tile abstract (78.3 x 78.3 um). Tile origins sit on multiples of
0.432 um in x and 2.16 um in y, so that they fall on the site grid and the tile's M4 and M5 pins
fall on the top's tracks. The strips and channels are then rounded to that grid.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - size (um)
   * - width
     - west strip 19.872, 4 tiles, 3 channels of 9.828, east strip 4.050
     - 366.606
   * - height
     - south strip 12.960, 2 tiles, 1 channel of 8.100, north strip 4.050
     - 181.710

Tile (c, r) is placed in R0 at (19.872 + 88.128 c, 12.960 + 86.400 r). The floorplan script finds
the tiles by name, places them and stops on a tile that is off the grid, outside the core or
overlapping another. Rows are cut around each tile with a halo of 1.08 um, and a placement
blockage covers the same area. M7 is blocked over each tile's monitor hole. The fabric I/O pins
lie on the south edge directly below the tile pins that their registers serve, and the 125 other
signal pins lie on the west edge around its middle. The core is inset by two rows, so that the
outer rails are whole: with the core on the die edge, pdngen dropped the vias of the lowest rail
(``[WARNING PDN-0195] Removing 43 via(s) between M2 and M7 at (111.3340 um, 0.0010 um) for VSS``,
36 times).

The grid has M1 and M2 rails in the strips and channels, M7 pairs (0.544 um) at a ninth of the
tile pitch with one pair down the middle of each channel and of the west strip, and one more pair
in the east strip, which is narrower than the pitch. M8 and M9 pairs (1.6 um, 10 um pitch) are
centred on the rows and columns of the bump checkerboard. The tiles' M6 supply pins join the M7
straps through a macro grid with a V6 cut pitch of 0.078 um, and M8 to M9 uses 0.114 um.
``check_power_grid`` finds every shape of VDD and VSS connected.

Placement
---------

The synthesis buffers are removed by name, because ``remove_buffers`` also removed the 1,184
repeaters although they are held with dont_touch (``[INFO RSZ-0026] Removed 1655 buffers.``).
In the first placement the frame bus pulled the loader and the register port toward the middle
of the south edge, 150 um from their pins, and register-port inputs missed by 159 ps through the
long wires. A region for the west strip stopped the placer (``[ERROR GPL-0304] RePlAce diverged
at initial iteration``), because its free area came out negative. The west units are therefore
placed a second time, alone, with the rest of the core blocked by blockages that fill the gaps
between the tiles' halos without overlapping them. That placement stalls at an overflow of about
0.14 while the wire length grows fourfold, so it stops at 0.2 and legalization does the rest
(largest move 34 um).

The scan swap replaces every flop, which drops the constraints that name them, so the crossings
were timed as ordinary paths until the constraints were read again after the stitch. The scan
chains are stitched along the longer side of their cells. Their ports are gated by scan_en,
because the functional constraints bound the scan ports at 1.0 ns against fclk, which leaves
81 ps and which no chain across the die can meet. Chain 0 holds 521 cfgclk flops, chains 2 and 3
hold 103 fclk flops each, no chain ends on a synchronizer's first stage, and a walk from each
scan input reaches its scan output through exactly these flops. Scan flops may be resized once
they are swapped, which took the fabric input registers to SDFHx4 LVT.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cfgclk WNS (ps)
     - fclk WNS (ps), tile view as given
     - fclk WNS (ps), rising-edge checks only
     - instances
   * - free placement, tile a black box, scratch constraints
     - -159
     - 394
     -
     - 13,560
   * - west units placed again at a density of 0.6 (first tile view)
     - -703
     - 123
     -
     - 14,513
   * - at 0.9, with repair_timing, constraints read again
     - 98
     - -624
     - -76
     - 14,334
   * - at 0.8, stopped at an overflow of 0.2
     - 78
     - -624
     - -76
     - 14,368
   * - scan flops resizable (final)
     - 77
     - -587
     - -36
     - 14,303

The tile's view was replaced between the second and third rows by one with checks on every
channel input. The final run has a hold slack of 23 ps at SS and 6 ps at FF (ideal clocks), no slew, capacitance
or fanout violation, 999.8 um^2 of standard cells (7,620 cells and 6,675 taps and end caps in
11,598 um^2 of rows) and 14,303 instances with the tiles.

The worst fclk paths end at the south tile pins. The tile's timing view gives every fclk input a
setup check against the falling edge of fclk as well as the rising one, with the same value
(943 ps on ``chan_s_in[25]``), which puts the required time at -521 ps. The latches inside close
a pulse width after the rising edge, so the falling-edge checks are taken to come from the
non-unate pulse generator, and the column "rising-edge checks only" is read from a copy of the
view in the build folder without them. On the rising edge the fabric input register to tile pin
path misses by 36 ps, of which the tile takes 943 ps and the top 98 ps.

.. list-table::
   :header-rows: 1

   * - class of path
     - worst slack (ps)
   * - fabric I/O registers to south tile pins (rising-edge checks)
     - -36
   * - south tile pins to fabric output registers
     - 135
   * - repeater hops
     - 135
   * - configuration and register ports in
     - 77
   * - loader and register port inside
     - 569
   * - frame bus to tiles
     - 1,284
   * - clock control to tiles (rising-edge checks)
     - 134

Not checked: clock tree, routing, extraction and IR drop. The bumps are not yet given to sign-off
as supply sources. Paths through the tiles rest on the tile's view of its own early placement.
