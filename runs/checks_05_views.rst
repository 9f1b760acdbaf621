Checks: hand-off views against the layout
=========================================

The Liberty views and the LEF abstract of ``efpga_top`` are what chip integration times and places
the macro with, so they are checked against the final layout that they stand for. ``make view-check``
(scripts/views/) times each corner's Liberty view in a wrapper netlist with one instance of the macro
and its ports brought out, against the port budgets of the interface document (section Top ports),
times the same ports on the flat layout of both levels, and compares the two port by port. It also
compares every pin of the LEF with the layout's DEF. It prints one verdict line and exits non-zero on
any failure, including a missing input, a crash, a time-out or an unparsed figure.

.. list-table::
   :header-rows: 1

   * - part
     - script
     - fails on
   * - pins
     - scripts/views/pins.py
     - a signal or supply pin missing on either side, or on another layer, another die edge or (for
       a signal pin) another place than in the layout, or a LEF or DEF that it cannot read
   * - view in its wrapper
     - scripts/views/wrapper.tcl, wrapper.sdc, efpga_wrapper.v
     - a port group with negative setup or hold slack against its budget
   * - flat layout
     - scripts/views/flat_ports.tcl
     - an unannotated driver, a missing port reference, a port with negative hold slack
   * - comparison
     - scripts/views/compare.py
     - a port whose setup or hold slack differs by more than 6 ps between the two, a port timed on
       one side only, or a fabric I/O, configuration or register port timed on neither

The inputs default to the hand-off views in build/handoff and the sign-off layouts in
build/signoff/efpga_top and build/signoff/efpga_tile, and are set by VIEW_DIR, VIEW_LEF,
VIEW_TOP_LAYOUT and VIEW_TILE_LAYOUT. VIEW_CORNERS (SS TT FF) selects the corners and VIEW_OUT the
output folder.

Method
------

The budgets count from the mean clock arrival at the port registers, which the view folds into its
arcs. The flat session reads the top's func constraints in the same way as the flat timing check
and prints the late and early clock arrival at the reference register that they choose for each
clock. The wrapper states each budget against a virtual clock with that arrival as its latency.
The top's constraints take the reference's late arrival for an output's setup and its early arrival
for its hold, and a capturing virtual clock takes them the other way round, so the outputs' virtual
clocks get the two swapped. Uncertainties, the BUFx2 driver on the data ports and the 5 fF load are
as in the top's constraints. Resets are left out, since they carry a one-cycle bound and no budget.
scan_en and scan_mode are held at 0.

Three settings differ from sign-off, on both sides alike:

- No derates. write_timing_model sets the derates aside while it writes a view, so a view carries
  none.
- No driver on fclk and cfgclk. The views are written with an ideal edge at the clock pins. With
  the BUFx2 driver on the cfgclk pin (11.2 fF), the first clock buffer took 57.6 ps at SS in the
  flat design against 31.5 ps with an ideal edge, which the view cannot show, and the configuration
  inputs then differed by 22 to 25 ps. Since the budgets count from a register's clock arrival, a
  driver on a clock pin moves both ends of every port path alike.
- Outputs are compared for hold on their longest path. A view keeps only the longest
  clock-to-output path of each edge, so its output hold is that path's. The gap to the shortest
  path is printed as output_hold_gap, and the layout's own hold must be positive.

The tolerance of 6 ps covers what the view leaves out. Its checks are written for an ideal edge at
the data pins, and the BUFx2 edge slows the first gate inside by up to 5 ps at SS and 3 ps at FF.
This was measured on the top with the tile's views: a driven port lost 5.3 to 7.8 ps of setup slack
at SS against an ideal edge, of which about 2.5 ps is the driver's own delay, which the wrapper
also times. An output's delay table loses the wire inside the macro and is read between load points
at 5 fF, which together came to at most 0.3 ps here.

Inputs of this run
------------------

The layouts are those of the second full sign-off (top netlist and SPEF written at 13:02, tile at
09:30). The views are those of ``make handoff`` in build/handoff (Liberty written at 14:21 and
14:22, LEF at 14:27), which were unchanged over the runs (same checksums before and after). Their SS
Liberty equals a view written here from the sign-off top with write_timing_model, except for the
header line. The command was::

   taskset -c 13,14 make -f scripts/views/checks_views.mk view-check VIEW_OUT=build/h4/run_final

An earlier run of the same views with the check before its last changes (clearing old outputs and
requiring every input variable) gave the same figures. pins.py was changed after both runs to read a
DEF shape only from its parentheses, and gave the same result again on the hand-off LEF and on the
doctored one below.

Results
-------

::

   figure reference fclk u_fabric_io/fabric_in[89]$_SDFF_PP0_/CLK late 650.14 early 635.39
   figure reference cfgclk u_loader/u_skid.spare_data[9]$_DFFE_PP_/CLK late 610.76 early 596.40
   view-check FAIL pins=319/319,supply=2,pin_failures=0
     SS:setup=128.2(reg_in),hold=117.1(fio_in),difference=+27.2/6,output_hold_gap=389.6,time=406s
     TT:setup=383.5(reg_in),hold=68.7(fio_in),difference=+19.1/6,output_hold_gap=300.3,time=381s
     FF:setup=527.3(reg_in),hold=43.3(fio_in),difference=+14.2/6,output_hold_gap=247.8,time=365s

All 319 pins (317 signal pins, VDD and VSS on M9) agree with the layout in name, direction, layer,
edge and place. Every fabric I/O, configuration and register port is timed in the view and in the
flat design, and one scan input and one scan output (chain 1) in func mode.

.. list-table:: Worst slack of the view against the budgets, setup / hold (ps)
   :header-rows: 1

   * - group
     - ports
     - SS
     - TT
     - FF
   * - fio_in
     - 96
     - 450.2 / 117.1
     - 530.7 / 68.7
     - 568.8 / 43.3
   * - fio_out
     - 96
     - 447.9 / 134.2
     - 529.3 / 91.2
     - 574.8 / 59.8
   * - cfg_data, cfg_valid
     - 33
     - 574.7 / 130.8
     - 726.2 / 85.0
     - 810.7 / 58.0
   * - cfg_ready
     - 1
     - 357.9 / 575.3
     - 512.0 / 419.2
     - 602.2 / 328.4
   * - reg_req, reg_we, reg_addr, reg_wdata
     - 44
     - 128.2 / 134.4
     - 383.5 / 87.0
     - 527.3 / 60.2
   * - reg_ack, reg_rdata
     - 33
     - 305.6 / 571.1
     - 480.0 / 408.9
     - 581.2 / 315.6
   * - scan_in (chain 1)
     - 1 of 4
     - 715.8 / 159.7
     - 800.6 / 88.3
     - 846.4 / 50.5
   * - scan_out (chain 1)
     - 1 of 4
     - 495.7 / 433.8
     - 603.6 / 324.3
     - 667.6 / 259.5

.. list-table:: Largest difference of a port's slack, view less flat (ps)
   :header-rows: 1

   * - group
     - SS
     - TT
     - FF
   * - fio_in
     - +3.9
     - +2.9
     - +1.8
   * - fio_out
     - -0.3
     - +0.3
     - +0.3
   * - cfg_data, cfg_valid
     - +4.6
     - +3.0
     - +1.8
   * - cfg_ready
     - +0.2
     - +0.3
     - +0.3
   * - register port inputs
     - +4.5
     - +2.9
     - +1.8
   * - reg_ack, reg_rdata
     - +0.2
     - +0.2
     - +0.3
   * - scan_in[1]
     - +18.1
     - +11.7
     - -8.4
   * - scan_out[1]
     - +27.2
     - +19.1
     - +14.2

Every port whose paths stay in the top's own logic agrees within 4.6 ps. The inputs differ by the
driver's edge, and the outputs by at most 0.3 ps. The check fails on chain 1's two scan ports, at
SS with these lines::

   failure port scan_in[1] setup view 715.8 flat 697.6 differ by +18.1
   failure port scan_in[1] hold view 159.7 flat 172.7 differ by -13.0
   failure port scan_out[1] setup view 495.7 flat 468.5 differ by +27.2
   failure port scan_out[1] hold view 433.8 flat 461.0 differ by -27.2

scan_in[1] drives the scan input of tile (0,0), and chain 1's output comes out of a tile too, so these
are the only budgeted ports whose func paths start or end inside a tile. The top's view is written
with the tile's own views for the tiles, and the flat design has the tile's netlist and parasitics
there, so the difference lies in the tile's views. On scan_out[1] it is as large in setup as in
hold and of opposite sign, which points at the tile's clock latency. The view overstates the setup
slack of scan_out[1] by 27.2 ps at SS, where the layout has 468.5 ps. Writing the top's views from the flat
design (both netlists and the joined SPEF, as the flat session reads them) would remove the
difference. That was not tried.

The output hold gap is the view's hold slack less the layout's on the shortest path. It is 390 ps
at cfg_ready and 377 ps on the register port outputs at SS. Their shortest paths start at the skid
buffer's ready register and the read data registers, while the longest start at the configuration
reset synchronizer, whose output gates them. The layout keeps 114.6 ps of output hold or more at SS
and 47.4 ps or more at FF, so no budget is missed, but the view cannot show output hold.

With sign-off's 5% derates kept (scripts/views/flat_ports.tcl with VIEW_DERATE=kept, clock ports
still without a driver), the flat design's port slacks at SS are lower by 6 to 98 ps, so the view's
figures must not be read as sign-off margins. The register port inputs keep 26.3 ps of
setup with derates. The figures for outputs' hold are those of the shortest path.

.. list-table:: Flat layout at SS, worst port slack without and with derates, setup / hold (ps)
   :header-rows: 1

   * - group
     - no derates
     - 5% derates
   * - fio_in
     - 446.6 / 120.0
     - 372.4 / 47.1
   * - fio_out
     - 447.7 / 114.6
     - 436.0 / 108.3
   * - cfg_data, cfg_valid
     - 570.7 / 134.0
     - 488.7 / 66.3
   * - cfg_ready
     - 357.7 / 185.7
     - 328.5 / 175.9
   * - register port inputs
     - 124.6 / 137.5
     - 26.3 / 69.3
   * - reg_ack, reg_rdata
     - 305.4 / 208.3
     - 273.7 / 197.4
   * - scan_in[1]
     - 697.7 / 172.7
     - 626.8 / 101.8
   * - scan_out[1]
     - 468.5 / 434.2
     - 444.9 / 412.0

Integration constraints
-----------------------

The integration SDC of ``make handoff`` (efpga_top_func.sdc) states the budgets against the clock at
the macro's pin, with no reference latency, although its header says that they count from the
port registers. With it, the SS view in the same wrapper reads -540.3 ps of hold at fio_in and
-343.2 ps of setup at reg_rdata, because the internal clock arrival of 596 to 650 ps at SS is
missing on the external side. The check uses its own wrapper constraints and does not judge that
file.

Failure on a bad input
----------------------

A copy of the SS Liberty view with the setup check of fio_in[17] moved by 50 ps (-445.1 and -436.3
to -395.1 and -386.3 ps), and a copy of the LEF with cfg_valid on M6 instead of M4, were checked at
SS (``VIEW_DIR=build/h4/doctored VIEW_CORNERS=SS``)::

   failure pin cfg_valid on M6 in the LEF, M4 in the layout
   failure port fio_in[17] setup view 415.3 flat 461.8 differ by -46.5
   view-check FAIL pins=319/319,supply=2,pin_failures=1 SS:setup=128.2(reg_in),hold=117.1(fio_in),difference=-46.5/6,...

The pin check alone also failed on a LEF with reg_we removed (``pin reg_we missing from the LEF``), a
LEF with fio_in[5] moved to the west edge (``on edge W in the LEF, S in the layout``) and a LEF cut
in half (``pins unreadable ... ends inside MACRO efpga_top``).

Run time
--------

On two cores, a corner took 6.1 to 6.8 minutes: 39 to 61 s to join the SPEF (about 445 MB), 320 to
339 s for the flat session (3.1 GB of memory) and 6 s for the wrapper. All three corners took 19.2
minutes, with another flow running on other cores of the machine, and 17.3 minutes in the earlier
run. The doctored run at SS took 7.5 minutes.

Not checked
-----------

- Only func mode is timed. The views are written in func mode, and load mode differs only in a
  comment. The scan ports' 2.0 ns budgets in shift mode need a view written in shift mode.
- The reset ports, which carry a one-cycle bound and no budget.
- The tile's own views, which the difference on chain 1 points at.
- Derates: the view carries none, and the comparison runs without them on both sides.
- The integration SDC, the GDS, the netlists and SPEF of the hand-off, and the arc-delay table.

On the clean run's layouts
--------------------------

The views were rebuilt by ``make handoff`` from the final top of the clean full sign-off (run record
"Clean full sign-off from an empty build"), whose layout equals the build that the views above were
first compared on, and ``make view-check`` was pointed at that run's sign-off folders::

   make view-check VIEW_TOP_LAYOUT=CLEAN/signoff/efpga_top VIEW_TILE_LAYOUT=CLEAN/signoff/efpga_tile

The first rebuild read the constraints again after the parasitics, so that the port references are
measured on them, and the output ports then differed from flat timing by 8.0 ps at FF to 18.4 ps at
SS, the view on the pessimistic side. A load that the constraints set is timed wrongly until the
parasitics are read once more (the flat check reads them again for the same reason), and the
extraction step of the top now does so. The SS view written that way equals, byte for byte, one
written without the second reading of the constraints. With it:

::

   view-check FAIL pins=319/319,supply=2,pin_failures=0 SS:setup=129.6(reg_in),hold=142.0(reg_in),difference=+29.4/6,output_hold_gap=395.8,time=290s
     TT:setup=382.0(reg_in),hold=86.9(fio_in),difference=+24.2/6,output_hold_gap=304.9,time=295s
     FF:setup=524.3(reg_in),hold=55.9(fio_in),difference=-17.3/6,output_hold_gap=251.0,time=296s
   failure port scan_in[1] setup view 662.0 flat 632.6 differ by +29.4
   failure port scan_in[1] hold view 215.1 flat 241.6 differ by -26.5
   failure port scan_out[1] setup view 498.4 flat 471.2 differ by +27.2
   failure port scan_out[1] hold view 428.6 flat 455.8 differ by -27.2

Only chain 1's two scan ports fail, at every corner, as on the earlier layout: their paths start or
end inside a tile, and the difference lies in the tile's views. Every other port and every pin
agree. The failure stays open.

Views from the flat design and the integration constraints
----------------------------------------------------------

Both open points above were traced to how the view was written and how the budgets were stated.

The top's Liberty views are now written from the flat design of both levels (flow/handoff/liberty.tcl),
with the top's and the tile's netlists and their parasitics joined at the tile pins, one corner a
session. On chain 1, the SS view's clock-to-output table of ``scan_out[1]`` rose by 27.0 ps at every
load, the difference that the check had found, and the views' clock tree paths now span the top's
flops and the tiles' sinks (at FF, cfgclk 310.1 to 370.0 ps for the rise, where the old view gave a
minimum above its maximum). A corner takes about three minutes and 3.1 GB.

The integration constraints of ``make handoff`` now state each budget against a virtual clock whose
latency is the arrival at the port reference (flow/handoff/references.tcl, one session a mode and a
corner on the top with its extracted parasitics, ideal clock edges and no derate), with the three
corners' arrivals and reference registers in the file and ``efpga_top_corner`` to choose one. The view
check reads these constraints in its wrapper in place of its own, so it now judges them too, and
its flat session takes the port references that they name. Over the flat design the mean clock
arrival includes the tiles' registers and picked ``fabric_in[89]`` for fclk at SS, 13 ps later than
the top's own choice, ``fio_out[81]``. The arrivals at the same register agree between the two
sessions to the 0.01 ps (636.95 and 622.04 ps at SS).

Two bad inputs were seen to fail on the way. The first version of the constraints left the clocks
ideal, and the timer then added the views' clock tree path once more: 617 port checks failed at SS,
by 580 to 655 ps. A copy of the constraints without the reference lines fails at SS ahead of the flat session
(``view-check FAIL ... SS:no_references_in_sdc``).

::

   view-check PASS pins=319/319,supply=2,pin_failures=0
     SS:setup=130.6(reg_in),hold=138.5(reg_in),difference=+4.8/6,output_hold_gap=395.8,time=282s
     TT:setup=386.8(reg_in),hold=86.9(fio_in),difference=+3.1/6,output_hold_gap=304.9,time=280s
     FF:setup=528.3(reg_in),hold=55.9(fio_in),difference=+1.9/6,output_hold_gap=251.0,time=276s

.. list-table:: Largest difference of a port's slack, view less flat (ps), flat views
   :header-rows: 1

   * - group
     - SS
     - TT
     - FF
   * - fio_in
     - 3.7
     - 2.8
     - 1.7
   * - fio_out
     - -0.3
     - 0.3
     - 0.4
   * - cfg_data, cfg_valid
     - 4.8
     - 3.1
     - 1.9
   * - cfg_ready
     - 0.3
     - 0.3
     - 0.3
   * - register port inputs
     - 4.4
     - 2.8
     - 1.8
   * - reg_ack, reg_rdata
     - 0.2
     - 0.2
     - 0.3
   * - scan_in[1]
     - 3.8
     - 2.4
     - 1.7
   * - scan_out[1]
     - -0.2
     - -0.2
     - -0.2

The views were built by ``make handoff HANDOFF=build/handoff_flat`` from the clean run's layouts
(the same top and tile) and the check pointed at that run's sign-off folders. The views committed in
views/ are these. The output hold gap is unchanged, since the view still keeps only the longest
clock-to-output path.
