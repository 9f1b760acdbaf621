Two-latch timing trial
======================

The netlist in tests/cases/two_latch holds one cluster's clocking in miniature: the pulse generator
(ICG, three HB2xp67, inverter, AND), a pair clock gate, two user registers (HB4xp67 and DHLx1), a
segment driver that closes a hop from register b back to register a, and a fabric input and a fabric
output flop on fclk. ``run.sh`` times it in sta at SS, TT and FF (RVT NLDM, no wires, 5% derates)
and prints one line per check with the launching and capturing edge. Times are in ps, and a hold
check is listed against the launching edge one period later (1111), as the timer reports it.

The pulse was measured at the latch clock pins without derate. W is the widest pulse rounded up to
5 ps, and the borrow limit is the narrowest pulse less the latch setup and the spread of the rising
edge.

.. list-table::
   :header-rows: 1

   * - corner
     - widest
     - narrowest
     - spread
     - latch setup
     - W
     - borrow limit
   * - SS
     - 147.3
     - 120.1
     - 8.3
     - 25.1
     - 150
     - 86
   * - TT
     - 97.3
     - 80.2
     - 5.0
     - 17.4
     - 100
     - 57
   * - FF
     - 69.8
     - 58.0
     - 3.4
     - 11.7
     - 70
     - 42

Without a multicycle
--------------------

With ideal clocks and no multicycle, every path into a latch is captured by the pulse that launched
it. The setup check lands on the rising edge at 0 and may borrow only up to the borrow limit, so
every path into a user register fails by about the length of its logic:

::

   0.0    0.0   clock fclk_p0 (rise edge)
  86.0   56.0   time borrowed from endpoint
       -244.6   slack (VIOLATED)

The hold check of the same path lands at W after the edge at 0 of the previous period, so it passes
by a whole cycle and checks nothing.

With -setup 2, and -setup 3 -hold 1 on the hop
-----------------------------------------------

.. list-table:: Where each check lands, ideal clocks
   :header-rows: 1

   * - path
     - constraint
     - setup capture
     - hold capture
   * - flop to latch
     - none
     - fclk_p0 rise 0
     - fclk_p0 fall W, a cycle early
   * - flop to latch
     - -setup 2
     - fclk_p0 rise 1111
     - fclk_p0 fall 1111 + W
   * - local, latch to latch
     - none
     - fclk_p0 rise 0
     - fclk_p0 fall W, a cycle early
   * - local, latch to latch
     - -setup 2
     - fclk_p0 rise 1111
     - fclk_p0 fall 1111 + W
   * - hop through u_segdrv
     - -setup 3 -hold 1
     - fclk_p0 rise 2222
     - fclk_p0 fall 1111 + W
   * - latch to flop
     - none
     - fclk rise 1111
     - fclk rise 0

So -setup 2 moves setup to the next pulse and leaves hold at the closing edge of the launching pulse,
and the hop gets two cycles with the same hold.

.. list-table:: Slack, ideal clocks with the multicycles (setup / hold)
   :header-rows: 1

   * - path
     - SS
     - TT
     - FF
   * - flop to latch
     - 867.2 / -2.2
     - 942.3 / -5.5
     - 983.1 / -0.5
   * - local
     - 823.0 / 13.0
     - 911.9 / 4.3
     - 960.8 / 6.7
   * - hop
     - 1966.4 / 7.2
     - 2045.1 / 0.8
     - 2087.7 / 4.3
   * - latch to flop
     - 995.5 / 22.5
     - 1022.9 / 11.9
     - 1039.2 / 3.3

Propagated clocks
-----------------

Once clocks are propagated, the timer carries the falling edge of the pulse clock through the delay
chain, so the width is already in the clock path:

::

  1112.0 1112.0   clock fclk_p0 (fall edge)
    46.6 1266.8 ^ u_pgen_delay_2/Y (HB2xp67_ASAP7_75t_R)
    34.4 1314.5 v u_pgen_and/Y (AND2x2_ASAP7_75t_R)
    25.0 1339.5 v u_pair_gate/GCLK (ICGx1_ASAP7_75t_R)
          17.3   slack (MET)

Keeping W in the waveform as well counts the pulse twice and moves every hold check into a user
register out by W. The constraints therefore keep W in the waveform only for ideal clocks, and 1 ps
once the tree is built, which pairs each closing edge with its own pulse.

.. list-table:: Hold slack at SS, propagated clocks with the multicycles
   :header-rows: 1

   * - path
     - W in the waveform
     - 1 ps in the waveform
   * - flop to latch
     - -233.7
     - -84.7
   * - local
     - -131.7
     - 17.3
   * - hop
     - -137.5
     - 11.5

Setup is the same in both (815.9 local, 1959.2 hop at SS).

Findings
--------

A path from an fclk flop into a user register fails hold at every corner with propagated clocks
(-84.7 ps at SS, -61.6 at TT, -45.4 at FF). The latch closes one pulse-generator latency and one pulse
width after the flop's edge, and the path is only the crossbar and the hold cell. In the design this is
the fabric input register driving a south-row cluster through its connection block, so those paths
need hold repair or a later fclk at the fabric input registers.

Not checked here: wires and extraction, the tile's own pulse figures (taken from the synthesized tile
for its constraints), min pulse width, and the FF hold of a layout.

Three-latch chain
-----------------

The netlist also holds a chain of three user registers on the same pair clock (c0, c1, c2), ending
at an fclk flop. The path from c0 to c1 is nine delay cells long, so c1 borrows at SS (45.3 ps with
ideal clocks, 59.0 ps propagated), and the path from c1 to c2 is two AO22 and a hold cell. The three
extra latches load the pair clock, which moves the measured pulse a little (borrow limit 81 ps at SS
against 86, W 75 ps at FF against 70), so the tables above belong to the two-latch netlist.

With -setup 2 on every user register D pin, OpenSTA passes c1's D arrival to Q with the
multicycle's shift still in it and then times c2 from the launching edge. At SS with ideal clocks:

::

    15.3   15.3   time given to startpoint
     0.0   15.3 v u_user_reg_c1/D (DHLx1_ASAP7_75t_R)
  1154.4 1169.8 v u_user_reg_c1/Q (DHLx1_ASAP7_75t_R)
   102.8 1354.1 v u_hold_c2/Y (HB4xp67_ASAP7_75t_R)
  1111.0 1111.0   clock fclk_p0 (rise edge)
    81.0 1162.0   time borrowed from endpoint
        -192.1   slack (VIOLATED)

The latch's D to Q arc is 43.4 ps. The timer opens the latch at the multicycle's edge, but shifts
the borrowed arrival back to the latch's own pulse only by the cycle accounting of the two clock
edges, which leaves the multicycle's period in Q. The multicycle written with -start, with -end or
from and to the pulse clock gives the same 1154.4 ps from D to Q. The error then travels on: c2 borrows its whole
limit and the path from c2 to the flop fails by 135.7 ps. At TT and FF nothing in the chain borrows,
c1 launches at its clock pin and every check matches.

The pulse clocks are now drawn with no width in the waveform (-edges {1 1 3} -edge_shift {0 0 0}).
The latch check pairs a launch with the first closing edge after it, so a closing edge at the
opening time moves the capture to the next pulse without a multicycle, and the borrowed arrival
reaches Q against the latch's own pulse. Hold lands on the closing edge, which a propagated clock
carries through the delay chain and an ideal clock gets as falling-edge latency W. A hop keeps two
cycles with -setup 2 -hold 1 through the segment drivers. The same path now reads:

::

    15.3   15.3   time given to startpoint
     0.0   15.3 v u_user_reg_c1/D (DHLx1_ASAP7_75t_R)
    43.4   58.8 v u_user_reg_c1/Q (DHLx1_ASAP7_75t_R)
   102.8  243.1 v u_hold_c2/Y (HB4xp67_ASAP7_75t_R)
  1111.0 1111.0   clock fclk_p0 (rise edge)
         837.9   slack (MET)

.. list-table:: Chain at SS, setup slack with -setup 2 on every latch and with the waveform of no width
   :header-rows: 1

   * - check
     - ideal, -setup 2
     - ideal, no width
     - propagated, -setup 2
     - propagated, no width
   * - c0 to c1 (borrows)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - c1 Q arrival
     - 1169.8
     - 58.8
     - 1274.6
     - 163.6
   * - c1 to c2
     - -192.1
     - +837.9
     - -224.7
     - +805.3
   * - c2 to flop
     - -135.7
     - +1000.6
     - -207.8
     - +895.5

Every other check, at every corner, lands on the same edges with the same slack. With propagated
clocks each hold into a user register gains 1.0 ps, which the 1 ps waveform used to add.

Placed tile
-----------

The tile was read at SS with placement parasitics and ideal clocks, with each set of constraints, on
the placement that the placement record describes and on the latest rebuild of 8_placed.odb, which
was placed with the new constraints. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - recorded placement, -setup 2
     - recorded placement, no width
     - rebuilt placement, no width
   * - worst setup, as constrained
     - -2167.8 (128 endpoints, TNS -240,777)
     - 0.0
     - -23.3 (TNS -46.5)
   * - through a user latch into a user latch
     - -2167.8
     - +16.2
     - -23.3
   * - local path through a south I/O track
     - -2167.8 through a latch, +16.2 from the clock pin
     - +16.2
     - -23.3
   * - channel hop
     - -1428.6 through a latch, +761.4 from the clock pin
     - +761.4
     - +648.1
   * - user latch to channel output
     - -1865.5 through a latch, +298.3 from the clock pin
     - +298.3
     - +241.7
   * - channel input to user latch
     - 0.0 (borrows)
     - 0.0 (borrows)
     - +15.6
   * - frame bus
     - +656.8
     - +656.8
     - +658.7
   * - hold, worst
     - -7.4 (frst)
     - -7.4 (frst)
     - +9.5 (frst)
   * - hold, local and hop
     - +163.5, +472.3
     - +163.5, +472.3
     - +164.4, +413.6

With the new constraints the figures as constrained equal those launched at clock pins and ports,
except where a borrowing latch passes its arrival on with its own D to Q arc (TNS -46.5 as
constrained against -38.4 launched on the rebuild). The rebuild misses by 23.3 ps on a one-cycle
local path that leaves cluster 1 on south I/O track 11 and borrows the whole limit of 44 ps at the
capturing latch. That is a placement figure: on an earlier rebuild the same class missed by 3.6 ps
from the clock pin with either set of constraints, while the old ones read -2237.2 ps through a
latch. At FF (W 80 ps, borrow 29 ps) the rebuild meets setup everywhere (+323.4 ps) and holds
+81.3 ps local and +194.1 ps on a hop, with -1.3 ps from scan_in to a frame flop and 0.0 ps from frst.

Where a hop borrows, its -setup 2 still leaves one period in the arrival passed to Q. A scratch
session that assigned 1200 ps to one cell of the chain and put -setup 2 on c1 gave a c1 Q arrival of
1205.4 ps for a D arrival of 51.0 ps. This reads one cycle late, so it can only report a false miss,
and no hop borrows on either placement (+648.1 ps or more).

``signoff run --early`` passes on the rebuilt tile (constrained, exceptions and sdc in all three
modes) and on the top's netlist. The exceptions check now names only the two hop multicycles as
needing the project's assertion, and no multicycle covers every path inside a pulse clock.

With ideal clocks OpenSTA's pulse-width check leaves out the falling-edge latency, so before the
tree is built every user latch shows a pulse of -11.3 ps on the netlist at SS, against 120.5 ps
once propagated. The pulse-width script and the propagated sign-off read the real width.

Not checked here: TT on the tile, propagated clocks on the tile (no tree yet), the load and shift
modes beyond check_setup, the timing views (the view sessions delete the pulse clocks, which works
with the latency set, but no view was written), and the hop case above on the tile.
