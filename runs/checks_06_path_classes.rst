Checks: worst paths by class
============================

Both levels pass sign-off timing, but the worst slack of a mode says little about which kind of
path is thin and why. ``make path-classes`` (scripts/timing/classes.tcl) sorts the paths of each
level into classes and reports the worst setup path at SS and the worst hold path at FF of each
class in the func, load and shift modes. It is a report, not a check, with no bar on slack. It
fails when a class matches no path, when a session crashes or times out, or when a session's table
is missing.

Each session loads the design as sign-off does: the kit's Liberty files of the corner (RVT and
LVT), with the sequential libraries taken from sign-off's own copy in the level's output folder,
the tile's Liberty view at the top, the layout database, the extracted SPEF, /opt/signoff/sdc.tcl
with ``clock_tree_built`` set, the level's SDC of the mode with the SIGNOFF_CORNER, SIGNOFF_ROLE and
SIGNOFF_MODE variables, every clock propagated, on-chip variation, recovery, removal and clock
gating checks, and the SPEF read once more after the SDC. In all 12 sessions the worst setup and
hold slack of the whole design agree with sign-off's to the last digit (tile: setup 0.0 ps with
borrowing, hold +12.6 ps at FF; top: setup +4.9 ps at SS, hold +15.6 ps at FF).

Classes
-------

A class is one or more path searches, and its figure is the worst path over them. Hold on a bound
crossing is removed by the constraints (set_false_path -hold), so such a class may show no hold
path, and the table then says "none".

.. list-table:: Tile classes
   :header-rows: 1

   * - class
     - paths
   * - local
     - user register to user register input, with no segment driver on the path
   * - channel hops
     - user register through a segment driver to a user register input or a pair clock-gate enable
   * - fabric I/O segments in
     - ``chan_s_in`` to a user register input or a pair clock-gate enable
   * - fabric I/O segments out
     - user register to ``chan_s_out``
   * - configuration latch outputs
     - from every configuration latch (bound to two cfgclk periods, no hold)
   * - frame register to latches
     - frame register to configuration latch inputs
   * - crossings
     - cfgclk to fclk and the pulse clocks, and back
   * - scan
     - to the frame register's SI pins, from ``scan_in``, to ``scan_out``
   * - channel ports
     - from ``chan_{n,e,w}_in``, to ``chan_{n,e,w}_out``
   * - ports
     - from ``fphase``, ``frst``, ``crst`` and the frame bus

The top's classes are those of the top flow's report step (flow/efpga_top/report.tcl), with the
same searches, plus scan (to every SI pin and the tiles' ``scan_in`` pins, from ``scan_in``, to
``scan_out``).

Each row of the table (OUT/efpga_tile.tsv and OUT/efpga_top.tsv under CLASSES_OUT) gives the slack, the
startpoint and endpoint, both clocks, the data arrival, the cells on the data path and their delay
(the launching register's clock-to-output included), the wire delay, the launch and capture clock
latency and their difference, the reconvergence credit, the time borrowed at a latch endpoint, the
port delay and whether a clock or a path delay bounds the path. The full report of every row is in
OUT/LEVEL/MODE_CORNER.rpt. Wire delay is the RC delay of the nets alone, since the load of each
net is in its driver's cell delay.

Inputs and run
--------------

The figures below come from the sign-off outputs of the clean full run of commit 190cee8 (run record
"Clean full sign-off from an empty build"): layout/final.odb, parasitics/SS.spef and FF.spef and the
liberty copy of each level, and the tile's views of that run at the top. The target was run from
the working checkout with the clean run's folders named, one level at a time. The tile's table is
identical, row by row, to a first run on the second sign-off's tile, which the clean run rebuilt
bit for bit.

::

   taskset -c 12,13 make path-classes CLASSES_LEVELS=efpga_tile CLASSES_OUT=build/classes_clean \
     TIMING_TILE_LAYOUT=CLEAN/signoff/efpga_tile CLASSES_TILE_VIEWS=CLEAN/efpga_tile/views
   taskset -c 12,13 make path-classes CLASSES_LEVELS=efpga_top CLASSES_OUT=build/classes_clean_top \
     TIMING_TOP_LAYOUT=CLEAN/signoff/efpga_top CLASSES_TILE_VIEWS=CLEAN/efpga_tile/views

.. list-table:: Session run times (openroad, 2 threads)
   :header-rows: 1

   * - level
     - func SS
     - load SS
     - shift SS
     - func FF
     - load FF
     - shift FF
   * - efpga_tile
     - 108 s
     - 99 s
     - 114 s
     - 106 s
     - 98 s
     - 88 s
   * - efpga_top
     - 18 s
     - 19 s
     - 20 s
     - 19 s
     - 20 s
     - 18 s

About 45 s of each tile session is spent reading the design and the first timing update, and the
local class, which searches further until a path without a segment driver is found, takes most of
the rest.

Results
-------

Slack in ps, setup at SS and hold at FF. Where a latch endpoint borrows, the time borrowed follows
in parentheses. The tile's borrow limit is 60 ps at SS, and the frame register's latches have no
borrow limit, since their write takes the high phase of cfgclk by design.

.. list-table:: efpga_tile
   :header-rows: 1

   * - class
     - setup func
     - setup load
     - setup shift
     - hold func
     - hold load
     - hold shift
   * - local
     - 71.5
     - 71.5
     - 8930.5
     - 63.9
     - 63.9
     - 63.9
   * - channel hops
     - 544.6
     - 544.6
     - 18292.6
     - 193.6
     - 193.6
     - 193.6
   * - fabric I/O segments in
     - 0.0 (9.4)
     - 0.0 (9.4)
     - 8849.6
     - 98.4
     - 98.4
     - 98.4
   * - fabric I/O segments out
     - 213.9
     - 213.9
     - 9072.9
     - 150.5
     - 150.5
     - 150.5
   * - configuration latch outputs
     - 2269.9
     - 2269.9
     - 8269.9
     - none
     - none
     - none
   * - frame register to latches
     - 0.0 (528.1)
     - 0.0 (528.1)
     - 0.0 (528.1)
     - 1017.4
     - 1017.4
     - 5017.4
   * - crossings
     - 2269.9
     - 2269.9
     - 7506.7
     - none
     - none
     - 140.2
   * - scan
     - 760.2
     - 760.2
     - 7760.3
     - 12.6
     - 12.6
     - 12.6
   * - channel ports
     - 0.0 (13.2)
     - 0.0 (13.2)
     - 8845.8
     - 67.3
     - 67.3
     - 67.3
   * - ports
     - 10.8
     - 10.8
     - 4232.6
     - 14.6
     - 14.6
     - 14.6

.. list-table:: efpga_top
   :header-rows: 1

   * - class
     - setup func
     - setup load
     - setup shift
     - hold func
     - hold load
     - hold shift
   * - fabric inputs to registers
     - 332.8
     - 332.8
     - 9191.8
     - 15.6
     - 15.6
     - 15.6
   * - fabric I/O registers to south tile pins
     - 4.9
     - 4.9
     - 8863.9
     - 175.7
     - 175.7
     - 175.7
   * - south tile pins to fabric I/O registers
     - 238.6
     - 238.6
     - 9097.6
     - 207.6
     - 207.6
     - 207.6
   * - fabric output registers to ports
     - 447.8
     - 447.8
     - 9306.8
     - 43.7
     - 43.7
     - 43.7
   * - repeater hops
     - 478.8
     - 478.8
     - 18226.8
     - 321.1
     - 321.1
     - 321.1
   * - tile configuration arcs into fclk
     - 2608.2
     - 2608.2
     - 18608.2
     - none
     - none
     - none
   * - loader and register port inside
     - 570.5
     - 570.5
     - 8570.5
     - 34.6
     - 34.6
     - 34.6
   * - frame bus to tiles
     - 701.4
     - 701.4
     - 8701.4
     - 88.3
     - 88.3
     - 88.3
   * - configuration and register ports in
     - 19.3
     - 19.3
     - 8019.3
     - 26.9
     - 26.9
     - 26.9
   * - configuration and register ports out
     - 277.4
     - 277.4
     - 8277.4
     - 78.2
     - 78.2
     - 78.2
   * - clock control to tiles
     - 84.1
     - 84.1
     - 8943.1
     - 140.3
     - 140.3
     - 140.3
   * - scan
     - 476.8
     - 476.8
     - 7476.8
     - 25.1
     - 25.1
     - 22.6

Load mode times the same paths as func at both levels (the root gate stays free at the top, and
the tile keeps fclk), so its figures are identical. Shift repeats the func hold figures, because
hold does not depend on the period, except at the configuration latches, whose hold lies at the
falling cfgclk edge, and at the top's scan class, whose worst shift hold (+22.6 ps, ``scan_in[0]``) has
the shift input budget. The tile's crossing in shift is ``scan_mode`` into the pulse generators' clock
gates, which has an input delay on cfgclk only in that mode.

Thinnest classes
----------------

**Top, fabric I/O registers to south tile pins, setup +4.9 ps at SS.** The path is two cells, the
fabric input register's clock-to-output and the inverter behind its QN, 114.6 ps in all, with
0.2 ps of wire. What limits it is clock arrival. The register is clocked at 723.2 ps and the tile's
fclk pin at 398.7 ps, and the tile's view puts the capture about 660 ps after its pin (its setup
arc holds the tile's own tree and channel input path). The second sign-off's top read +9.6 ps on
the same path; the repair at both corners left these registers without hold buffers, and the
4.7 ps came from their clock arrival, which was not traced further.

The tile's own class behind this pin (fabric I/O segments in) already borrows 9.4 ps at its 150 ps
budget, so the margin cannot come from the tile without rebuilding it. The next step is to clock
the 96 fabric input registers earlier, by about 25 ps, from an earlier tap of the I/O registers'
branch of the fclk tree. That moves their launch, at the cost of their hold from ``fio_in``
(below, +15.6 ps at FF) and of setup from ``fio_in``, which has 332.8 ps. The registers must stay
within sign-off's band for registers on port paths, so the skew figures are to be checked after
the change. A stronger inverter behind QN could save a few ps more.

**Top, fabric inputs to registers, hold +15.6 ps at FF.** The data path is seven cells (hold
buffers, the input buffer and an AND2) of 80.8 ps. The input delay counts from the mean fclk
arrival (344.2 ps), and the capturing register is clocked at 393.2 ps, 49.0 ps after that mean, so
clock arrival limits it. The hold repair at both corners raised it from +2.6 ps; an earlier clock
for these registers, proposed above for setup, would take some of it back, so both are to be
balanced in one change.

**Top, configuration and register ports in, setup +19.3 ps at SS and hold +26.9 ps at FF.** The setup
limit is ``reg_req`` decoded by the register port and the loader's frame counter (17 cells,
778.2 ps, 24.2 ps of wire) into ``u_loader/load_frames[11]``, which is clocked 84.9 ps before the
launch reference. Logic depth and that early clock limit it, so the useful change is the clock of
the load_frames flops, moved towards the mean, and hold buffers must stay off ``reg_req``. The
hold figure is ``reg_addr[5]`` into ``u_regport/single_valid`` (five cells, 76.9 ps), captured
40.4 ps after the reference.

**Top, scan, hold +25.1 ps at FF in func and +22.6 ps in shift.** The first is a chain hop between
two fabric input registers (two cells, 51.7 ps) with the capture 46.5 ps later, the second
``scan_in[0]`` into the configuration reset synchronizer's scan input. Both are clock arrival.

**Tile, scan and ports, hold +12.6 and +14.6 ps at FF.** Both are inputs with a minimum delay of 0
from the mean cfgclk arrival into the frame register (``scan_in`` into SI, ``frame_data`` into D),
whose clock is about 20 ps later than that mean, through four cells of about 47 ps. They are the
tile's worst hold figures. At the top these pins are driven by the frame-bus register and the scan
chain, and the top's own class (frame bus to tiles) has +88.3 ps, so the tile's budget is the
limit, not the silicon. Nothing needs to change unless the tile's input budget is tightened.

**Tile, local setup +71.5 ps, and the borrowing classes.** The worst local path has 17 cells (997.2 ps,
through the crossbar, the LUT and the hold cell) and 12.3 ps of wire, with the capture 39.6 ps
before the launch. The paths from ``chan_s_in`` and ``chan_w_in``
end at zero slack by borrowing 9.4 and 13.2 ps of the 60 ps limit, with 150 ps of input delay and 17
cells. The tile's ``frst`` input has +10.8 ps with its 500 ps budget. These are limited by logic
depth, which is set by the crossbar and LUT structure, so no change is proposed at this level.

Failure on a bad input
----------------------

CLASSES_LEVELS and CLASSES_SESSIONS narrow a run to some levels and sessions (MODE_CORNER). The
target was seen to fail twice. On the tile as placed before scan stitching
(build/efpga_tile/5_global.odb, with the sign-off SPEF), the scan class has no path::

   taskset -c 12,13 make path-classes CLASSES_OUT=build/h6/bad/out CLASSES_LEVELS=efpga_tile \
     CLASSES_SESSIONS=shift_FF TIMING_TILE_LAYOUT=build/h6/bad/efpga_tile

   path-classes: efpga_tile shift_FF exit 1, 289 s
   classes: FAIL scan matches no hold path
   Error: classes.tcl, 271 1 classes match no path
   path-classes FAIL

With a layout folder that does not exist, the session stops at the first library::

   path-classes: efpga_tile func_SS exit 1, 3 s
   Error: classes.tcl, 23 cannot read file build/h6/bad/missing/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib.
   path-classes FAIL

The top placed before scan insertion (build/efpga_top/3_pdn.odb) still passes, because the tiles'
chain reaches ``scan_out[1]`` through the RTL's own wiring, so its scan class keeps a path.

Not run or unchecked
--------------------

TT was not run, and setup is not reported at FF nor hold at SS. The timer carries no borrowed time
past a user register, because the constraints cut its D-to-Q arc, so a path launched by a
borrowing register reads its figures without that time (the borrow script covers it). Routes
through switch-box turns are not timed, as in sign-off. The classes of the top see the tile through
its Liberty view only, so the tile's internal part of a top path shows as one cell. The classes
were not compared with the flat timing check.
