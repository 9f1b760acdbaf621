Tile: timing views against the rising fclk edge
===============================================

The tile's Liberty views are written by write_timing_model from the placed tile, one corner a
session, with ideal clocks, placement parasitics and no driving cell. The timer gives no arc for a
clock generated on an inner pin, so the view sessions delete the pulse clocks and time the user
latches from fclk through their pulse generators. The generator's AND is not unate in its clock, so
the timer also passes fclk's falling edge and sees a second zero-width pulse there. The views
written that way gave every fclk input a setup and hold check against the falling edge equal to the
rising one, every channel output a falling-edge arc, and a hold check with no pulse width in it:

::

   pin("chan_s_in[25]")  setup_rising  862.71 / 840.62   setup_falling  862.71 / 840.62
                         hold_rising  -499.54 / INF      hold_falling  -499.54 / INF

The top reads a falling-edge check against its own fclk fall at 555.5 ps, which put the fabric
input registers 587 ps short at SS (see the top's record on the new views). The SS view also held
52 check values of INF.

Formulations tried in the session
---------------------------------

Each was written at SS from the same placement and read arc by arc against the tile's own timing
with the pulse clocks.

.. list-table::
   :header-rows: 1

   * - formulation
     - result
   * - pulse clocks deleted (as before)
     - checks and arcs on both edges, hold without W
   * - set_case_analysis rising on each generator's gate output
     - the timer finds no opening edge for the latches' closing edge, so the latch checks go, and
       the view holds values of 1e19 to 1e33 in place of them
   * - clock latency -fall W on fclk
     - W lands on the falling-edge checks only, since ideal latency follows the clock edge
   * - clock latency -fall W on the generators' outputs
     - values of 1e24 to 1e33 on every fclk arc
   * - inverted input of the AND disabled
     - the latch closes on fclk's fall, so its checks are against the falling edge, and the
       rising ones hold garbage values
   * - second clock for the closing edge (kept)
     - rising-edge checks and arcs correct, falling-edge copies still written

The kept formulation stops fclk at the AND's inverted input and adds a clock fclk_pulse_end on the
fclk port that is stopped at the direct input, with the pulse width as its late latency (W from the
constraints, 160 ps at SS and 80 ps at FF) and no early latency. The latches then open on fclk's rise
through the direct input and close through the delay chain on the same rise, hold lands W after the
edge, setup stays on the opening edge of the next pulse, and the clock-to-output arcs carry no added
latency. The falling-edge copies of every fclk check and arc remain, because the timer still passes
fclk's fall through the AND, so the session drops them from the written file. It also fails the stage
when any value is INF or larger than 1e5 ps, which it did on the garbage views above and on a view with
one INF value, and when it finds nothing to drop.

::

   views: SS fclk arcs kept 349, falling-edge arcs dropped 349, bad values 0
   views: FF fclk arcs kept 349, falling-edge arcs dropped 349, bad values 0

.. list-table:: Arcs in efpga_tile_SS.lib (FF alike)
   :header-rows: 1

   * - arcs
     - before
     - now
   * - fclk setup_rising, setup_falling
     - 82, 82
     - 82, 0
   * - fclk hold_rising, hold_falling
     - 82, 82
     - 107, 0
   * - fclk rising_edge, falling_edge
     - 160, 160
     - 160, 0
   * - cfgclk setup, hold, clock-to-output
     - 34, 34, 1
     - 43, 43, 161
   * - values INF or over 1e5 ps
     - 52
     - 0

Twenty-five inputs have two hold checks, one from the pair clock gates' enables (on the rising
edge) and one from the latches (W after it). The cfgclk arcs grew with the functional constraints,
which now leave frame_we free, so the configuration latches drive the channel outputs from cfgclk.
The same pin now reads:

::

   pin("chan_s_in[25]")  setup_rising  862.71 / 840.62   hold_rising  -339.54 / -304.35

Against the tile's own timing
-----------------------------

The tile was timed with its pulse clocks and the same constraints (no driving cell), and each
view check was turned into a slack with the same port delays (150 ps on the channels, 500 ps on
frst and fphase, 0 for hold) and uncertainties. The table gives the view's slack less the tile's,
over the 82 inputs that have fclk checks and the 160 channel outputs.

.. list-table::
   :header-rows: 1

   * - check
     - pulse clocks deleted only, SS
     - now, SS
     - now, FF
   * - input setup
     - -8.5 to +15.5
     - -8.5 to +15.5
     - -0.6 to +9.9
   * - input hold
     - +6.9 to +184.7
     - +5.4 to +24.7
     - +2.6 to +12.4
   * - output setup
     - -43.1 to -3.8
     - +4.8 to +26.8
     - +1.9 to +8.8

On chan_s_in[25] at SS the tile reads 60.8 ps of setup slack and 271.2 ps of hold slack, the view
68.3 and 294.3. The remaining spread has two causes. write_timing_model sets the 5% derates aside,
so a check in the view is nominal while the tile's is derated (41 ps on this 829 ps path for setup,
23 ps for hold). The view charges the latch setup time at the opening edge and gives no borrowing,
which the tile allows up to its limit (34 ps on this pin). The top's derates reach the tile's
clock-to-output arcs but not its checks.

Not checked or still open
-------------------------

- The views are written from the placement of 22:33 with the functional constraints as they now
  stand, which changed after that placement. The stage was run with the placement held
  (``make -o tile-place tile-views NUM_CORES=4``), so the tile was not placed again.
- Output hold at the top uses the clock-to-output arcs, which write_timing_model writes from the
  late arrival only: 112 to 315 ps optimistic at SS, 56 to 157 ps at FF.
- With the second clock the view has no clock_tree_path arcs for fclk (cfgclk keeps them). This
  matters only once the top's clocks are propagated, and the views of the routed tile are written
  with propagated clocks anyway.
- The tile's own hold from frst is -2.5 ps at FF with a minimum input delay of 0.
