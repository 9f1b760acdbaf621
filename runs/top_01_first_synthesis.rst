Top level, first synthesis
==========================

The top was synthesized at full size with ``make top-synth``, which runs the flow's synthesis
step at the slow corner (CORNER = WC, RVT then LVT, DFFHQx4 barred on the command line) with
the slang front end. The tile is read for its ports only and stays a black box. The loader, the
register port, both halves of the clock control and the fabric I/O keep their own modules, so
that their cells can be counted and grouped in the floorplan. Repeaters, reset synchronizers
and the root clock gate are flattened into the top module, where their cells keep the RTL names
(``u_rep``, ``u_icg``).

The first netlist could not be read by OpenROAD::

    [ERROR STA-0171] build/efpga_top/results/asap7/efpga_top/base/1_2_yosys.v line 44186, syntax error

The front end had copied the constants of the tile's generate blocks (``FIRST``, ``OFFSET``,
``WIDTH``, ``X``, ``Y``, ``p``, ``w``) into each tile instance as a parameter override. The
tile has no parameters, so the make rule drops that list from the tile instances when it copies
the netlist to ``build/efpga_top/synth/efpga_top.v``. Keeping units by a size threshold
(SYNTH_HIERARCHICAL = 1) failed as well, because the black box has no cost
(``Missing cost information on instanced blackbox efpga_tile``), so the units are named in
SYNTH_KEEP_MODULES under the module names that the front end gives them.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um^2)
   * - loader
     - 4,688
     - 425
     - 533.3
   * - register port
     - 901
     - 89
     - 110.5
   * - clock control, cfgclk side
     - 27
     - 5
     - 3.5
   * - clock control, fclk side
     - 64
     - 12
     - 8.2
   * - fabric I/O
     - 811
     - 192
     - 104.7
   * - repeaters (BUFx4)
     - 1,184
     -
     - 120.8
   * - reset synchronizers, root gate, ties and buffers
     - 12
     - 4
     - 1.9
   * - top, without the tiles
     - 7,687
     - 727
     - 882.9

The estimate for the top was 10,000 cells, and the netlist has 77% of it. An earlier netlist
of the same day's RTL, before changes to the loader, register port and clock control, had 6,905
cells (loader 3,925). The repeater count
is exact: 40 per tile on each of the north, east and west sides (960), 160 across the row
boundary and 8 turn-arounds in each of the eight south cluster columns (64). With the tile at
21,439 cells, the design has 29,126 unique cells against the estimate of 32,000. The top's
flops split into 521 on cfgclk (scan chain 0) and 206 on fclk (chains 2 and 3).

Not checked here: timing (synthesis maps against a fixed clock of 1,111 ps, and the placed top is
timed in the floorplan and placement record), and equivalence with the RTL.
