Integration notes
=================

mahaweli-efpga is delivered as one hard macro, ``efpga_top``, about 334 x 166 um in ASAP7, with
eight instances of the hardened tile inside. These notes give what the chip team needs to place,
supply, time and bring up the macro. The ports and registers are specified in :doc:`interface`, and
the design in :doc:`specification`.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed macro, tiles included
   * - LEF
     - abstract of ``efpga_top`` with pins, obstructions and the M9 supply pins
   * - Liberty
     - one timing model per corner (SS, TT, FF), each written in a session with that corner alone
   * - netlist
     - the final Verilog netlist of ``efpga_top`` and of ``efpga_tile``
   * - SPEF
     - one per corner for each level
   * - SDC
     - one file per mode (``func``, ``load``, ``shift``) for each level
   * - tile timing abstract
     - the tile's own Liberty per corner, with no arc through a switch-box turn
   * - arc-delay table
     - per corner, the minimum and maximum delay of every switch-box and connection-block arc of the
       routed tile, the top's repeater and turn-around arcs, and the pulse latency of every cluster
   * - IR maps
     - static IR drop per rail at the virus load, for the tile and the top

Figures in these views are measured on the final layout. Until sign-off passes at both levels, the
README's table says which targets are met.

Pins and edges
--------------

The 96 fabric inputs and 96 fabric outputs are on the south edge, in fabric column order from west
to east (12 per cluster column). Every other signal is on the west edge: the configuration stream,
the register port, both clocks, both resets and the scan ports, 125 pins in all. Signals use M1 to
M7, and M8 and M9 carry supply only. The VDD and VSS bumps form a 50 um checkerboard centred on the
macro, and their footprints on M9 are the supply connections.

Each tile has a 12 x 12 um hole for one of the SoC's thermal and process monitors, blocked on M1 to
M6. At the planning tile side of 70 um the holes lie at the die coordinates below, and they move
with the tile size fixed after the first synthesis. The top keeps M7 signal routing off the holes so
that a monitor can be connected from above.

.. list-table::
   :header-rows: 1

   * - tile row
     - y (um)
     - tile column
     - x (um)
   * - 0
     - 58.5 to 70.5
     - 0, 1, 2, 3
     - 66.5 to 78.5, 146.5 to 158.5, 226.5 to 238.5, 306.5 to 318.5
   * - 1
     - 138.5 to 150.5
     - 0, 1, 2, 3
     - as row 0

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - use
   * - ``fclk``
     - 1.111 ns (900 MHz)
     - 30 ps, 10 ps
     - fabric, fabric I/O, clock control
   * - ``cfgclk``
     - 2.0 ns (500 MHz)
     - 60 ps, 10 ps
     - loader, register port, frame bus
   * - both in shift
     - 10 ns (100 MHz)
     - 60 ps, 10 ps
     - scan

fclk and cfgclk are asynchronous to each other, and the macro needs no phase relation between them.
Both clocks must run while their resets are asserted. The macro's own skew is at most 80 ps within a
tile and 100 ps across the macro, and the port budgets count from the mean clock arrival at the port
registers.

IR drop
-------

The static IR limit of 3% per rail at 1.25 times the power-virus power is shared between the levels,
because their drops add. At the virus power the tile is signed to 1.0% and the top to 1.4%, measured
from the M9 bump footprints as ideal sources. Clock buffers, clock gates and pulse generators see at
most 1.6% summed over both levels at the virus power (2% at 1.25 times). The drop in the SoC's
package and bumps is outside this budget, so the supply at the bumps must be at the corner voltage
(0.63 V at SS). The power virus is the testbench's workload configuration, with every LUT output and
user register toggling each cycle.

Timing of routes through turns
------------------------------

Every switch-box turn is disabled in the timing views, so no view times a route that passes a turn.
The fabric's place-and-route tool must time such routes itself from the arc-delay table, with the
same rules as the timer applies to direct hops:

* A route between user registers that load only on fphase = 1 edges has two fclk periods. The sum of
  the maximum arc delays from the launching cluster's pulse to the capturing latch, plus the latch
  setup and the difference between the two clusters' pulse latencies, must be within 2.222 ns less
  30 ps of uncertainty.
* A route that starts or ends at a fabric I/O register has one fclk period (1.111 ns less 30 ps).
* The sum of the minimum arc delays must exceed W plus the latch hold and 10 ps, where W is the
  corner's widest pulse given with the table.
* No configuration may close a loop of turns without a user register in it.

Every configuration must also follow the usage rule for fphase (see the specification's timing
model), which the testbench checks for every configuration that it loads.

Reset and load sequence
-----------------------

#. With both clocks running, hold ``fclk_rst_n`` and ``cfgclk_rst_n`` low for at least four cycles of
   each clock (8 ns covers both), then release them in any order.
#. Read ID to check the port, and STATUS, which reads STOPPED (0x00000020).
#. To keep the fabric stopped after the load, clear RUN first. RUN resets to 1, so by default the
   fabric starts by itself when the load completes.
#. Send the stream (three header words, then the payload) on ``cfg_data`` with ``cfg_valid`` and
   ``cfg_ready``.
#. Poll STATUS until LOADING is 0. VALID = 1 with ERROR = 0 means the load completed, and RUNNING
   shows the fabric running after its four-edge fabric reset.
#. After an error, read ERROR and the load counters, end the stream, write CLEAR (with the RUN value
   to keep) and send the stream again from its header.

A running fabric can be reloaded by sending a new stream. The loader stops the fabric itself, and the
fabric outputs hold their last values until the fabric restarts. For a small change, clear RUN, wait
for STOPPED, write FRAME_INDEX and FRAME_DATA for each word, and set RUN to resume with the user state
kept, or write START to restart with a fabric reset.
