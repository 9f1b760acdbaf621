Tile: clock tree, timing repair and routing
============================================

The clock tree stage (``make tile-cts``, 9_cts.odb) starts from the placed tile. It builds the trees
with clock_tree_synthesis from BUFx4, BUFx8 and BUFx12 (BUFx12 at the roots), with the clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``). The functional constraints are then read again
with ``::clock_tree_built`` set, setup and then hold are repaired at SS (hold margin 20 ps), and the
cells are legalized. ``make tile-route`` adds global routing (10_groute.odb, M2 to M6, adjustment
0.3, clock nets on M4 to M6) and detailed routing (11_route.odb). The figures come from
flow/efpga_tile/clock_report.tcl, run in one session a corner on the stage database, for example:

::

   env DESIGN=efpga_tile SDC=constraints/efpga_tile/func.sdc ASAP7_USE_VT='RVT LVT' LIB_CORNER=FF \
     PARASITICS=route SPEF=build/cts/route_FF.spef INPUT=build/efpga_tile/11_route.odb \
     openroad -threads 6 -exit -no_init flow/efpga_tile/clock_report.tcl

The tile's fclk reaches four clock-gate pins, one in each pulse generator, and cfgclk reaches the
32 frame-register flops and the 108 word gates. The user latches sit behind the generators and their
pair gates, and the configuration latches behind the word gates.

Tree on the port nets only
--------------------------

A first build without a net list put a tree on every clock net, down to the two latches behind each
pair gate and the two loads inside each generator (an H-tree with a dummy load on the gate's
output). That added 360 to 420 ps of latency below the generators. It was then limited to fclk and
cfgclk (``-clk_nets``), which gave a skew of 4 ps at the generators' gates, but left each generator's
AND2x2 driving its eight pair gates across the cluster, and each word gate's ICGx1 driving 32
latches:

::

   8   21.7  172.1  102.0  243.4 ^ g_pos[0].g_cluster.u_cluster.u_pgen.u_pgen_and/Y (AND2x2_ASAP7_75t_R)
   figure clock_pin_slew max 165.8 at g_pos[0].g_cluster.u_cluster.g_pair[7].u_pairgate.u_icg/CLK
   figure pulse p3 widest 166.9 narrowest 89.3 spread 63.1 borrow -5.7 (W 160, limit 44, latch setup 32.0)

The slow edge on the pulse net spreads the pulse, so the narrowest pulse less the latch setup and the
spread of its rising edge falls below the borrow limit of 44 ps at SS. The stage now also lists each
generator's pulse net and each word gate's output net, and leaves out only the nets inside the
generators, where a buffer would change the pulse. Dummy loads are not used. Each pulse net gets two
levels of BUFx12, and each word gate a small tree.

::

   [INFO CTS-0098] Clock net "fclk"
   [INFO CTS-0099]  Sinks 4
   [INFO CTS-0102]  Path depth 2 - 2
   [INFO RSZ-0040] Inserted 12 buffers.
   [INFO RSZ-0051] Resized 35 instances
   [INFO RSZ-0032] Inserted 34 hold buffers.
   cts: done in 95 s

Clock figures
-------------

Arrivals are nominal (no derate) from the clock port's rising edge. The skew is the latest arrival
less the earliest over the sinks named. The pulse is read at every user latch's clock pin, as the
rising and falling arrival from the same fclk edge. The widest is the late fall less the early rise,
the narrowest the early fall less the late rise, and the borrow figure is the narrowest less the
latch setup and the spread of the rising edge. The routed figures use parasitics extracted with the
kit's rules.

.. list-table:: Clock tree (ps)
   :header-rows: 1

   * - figure
     - port nets only, SS, placed
     - final, SS, placed
     - final, SS, routed
     - final, FF, routed
   * - fclk at the generators' gates: insertion, skew
     - 104.2, 4.2
     - 104.2, 4.3
     - 86.7, 4.5
     - 44.7, 2.3
   * - user latches: insertion min, mean, max
     - 236.4, 263.2, 300.4
     - 257.1, 278.0, 308.6
     - 234.6, 256.1, 285.4
     - 119.1, 128.8, 141.1
   * - user latches: skew (target 80)
     - 64.0
     - 51.6
     - 50.8
     - 22.0
   * - frame register: insertion, skew
     - 346.4, 9.5
     - 286.8, 9.0
     - 273.3, 8.8
     - 140.6, 3.9
   * - configuration latches: insertion min, max; skew
     - 289.4, 414.9; 125.5
     - 272.7, 313.0; 40.3
     - 252.5, 292.8; 40.3
     - 129.9, 153.4; 23.5
   * - worst clock pin slew
     - 165.8 (pair gate)
     - 90.0 (user latch)
     - 79.9 (user latch)
     - 35.3
   * - pulse, widest (W in the constraints)
     - 172.3 (160)
     - 197.4 (160)
     - 193.2 (160)
     - 87.1 (80)
   * - pulse, narrowest
     - 89.3
     - 140.7
     - 137.3
     - 62.9
   * - borrow figure, smallest (limit in the constraints)
     - -5.7 (44)
     - 60.4 (44)
     - 65.0 (44)
     - 30.0 (29)

.. list-table:: Pulse by generator, routed (ps)
   :header-rows: 1

   * - generator
     - SS widest, narrowest, borrow
     - FF widest, narrowest, borrow
   * - p0
     - 192.0, 149.5, 96.9
     - 87.0, 67.8, 43.7
   * - p1
     - 193.2, 145.9, 71.2
     - 87.1, 67.4, 33.7
   * - p2
     - 184.4, 137.3, 65.0
     - 83.0, 62.9, 30.0
   * - p3
     - 187.9, 142.4, 73.8
     - 84.7, 65.5, 34.1

The buffers on the pulse nets pass a falling edge more slowly than a rising one, so the pulse at the
latches is wider than at the generator, by about 25 ps at SS. The widest pulse is above W at both
corners (193.2 against 160 at SS, 87.1 against 80 at FF). The timer reads hold from the propagated
closing edge, so the hold figures below hold the real pulse, but W in the constraints must follow
the layout's widest pulse. At FF the smallest borrow figure (p2, 30.0 ps) is 1 ps above the limit of
29 ps, and it was 0.2 ps under it before routing. Both bounds are for the constraints' owner to set
again from the final layout. The configuration latches close on the falling edge, half a cfgclk
period after the frame register launches, so their 40 ps of skew is not timing-critical. The clock
pin slew of 79.9 ps at SS is on a user latch behind its pair gate, and the signoff limit of 60 ps
applies at TT, which was not read.

Port budgets on fclk
--------------------

The port delays of the channels, frst and fphase count from ``at_mean_arrival fclk``. After the tree
that gives no reference pin, because the tile's fclk clocks no register of its own (the latches are
on the pulse clocks, and clock gates are not counted), so the delays still count from the fclk pin
while the latches open 257 to 309 ps later and close a pulse width after that. Every input path
into a user latch then misses hold, and every output misses setup, by roughly that latency:

::

   0.0    0.0 v input external delay
   2.4    2.4 v frst (in)
  80.0  212.2 ^ g_pos[0].g_cluster.u_cluster.g_pair[4].u_reg_b.u_hold/Y (HB4xp67_ASAP7_75t_R)
   0.0    0.0   clock fclk_p0 (fall edge)
  31.4  488.1 v g_pos[0].g_cluster.u_cluster.g_pair[4].u_pairgate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
       -286.9   slack (VIOLATED)

At the top the same input is launched by a latch of a neighbouring tile, behind the same tree, so
the miss follows the reference and not the design. Repair in the stage therefore leaves the hold of
the fabric inputs and the setup of the channel outputs alone (flow-only false paths in the repair
session), and every figure below is as constrained. The constraints need a reference for the fclk
ports that the built tree gives, such as the mean arrival at the user latches. No constraint was
changed.

Timing
------

.. list-table:: Worst slack in ps, as constrained
   :header-rows: 1

   * - class
     - placed (ideal clocks), SS
     - tree, SS
     - global route, SS
     - routed, SS
     - routed, FF
   * - setup, user latch paths (fclk_p0 to fclk_p3)
     - -23.3
     - -3.3
     - -37.4
     - -6.3
     - met
   * - setup, channel outputs (fclk)
     - +241.7
     - -93.2
     - -114.0
     - -67.3
     - met
   * - setup, frame bus (cfgclk)
     - +658.7
     - +170.5
     - +144.0
     - +170.3
     - +575.4
   * - hold, local LUT path
     - +164.4
     - +138.0
     - not read
     - +142.7
     - +77.4
   * - hold, channel hop
     - +413.6
     - +374.7
     - not read
     - +379.4
     - +183.0
   * - hold, fabric ports into user latches
     - +9.5
     - -286.9
     - -327.7
     - -263.3
     - -129.6
   * - hold, frame bus and scan_in (cfgclk)
     - \-
     - +17.1
     - not read
     - +11.5
     - -4.2

On the routed tile at SS the setup TNS is -18.8 ps on fclk_p0 and -10.5 ps on fclk_p1. Both misses
are one-cycle local paths that leave their cluster on a south fabric I/O track (segment driver
u_sbox.g_dir[2].g_track[6] and [10]) and borrow the whole limit of 44 ps at the capturing latch, the
class that missed at placement. Global route read those paths 30 ps worse than the extracted
layout. The channel outputs miss by the offset above (TNS -996.9 ps, 36 endpoints). At FF, hold
misses by 4.2 ps from scan_in to the frame register (u_frame.data[19]), which the repair at SS
with its 20 ps margin did not cover. The channel hop keeps 580 ps or more of setup slack.

A setup margin of 20 ps was tried first in the repair and stopped by hand: every configuration
latch borrows while its word is written and reports zero slack, so 3,460 endpoints stayed under the
margin and the repair made no progress in 140 passes. The repair runs without margin now.

Routing
-------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              146776         77150           52.56%             0 /  0 /  0
   M3              187565         90740           48.38%             0 /  0 /  0
   M4              140736         21138           15.02%             0 /  0 /  0
   M5              134684         11092            8.24%             0 /  0 /  0
   Total           702103        200202           28.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 155523 um
   groute: done in 103 s

The first tree, on the port nets only, also routed globally with no overflow (150,875 um), and its
detailed routing was stopped in the first pass once the tree was changed. Detailed routing of the
final tree converged in five passes and left no violation, with no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 8047.
   [INFO DRT-0199]   Number of violations = 1018.
   [INFO DRT-0199]   Number of violations = 742.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 117408 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0267] cpu time = 03:11:50, elapsed time = 00:34:36, memory = 6928.63 (MB), peak = 8417.46 (MB)
   route: done in 2211 s

Routed wire is 34.6 mm on M2, 54.4 mm on M3, 22.5 mm on M4, 5.8 mm on M5 and 0.2 mm on M6. The
stages ran with six threads: 95 s for the tree and repair, 103 s for global routing and 37 minutes
for detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - port nets only
     - final
   * - instances (taps and end caps)
     - 26,517 (1,062)
     - 27,030 (1,062)
   * - cell area (um2), utilization
     - 2,813.1, 0.498
     - 2,938.3, 0.520
   * - global route overflow, wire (um)
     - 0, 150,875
     - 0, 155,523
   * - detailed route violations
     - not run
     - 0 (router's count), 0 antenna

Not run or not checked
----------------------

- TT, and with it the signoff clock pin slew limit of 60 ps.
- Timing repair after global routing, the load and shift modes, and ``signoff run`` on the routed
  tile. The timing here comes from the flow's own extraction, one corner a session.
- Filler cells, antenna repair, and the DRC and LVS decks. The violation count is the router's own.
- The hold of the fabric ports and the setup of the channel outputs, which wait for a reference in
  the constraints that the built tree gives.

Port reference and pulse figures
--------------------------------

The routed tile was read again with two constraint changes: each channel segment's port delays
count from the mean arrival of the pulse clock of the cluster that the segment serves, and frst and
fphase from fclk_p0 (cluster means 256.7, 257.8, 258.8 and 252.5 ps at SS, overall 256.5 ps); W and
the borrow limit at SS and FF take the routed figures above (SS 195 and 64 ps, FF 90 and 29 ps).
The routing was not redone. Slack in ps, func mode, routed parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - class
     - SS before
     - SS after
     - FF before
     - FF after
   * - hold, frst and fphase into user latches
     - -296.1
     - -48.7
     - -145.3
     - -20.2
   * - hold, channel input into user latches
     - -113.6
     - +145.8
     - -59.7
     - +71.1
   * - setup, local path through a south I/O track
     - -8.2
     - 0.0 (borrows within 64)
     - +511.5
     - +511.5
   * - setup, channel output
     - -67.3
     - +201.7
     - +431.0
     - +566.2

Setup now meets at SS. Hold still misses on six frst endpoints at SS (total -141.8 ps) and four at FF
(total -59.6 ps), plus scan_in at FF (-4.2 ps): the frst path is about 200 ps long with a minimum
input delay of 0, against a latch that closes about 190 ps after it opens, so the flow's hold repair
must buffer it. The load and shift modes and TT were not read on the routed tile.
