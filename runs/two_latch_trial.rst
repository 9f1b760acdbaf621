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
