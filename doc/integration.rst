Integration notes
=================

``efpga_top`` is delivered as one hard macro of 366.606 x 181.710 um in ASAP7. It holds eight
instances of the hardened tile ``efpga_tile`` in two rows of four, with the loader, the register
port and the clock control in a strip along the west edge and the fabric I/O registers in a strip
along the south edge. Signals use M1 to M7 and leave the macro on its south and west edges. M8 and M9
carry VDD and VSS only, and the supply enters through bumps on M9. What is seen at the ports and
registers is specified in the interface document, and the design in the specification.

These notes give what the chip team needs to place, supply, time, test and bring up the macro. The
figures of the layout, the clocks, the repeaters, the pulse latencies and the scan chains, and
sign-off's power and IR drop, are read by query with ``make integration-figures``, which writes them
to one file (``integration_figures.tsv``, see Views and make targets). They come from the layouts
of release 1.5 on the development build of commit c9142e8 and from their sign-off runs, the tile's
full sign-off and the top's record run (run record "Top: the layout of release 1.5"), and have not
been measured again on the top of release 1.6, which is laid out anew with the same tile layout.
The timing views, the integration constraints, the tile pin loads and the arc tables of both levels
in views/ are written from the release 1.6 layout by ``make handoff`` (run record "Top: slews at the
tiles' input pins"); scan chains 0 and 2 there hold 545 and 112 flops. Neither release has had a
release run from an empty build.

.. list-table::
   :header-rows: 1

   * - layout
     - run record
     - read for
   * - final top and tile (``efpga_top/final``, ``efpga_tile/final``)
     - "Top: the layout of release 1.5"
     - outline, pins, monitor holes, bumps, scan chains
   * - the same top and tile in sign-off (``signoff/efpga_top``, ``signoff/efpga_tile``)
     - "Top: the layout of release 1.5"
     - clock arrivals, repeater delays and pulse latencies, each with the SPEF that sign-off
       extracted at the corner, and power and IR from the sign-off reports

Outline
-------

The outline is derived in the specification, section Outline. The planning figures there (334 x
166 um, 70 um tiles) are superseded.

.. list-table:: Outline of the final top (um)
   :header-rows: 1

   * - item
     - x
     - y
     - size
   * - die
     - 0 to 366.606
     - 0 to 181.710
     - 66,616.0 um^2
   * - core (rows)
     - 0.432 to 366.174
     - 0.540 to 181.170
     -
   * - tile (c, r), c = 0 to 3, r = 0 to 1, placed R0
     - 19.872 + 88.128c
     - 12.960 + 86.400r
     - 78.300 square, lower-left corner given
   * - west strip
     - 0 to 19.872
     -
     - loader, register port, clock control
   * - south strip
     -
     - 0 to 12.960
     - fabric I/O registers, south turn-around repeaters
   * - east and north strips
     - 362.556 to 366.606
     - 177.660 to 181.710
     - 4.050 wide, turn-around repeaters
   * - channels between tile columns
     - 98.172 to 108.000, 186.300 to 196.128, 274.428 to 284.256
     -
     - 9.828 wide
   * - channel between tile rows
     -
     - 91.260 to 99.360
     - 8.100 high

Pins
----

Every signal pin is on the south edge (M5) or the west edge (M4). There are no signal pins on the
north and east edges. The supply pins are the 73 vertical M9 straps of each rail.

.. list-table:: Signal pins by edge and layer (final top)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - smallest pitch (um)
   * - south
     - M5
     - 192
     - x = 46.044 to 357.228
     - 0.192
   * - west
     - M4
     - 125
     - y = 66.876 to 114.492
     - 0.384

.. list-table:: Ports (final top), each bus with bit 0 at the west or south end of its span
   :header-rows: 1

   * - port
     - dir
     - edge, layer
     - bits
     - span (um)
   * - ``fio_in``
     - in
     - south, M5
     - 96
     - x = 46.044 to 357.036
   * - ``fio_out``
     - out
     - south, M5
     - 96
     - x = 46.236 to 357.228
   * - ``cfg_data``
     - in
     - west, M4
     - 32
     - y = 66.876 to 78.780
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - west, M4
     - 1 each
     - y = 79.164, 79.548
   * - ``cfgclk_rst_n``, ``cfgclk``, ``fclk``, ``fclk_rst_n``
     - in
     - west, M4
     - 1 each
     - y = 79.932, 80.316, 80.700, 81.084
   * - ``scan_mode``, ``scan_en``
     - in
     - west, M4
     - 1 each
     - y = 81.468, 81.852
   * - ``scan_in``
     - in
     - west, M4
     - 4
     - y = 82.236 to 83.388
   * - ``scan_out``
     - out
     - west, M4
     - 4
     - y = 83.772 to 84.924
   * - ``reg_req``, ``reg_we``
     - in
     - west, M4
     - 1 each
     - y = 85.308, 85.692
   * - ``reg_addr``
     - in
     - west, M4
     - 10
     - y = 86.076 to 89.532
   * - ``reg_wdata``
     - in
     - west, M4
     - 32
     - y = 89.916 to 101.820
   * - ``reg_ack``
     - out
     - west, M4
     - 1
     - y = 102.204
   * - ``reg_rdata``
     - out
     - west, M4
     - 32
     - y = 102.588 to 114.492

Monitor holes
-------------

Each tile has a 12 x 12 um hole for one of the SoC's thermal and process monitors. In the tile it
spans x = 52.704 to 64.704 um and y = 52.650 to 64.650 um from the tile's lower-left corner, and it is
blocked for placement and on M1 to M6. The top places an M7 obstruction over each hole, so that no
signal of the top crosses it. The top's M8 and M9 supply straps (1.5 um wide, a VDD and VSS pair
every 5 um, 1.0 um apart) pass over every hole, five or six of each layer, so a monitor connection
from above must come down through the 1.0 um gaps between them.

.. list-table:: Monitor holes on the final outline (um)
   :header-rows: 1

   * - tile
     - x
     - y
     - centre
   * - (0, 0)
     - 72.576 to 84.576
     - 65.610 to 77.610
     - 78.576, 71.610
   * - (1, 0)
     - 160.704 to 172.704
     - 65.610 to 77.610
     - 166.704, 71.610
   * - (2, 0)
     - 248.832 to 260.832
     - 65.610 to 77.610
     - 254.832, 71.610
   * - (3, 0)
     - 336.960 to 348.960
     - 65.610 to 77.610
     - 342.960, 71.610
   * - (0, 1)
     - 72.576 to 84.576
     - 152.010 to 164.010
     - 78.576, 158.010
   * - (1, 1)
     - 160.704 to 172.704
     - 152.010 to 164.010
     - 166.704, 158.010
   * - (2, 1)
     - 248.832 to 260.832
     - 152.010 to 164.010
     - 254.832, 158.010
   * - (3, 1)
     - 336.960 to 348.960
     - 152.010 to 164.010
     - 342.960, 158.010

Clocks
------

``fclk`` (1.111 ns) and ``cfgclk`` (2.0 ns) enter on the west edge and are asynchronous to each
other, so the macro needs no phase relation between them. Each clock runs on a trunk to the die
centre and from there on an H-tree to the clock pins at the middle of the eight tiles' south edges.
fclk passes the root clock gate at the centre. The top's own flops hang on a branch of their own,
which the clock tree stage balances against the tiles' sinks, because every fabric I/O and
frame-bus path runs between the two.

The table gives the insertion delay from the clock port. Arrivals are nominal (no derate), for the
rising edge, and each is taken midway between its early and late arrival, as the port budgets take
it. The tile sinks are the tile pin plus the tile's own latency, which is the user latches for fclk
and the frame register for cfgclk (the configuration latches are within 7.6 ps of it).

.. list-table:: Insertion delay in ps (sign-off top and tile, extracted)
   :header-rows: 1

   * - clock
     - corner
     - tile pins, mean (range)
     - inside the tile
     - tile sinks, mean (range)
     - top's flops, mean (range)
   * - fclk
     - SS
     - 413.1 (412.0 to 415.7)
     - 257.2
     - 670.3 (669.2 to 672.9)
     - 645.1 (628.2 to 667.0), 222 flops
   * - fclk
     - TT
     - 300.2 (295.1 to 306.1)
     - 175.4
     - 475.6 (470.5 to 481.5)
     - 466.1 (451.7 to 485.4)
   * - fclk
     - FF
     - 235.0 (228.0 to 242.5)
     - 129.4
     - 364.4 (357.4 to 371.9)
     - 361.9 (349.0 to 379.0)
   * - cfgclk
     - SS
     - 419.2 (404.6 to 428.5)
     - 275.5
     - 694.7 (680.1 to 704.0)
     - 676.8 (673.0 to 682.8), 529 flops
   * - cfgclk
     - TT
     - 302.4 (288.4 to 311.2)
     - 192.4
     - 494.8 (480.8 to 503.6)
     - 464.8 (461.8 to 469.5)
   * - cfgclk
     - FF
     - 235.2 (222.6 to 243.1)
     - 144.1
     - 379.3 (366.7 to 387.2)
     - 344.5 (341.7 to 348.5)

The port budgets count from the mean arrival at the top's own flops, the last column. The SoC must
therefore balance the registers that drive and capture the macro's ports to that figure at each
corner. For the SoC's clock tree, the macro's fclk pin is a clock sink with an insertion delay of
645.1 ps at SS, 466.1 ps at TT and 361.9 ps at FF, and its cfgclk pin one of 676.8, 464.8 and
344.5 ps. Within the macro the tile sinks of fclk sit 25 ps later than the top's flops at SS, 10 ps
at TT and 3 ps at FF, because the fabric I/O branch leads the tiles' latches (specification, section
Fabric I/O clock). The tile sinks of cfgclk sit 3 to 27 ps later than the top's flops at SS, 16 to
39 ps at TT and 22 to 43 ps at FF. The clock tree stage balanced them with placement parasitics, a
tolerance of 30 ps and the tile view's cfgclk latency, which is 20 ps below the extracted figure at
SS.

Timing views
------------

The Liberty views of the top are written for each mode (func, load and shift) at each corner (SS, TT,
FF), each in a session with that corner alone, from the flat design: the top's and the tile's final
netlists, with the top's and the tile's parasitics joined at the tile pins, as the flat timing check
reads them.

* The kit's Liberty of the corner times every cell of both levels. A view written on the tile's own
  views loses what those cannot show, because their checks are single values for an ideal edge at
  the tile's pins and their clock-to-output tables take no clock slew. Chain 1's scan ports, whose
  paths start or end inside a tile, then differed from the flat layout by up to 29 ps at SS.
* The top's parasitics are extracted with the kit's rules and via resistances, as sign-off extracts
  them, in a session of the top with the tile's view of the corner, and that SPEF is handed off with
  the views.
* The session reads the top's constraints of its mode, and the tile's clocks and exceptions of the
  same mode on every copy. ``write_timing_model`` sets the derates aside, so the views carry none.
* No driving cell is set on any input, because ``write_timing_model`` would count it into every
  arc. Each data input instead takes the slew that the BUFx2 of the integration constraints gives at
  its pin on the routed top (10.6 to 19.7 ps at SS), because the views give every input's setup and
  hold check as one value, timed for that slew. The chip times its own drivers.
* Every input of the views carries ``max_transition``, the kit's slew limit at the corner (320 ps
  at SS, TT and FF), since each input reaches a standard cell alone: its port buffer or the first
  buffer of a clock tree. The chip's repair meets it as at any cell input. The tile's views carry the
  same limit on the tile's inputs, which the top's repair meets at placement and global route, and
  ``make tile-slews`` reads the slew at every tile input pin of the final top in every mode and
  corner against it.

Each mode and corner has a late and an early view. ``write_timing_model`` keeps only the longest
clock-to-output delay of each arc, which suits setup at the chip but would hide the macro's output
hold. The late view is the one that it writes. The early view is the same file with every
clock-to-output table moved by the shortest less the longest arrival of its arc, for the same clock
edge and output edge. The session measures both arrivals on the flat design right after writing the
late view, with no load at the outputs and no derate, as ``write_timing_model`` times the arc. The
setup and hold checks of the inputs and the clock tree paths are the same in both views, because
``write_timing_model`` already takes the longest data path against the shortest clock path for setup
and the reverse for hold. The only arcs from an input to an output are those of ``scan_en`` in the
shift views (see below). Their early tables are moved in the same way, by the shortest less the
longest path delay.

.. list-table:: Timing views by mode, with the corner (SS, TT or FF) in place of CORNER
   :header-rows: 1

   * - mode
     - constraints
     - setup, longest paths (late)
     - hold, shortest paths (early)
   * - func
     - ``efpga_top_func.sdc``
     - ``efpga_top_func_CORNER_late.lib``
     - ``efpga_top_func_CORNER_early.lib``
   * - load
     - ``efpga_top_load.sdc``
     - ``efpga_top_load_CORNER_late.lib``
     - ``efpga_top_load_CORNER_early.lib``
   * - shift
     - ``efpga_top_shift.sdc``
     - ``efpga_top_shift_CORNER_late.lib``
     - ``efpga_top_shift_CORNER_early.lib``

The chip reads both views of one mode and corner together, so that its setup checks use the late
arcs and its hold checks the early ones. OpenSTA reads them with ``read_liberty -max`` for the late
view and ``read_liberty -min`` for the early one, and other timers take the early view as their
minimum library. Each integration constraints file names its views at every corner in its head. The
views of release 1.0, ``efpga_top_{SS,TT,FF}.lib``, are withdrawn. They were functional only and
carried the longest paths alone, like the late func views.

The func and load views carry the same arcs, value for value, because the two modes' constraints
time the macro's ports alike (the root gate stays free in load, see the specification, section
Clocks and modes). Both are handed off, so that each mode's constraints have views of their own. Outside shift,
``scan_en``, ``scan_mode`` and the scan ports of chains 0, 2 and 3 carry no arc, since those chain
ends reach no functional logic.

The shift views are written on the 10 ns shift clocks with ``scan_mode`` held at 1 and ``scan_en``
free, as the shift constraints hold them, so that they serve capture as well as shift. ``scan_mode``
carries no arc. ``scan_en`` carries a setup and a hold check against each clock, since it reaches the
scan flops of both, and a combinational arc to ``scan_out[0]``, ``scan_out[2]`` and ``scan_out[3]``
through the gates at the ends of those chains. The views time setup and hold at all four ``scan_in``
and the clock-to-output of all four ``scan_out``, chains 0 and 1 on cfgclk and chains 2 and 3 on
fclk. The other ports keep the arcs that they have in shift. At the fabric I/O,
configuration and register ports these equal the func views' arcs, except the checks of
``fio_in[44]``, which differ by up to 7.2 ps at SS and 3.5 ps at FF. The check of ``fclk_rst_n``
differs by up to 4.9 ps. The longest clock tree paths are shorter than in func (cfgclk 365.2
against 370.6 ps at FF for the rise), because shift holds the
configuration word gates closed.

.. list-table:: Clock-to-output at FF from an ideal clock edge, no load (ps, flat layout, shortest
   to longest)
   :header-rows: 1

   * - ports
     - clock
     - func and load
     - shift
   * - ``fio_out``
     - fclk
     - 394.1 to 448.1
     - 394.1 to 448.1
   * - ``cfg_ready``
     - cfgclk
     - 392.5 to 835.4
     - 392.5 to 835.4
   * - ``reg_ack``, ``reg_rdata``
     - cfgclk
     - 393.0 to 842.4
     - 393.0 to 842.4
   * - ``scan_out`` [0] and [1]
     - cfgclk
     - 586.3 to 608.9 (chain 1 only)
     - 409.0 to 608.9
   * - ``scan_out`` [2] and [3]
     - fclk
     - no arc
     - 475.6 to 665.5

The integration constraints (``efpga_top_{func,load,shift}.sdc``) state each port budget against a
virtual clock whose latency is the clock arrival at the port reference, the register of the top from
which the budgets of that clock count. The file holds the arrival and the register of each clock at
every corner. Before reading it, the chip sets the Tcl variable ``efpga_top_corner`` to the corner of
the view that it reads (SS, TT or FF), and the file stops with an error otherwise. The arrivals are
measured from an ideal edge at the clock pins, as the views are written, on the top with the tiles'
views, so each reference is the register that the top's sign-off takes. Outputs are captured by a
virtual clock of their own with the early and late arrival swapped, and the clock pins get no
driver. ``make view-check`` reads these constraints with the two views of each mode and corner in a
wrapper.

.. list-table:: Port references of the integration constraints, the same in every mode (ps, from an
   ideal edge at the clock pin, no derate)
   :header-rows: 1

   * - corner
     - fclk register
     - fclk late / early
     - cfgclk register
     - cfgclk late / early
   * - SS
     - ``spare_west_0_sdfhx1_1``
     - 606.92 / 593.45
     - ``u_loader/u_window.window[72]``
     - 615.36 / 601.81
   * - TT
     - ``u_fabric_io/fabric_in[45]``
     - 445.49 / 436.16
     - ``u_loader/u_window.window[52]``
     - 428.65 / 420.07
   * - FF
     - ``u_fabric_io/fabric_in[65]``
     - 349.05 / 341.87
     - ``u_regport/u_locate.slot[1]``
     - 322.20 / 315.57

Taken midway between late and early, these arrivals lie below the top's flops in the Clocks section
by 45 ps (fclk) and 68 ps (cfgclk) at SS, 25 and 40 ps at TT, and 16 and 26 ps at FF, because the
Clocks section is measured with the BUFx2 driver that sign-off puts on each clock port, whose own
delay and slower edge come ahead of the clock root. The views' clock tree paths are measured from an
ideal edge as the references are.

The views leave out every path inside the macro, which the macro's own sign-off closes. Each
hand-off constraints file lists at its head what it leaves out. These are the bounds on the
clock-crossing synchronizers and on the static configuration latches, the two-cycle multicycle
through the repeaters between tiles, and the derates, which the chip sets for itself. Routes
through switch-box turns are timed by neither the views nor sign-off (see Routes through turns).

.. list-table:: Port budgets (maximum external delay, minimum 0)
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``fio_in``, ``fio_out``
     - fclk
     - 400 ps
     - 400 ps
   * - ``cfg_data``, ``cfg_valid``, ``cfg_ready``
     - cfgclk
     - 900 ps
     - 1.0 ns
   * - ``reg_*``
     - cfgclk
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``, ``scan_out`` [0] and [1]
     - cfgclk
     - 2.0 ns in shift, 1.0 ns otherwise
     - 2.0 ns in shift, 1.0 ns otherwise
   * - ``scan_in``, ``scan_out`` [2] and [3]
     - fclk
     - 2.0 ns in shift, 1.0 ns otherwise
     - 2.0 ns in shift, 1.0 ns otherwise
   * - ``scan_en``
     - fclk and cfgclk
     - 2.0 ns in shift, held at 0 otherwise
     -
   * - ``fclk_rst_n``, ``cfgclk_rst_n``
     - none
     - one fclk period from the port, no hold check
     -

The hand-off constraints drive every data input from a BUFx2_ASAP7_75t_R and load every output
with 5 fF, as sign-off does. The budgets count from the mean clock arrival at the top's own flops
(see Clocks).

``make view-check`` times the two views of every mode and corner in the wrapper with these
constraints, and compares every port with flat timing of the layout in the same mode. Every port's
setup and hold slack, and every output's longest and shortest clock-to-output, agree within 1.2 ps,
against the check's tolerance of 6 ps (run record "Top: the layout of release 1.5"). In shift,
``scan_en`` is compared once for each clock, at the macro's own checks, and its paths through to
``scan_out`` count in that output's setup and hold but not in its clock-to-output. The views, the
port references above and the figures of this section come from ``make handoff`` and ``make
view-check`` on the layouts of release 1.5 named at the head of these notes.

.. list-table:: View check, views against the flat layout (ps, no derate)
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack
     - worst hold slack
     - largest difference
   * - func, load
     - SS
     - 121.0 (register port inputs)
     - 113.7 (``fio_out``)
     - 1.2
   * - func, load
     - TT
     - 318.8 (register port outputs)
     - 73.3 (``fio_out``)
     - 0.9
   * - func, load
     - FF
     - 413.0 (register port outputs)
     - 49.5 (``fio_out``)
     - 0.7
   * - shift
     - SS
     - 5,559.4 (``scan_out``)
     - 113.7 (``fio_out``)
     - 1.2
   * - shift
     - TT
     - 5,666.0 (``scan_out``)
     - 73.3 (``fio_out``)
     - 0.9
   * - shift
     - FF
     - 5,724.6 (``scan_out``)
     - 49.5 (``fio_out``)
     - 0.7

Power
-----

.. list-table:: Power at SS, 0.63 V
   :header-rows: 1

   * - mode
     - load
     - power
     - from
   * - func
     - power virus (the testbench's workload, 1826 to 2159 ns)
     - 52.10 mW, of which 49.44 mW in 8 tiles of 6.18 mW and 2.66 mW in the top's own cells (0.54 mW
       clock, 0.05 mW leakage)
     - top's sign-off
   * - func
     - the same virus, 300 fclk cycles of the mode simulation
     - 50.33 mW, of which 47.76 mW in the tiles and 2.57 mW in the top's own cells
     - ``make mode-power``
   * - load
     - raw load of the virus over a random configuration, one frame word at each cfgclk edge at
       500 MHz, the tiles' fclk stopped at the root gate (860 cycles)
     - 15.86 mW, of which 13.58 mW in the tiles and 2.28 mW in the top's own cells
     - ``make mode-power``
   * - shift
     - random bits into all four chains, both clocks at 100 MHz (521 shifts after the chains are
       filled)
     - 3.20 mW, of which 2.65 mW in the tiles and 0.55 mW in the top's own cells
     - ``make mode-power``

In sign-off each tile is counted at the power of the tile's own sign-off over the same workload
window. The activity comes from a run without cell delays, so glitch power is left out. At 0.63 V
the virus load draws 83 mA, on average 7.5 mA for each VDD bump.

The load and shift figures are the project's own analysis, next to sign-off's power check, which
measures the workload alone. ``make mode-power`` simulates both final netlists together, all eight
tile copies, from the ports through a reload of the virus, the virus run and a scan shift, and reads
each window's activity in OpenROAD on the flat design with the SPEF of both levels joined (run
record "Checks: power in load and shift"). They were measured on the hand-off of release 1.5's
layouts, where the virus run gives 50.33 mW, 3.4% below sign-off's figure. In load the root gate
stops the tiles' fabric clock, and in shift the pulse generators and configuration word gates are
held off, so neither mode clocks the user registers that carry most of the virus power. At 1.25
times their power, load (19.82 mW) and shift (4.00 mW) stay below half the virus power (26.05 mW),
so the IR analysis at the virus load covers both modes and no static IR drop was run for them.

IR drop
-------

The limits hold at 1.25 times the virus power and are shared between the levels, because their drops
add (specification, section Power grid). At 0.63 V, 1% is 6.3 mV.

.. list-table:: IR budget at the virus power, and measured drop
   :header-rows: 1

   * - cells
     - limit at 1.25 x virus
     - limit at virus
     - tile
     - top
     - measured, tile
     - measured, top
   * - every cell, per rail
     - 3%
     - 2.4%
     - 1.0%
     - 1.4%
     - 0.37% VDD, 0.35% VSS
     - 0.62% VDD, 0.78% VSS
   * - clock buffers, clock gates, pulse generators (both levels)
     - 2%
     - 1.6%
     - 0.6% (design target)
     - 1.0% (design target)
     - 0.21% VDD, 0.27% VSS
     - 0.62% VDD, 0.70% VSS at the top's own clock cells; 0.57% VDD, 0.78% VSS at the tiles'
       supply nodes

The drops of every cell are read from the two sign-off reports, and the top's sign-off feeds its
grid at the bump footprints. The clock-cell figures and the sums are from ``make ir-sum`` on the maps
of the same sign-offs. Summed over both levels at 1.25 times the virus power, the worst drop is 1.18%
on VDD (0.98% at clock cells) and 1.42% on VSS (1.31% at clock cells), against 3% and 2%.

The budget ends at the bump footprints on M9, which sign-off takes as ideal sources at the corner
voltage. The drop in the package, the bumps and their landing is outside it, so the SoC must hold
the corner voltage (0.63 V at SS) at the footprints and carry that drop in its own budget.

Bumps
~~~~~

VDD and VSS bumps alternate at a 50 um pitch in a checkerboard centred on the die, with a VDD bump
at the centre (183.303, 90.855 um). The final outline holds 7 columns and 3 rows, 11 VDD and 10 VSS
bumps, each on a 16 um square footprint on M9 over three straps of its own rail.

.. list-table:: Bump sites of the final top by centre, rows at y and columns at x (um)
   :header-rows: 1

   * - y
     - 33.303
     - 83.303
     - 133.303
     - 183.303
     - 233.303
     - 283.303
     - 333.303
   * - 140.855
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 90.855
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 40.855
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

``make top-bumps`` finds the same sites and writes them as sign-off's supply sources, three points
6 um apart along each strap under a footprint. The result is committed as
signoff/efpga_top.bumps.toml, and sign-off holds it to the layout.

Scan
----

Every flop of the macro is on one of four chains. ASAP7's scan flop has only a QN output, so the
value inverts at every flop, and a chain with an odd number of inversions gives its input inverted at
its output.

.. list-table:: Scan chains (final top netlist with the tile netlist)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - content
     - at scan_out
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - cfgclk
     - 529
     - the top's cfgclk flops
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - cfgclk
     - 288
     - the tiles' chains of 36 flops (the frame register and the spare flops), tiles 0 to 7 in
       tile-index order
     - true
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - fclk
     - 111
     - the western half of the top's fclk flops
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - fclk
     - 111
     - the eastern half of the top's fclk flops
     - inverted

Each chain stays in one clock domain, so no lockup latch is needed. In test both clocks run at 10 ns
(100 MHz), driven by the tester from one source with their rising edges together, with 60 ps of
setup and 10 ps of hold uncertainty and 2.0 ns budgets at the scan ports. A full load of the longest
chain takes 529 shifts (5.29 us). Both ends of chains 0, 2 and 3 are gated by ``scan_en``, so their
scan outputs are 0 outside shift. The configuration and user latches are not scanned and are tested
through configuration loads.

``scan_mode`` is a static input. It is set before a test and held through every shift and capture
cycle of it, and at 1 it holds the configuration word gates and the pulse generators off. ``scan_en``
is 1 while the chains shift and 0 in a capture cycle, and while it is 1 it also opens the root gate.

.. list-table:: Scan controls by mode, as the constraints of each mode hold them
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - load
     - 0
     - 0
   * - shift
     - 1
     - free: 1 to shift, 0 to capture

The shift mode therefore times capture with shift. ``scan_en`` has the 2.0 ns budget (minimum 0)
against both clocks, and the two clocks are one synchronous pair, so a path between them is timed in
the full 10 ns cycle. The run handshake's crossings and the resets keep their bounds of one cycle
with no hold check in shift too, so a capture pattern must treat the first stages of the handshake
synchronizers (``u_clock_ctrl/u_run_sync.stage1``, ``u_clock_ctrl/u_reset_req_sync.stage1`` and
``u_run_ctrl/u_echo_sync.stage1``) as unknown.
Timed without those bounds, every such path holds at SS and FF but the run request's first stage,
3.7 ps short at FF (run record "Checks: scan capture in shift mode").

Spare cells
-----------

Spare cells are placed for metal-only ECOs. They are grouped in clusters of 19 RVT cells, each with
its gate inputs tied to the cluster's TIELO cell and its flops' D tied low. The gates and tie cells
are fixed in place and marked dont_touch. The spare flops are clocked and stitched into the scan
chains, so a flop taken by an ECO stays scanned. An ECO reconnects a spare's inputs from the tie net
to the logic it needs and its output onward, on M2 to M4.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - cell
     - count
     - note
   * - SDFHx1
     - 2
     - scan flop, on the clock named below, D tied low, SE on ``scan_en``
   * - NAND2x1, NOR2x1
     - 2 each
     -
   * - NAND3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1
     - 1 each
     -
   * - AO22x1
     - 1
     - with an INVx2 of the cluster, a two-input mux (the library has no mux cell)
   * - INVx2, BUFx2
     - 2 each
     -
   * - TIELOx1
     - 1
     - drives every tied input of the cluster
   * - TIEHIx1
     - 1
     - a constant 1 for an ECO, output unconnected

.. list-table:: Spare clusters (instance names ``spare_<cluster>_<cell>_<index>``)
   :header-rows: 1

   * - level
     - clusters
     - region
     - flops
   * - ``efpga_top``
     - ``spare_west_0`` to ``spare_west_3``
     - west strip, x = 9.6 um, spread over the loader's and register port's flops (y = 39.2, 59.8,
       80.4 and 101.0 um)
     - cfgclk, chain 0, but ``spare_west_0_sdfhx1_1``, the flop nearest the clock control, on fclk
       in chain 2
   * - ``efpga_top``
     - ``spare_south_0`` to ``spare_south_5``
     - south strip, y = 6.2 um, spread over the fabric I/O registers (x = 70.7, 123.0, 175.3, 227.6,
       279.9 and 332.2 um)
     - fclk, ungated, chains 2 and 3
   * - ``efpga_tile``
     - ``spare_frame``
     - 5 um north of the frame register, in the middle of the south edge
     - cfgclk, the tile's chain
   * - ``efpga_tile``
     - ``spare_pulse``
     - at the centre of the four pulse generators, about 8 um south of the tile's centre
     - cfgclk, the tile's chain

The top has 190 spare cells (20 flops), and each tile 38 (4 flops), 304 in the eight tiles. Every
register of the loader, the register port and the fabric I/O strip lies within about 33 um of a
cluster (specification, section Spare cells).

The configuration lock is built from the sources and takes no spare cell. Release 1.3 made it in
metal on 12 of the top's spare cells, in ``spare_west_0`` and ``spare_west_1`` (run record "Checks:
the configuration lock of release 1.3"). ``make integration-spares`` counts the cells left by
cluster and type from the final layouts.

Reset and load sequence
-----------------------

Both resets are asserted asynchronously and released through a two-flop synchronizer on their own
clock. The minimum assertion is four cycles of the domain's clock, with the clock running, and the
first transfer is accepted at the second edge after the synchronizer samples the port high
(interface, section Resets at the ports).

#. With both clocks running, hold ``fclk_rst_n`` and ``cfgclk_rst_n`` low together for at least 32
   cfgclk cycles and 16 fclk cycles (64 ns at the rated clocks), then release them in any order. The
   run handshake comes up in any state, and this length lets it settle within the reset.
#. Read ID (0x45460403) to check the port and the revision, and STATUS, which reads STOPPED
   (0x00000020) from the first cycle out of the cfgclk reset. A load may be sent while the fclk
   reset is still held, and completes.
#. To keep the fabric stopped after the load, clear RUN. RUN resets to 1, so by default the fabric
   starts by itself when the load completes.
#. Send the stream, three header words and then the payload, on ``cfg_data`` with ``cfg_valid`` and
   ``cfg_ready``.
#. Poll STATUS until LOADING is 0. VALID = 1 with ERROR = 0 means that the load completed, and
   RUNNING shows the fabric running after its fabric reset of four edges.
#. After an error, read ERROR and the load counters, end the stream, write CLEAR (with the RUN value
   to keep) and send the stream again from its header.
#. Once the configuration is final, write CONTROL with bit 4 set (and the RUN value to keep) to lock
   it. Until the next cfgclk reset the stream is held off (``cfg_ready`` at 0) and single-frame
   writes are refused, while RUN, START, ABORT and CLEAR still act. Every other write of CONTROL
   must keep bit 4 at 0.

The lock holds only while ``scan_mode`` is 0. LOCK's register is in scan chain 0, so a scan shift or
capture sets or clears it like any register of the top, and a cfgclk reset must follow every scan
session before the fabric is configured and locked again.

A running fabric can be reloaded by sending a new stream. The loader stops the fabric itself, and the
fabric outputs hold their last values until the fabric restarts. For a small change, clear RUN, wait
for STOPPED, write FRAME_INDEX and FRAME_DATA for each word, and set RUN to resume with the user
state kept, or write START to restart with a fabric reset. The bitstream is specified in the
specification, section Bitstream, and the registers in the interface, section Register map.

Routes through turns
--------------------

Every switch-box turn is disabled in the tile's constraints and views, so neither sign-off nor the
timing views time a route that passes a turn. The fabric's place-and-route tool times such routes
itself, from the arc-delay tables of the tile and of the top at each corner and the figures below.

Arc-delay table
~~~~~~~~~~~~~~~

``efpga_tile_arcs_<corner>.csv`` lists every arc of the switch boxes and connection blocks of the
routed tile, 3,680 rows a corner, with the minimum and maximum delay and each of its rise and fall
delays in ps. It is taken from the corner's Liberty and the tile's sign-off SPEF, with no derate.
Each channel port is loaded or driven as the top loads or drives it in place. The minimum delays
take, for every channel output, the lightest load of the eight placements and, for every channel
input, the fastest slew. The maximum delays take the heaviest load and the slowest slew. These
bounds are read from the final top with its extracted parasitics and kept in
``efpga_tile_pin_loads_<corner>.csv``. A sum of minimum delays along a route is then no longer, and
a sum of maximum delays no shorter, than the route in any placement, which the check below holds to
flat timing.

.. list-table:: Arcs of the table
   :header-rows: 1

   * - arc
     - rows
     - from
     - to
   * - turn
     - 960
     - a segment driver's output or a channel input port
     - the next segment driver's output
   * - register
     - 1,280
     - a user latch's clock pin (switch-box selects 4 to 7)
     - the segment driver's output
   * - exit
     - 160
     - a segment driver's output
     - its channel output port
   * - connection
     - 1,280
     - a track point (connection-block input j at select s)
     - the worst user-latch D pin of the cluster

Rows add along a route. A route that crosses a tile edge adds the exit arc, the hop through the
top's repeater from the tile's output pin to the next tile's input pin, and then the arc that starts
at that input pin. The top's tables (below) give every hop. They lie in these ranges (sign-off top,
extracted, nominal):

.. list-table:: Repeater hops in ps (early to late)
   :header-rows: 1

   * - hop
     - count
     - SS
     - TT
     - FF
   * - between tiles
     - 800
     - 32.2 to 42.2
     - 22.3 to 27.6
     - 16.7 to 19.7
   * - turn-around at the array's edge
     - 384
     - 31.4 to 39.3
     - 21.9 to 25.5
     - 16.3 to 18.1

The clock arrives at a cluster's user latches at its tile's fclk pin plus the cluster's pulse
latency. The tiles of row 0 see fclk at 412.0 to 415.7 ps at SS (302.8 to 306.1 at TT, 239.5 to
242.5 at FF) and those of row 1 at 412.1 to 412.9 ps (295.1 to 296.5, 228.0 to 229.6). Every tile
copy has the same pulse latencies:

.. list-table:: Pulse latency from the tile's fclk pin to the cluster's user latches, mean in ps (sign-off tile)
   :header-rows: 1

   * - cluster
     - SS
     - TT
     - FF
   * - 0
     - 252.6
     - 172.5
     - 127.5
   * - 1
     - 256.6
     - 174.9
     - 129.0
   * - 2
     - 266.6
     - 181.3
     - 133.4
   * - 3
     - 253.2
     - 172.8
     - 127.7

Arc tables of the top
~~~~~~~~~~~~~~~~~~~~~

``efpga_top_arcs_<corner>.csv`` lists the arcs of the routed top that a route through turns needs
beyond the tile's table, 1,376 rows a corner: every hop through a repeater, and the paths between
the fabric I/O registers and the south tile pins. It is taken in one session a corner from the final
top, with the top's extracted parasitics of that corner and the tile's timing view of the same
corner, and with no derate, as the tile's table is. The committed tables come from the layouts of
release 1.5, and the top's sign-off rebuilt them equal. A tile's pin is named by the tile
instance and its port, for example ``g_row[0].g_col[1].u_tile/chan_w_in[5]``, and the tile's own
table names the same port without the instance.

.. list-table:: Columns of the top's table
   :header-rows: 1

   * - column
     - content
   * - ``arc``
     - the kind of row (below)
   * - ``tile``
     - the tile 4r + c of the row's channel pin, for tile (c, r) with c from west to east and r from
       south to north. A hop gives the driving tile
   * - ``edge``, ``track``
     - the tile edge (``n``, ``e``, ``s`` or ``w``) and the bit of that pin's channel port
   * - ``from``, ``to``
     - the pins at which the arc starts and ends
   * - ``min_ps``, ``max_ps`` and the four rise and fall columns
     - the delay as in the tile's table, by the edge at ``to``
   * - ``clock_early_ps``, ``clock_late_ps``
     - input and output rows only: the early and late arrival of the rising fclk edge at the row's
       register, with sign-off's driving cell on the fclk pin, as the tile pin arrivals above
   * - ``setup_ps``, ``hold_ps``
     - output rows only: the output register's setup and hold at its D pin, the larger of rise and
       fall

.. list-table:: Arcs of the top's table
   :header-rows: 1

   * - arc
     - rows
     - from
     - to
   * - link
     - 800
     - a channel output pin of a tile
     - the input pin of the same index on the facing edge of the neighbouring tile, through one
       repeater
   * - turnaround
     - 384
     - a channel output pin on the array's north, east or west edge, or one of tracks 12 to 19 of a
       south-row cluster column
     - the input pin of the same index of the same tile, through one repeater
   * - input
     - 96
     - a fabric input register's clock pin
     - its south-row tile's ``chan_s_in`` pin
   * - output
     - 96
     - a south-row tile's ``chan_s_out`` pin
     - its fabric output register's D pin

A route is summed from rows that meet at pins. Every row of the top's table ends at a tile's input
pin, where the tile's turn or connection row that starts at that port follows, except the output
rows, which end at the register. A route leaves a tile through the tile's exit row, whose port is
where the next row of the top's table starts. Fabric I/O k is track k mod 12 of cluster column
k / 12 (rounded down), so it lies on tile c = column / 2 (rounded down) at ``chan_s_in`` and
``chan_s_out`` bit 20 (column mod 2) + k mod 12. For example, the route from fabric input 5 east out
of tile (0, 0) into tile (1, 0) and out on fabric output 29 is the input row (0, s, 5), the tile's
turns from ``chan_s_in[5]`` east through positions 0 and 1 and the exit of output 25 of position 1,
the link row (0, e, 5), the turn of tile 1 from ``chan_w_in[5]`` south at position 0 and its exit,
and the output row (1, s, 5).

``make top-arc-path`` holds the tables to flat timing of both levels at SS, TT and FF on three
routes: from a user register of tile (2, 0) west across two tile edges into a user register of
tile (0, 0), from a user register of tile (1, 1) south across two tile edges to fabric output 30,
and the example above. On each route the sum of minimum delays must not exceed the shortest flat
path, and the sum of maximum delays must not fall below the longest, by more than 0.5 ps. The same
sessions hold every exit row of the tile to all eight placements of its exit. On the release 1.5
layouts the sums lie on the safe side of flat timing at every corner (run record "Top: the layout
of release 1.5"):

.. list-table:: Sum of the rows less flat timing, release 1.5 layouts (ps, no derate)
   :header-rows: 1

   * - route
     - SS, min
     - SS, max
     - TT, min
     - TT, max
     - FF, min
     - FF, max
   * - user register west to user register
     - -115.47
     - +30.27
     - -75.00
     - +27.25
     - -53.79
     - +24.61
   * - user register south to fabric output
     - -1.82
     - +1.70
     - -1.19
     - +1.16
     - -0.81
     - +0.84
   * - fabric input east to fabric output
     - -7.01
     - +7.26
     - -2.56
     - +3.11
     - -1.01
     - +1.55

The connection row ends at the cluster's worst user register for its maximum and takes the earliest
of all for its minimum, so a route into a user register is pessimistic in both directions. A
route's minimum also lies below flat timing where a placement of a tile on the route loads an exit
more heavily than the lightest placement, or drives an entry more slowly than the fastest.

Rules
~~~~~

A route through turns between two user registers is a channel hop, so it is valid only under the
usage rule of the specification, section Channel hop. The launching register, the capturing register
and any register used as a routed enable must all load only on edges at which fphase is 1 (enable
select 1, 2 or 3). Such a route that crosses between tiles or turns around at the array's edge is a
hop in the same way, with two cycles under the same rule, and its sum includes the top's row of each
repeater that it passes. The testbench asserts the rule for every configuration that it loads, and
the fabric's tool must enforce it for every configuration that it writes.

The fabric input and output registers load at every edge (specification, section Fabric I/O
tracks). A route that starts at a fabric input register or ends at a fabric output register
therefore has one cycle, whatever turns and repeaters it passes. The user register at its other end
may use any enable select only where it reads a fabric input track through the CBY of a south-row
cluster, or drives a fabric output track from the south outputs of a south-row switch box that no
enabled cluster reads back. Every other such register loads only on edges at which fphase is 1. It
then samples or presents every second value, and the route keeps its one cycle. A fabric output
track that an enabled cluster reads back also carries a hop from its register to the reader, and
both follow the rule (design review L3).

The testbench's user test (``+test=user``) loads a directed configuration with such a route. In the
fabric's cluster grid, register 8 of the cluster in column 1 and row 2 (position 1 of tile (0, 1)),
whose pair loads on fphase, drives track 2 south out of its tile through the repeater into tile
(0, 0). There the switch boxes of positions 3 and 1 turn it south, and it leaves on fabric output 14.
The test compares ``fio_out`` with the reference model at every falling fclk edge.

With A the clock arrival at a cluster's latches (the tile's fclk pin plus the cluster's pulse
latency) or at a fabric I/O register (the clock columns of its row), W the corner's widest pulse
(198, 129 and 90 ps at SS, TT and FF, as the tile's constraints give it), and setup and hold from
the kit's Liberty of the corner for a latch and from the output row for a fabric output register:

* Setup of a hop: A(launch) + the sum of the maximum delays + setup must not exceed A(capture) +
  2.222 ns - 30 ps.
* Setup of a route from or to a fabric I/O register: the same with A(capture) + 1.111 ns - 30 ps.
* Hold: A(launch) + the sum of the minimum delays must exceed A(capture) + hold + 10 ps, with W
  added to A(capture) when a user register captures.
* No configuration may close a loop of turns without a user register in it, because such a loop
  oscillates and the fabric does not detect it.

Views and make targets
----------------------

``make handoff`` gathers every view into ``build/handoff``. It runs no flow stage, so each input must
already exist from the target in the last column. ``make handoff-commit`` copies the text views into
``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - built by
   * - layout and databases
     - ``efpga_top.gds``, ``efpga_top.odb``, ``efpga_tile.odb``
     - ``make top-final``, ``make tile-final``
   * - netlists
     - ``efpga_top.v``, ``efpga_tile.v`` (no fill or taps)
     - ``make top-final``, ``make handoff``
   * - abstract of the top
     - ``efpga_top.lef``, pins, obstructions and M9 supply pins
     - ``make handoff``
   * - timing views of the top
     - ``efpga_top_{func,load,shift}_{SS,TT,FF}_late.lib`` and ``_early.lib``, ``efpga_top_{SS,TT,FF}.spef``
     - ``make handoff``
   * - integration constraints
     - ``efpga_top_{func,load,shift}.sdc``
     - ``make handoff``
   * - tile abstract and timing views
     - ``efpga_tile.lef``, ``efpga_tile_{SS,TT,FF}.lib`` and ``.spef``
     - ``make tile-views``
   * - arc-delay tables
     - ``efpga_tile_arcs_{SS,TT,FF}.csv`` of the tile, ``efpga_top_arcs_{SS,TT,FF}.csv`` of the top
     - ``make arc-table`` for the tile's, ``make handoff`` or ``make top-arc-table`` for the top's
   * - loads and slews of the tile's channel pins in place, which the tile's tables read
     - ``efpga_tile_pin_loads_{SS,TT,FF}.csv``
     - ``make handoff`` or ``make tile-pin-loads``
   * - IR maps at the virus load
     - ``ir_tile.png``, ``ir_top.png``, ``ir_sum.png``
     - ``make ir-maps``
   * - bump sources
     - signoff/efpga_top.bumps.toml
     - ``make top-bumps``
   * - figures of these notes
     - ``integration_figures.tsv`` in ``INTEGRATION_OUT`` (``build/integration``)
     - ``make integration-figures``

Make targets
~~~~~~~~~~~~

The flow needs the machine's sign-off command, ``signoff``, which judges every level against the
limits in ``signoff/*.limits.toml``, together with OpenROAD and OpenROAD-flow-scripts (with the ASAP7
platform in ``$FLOW_HOME``), Yosys with its slang front end, Verilator, Icarus Verilog, OpenSTA,
KLayout and Python 3. The pictures are drawn by ``$PYTHON_EXE``, which has the klayout module.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the test command: sign-off lock, design, bench, coverage and mutants of the top, the tile's
       lock and design, the tile flow through detailed placement with its constraint checks in every
       mode, early sign-off of both levels, and the floorplan check. It prints ``ci: N passed, N
       failed``
   * - ``make``
     - builds every result from the committed files: the tile to GDS with its abstract, timing
       views, checks and picture, then the top to GDS
   * - ``make signoff``
     - both levels to GDS and sign-off in one run of 2 h 50 min to 6 h on 15 cores (the tile's
       sign-off, mostly its gate-level simulation, sets the time). It builds the tile to its views,
       then the arc tables, runs the tile's ``signoff run`` beside the top's flow and ``make
       handoff``, and the top's ``signoff run`` beside the pulse-width and borrow checks, then flat
       timing, the view check, power in load and shift, skew, tile input slews, floorplan, scan
       shift, four-state, IR summing, IR maps, SLVT share, the top's arc-table check and the
       pictures. It prints
       ``signoff: N passed, N failed``. ``SIGNOFF_RECORD=1`` renews runs/signoff.csv, and
       ``SIGNOFF_RELEASE=1`` runs sign-off with the release bars, against that record. A run that
       was cut short can be started again on the same build, because each step that passed keeps a
       key of the files that it read and the layouts that it judged, and is skipped while the key
       is unchanged (``SIGNOFF_FRESH=1`` runs every step)
   * - ``make handoff``
     - the hand-off views from the final layouts into ``build/handoff/`` (GDS, LEF, late and early
       Liberty per mode and corner, netlists, SPEF, integration SDC per mode, databases, arc tables
       of both levels, IR maps). ``make handoff-commit`` copies the text views into ``views/``
   * - ``make release-digests``, ``make stage-digests``, ``make stage-compare DIGESTS=list``
     - the tools and processor with the digests of both levels' final layouts, the digests of all 31
       stage outputs in ``build/stage_digests.txt``, and the first stage that differs from a list
       (default runs/digests/release_1.5.txt)
   * - ``make view-check``, ``make mode-power``, ``make integration-figures``, ``make path-classes``
     - the views of every mode against flat timing and the layout, power in load and shift at SS
       from gate-level simulation, the figures of these notes read from the layouts (``make
       integration-spares`` writes the spare cells left alone), and the worst path of each class at
       both levels
   * - ``make tile-slews``
     - the slew at every tile input pin of the final top against the kit's limit, in every mode at
       every corner, on sign-off's netlist and parasitics; it fails on a pin over the limit or
       without a slew figure
   * - ``make top-arc-table``, ``make top-arc-check``, ``make top-arc-path``
     - the top's arc tables (repeater hops, fabric I/O registers), their check against the RTL, and
       three routes and every tile exit summed from the tables against flat timing
   * - ``make tile-pin-loads``, ``make tile-pin-loads-commit``
     - the loads and slews of the tile's channel pins in place, from the final top, which ``make
       arc-table`` reads from ``views/``. On a new layout, ``make tile-pin-loads-commit arc-table
       handoff-commit`` commits them and then the tile's tables taken from them
   * - ``make tile-views``, ``make top-final``
     - one level to GDS (the tile with its views)
   * - ``signoff run signoff/efpga_top.toml --only design,bench --out build/signoff_bench``
     - the testbench alone

The hand-off and the project's own checks judge one top at a time, which ``LEVEL`` names:
``efpga_top`` (the default) or the derivative ``efpga_top_4x4``. A target with the suffix ``-4x4``,
for example ``make skew-4x4``, runs for the derivative. Each check finds the tile array in the top's
netlist or database, so no array figure is given to it. The 2 x 4 keeps the folders named in these
notes, and the derivative's outputs go to a folder ``efpga_top_4x4`` inside each (for example
``build/handoff/efpga_top_4x4``, ``build/checks_timing/efpga_top_4x4`` and ``views/efpga_top_4x4``).
``make handoff`` and ``make handoff-commit`` serve the 2 x 4, the top that ``LEVEL`` names on the
command line, or both tops with ``HANDOFF_LEVELS='efpga_top efpga_top_4x4'``. The derivative's
hand-off holds the tile's arc tables taken with its own pin loads (``make arc-table-4x4``), and its
integration constraints read the corner from ``efpga_top_4x4_corner``.

``.ci/run`` installs what CI uses and calls ``make ci``. The build folder ``build/`` is created by
the flow, and on a workstation it may be a link to a cache disk. ``make signoff`` prints the tools
with their versions and paths and the processor (``flow/common/provenance.py``) at its start, and
stops when one of them cannot be read.

Builds on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~

The committed flow repeats exactly on one machine. A second build of the same commit, and every
stage run again from its own inputs, gave files with the same SHA-256 (GDS time stamps aside). Two
machines have given layouts whose tile arc delays differ by up to 7 ps, and sign-off's rebuilt
check compares the committed views with those that the judged build writes.

On another machine the committed flow is therefore run again there (``make tile-views top-final``,
then ``make arc-table`` and ``make handoff``), and ``make stage-compare`` is run against the digests
of the release that is checked out. The default list is runs/digests/release_1.5.txt, and the lists
of releases 1.1 to 1.3 serve the commits of those releases. When a stage differs, the views of that
build are committed again with ``make handoff-commit``, and
``build/efpga_top/final/efpga_top.bumps.toml`` is copied to signoff/efpga_top.bumps.toml if it
changed, before ``make signoff`` judges the build (run record "Checks: builds that repeat").

Open
----

* The top's analysis takes each tile's current at one node, so its drop at the tiles' supply nodes
  (0.57% VDD, 0.78% VSS, within the 1.0% design target) overstates the drop across a tile's
  footprint.
* Power in load and shift is the project's own analysis at SS only. It rests on one random
  configuration before the load, a zero-delay simulation that leaves glitches out, and ``fio_in``
  inverting at every fclk edge during the load and still in shift.
* The views carry no OCV derate: writing them with and without the session's 5% derates gave the
  same arcs, so the chip applies its own.
* The tables are held to flat timing on three routes and at every exit. Other routes are summed from
  the same rows but were not timed flat.
