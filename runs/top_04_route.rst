Top level: clock trees, routing and final layout
================================================

``make top-final`` takes the top from placement to a filled, routed database and a stream with the
tile's layout merged. It adds the stages ``top_tile_latency``, ``top_cts`` (5_cts.odb),
``top_groute`` (6_groute.odb), ``top_route`` (7_route.odb), ``top_final``
(final/efpga_top.{odb,def,v}) and ``top_gds`` (final/efpga_top.gds), each in OpenROAD on four
threads. ``make top-final-timing`` times the final database at SS and at FF, one corner a session,
with parasitics extracted from the routing and the tile's view of the same corner. The tile's views
are make variables (``TOP_TILE_LEF``, ``TOP_TILE_LIB_SS``, ``_TT``, ``_FF``) whose defaults are the
routed tile's views. The flow was developed on the views of the placed tile and the final run used
the routed tile's views and stream.

Clock trees
-----------

The fclk trunk runs from the port along the channel between the tile rows to the die centre, with a
BUFx12 about every 50 um. There the root gate feeds an H-tree to the tiles' clock pins: a centre
buffer, a rail buffer below each tile row and a branch buffer for each pair of columns, 43 um and
88 um legs in the channels. A chain from the same point feeds the tree of the top's 206 fclk flops,
which clock_tree_synthesis builds. cfgclk gets the same trunk and H-tree to the tiles, and its 521
flops hang on a chain from the port.

The flops' tree is then delayed with BUFx4 stages until its mean arrival lies within 90 ps below the
tiles' latches, that is the tile pin plus the tile's insertion delay. The cfgclk view gives that
delay (259.9 ps at SS). The fclk view gives none, because the tile's latches sit behind the pulse
generators' generated clocks, so it is measured on the routed tile with its SPEF
(``flow/efpga_top/tile_latency.tcl``): 274.7 ps on average over the 64 user latches at SS
(261.0 to 294.3 ps).

::

   clock report: fclk, 206 top registers, mean 706.3 ps, min 682.2, max 729.5, widest from the mean 24.1 ps
   clock report: fclk, tile latches (pin plus 274.7 ps) min 771.3 ps, max 772.1 ps
   clock report: cfgclk, 521 top registers, mean 662.5 ps, min 658.0, max 672.2, widest from the mean 9.6 ps
   clock report: cfgclk, tile latches (pin plus 259.9 ps) min 741.7 ps, max 742.7 ps

Full balance was tried first. It left the fabric input registers 45 ps short of the south tile pins
after repair, while the paths from the tiles to the fabric output registers had 270 ps to spare, and
the flops' 774 ps of latency cost the ports a tenth of it through the 5% derates, since port budgets
count from the mean arrival. The tolerance of 90 ps keeps the skew to the tiles inside the 100 ps
limit and gave 68 ps back to both.

Setup and hold are repaired at SS after the trees, with scan_en free and a hold margin of 40 ps, and
again after global routing with a margin of 60 ps. In the first final run the extracted hold at
``reg_wdata[8]`` was 46 ps under the global-route estimate (-8.6 ps at FF), and sign-off found
``scan_in[2]`` to ``u_clock_ctrl/edges[0]`` at -60.5 ps in shift at SS. The repair could not add
delay there because the functional constraints give the scan ports 1.0 ns of the fabric cycle, so
after global routing the scan inputs are given the room of shift mode for a second hold pass.

Routing
-------

Global routing (M2 to M7, clock nets M4 to M7, adjustment 0.3) had no overflow in every run. On the
placed tile's views the detailed router ended with one M3 spacing violation between a scan enable
net and the VSS stack from the rails to M7, whose M3 bar across the routing direction was 0.52 um
wide. Sixty more passes and a second routing of the net left it. The stacks are now kept to four
cuts (M3 bar 0.14 to 0.20 um), and every run since has routed clean.

::

   violation type: Metal Spacing
           srcs: net:net397 net:VSS
           bbox = (180.2880, 9.7370) - (180.3060, 9.7510) on Layer M3

Results
-------

Slack in ps. Clock tree and global route at SS with estimated parasitics; final at each corner with
extracted parasitics, functional constraints.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS SS
     - hold SS
     - WNS FF
     - hold FF
     - overflow
     - DRC
     - instances (no fill)
   * - placed tile's views (development)
     - final
     - +58.3
     - -115.9
     - +557.8
     - -75.3
     - 0
     - 1, then 0
     - 15,141
   * - routed tile's views, full balance
     - global route
     - -72.4
     - +40.8
     - \-
     - \-
     - 0
     - not run
     - 15,178
   * - routed tile's views, 90 ps tolerance (A)
     - final
     - +62.6
     - -5.2
     - +537.0
     - -8.6
     - 0
     - 0
     - 15,060
   * - A with port buffers, wider route margins, scan hold pass (final)
     - clock tree
     - +6.3
     - +40.5
     - \-
     - \-
     - \-
     - \-
     - \-
   * -
     - global route
     - -33.0
     - +60.0
     - \-
     - \-
     - 0
     - \-
     - 15,350
   * -
     - final
     - +64.2
     - +5.7
     - +547.6
     - +0.2
     - 0
     - 0
     - 15,350
   * - slew margin 50% after global routing (final)
     - global route
     - -10.5
     - +57.3
     - \-
     - \-
     - 0
     - \-
     - 15,510
   * -
     - final
     - +65.2
     - +5.7
     - +547.6
     - +0.2
     - 0
     - 0
     - 15,510

The development rows rest on the placed tile's views, whose cfgclk pin carries 237 fF, so their
cfgclk figures are not those of the design. Sign-off timing (``signoff run signoff/efpga_top.toml --only timing``) on the run before the last
passed slack (setup +18.3 ps, hold +2.6 ps over all modes and corners), clocks, constrained, sdc and
corners, and failed electrical and exceptions:

::

   fail slew/func/SS: 10 pins over; worst load_slew1258/A 0.3887 ns (at most 0.32), u_loader/_4633_/Y 0.3886 ns (at most 0.32)
   fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at constraints/efpga_top/crossings.tcl:36, set_false_path at constraints/efpga_top/crossings.tcl:39

The slews are frame bus and loader nets that the global-route estimate put inside a margin of 20%,
so the last run repairs them with a margin of 50%. Sign-off timing on the last run then passed
electrical as well, with setup +20.4 ps and hold +3.2 ps, and only the exceptions item failed as
before. An OpenSTA session on the same database does time
paths under the two exceptions (``g_row[0].g_col[0].u_tile/chan_s_out[8]`` to
``u_fabric_io/fio_out[8]`` in the path delay group, 3,290 ps of slack), so the constraints were left
as they are. In the last run the worst setup path at SS is a fabric
input register to ``chan_s_in[5]`` of tile (0, 0) and the worst hold is ``reg_addr[2]`` into the
register port (+0.2 ps at FF). Run times of the last run: floorplan 4 s, power grid 37 s,
placement 33 s, clock trees and repair 77 s, global routing and repair 79 s, detailed routing
968 s, fill and final database 58 s, stream 9 s. The fill adds 355,619 cells.

Not run
-------

Sign-off on the whole top, IR drop, DRC and LVS of the stream. Timing here is read with the tile's
views and leaves out paths inside the tiles. No repair follows detailed routing, so the final hold
margins of 5.7 ps at SS and 0.2 ps at FF are those that the global-route repair left.

First full sign-off
-------------------

``signoff run signoff/efpga_top.toml -j 6`` on the final database with the repeaters joined to the
supplies (commit 1 after 9a2676a) gave SIGNOFF FAIL with 26 checks passed and drc, exceptions, levels
and record failed. The failures stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, clocks, electrical, sdc, constrained, corners, parasitics
     - pass: setup +20.4 ps, hold +3.2 ps over every mode and corner; clock skew 41.6 ps, port skew
       21.0 ps, latency 622.6 ps, clock slew 37.8 ps
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
       macros, grid, routing, lvs, goals
     - pass (mutants 28 of 30 and 20 of 20; gate simulation 16 of 16 with the tiles as RTL)
   * - power, ir
     - pass: 2.46 mW of the top's own cells, 2.81 mV (0.45%) on VDD and 1.89 mV (0.30%) on VSS at SS.
       The tiles' current was left out, because the tile's own run had not finished
   * - drc
     - V6.S.1-2-3 (5,639 markers) in the top's own grid and M5.AUX.3 (344) in the east strip, on 141 of
       703 windows
   * - exceptions
     - the cfgclk bound through the tiles' channel outputs, written from the cfgclk clock, is reported
       to match no path. Written from the tiles' cfgclk pins it matches 7,158 excepted endpoints in all
       and the check passes (``--only timing`` on the same layout, setup and hold unchanged)
   * - levels, record
     - no tile run has judged this GDS; runs/signoff.csv has no row yet
