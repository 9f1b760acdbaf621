Top level: placement timed with the rising-edge tile views
==========================================================

The top was floorplanned and placed again with ``make top-timing``, which runs the stages of
``make top-place`` and then times the placed database at SS and at FF, each with the
tile's view of the same corner (``build/efpga_top/logs/top_timing_SS.log`` and ``_FF.log``). The
tile's views now hold only rising-edge checks and arcs on fclk, with hold W after the edge (see
the tile's record on its timing views). The constraints are those of the functional mode as they
now stand, with ideal clocks and placement parasitics.

::

   report: corner SS
   report: instances 14236
   tns max -30765.91
   wns max -330.24
   worst slack min 18.14

The fabric input registers now meet the south tile pins with 79 ps to spare, where the falling-edge
checks of the first views read -587 ps:

::

   u_fabric_io/fabric_in[50]$_SDFF_PP0_/QN (efpga_tile) g_row[0].g_col[2].u_tile/chan_s_in[2] (efpga_tile)   79.22

The worst slack and the whole TNS come from paths that the views did not have before. The tile's
functional constraints now leave frame_we free, so the configuration latches are clocked by cfgclk
and the view gives 161 clock-to-output arcs from cfgclk through the switch boxes to the channel
outputs. At the top these reach the fabric output registers and, through the repeaters, the next
tile's inputs, all on fclk, and the timer finds no common period for the two clocks:

::

   [WARNING STA-1010] No common period was found between clocks cfgclk and fclk.
   g_row[0].g_col[3].u_tile/chan_s_out[27] (SDFHx1_ASAP7_75t_R) u_fabric_io/fio_out[91]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) -330.24
   g_row[1].g_col[0].u_tile/chan_w_in[12] (efpga_tile) 1102302.38 1102344.38  -42.05 (VIOLATED)

In the tile the same latches are bounded to two cfgclk periods with no hold check, because they
change only while the fabric clock is stopped, but a view carries no exception. The top's
constraints need the same bound on paths from the tiles' cfgclk to fclk endpoints, so these rows
are not read as misses of the placement.

Worst paths by class
--------------------

.. list-table:: Slack in ps, ideal clocks, placement parasitics
   :header-rows: 1

   * - class
     - setup SS
     - hold SS
     - hold FF
   * - fabric input registers to south tile pins
     - +79.2
     - +377.3
     - +176.9
   * - south tile pins to fabric output registers
     - +535.3
     - +387.1
     - +187.2
   * - repeater hops, fclk (two cycles)
     - +585.7
     - +648.5
     - +304.4
   * - clock control to tiles (fphase, frst)
     - +158.7
     - +299.0
     - +141.8
   * - loader and register port inside
     - +569.1
     - +100.5
     - +43.2
   * - configuration and register ports in
     - +77.4
     - +25.7
     - +7.6
   * - frame bus to tiles
     - +921.4
     - +341.3
     - +167.9
   * - fabric I/O ports
     - +453.6
     - +18.1
     - +4.4
   * - tile cfgclk arcs to fclk endpoints
     - -330.2
     - +366.3
     - +177.1

At FF the setup of the cfgclk arcs into fclk reads -119.1 ps and every other setup is above
+500 ps. The worst fclk path at SS is a fabric input register, its inverter and 0.2 ps of wire to
the tile pin, against 888 ps taken by the tile, so the fabric I/O placement gains nothing to move.
No stage was changed for placement. The place stage's report now takes tile-launched paths alone
in its classes for the fabric output registers and the repeater hops, and has a class of its own for
the tile's cfgclk arcs into fclk. Placing again with that report gave the same figures.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first views (previous placement)
     - rising-edge views
   * - fclk setup WNS, SS
     - -587.2
     - +79.2 (fclk to fclk)
   * - setup WNS and TNS as reported, SS
     - -587.2, -54,004
     - -330.2, -30,766 (cfgclk arcs of the tile into fclk)
   * - cfgclk setup WNS, SS
     - +77.4
     - +77.4
   * - hold WNS, SS and FF
     - +23.1, +6
     - +18.1, +4.4
   * - instances (standard cells)
     - 14,303 (7,620)
     - 14,236 (7,553)

Scan ports
----------

The placement gates both ends of chains 0, 2 and 3 with scan_en. The locked limits give the scan
ports 2.0 ns in shift only, and the 1.0 ns outside shift comes from the top's own sign-off
configuration (scan_* in func and load). The gates were tested by leaving scan_en free in a session
on the placed top at SS, which shows what the budget asks of an ungated chain:

.. list-table:: Scan ports against 1.0 ns outside shift, SS, slack in ps
   :header-rows: 1

   * - chain
     - clock
     - scan input to first flop
     - last flop to scan output
   * - 0
     - cfgclk
     - +776.9
     - +743.1
   * - 2
     - fclk
     - -20.9
     - -213.6
   * - 3
     - fclk
     - -209.0
     - -338.9

With scan_en at 0 the SI setup checks stay, since the timer does not drop the SDFH's SE conditions
(u_fabric_io/fabric_in[14] SI reads +946.7 ps in the functional mode), so the input gates are not
redundant. Under the present sign-off configuration the gates are needed on chains 2 and 3 and not
on chain 0. ``signoff run --early`` on the placed top passes constrained (16 items) and sdc (30)
with the gates in place, and notes that scan_out[1] has no driver yet, because the tiles' chain is
not stitched at the top.

Configuration arcs through the tiles
------------------------------------

With frame_we free in the tile's functional constraints, the views carry 161 cfgclk arcs to the
channel outputs, which the top timed as cfgclk to fclk paths with no common period (worst -330.2 ps
at SS). The top's crossing constraints now give these paths the tile's own bound of two cfgclk
periods through the tile channel outputs, with no hold check. After re-placement with that bound
(``make top-timing``):

::

   report: class tile configuration arcs into fclk
   g_row[1].g_col[0].u_tile/chan_w_out[12] (efpga_tile) g_row[1].g_col[0].u_tile/chan_w_in[12] (efpga_tile) 2764.96
   worst slack max 77.40
   worst slack min 18.14

.. list-table::
   :header-rows: 1

   * - figure
     - views with falling-edge checks
     - rising-edge views
     - rising-edge views, configuration arcs bounded
   * - setup WNS at SS (ps)
     - -587
     - -330.2 (configuration arcs), +79.2 (fclk to fclk)
     - +77.4 (cfgclk ports), +79.2 (fio register to tile pin)
   * - setup TNS at SS (ps)
     - -54,004
     - -30,766
     - 0
   * - hold WNS at SS, FF (ps)
     - +23, +6
     - +18.1, +4.4
     - +18.1, +4.4

Not checked
-----------

Clock tree, routing, extraction and IR drop. The tile views rest on the tile's placement with ideal
clocks and leave out the tile's 5% derates in their checks (up to 15.5 ps of setup at SS on an input).
Hold at the top on tile outputs uses the late clock-to-output arcs. 
