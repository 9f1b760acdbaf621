Checks: timing views of every mode, early and late
==================================================

The timing views of release 1.0 were written in func mode only, and ``write_timing_model`` kept only
the longest clock-to-output delay of each arc. The chip could therefore not time the macro's output
hold, nor any scan port in shift. ``make handoff`` now writes a late and an early view of ``efpga_top``
for each mode (func, load, shift) and corner (SS, TT, FF), and ``make view-check`` holds all 18 to flat
timing of the layout.

Method
------

flow/handoff/liberty.tcl runs once for each mode and corner, in a session of that corner alone, on the
flat design of both levels with the joined parasitics and the constraints of its mode, and writes the
late view with ``write_timing_model`` as before. In the same session flow/handoff/early.tcl then
removes the derates and the output load, as ``write_timing_model`` does while it writes, and reads at
every output the shortest and the longest arrival of each launching clock edge and output edge,
leaving out paths that start at an input port. The early view is the late view with each
clock-to-output table moved by the shortest less the longest arrival of its arc. Checks and clock
tree paths are copied unchanged, because ``write_timing_model`` already takes the longest data path
against the shortest clock path for setup and the reverse for hold. The same script moves a
port-to-port table by its shortest less longest path delay. The views have no such arc, so that part
was tried only on a small netlist of ASAP7 cells, where two paths of different length from one input
to one output moved the table by 44.9 and 51.7 ps (rise and fall).

A cleaner way would have the timer write the shortest paths itself. OpenSTA 3.1.0 has no option for
it, since ``write_timing_model`` builds its output tables from ``MinMax::max`` only, so the tables are
moved by the arrivals that the same session measures.

OpenSTA reads the two views with ``read_liberty -max`` and ``read_liberty -min``. This was tried
first on the release 1.0 SS view and a copy moved by 20 ps: in a wrapper the longest path to
``fio_out[0]`` took the late arc (813.9 ps at 5 fF) and the shortest the early one (788.2 ps).

The view check (scripts/views/) joins the parasitics once for each corner, then for each mode runs the
flat session in that mode, the wrapper with the two views that the mode's integration constraints
name, and the comparison. For every port it compares setup and hold slack and, at outputs, the
longest and the shortest arrival from the clock pin's edge, and it fails a port that differs by more
than 6 ps. An output's hold is now compared with the layout's own hold on the shortest path. Fabric
I/O, configuration and register ports must be timed at both ends in func and load, and every scan
port in shift.

Inputs of this run
------------------

The layouts are the final top and tile of the release run in progress, copied between 06:55 and
08:44 (tile final and views, top final, and the hand-off's netlists, LEF and top SPEF at the three
corners). They are not
the layouts of release 1.0: the late func SS view differs from the committed 1.0 view on 1,172 lines
(the SS late arc of ``cfg_ready`` is 5.8 ps shorter), the port reference of cfgclk moved to other
loader registers at every corner, and the tile's arc tables differ by up to 7.0 ps. The late func SS
view equals the release run's own 1.0-style ``efpga_top_SS.lib`` apart from its first line and the
library name.

Sign-off's run folder of the top was not written yet, so the view check read the flow's netlists
and the hand-off's parasitics (top SPEF of ``make handoff``, tile SPEF of the tile's views), as the
fault below does. Commands::

   make -j2 handoff HANDOFF_CPUS=13,14
   taskset -c 13,14 make view-check VIEW_OUT=build/checks_views \
     VIEW_TOP_DEF=build/efpga_top/final/efpga_top.def VIEW_TOP_NETLIST=build/efpga_top/final/efpga_top.v \
     VIEW_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v \
     VIEW_TOP_SPEF_DIR=build/view_inputs/top VIEW_TILE_SPEF_DIR=build/view_inputs/tile

The hand-off took 08:44 to 09:16, two sessions at a time on two cores, about 5 minutes a view pair.
After it, the header comment of liberty.tcl was wrapped anew, and the built views were touched rather
than written again, so that ``make handoff-commit`` copied them as built. The view check ran from
09:16 to 10:05, about 6 minutes for each mode and corner.

Views
-----

::

   liberty: func SS arcs rising_edge 131 hold_rising 174 setup_rising 176 min_clock_tree_path 2 max_clock_tree_path 2, bad values 0
   liberty: shift SS arcs rising_edge 134 hold_rising 177 setup_rising 179 min_clock_tree_path 2 max_clock_tree_path 2, bad values 0
   arcs: 317 ports, 307 with arcs, 10 without: cfgclk fclk scan_en {scan_in[0]} {scan_in[2]} {scan_in[3]} scan_mode {scan_out[0]} {scan_out[2]} {scan_out[3]}
   arcs: 317 ports, 313 with arcs, 4 without: cfgclk fclk scan_en scan_mode

The counts are the same at every corner, and the same for load as for func. The func and load views
are equal, value for value, at every corner and on both sides, so that they could share a view. They
are handed off apart all the same. The shift views time every scan port, and equal the func views at
the other ports except for the checks of ``fio_in[47]`` (up to 3.6 ps) and the longest clock tree
paths (cfgclk rise 358.5 ps in shift against 370.0 ps in func at FF). Each view is about 250 kB, far
below the 2 MB that ``make handoff-commit`` takes.

.. list-table:: Move of the early clock-to-output tables at FF, shortest less longest (ps)
   :header-rows: 1

   * - ports
     - arcs
     - func and load
     - shift
   * - ``fio_out``
     - 192
     - -14.5 to -10.8
     - -14.5 to -10.8
   * - ``cfg_ready``
     - 2
     - -251.5 to -243.3
     - -251.5 to -243.3
   * - ``reg_ack``
     - 2
     - -235.1 to -226.7
     - -235.1 to -226.7
   * - ``reg_rdata``
     - 64
     - -240.9 to -209.4
     - -240.9 to -209.4
   * - ``scan_out``, cfgclk
     - 2 (func), 4 (shift)
     - -14.8 to -14.3
     - -14.8 to -9.7
   * - ``scan_out``, fclk
     - 4 (shift)
     - no arc
     - -18.7 to -11.9

The large moves are those of the configuration and register port outputs, whose longest paths start
at the configuration reset synchronizer, which gates them, and whose shortest paths start at their
own registers.

.. list-table:: Clock-to-output at FF from the layout, flat timing, shortest and longest (ps)
   :header-rows: 1

   * - ports
     - clock
     - mode
     - no load (liberty session)
     - 5 fF (view check)
   * - ``fio_out``
     - fclk
     - every mode
     - 396.27 / 452.82
     - 403.74 / 460.63
   * - ``scan_out[1]``
     - cfgclk
     - func, load
     - 575.33 / 599.18
     - 583.30 / 606.99
   * - ``scan_out[0]``, ``scan_out[1]``
     - cfgclk
     - shift
     - 403.64 / 599.18
     - 411.43 / 606.99
   * - ``scan_out[2]``, ``scan_out[3]``
     - fclk
     - shift
     - 491.43 / 600.35
     - 494.18 / 603.01

View check
----------

::

   view-check PASS pins=319/319,supply=2,pin_failures=0
     func/SS:setup=134.4(reg_in),hold=122.0(fio_out),difference=+4.8/6,clock_to_output=754.3..1238.3,time=374s
     load/SS:setup=134.4(reg_in),hold=122.0(fio_out),difference=+4.8/6,clock_to_output=754.3..1238.3,time=332s
     shift/SS:setup=7471.2(scan_out),hold=109.8(scan_in),difference=+4.8/6,clock_to_output=754.3..1238.3,time=292s
     func/TT:setup=389.4(reg_in),hold=73.3(fio_out),difference=+3.1/6,clock_to_output=532.0..883.0,time=337s
     load/TT:setup=389.4(reg_in),hold=73.3(fio_out),difference=+3.1/6,clock_to_output=532.0..883.0,time=339s
     shift/TT:setup=7584.3(scan_out),hold=73.3(fio_out),difference=+3.1/6,clock_to_output=532.0..883.0,time=259s
     func/FF:setup=530.7(reg_in),hold=46.3(fio_out),difference=+1.9/6,clock_to_output=403.7..676.1,time=311s
     load/FF:setup=530.7(reg_in),hold=46.3(fio_out),difference=+1.9/6,clock_to_output=403.7..676.1,time=309s
     shift/FF:setup=7653.6(scan_out),hold=46.3(fio_out),difference=+1.9/6,clock_to_output=403.7..676.1,time=282s

The line is wrapped here, one mode and corner a line. All 319 pins of the LEF agree with the
layout. Every port of the 18 views is within 6 ps of the flat layout in setup and hold, and every
output in its longest and shortest clock-to-output. Output hold is now the layout's own: at FF the
view gives ``cfg_ready`` 82.9 ps of hold, as the layout does, where a view with the longest path
alone gave 328.3 ps (see Doctored view). The func and load figures are equal, as their views are.

.. list-table:: Largest difference of a port's figure, views less flat (ps)
   :header-rows: 1

   * - group
     - func and load, SS / TT / FF
     - shift, SS / TT / FF
   * - ``fio_in``
     - 3.7 / 2.8 / 1.7
     - 3.7 / 2.8 / 1.7
   * - ``fio_out``
     - -0.3 / -0.4 / 0.4
     - -0.3 / -0.4 / 0.4
   * - ``cfg_data``, ``cfg_valid``
     - 4.8 / 3.1 / 1.9
     - 4.8 / 3.1 / 1.9
   * - ``cfg_ready``
     - 0.3 / -0.3 / 0.3
     - 0.3 / 0.3 / 0.3
   * - register port inputs
     - 4.4 / 2.8 / 1.8
     - 4.4 / 2.8 / 1.8
   * - ``reg_ack``, ``reg_rdata``
     - 0.2 / 0.3 / -0.3
     - 0.2 / 0.3 / 0.3
   * - ``scan_in``
     - 3.8 / 2.4 / 1.7 (chain 1)
     - 4.6 / 2.9 / 1.8 (all four)
   * - ``scan_out``
     - -0.1 / -0.2 / -0.2 (chain 1)
     - -0.3 / -0.2 / -0.3 (all four)

The inputs differ most, by the driver's edge at the first gate inside, as in release 1.0 (largest
4.8 ps at SS on ``cfg_data``). The outputs' four figures agree within 0.4 ps, so moving the early
tables by an amount measured with no load holds at the check's 5 fF. The tolerance stays at 6 ps.

Doctored view
-------------

The fault ``late_arc_as_early`` of signoff/efpga_top.toml was run by hand in a scratch clone of the
branch, whose build held only the files that the fault names under ``needs`` (copied from this
build). Its command was first run on the clean copy, then its build step doctored the early func FF
view and the command ran again::

   view-check PASS pins=319/319,supply=2,pin_failures=0 func/FF:setup=530.7(reg_in),hold=46.3(fio_out),difference=+1.9/6,clock_to_output=403.7..676.1,time=347s

   doctored build/handoff/efpga_top_func_FF_early.lib: cfg_ready from cfgclk rising_edge takes the late arc (400.9 ps becomes 646.5 ps at the first load)

   failure port cfg_ready hold view 328.3 flat 82.9 differ by +245.4
   failure port cfg_ready early view 652.0 flat 406.6 differ by +245.4
   view-check FAIL pins=319/319,supply=2,pin_failures=0 func/FF:setup=530.7(reg_in),hold=46.3(fio_out),difference=+245.4/6,clock_to_output=403.7..676.1,time=336s

The clean run took 09:27 to 09:34 and the doctored one 09:34 to 09:40, beside the view check on two
other cores. With the release 1.0 view, the chip would have seen 328.3 ps of hold at ``cfg_ready``
at FF where the layout keeps 82.9 ps.

Not run
-------

* ``signoff run --only faults`` was not run. The fault is marked for a release run, like the other
  slow faults, and was run by hand as above.
* The view check did not read sign-off's run folders, which the release run had not written yet.
* The rebuilt check of sign-off, which compares the committed views with a fresh ``make handoff``,
  was not run.
