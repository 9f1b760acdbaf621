Checks: scan capture in shift mode
==================================

Until now the shift mode held ``scan_en`` at 1, at both levels. Scan capture (``scan_mode`` at 1,
``scan_en`` at 0, both clocks at 100 MHz) was therefore timed in no mode, and no view carried
``scan_en``, so the chip could not time its scan enable net. The shift mode now times capture as well
as shift. The locked limits name only func, load and shift, so no mode was added.

* At the top, ``scan_mode`` is held at 1 and ``scan_en`` is free. ``scan_en`` gets the scan port
  budget (2.0 ns, minimum 0) against cfgclk and, with ``-add_delay``, against fclk, since it reaches
  the scan flops of both clocks, the root gate's test enable and the gates at the chain ends.
* In the tile, ``scan_en`` is free with the same budget against cfgclk, the clock of the frame
  register, its only flops. ``scan_mode`` stays free, as before (see Tile).
* The tester drives fclk and cfgclk from one 100 MHz source with their rising edges together, so
  shift mode has no clock groups and times a path between them in the full 10 ns cycle. The reason
  stands beside the clocks in both shift constraint files. The run handshake and the resets keep
  their bounds of one cycle with no hold check (see Between the clocks).

Every run below is on the release 1.1 layouts of the clean build, read in place: the final tile and
top, sign-off's layout and parasitics for flat timing and the view check, and the hand-off's top
SPEF and netlists for the views. The constraints are those of this branch.

Tile
----

With ``scan_mode`` at 1 the pulse generators and the word gates stop in the timer, as design review
R4 found. The tile's constraint check of CI (flow/efpga_tile/ci_checks.tcl) on the final tile with
that shift mode gave::

   Warning: There are 160 unconstrained endpoints.
     chan_e_out[0]
     ...

that is every channel output, which only the user latches and the configuration latches drive.
``signoff run --early`` on the same tile failed its exceptions check, because the bound on the
configuration latches then starts nowhere::

   fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at constraints/efpga_tile/shift.sdc:27, set_false_path at constraints/efpga_tile/shift.sdc:29

``scan_mode`` reaches only the enables of those clock gates, where it closes them, so leaving it free
times a superset of both values, capture included. The tile's shift mode therefore holds no port.
``signoff run signoff/efpga_tile.toml --only timing`` then passed constrained (26 of 26, check_setup
clean in all three modes), exceptions, sdc, clocks and slack, and failed one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

``scan_en`` was held in every mode before, so the flow gave it no port buffer. flow/efpga_tile/
repair.tcl now frees it while ``buffer_ports`` runs, as it already did for ``scan_mode``. Run on
the release 1.1 tile's ``6_stitch.odb``, the stage gave ``scan_en port buffer: input2644`` and the
detailed placement after it passed. The floorplan check (scripts/check_floorplan.tcl) took every SE
pin to be on the port's own net and failed the buffered tile at all 32 flops, so it now follows the
port's buffers. It passes the buffered tile (10 of 10) and fails it again when one SE pin is moved
to the ``scan_mode`` net::

   check scan_chains: FAIL (1 chain, 32 of 32 scan flops, 0 unscanned flops, faults: {u_frame.data\[15\]$_SDFF_PP0_: SE not on scan_en})

The constraint check of CI passed on that placed tile in all three modes. The tile was not routed
again, so port_buffers is still failed by the release 1.1 tile and passes only once it is rebuilt.

Top
---

``signoff run signoff/efpga_top.toml --only timing`` passed every check but slack, which failed hold
in shift at every corner::

   fail hold/shift/SS: -0.052204 ns (at least 0), scan_en to u_loader/u_window.window[94]$_SDFF_PP0_/SE; 23 of 3181 endpoints miss, by 0.7294 ns in all
   fail hold/shift/TT: -0.031193 ns (at least 0), scan_en to u_loader/u_window.window[94]$_SDFF_PP0_/SE; 24 of 3181 endpoints miss, by 0.2441 ns in all
   fail hold/shift/FF: -0.023881 ns (at least 0), scan_en to u_loader/u_window.window[94]$_SDFF_PP0_/SE; 20 of 3181 endpoints miss, by 0.1225 ns in all

``scan_en`` reaches these loader flops through its port buffer alone, about 60 ps at SS, while their
clock comes through about 680 ps of tree, and with the 5% derates that is short of the hold. The
flow never saw it: its repair stages leave ``scan_en`` free, but func mode gives it no input delay,
so its paths were untimed there. The global route stage already gives the scan inputs their shift
room for hold repair, and it now gives ``scan_en`` the minimum of its shift budget against both
clocks as well. The ECO stage does the same before it judges hold. Setup of ``scan_en`` is cut in
those sessions. A first try kept it, and at the functional periods, where the timer finds no common
period for the two clocks (STA-1010), it read -1,713.8 ps at SS from ``scan_en`` counted from cfgclk
to an fclk flop, and the resizer added no hold buffer (RSZ-0064).

Run on the release 1.1 top's ``5_cts.odb``, the global route stage's scan hold repair found 78
endpoints and inserted 13 buffers, against 1 and 6 in release 1.1. The ECO stage, run on
``7_route.odb``, read hold with ``scan_en`` free at -53.1 ps (SS) and -23.8 ps (FF), found 42
endpoints and inserted 4 buffers. Its detailed route was stopped at 50%, when it held 8.5 GB, more
than this run was allowed. A copy of the stage that stops after its repair then read ``scan_en`` at
+52.7 ps (SS) and +19.4 ps (FF), with the new nets not yet routed. No repaired top was routed or
signed off here, and the top's flow must run again for release 1.2.

Slack in shift
--------------

Sign-off, with extracted parasitics and 5% derates, of the release 1.1 layouts (ps):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - release 1.1, ``scan_en`` held at 1
     - this branch, SS
     - this branch, FF
   * - tile
     - hold, worst path
     - +45.4 SS, +12.5 FF (``frst``, ``scan_in``)
     - +24.9 (``scan_en`` to ``u_frame.data[18]/SE``)
     - +11.0 (the same)
   * - tile
     - setup, ``scan_en`` to SE
     - not timed
     - +7,677.3
     - +7,813.9
   * - top
     - hold, worst path
     - +35.9 SS, +15.6 FF (``scan_in[3]``, ``fio_in[35]``)
     - -52.2 (``scan_en`` to ``u_loader/u_window.window[94]/SE``)
     - -23.9 (the same)
   * - top
     - setup, worst path into a flop
     - +7,590.7 SS (``scan_in[2]``)
     - +6,144.2 (``scan_en`` to ``u_fabric_io/fio_out[93]/SE``)
     - +6,754.1
   * - top
     - output setup and hold
     - +7,477.7 and +115.6 SS
     - +5,779.9 and +90.8 (``scan_en`` to ``scan_out[0]`` and ``scan_out[2]``)
     - +5,840.4 and +22.4

The tile's setup figure comes from ``make tile-final-timing`` (below), whose hold figures equal
sign-off's to 0.1 ps. The top's hold, split by the clock that ``scan_en`` is counted from and the
clock of the flop that it reaches, comes from a session of the flow's timing script on the final top
(flow/efpga_top/corner.tcl, as ``make top-final-timing`` runs it, which agrees with sign-off to
0.1 ps):

.. list-table::
   :header-rows: 1

   * - ``scan_en`` from, flop on
     - SS
     - FF
   * - cfgclk, cfgclk
     - -46.7 (23 endpoints)
     - -23.9 (19)
   * - fclk, cfgclk
     - -52.2 (23)
     - -3.6 (2)
   * - cfgclk, fclk
     - +34.0
     - -20.6 (1, ``u_clock_ctrl/edges[0]/SI`` through the chain-input gate)
   * - fclk, fclk
     - +28.5
     - -0.3 (1, the same)

Between the clocks
------------------

In shift the only functional paths between the two clocks at the top are the run handshake, the
restart request and the tiles' configuration arcs into fclk, all bounded by crossings.tcl. At SS the
echo into ``u_echo_sync.stage1`` has 9,792.8 ps of its 10 ns bound and ``rst_req`` into the clock
control 9,652.7 ps, and the configuration arcs keep their 20 ns bound (18,608.6 ps left). Timed
without the handshake's bounds, setup is met by over 9.5 ns and hold is:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
   * - ``run_req`` to ``u_clock_ctrl/u_run_sync.stage1``
     - +71.5
     - -3.7
   * - ``echo`` to ``u_run_ctrl/u_echo_sync.stage1``
     - +42.8
     - +36.1
   * - ``rst_req`` to the clock control's flops
     - +106.4
     - +11.9

The run request would miss, so the bounds stay in shift, with the reason in shift.sdc, and the
integration notes tell the chip team to treat the synchronizers' first stages as unknown after a
capture.

Flow reports
------------

``make top-final-timing`` now times the final top in func and shift at SS and FF, one session each
(logs ``top_final_timing_MODE_CORNER.log``), and its path classes include ``scan_en`` and each
direction between the two clocks. ``make tile-final-timing`` is new. It extracts the final tile at
SS and FF and times it in func and shift with flow/efpga_tile/corner.tcl, which reads the
parasitics before the constraints so that the port references are taken with them, and prints the
scan enable's paths. Both reproduce sign-off's figures above, the top's shift miss included. The
tile in shift at FF, then the top in shift at SS::

   figure corner FF constraints constraints/efpga_tile/shift.sdc
   worst slack min 11.02

   report: class scan enable
   scan_en (input)                      u_loader/u_window.window[94]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)  -52.20

Flat timing
-----------

``make flat-timing`` on sign-off's release 1.1 layouts of both levels, all six sessions::

   flat FAIL func/SS:setup=0.0/0.0,hold=66.3/0.0,check_setup=0,... func/FF:setup=0.0/0.0,hold=15.6/0.0,...
     load/SS:setup=0.0/0.0,hold=66.3/0.0,... load/FF:setup=0.0/0.0,hold=15.6/0.0,...
     shift/SS:setup=5779.9/0.0,hold=-52.2/-729.4,check_setup=0,uncut_loops=0,unannotated=0+0,latch_slews=98264
     shift/FF:setup=5844.4/0.0,hold=-20.1/-74.4,check_setup=0,uncut_loops=0,unannotated=0+0,latch_slews=98264

The line is wrapped and shortened here. func and load read as in release 1.1. In shift,
``scan_mode`` at 1 stops the pulse generators and word gates of all eight tiles, and check_setup is
still clean, since the configuration bound reaches every endpoint that only they feed. Hold fails at
the same loader flops as in sign-off, at SS by 52.2 ps (23 endpoints) and at FF by 20.1 ps (8). At FF
the flat design takes ``u_loader/u_window.window[94]`` itself as cfgclk's port reference, so that
flop reads 3.8 ps better than in sign-off.

Views and view check
--------------------

``make handoff`` rebuilt the shift views and the shift integration constraints at SS, TT and FF. Each
view differs from release 1.1's only by added lines: the setup and hold checks of ``scan_en``
against fclk and cfgclk, and a combinational arc from ``scan_en`` to ``scan_out[0]``, ``scan_out[2]``
and ``scan_out[3]`` through the chain-end gates::

   liberty: shift SS arcs rising_edge 134 hold_rising 179 setup_rising 181 min_clock_tree_path 2 max_clock_tree_path 2 combinational 3, bad values 0
   arcs: scan_en hold cfgclk, hold fclk, setup cfgclk, setup fclk
   arcs: 317 ports, 314 with arcs, 3 without: cfgclk fclk scan_mode

The integration constraints differ by the case analysis, now on ``scan_mode`` alone, and the four
input delays of ``scan_en``. The func and load views and constraints were not rebuilt, because the
commands of those modes are unchanged.

The view check compares ``scan_en`` once for each clock (``scan_en@cfgclk``, ``scan_en@fclk``), at the
macro's own checks and leaving out its paths through to ``scan_out``, and a shift view that times it
at neither end fails. An output's clock-to-output now leaves out the paths from an input port, so
that ``scan_en``'s path to ``scan_out`` counts in that port's setup and hold alone. On sign-off's
release 1.1 layouts::

   view-check PASS pins=319/319,supply=2,pin_failures=0 shift/SS:setup=5764.0(scan_out),hold=23.5(scan_en),difference=+4.8/6,clock_to_output=754.3..1238.3,time=277s shift/TT:setup=5808.8(scan_out),hold=17.1(scan_en),difference=+3.1/6,clock_to_output=532.0..883.0,time=264s shift/FF:setup=5834.8(scan_out),hold=6.1(scan_en),difference=+2.1/6,clock_to_output=403.7..676.1,time=283s

.. list-table:: ``scan_en`` in the view check, view against flat (setup / hold, ps, no derate)
   :header-rows: 1

   * - corner
     - against cfgclk
     - against fclk
   * - SS
     - 6,358.8 / 23.5 against 6,354.7 / 26.6
     - 6,303.1 / 75.2 against 6,299.0 / 78.2
   * - TT
     - 6,696.9 / 17.1 against 6,694.2 / 19.1
     - 6,644.5 / 30.9 against 6,641.8 / 32.9
   * - FF
     - 6,896.1 / 11.9 against 6,894.2 / 13.2
     - 6,847.8 / 6.1 against 6,846.0 / 7.4

The check times both ends without derates, as the views are written, so its hold stays positive
where sign-off's derated hold fails. Against release 1.1's tables, only the setup and hold of
``scan_out[0]``, ``scan_out[2]`` and ``scan_out[3]`` moved, to the paths from ``scan_en`` (at FF,
``scan_out[2]`` hold from 136.9 to 11.9 ps flat), and every clock-to-output is unchanged. The func
check at FF with the changed scripts gave release 1.1's tables line for line, with ``none`` in both
``scan_en`` lines.

The new fault script tests/faults/view_scan_en_arc.py leaves out the ``scan_en`` checks against one
clock in a pair of views, or moves them by a number of ps. Both were run on copies of the FF shift
views in a scratch folder, with the same check at FF that passed above::

   doctored build/faults_scan/drop/efpga_top_shift_FF_late.lib: 2 scan_en checks against fclk left out
   doctored build/faults_scan/drop/efpga_top_shift_FF_early.lib: 2 scan_en checks against fclk left out
   failure port scan_en@fclk setup timed only in the flat design
   failure port scan_en@fclk hold timed only in the flat design
   view-check FAIL ... shift/FF:setup=5834.8(scan_out),hold=10.2(scan_out),difference=+2.1/6,...

   doctored build/faults_scan/move/efpga_top_shift_FF_early.lib: 2 scan_en checks against cfgclk moved by +20.0 ps
   failure port scan_en@cfgclk hold view -8.1 flat 13.2 differ by -21.4
   failure group scan_en hold slack -8.1 in the view, below the budget
   view-check FAIL ... shift/FF:setup=5834.8(scan_out),hold=-8.1(scan_en),difference=-21.4/6,...

The first is the fault ``scan_en_arc_missing`` of signoff/efpga_top.toml, marked for release runs
like the other view fault.

Not run
-------

* Neither level was rebuilt, so the tile's port buffer and the top's hold repair of ``scan_en`` are
  in no routed layout, and sign-off of either level still fails on the release 1.1 layouts
  (port_buffers at the tile, hold in shift at the top). The ECO stage was stopped in its detailed
  route at 8.5 GB.
* ``signoff run --only faults`` was not run. The fault was run by hand as above.
* The func and load views and the rebuilt check of sign-off were not run again.
* The scan shift simulation, which already tests a capture on fclk with ``scan_en`` low, and the
  four-state and power checks were not run, since no netlist changed.
