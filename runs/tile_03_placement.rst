Tile: scan swap, placement and timing at SS
===========================================

The 32 frame-register flops are swapped from DFFHQNx1 to SDFHx1 by odb before placement. Global
placement is timing and routability driven at a target density of 0.60, the chain is stitched by
location after it, and the stage ends with port buffers, repair_design and detailed placement.
Timing is read with the kit's SS libraries, placement parasitics and ideal clocks, from the func
constraints (5% derates, 30 ps setup and 10 ps hold uncertainty on fclk and the pulse clocks, 60 ps
on cfgclk).

Buffering next to held cells
----------------------------

The first global placement stopped in the resizer:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_pos\[3\].g_cluster.u_cluster.g_word\[13\].u_word.g_bit\[29\].u_cfglat.u_latch/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net g_pos\[0\].g_cluster.u_cluster.g_word\[0\].u_word.g_bit\[29\].u_cfglat.d

Each frame data bit drives one configuration latch in each of the 108 words, and the resizer stops
rather than skips when a load it would move is held. The configuration latches are now left out of
set_dont_touch, and every other master of the latch (DHLx2, DHLx3, DHLx1 in LVT and SLVT) is barred,
so the resizer can buffer their inputs but cannot resize them. buffer_ports likewise skipped 160
channel inputs whose loads are held turn cells (RSZ-0085), so the hold is lifted while port buffers go
in: 204 input and 161 output buffers. A second repair_design with frame_we free fixed 4 slew
violations on the frame decoder, which is constant in func mode (66 pins at up to 401 ps against
320 ps before).

Placement
---------

::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.1329
   [INFO GPL-1014] Final placement area: 3106.54 (+2.94%)
   max displacement            3.4 u

The placer's congestion estimate did not reach its target, so a global route was tried on the placed
database (M2 to M6, adjustment 0.3): 0 overflow, 27% of the tracks used (M2 53%, M3 48%, M4 12%,
M5 5%, M6 0.1%), 150 mm of wire. The crossbars do not bind at 50% utilization.

Timing
------

With the first version of the constraints every fclk clock failed by about two periods (fclk_p1
-2167.8 ps, 1,000 ps of logic between latches). OpenSTA carried a borrowing latch's D arrival to Q
with the capture shift of the multicycle added (a D arrival of 14 ps gave a Q arrival of 2311.8 ps,
for a 72 ps arc in report_dcalc), and timing-driven placement chased those paths with 2,211 buffers.
The constraints were revised to give each pulse clock a waveform of no width and its width as fall
latency, and the same flow then reads:

::

   figure setup constrained fclk_p0 wns 0.0 tns 0.0 failing 10
   figure setup constrained fclk_p1 wns -23.3 tns -46.5 failing 16
   worst slack min 9.53

.. list-table:: worst path by class, SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - class
     - slack (ps)
     - note
   * - local path through a south fabric I/O track
     - -23.3
     - latch, SB mux, segment driver, CBY, crossbar, LUT, hold cell (129 ps), one cycle, 44 ps borrowed
   * - local LUT path inside a cluster
     - +149.1
     - worst of clusters 2 and 3
   * - channel hop into a user latch
     - +648.1
     - two cycles
   * - user latch to channel output
     - +241.7
     - 150 ps output delay
   * - channel input to user latch
     - +15.6
     - chan_w_in, 150 ps input delay
   * - south-edge channel input to user latch
     - +27.3
     - one cycle
   * - south-edge channel output
     - +352.9
     -
   * - frame bus to frame register
     - +658.7
     - 1,000 ps input delay
   * - hold, worst
     - +9.5
     - ideal clocks

The worst path starts at a DHLx1 whose Q carries 6.9 fF with a 109 ps slew, and the latch is held,
so its output net is the place for a buffer when timing is repaired after the clock tree. After a
global route on the same database the worst setup slack reads -52.7 ps and hold +14.9 ps, both
within the 55 ps aimed at for this stage. No RTL change is asked for.

Timing views
------------

write_timing_model gave arcs only for cfgclk (69 arcs, none on fclk), because the user latches are
clocked by the generated pulse clocks on the pulse generators' output pins. The view sessions now
delete the fclk_p* clocks after the constraints are read, so the latches are timed from fclk through
their pulse generators: 648 fclk arcs and 69 cfgclk arcs in each of efpga_tile_SS.lib and
efpga_tile_FF.lib, one corner a session and without the driving cell. The views have ideal clocks and
placement parasitics. Without the pulse clocks the timer sees both edges of fclk reach the latches
through the generator's AND gate, so each channel output has a rising-edge and a falling-edge arc,
which is pessimistic at the top.

Floorplan check
---------------

scripts/check_floorplan.tcl passes on the placed tile (10 checks). On a doctored copy of the first
placement (one cell moved
into the hole, frame_we moved to the north edge, the SI of one flop cut) it failed as it should:

::

   check hole_empty: FAIL (1 cells in the hole _19203_)
   check pin_sides: FAIL (1 misplaced {frame_we: M5 at 20.0 77.9, planned south})
   check scan_chains: FAIL (0 chain, 0 of 32 scan flops, 0 unscanned flops, faults: {scan_in: does not reach scan_out after 23 flops})
   check_floorplan: 7 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - figure
     - first constraints
     - revised constraints, rows at the hole cut
   * - instances (taps and end caps)
     - 27,697 (1,060)
     - 26,388 (1,062)
   * - cell area (um2)
     - 2,916.6
     - 2,796.5
   * - utilization of the free core
     - 0.516
     - 0.495
   * - setup WNS, TNS (ps)
     - -2,167.8, -240,777
     - -23.3, -46.5
   * - hold WNS (ps)
     - -7.4
     - +9.5
   * - max slew violations
     - 66, then 0 after the second repair_design
     - 0
   * - global route overflow
     - 0
     - 0
   * - unconnected supply pins or shapes
     - not checked
     - 0

Not run: clock tree, timing repair, routing, the FF corner at placement (only its view), power and IR
analysis. The func constraints leave 4 unconstrained endpoints (the enables of the pulse generators'
clock gates, fed by configuration latches whose gates are stopped), which CI reports as a failure.
