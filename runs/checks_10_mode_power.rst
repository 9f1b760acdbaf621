Checks: power in load and shift
===============================

Sign-off's power check measures the macro on the testbench's workload, the power virus, and gives
52.03 mW at SS. The macro also spends time in two other modes, a configuration load and a scan
shift, which that check does not see. ``make mode-power`` (scripts/views/modes.mk, scripts/modes/)
gives their power at SS from a gate-level simulation of the layout netlists. It is the project's own
analysis and stands beside sign-off's figure, not in place of it. It prints one verdict line and
exits non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - fails on
   * - streams
     - scripts/modes/streams.sv, run by Verilator with the reference model
     - a configuration that closes a loop of turns, a virus that breaks the fphase rule, a stream
       of the wrong length
   * - simulation
     - scripts/modes/mode_sim.py and mode_tb.v, run by Icarus on both final netlists
     - a missing netlist, a compile or run that fails or times out, an error line, a load that
       does not write all 864 frames or does not complete, a load window that is not one word a
       cfgclk cycle, a fabric output that misses a toggle in the virus run, an unknown scan output
   * - windows
     - scripts/modes/vcd_windows.py
     - a window outside the dump, a window with no transition, a signal that changes from an
       unknown value in a window, an unreadable line
   * - power
     - scripts/modes/mode_power.py and power.tcl, one OpenROAD session a window
     - a missing SPEF or record, an unannotated driver, a pin without simulated activity, an
       unparsed report, a session that fails or times out, and load or shift power that at 1.25
       times its value reaches half the virus power, where its static IR drop would be needed

The simulation is made again only when a netlist or the simulation's own files change, so a new
SPEF costs only the power sessions. The inputs default to the hand-off netlists and the SS SPEF of
both levels and are set by MODE_TOP_NETLIST, MODE_TILE_NETLIST, MODE_TOP_SPEF and MODE_TILE_SPEF.
The virus power is read from runs/signoff.csv (``efpga_top,power_mw``).

Method
------

One simulation gives all three windows. Icarus runs the top's final netlist with the tile's netlist
in all eight copies, with the kit's cell models and the same replacements as the scan check
(flops with 50 ps clock-to-output, the testbench's models of the latch and the delay cells). Every
other cell has no delay. The bench (scripts/modes/mode_tb.v) drives only the macro's ports:

#. Both resets for eight cfgclk cycles, with fclk at 1.111 ns and cfgclk at 2.0 ns.
#. A raw load of a random configuration from the reference model (seed 1, every cluster enabled,
   no loop of turns), after which the fabric starts by itself and runs for 100 fclk cycles. This
   gives every configuration latch and user register a value, so that the measured load changes
   about half the latches, as a reload does.
#. Load window. A raw load of the power virus, with ``cfg_valid`` held and a new word on
   ``cfg_data`` at every cfgclk edge. The loader stops the fabric through the root gate and takes
   one frame word at each edge. The window is the last unbroken run of accepting edges.
#. Func window. 20 fclk cycles after the fabric restarts, 300 fclk cycles of the virus, as in the
   testbench's workload run, with every fabric output checked to toggle at every edge.
#. Shift window. ``scan_mode`` and ``scan_en`` at 1, both clocks at 10 ns in phase, and a random
   bit into each of the four chains at every falling edge. The chains are filled once (521
   shifts, the longest chain) and the window is the next 521 shifts.

``fio_in`` inverts at every fclk edge in the first two phases, as in the workload run, and is held
in shift. The loads go through the loader as a host would send them, so their timing, the stop
handshake and the frame-bus writes are the design's own.

vcd_windows.py cuts the dump into one VCD per window, with every value at the window's start.
OpenSTA counts a change from an unknown value as half a transition, so a window in which such a
change occurs fails. The signals unknown at each start are the kit models' timing notifiers and the
register port's single-frame data, which no window changes.

Each window then has an OpenROAD session of its own (power.tcl), with the SS Liberty of the RVT and
LVT cells, both netlists linked flat, and the top's hand-off SPEF joined with the tile's SPEF of the
same corner at the tile pins, as the hand-off's Liberty step reads them. ``read_vcd`` is scoped to
the macro's instance in the bench. A virtual clock stands in for the clocks, so that every pin
takes its activity from the simulation. The power of the tiles is the sum over their cells, and the
rest is the top's own.

Two trial runs, on the placed top of the same release run (its 4_place.odb written out as a netlist)
with the final tile, shaped the scripts:

* read_vcd left 701 cells of the top without activity, 3,505 pins, all flops whose flat name holds a
  module path and a bus index (``u_clock_ctrl/edges[0]$_SDFFE_PP0P_``). OpenSTA finds them when the
  '/' in the VCD scope name is escaped, which vcd_windows.py now does. Every pin is annotated after
  it.
* A first random configuration left 5% of the clusters disabled. Their user registers never took an
  init value, and 107,225 signals were unknown at the start of the load window. Every cluster is
  now enabled in that configuration, and 1,283 signals are unknown, none of which changes.

Results
-------

Inputs of this run
~~~~~~~~~~~~~~~~~~

The netlists and parasitics are the hand-off of the release run of commit 6c76a65, copied from its
build: the top's netlist (08:30) and SS SPEF (08:31), the tile's netlist without fill and taps and
its SS SPEF (06:38). Both netlists are byte for byte the ones that its ``make handoff`` wrote. That
run's layouts are not those of release 1.0, so the virus figure of sign-off beside them (52.03 mW,
runs/signoff.csv) is the recorded one and not a sign-off of these layouts. The commands were::

   make mode-power
   make mode-power MODE_OUT=build/mode_power_seed2 MODE_SEED=2

Figures
~~~~~~~

::

   simulation: compiled in 16 s, ran in 456 s; virus load of 864 frames in 870 cycles, 861 words
     taken on as many edges in its window
   window load: 1922.000 to 3642.000 ns (1720.0 ns), 42124766 transitions on 195200 of 429859
     signals, 1320 unknown at the start and 0 of them changing
   window func: 3689.377 to 4022.977 ns (333.6 ns), 39160342 transitions on 129490 of 429859
     signals, 1320 unknown at the start and 0 of them changing
   window shift: 9239.089 to 14449.089 ns (5210.0 ns), 17556465 transitions on 67103 of 429859
     signals, 1153 unknown at the start and 0 of them changing
   MODE POWER PASS: load 15.68 mW, shift 3.16 mW, virus run 50.20 mW here against 52.03 mW in
     sign-off, at SS; 1.25 x load and shift below half the virus power (26.01 mW)

.. list-table:: Power at SS by window (mW), every one of the 760,995 pins annotated from the
   simulation and every driver from the SPEF
   :header-rows: 1

   * - window
     - length
     - total
     - tiles
     - top's own cells
     - internal
     - switching
     - leakage
     - 1.25 x total
   * - load
     - 860 cfgclk cycles, 1,720 ns
     - 15.68
     - 13.49
     - 2.19
     - 6.75
     - 8.23
     - 0.69
     - 19.60
   * - func (virus)
     - 300 fclk cycles, 333.6 ns
     - 50.20
     - 47.71
     - 2.50
     - 23.73
     - 25.80
     - 0.67
     - 62.75
   * - shift
     - 521 shifts, 5,210 ns
     - 3.16
     - 2.63
     - 0.53
     - 1.05
     - 1.38
     - 0.73
     - 3.95

A second run with another random configuration before the load (``MODE_SEED=2``, which also
draws other shift bits) gave 15.58 mW in load and 3.13 mW in shift, within 0.6% and 1.0% of the
first, and the same 50.20 mW for the virus, whose state no longer depends on the seed.

Load and shift at 1.25 times their power stay below half the virus power, 26.01 mW, by 6.4 mW and
22 mW. The load would have to draw 33% more to reach it.

The virus window checks the method against sign-off. It gives 50.20 mW against 52.03 mW, with
47.71 mW in the tiles against 8 x 6.18 = 49.44 mW and 2.50 mW in the top's own cells against 2.59
mW. Sign-off simulates the tile as its RTL at the top and counts each copy at the power of the
tile's own sign-off, and its figure belongs to the layouts of release 1.0. Both sides use activity
without cell delays.

The simulation stage took 14 minutes (08:31 to 08:45), of which 7.6 minutes in vvp, 5.5 minutes to
cut the dump into windows and about a minute to build the streams. The power stage took 7.4
minutes, two OpenROAD sessions at a time of about 200 s each. The scripts as committed, run again
with ``make mode-power`` at 09:33 after their comments were edited, gave every figure above again to
the digits printed, in 21 minutes (vvp 329 s, sessions 145 to 173 s).

A bad input
~~~~~~~~~~~

tests/cases/modes/spef_without_net.py writes the tile's SS SPEF without one net
(``clknet_2_0__leaf_cfgclk_regs``, a leaf of the frame register's clock). The power stage on it,
with this run's windows linked into build/cases/modes/run, fails::

   make mode-power MODE_OUT=build/cases/modes/run MODE_TILE_SPEF=build/cases/modes/efpga_tile_SS.spef

   build/cases/modes/efpga_tile_SS.spef: build/efpga_tile/views/efpga_tile_SS.spef without the 127
     lines of clknet_2_0__leaf_cfgclk_regs
   MODE POWER FAIL: load: 0 pins without activity, 8 drivers without parasitics; func: 0 pins
     without activity, 8 drivers without parasitics; shift: 0 pins without activity, 8 drivers
     without parasitics; load 15.68 mW, shift 3.16 mW, virus run 50.20 mW here against 52.03 mW
     in sign-off, at SS

Before any netlist existed it failed with ``MODE POWER FAIL: missing input
.../build/handoff/efpga_top.v``, and its first power stage on this run failed with ``MODE POWER
FAIL: power session of load unparsed``, because the parser still expected an older line of the
session. Both are failures of the check's own input or output, not of the design.

Left out
--------

* Glitches. Gates have no delay in the simulation, and Icarus writes one value a signal at each time
  step, so only the transitions between settled values are counted. The flops' 50 ps and the delay
  cells' delays are the only spread of arrival, so the few glitches that they cause are counted and
  those of the real gate delays are not.
* Other corners. Only SS was run, at 0.63 V and 100 C.
* Other stimuli. The load overwrites a random configuration (seeds 1 and 2) with the virus, and
  ``fio_in`` inverts at every fclk edge during it, which bounds the fabric input registers' share
  from above. A load over a configuration that differs in more bits, or a coded load, was not
  simulated. The shift holds every functional input still.
* A sign-off figure of these layouts, which the release run had not yet written. The virus figure
  compared is the recorded one of release 1.0.
* Static IR drop in load and shift, which the requirements ask only where 1.25 times the mode's
  power reaches half the virus power (26.01 mW). Neither mode does, so none was run.
