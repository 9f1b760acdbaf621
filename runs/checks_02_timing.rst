Checks: flat timing, clock skew and pulse width
===============================================

Three project checks cover what the sign-off command does not judge at the hierarchy: timing of the
flat design, clock skew across the tile copies and the top, and both bounds of the pulse at the user
latches. Each is a make target that runs openroad once per mode and corner, prints one verdict line
and exits non-zero on any failure, including a missing input, a crash, a time-out or an unparsed
figure.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - sessions
     - fails on
   * - ``make flat-timing``
     - scripts/timing/flat.tcl
     - func, load and shift at SS and FF
     - negative setup or hold slack, an endpoint or port without a clocked check or a set_max_delay
       bound, a loop that the timer cut alone
   * - ``make skew``
     - scripts/timing/skew.tcl
     - func at SS, TT and FF
     - skew above 80 ps within a tile or above 100 ps across the macro, for fclk and cfgclk
   * - ``make pulse-width``
     - scripts/timing/pulse.tcl
     - SS, TT and FF
     - a pulse wider than W, a borrow figure below the borrow limit, a pulse below the latch's
       minimum pulse width

The inputs default to the sign-off outputs (layout/final.v and parasitics/CORNER.spef under
build/signoff/efpga_top and build/signoff/efpga_tile) and are set by the make variables
TIMING_TOP_LAYOUT and TIMING_TILE_LAYOUT, or one by one by TIMING_TOP_NETLIST, TIMING_TILE_NETLIST,
TIMING_TOP_SPEF_DIR and TIMING_TILE_SPEF_DIR. W and the borrow limit are read from the pulse_figures
line of the tile's constraints (TIMING_PULSE_CONSTRAINTS). TIMING_THREADS (4) is shared by two
sessions at a time.

Method
------

The flat run links the top's netlist with the tile's netlist as the module of all eight copies and
reads one SPEF in which the top's and the tile's parasitics are joined (section Joined parasitics). The tile's constraints can't be
sourced per copy, because each would create the same pulse clock names, so
scripts/timing/flat_clocks.tcl and flat_exceptions.tcl apply the tile's rules to all copies: a pulse
clock on each of the 32 generators (fclk_t<tile>_p<position>, zero-width waveform, propagated), the
7,680 turn arcs cut with the same check of the timer's own loop cuts, the cut D-to-Q arcs of the 512
user registers, the borrow limit, the hop multicycles through all 2,560 segment drivers to the user
register inputs and the pair clock-gate enables, and the configuration-latch bound of the mode. The figures come from the tile's and the top's files (periods, uncertainties,
pulse_figures). The top's constraints of the mode are read between the two files with
``::clock_tree_built`` set, and the SPEF is read again after them because of their set_load.

Two changes against a plain session were needed to finish in minutes:

- The first full timing update with reconvergence credit had not ended after 20 minutes (two tries),
  because each of the 27,424 configuration latches launches under a clock state of its own. Their
  arcs to Q are cut, and their bound starts at their outputs (section Reconvergence credit). A
  session with the credit then takes about six minutes.
- The top's port references (``at_mean_arrival``) spell out every path's exceptions at each
  register's clock pin, and that did not end in 20 minutes with the configuration latches on cfgclk.
  The word gates pass no clock while the top's constraints are read, so the references come from the
  top's and the tiles' flops. They were u_fabric_io/fio_out[35] (fclk) and u_cfg_reset.rst (cfgclk).

check_setup lists every loop through the turns whether cut or not (40 on the tile alone with its own
constraints, 2,115 flat), so loops are judged by their cuts, and no arc may be cut by the timer
alone. It also lists the two reset ports (no input delay) and their synchronizers' first flops
(unconstrained endpoints). Their paths carry the top's set_max_delay of one fclk cycle (slack
+1069.5 ps on the top alone at SS), so such an item passes only where report_checks finds that
bound. Since the configuration latches launch nothing, the 32 enables of the pulse generators' clock
gates, which only the cluster-enable latches drive, are listed too and pass by the configuration
bound.

In the runs below, the nets that cross a tile's edge were split between the top's SPEF and the
tile's, and the timer joined no such pair. It reports the tile's output buffers as drivers without parasitics (1,288, that
is 161 a copy) and 1,395 drivers as partly annotated, whose loads inside a tile get no wire delay.
fclk then reaches all eight tiles at the same time to 0.1 ps, although the tiles lie up to 278 um
apart. The flat timing and skew checks therefore fail on any such driver, until the two halves of
each boundary net are joined into one SPEF. The pulse check fails on them too, where a tile's SPEF
does not fit its netlist.

Skew and pulse width are read as flow/efpga_tile/clock_report.tcl reads them: nominal arrivals (no
derate, no pulse clock) from the rising fclk edge, the widest pulse as the late fall less the early
rise, and the narrowest as the early fall less the late rise. Skew is the latest late arrival less
the earliest early one, and the spread of the late arrivals alone is printed beside it. Both
sessions create their clocks on the ports with the periods of the constraints. The tile's port
delays count from its pulse clocks, and deleting those clocks aborts the next timing update (signal
11 in enqueueRefPinInputDelays, or ORD-2018 "Pin is not ITerm or BTerm or modITerm"), so the
constraints are not read there. flow/efpga_tile/clock_report.tcl deletes them in the same way, which
fits its ORD-2018 abort at TT. The skew session also cuts every register's own arcs, so that only
the clock network is timed (about two minutes flat). The latch setup and the minimum pulse width
come from the DHLx1_ASAP7_75t_R tables of the corner's Liberty (setup_falling by data and clock
slew, min_pulse_width by clock slew), since the timer reports no setup at a latch endpoint.

Inputs of this run
------------------

Two tiles were checked. The sign-off layout of the new routed tile (build/signoff/efpga_tile,
written at 04:39 by a sign-off run of build/efpga_tile/final) was copied to
build/checks_timing/signoff_tile while that run went on. The previous routed tile
build/ref/efpga_tile_route_prev.odb was written out in build/checks_timing/dev by a script there
(netlist by write_verilog, parasitics extracted with the kit's rules, one SPEF for all corners). No
top had passed sign-off, so the top is the placed build/ref/efpga_top_place_prev.odb (netlist, SPEF
of placement estimates). It has no clock tree yet, so every figure that crosses the top is far off.

Results
-------

.. list-table:: Pulse width at the user latches (ps)
   :header-rows: 1

   * - tile, corner
     - widest (W)
     - narrowest
     - latch setup
     - borrow figure (limit)
     - margin to minimum pulse width
     - verdict
   * - sign-off, SS
     - 187.2 (195)
     - 136.0
     - 35.2
     - 63.0 (64)
     - 61.5
     - fail
   * - sign-off, TT
     - 121.0 (125)
     - 88.6
     - 23.4
     - 41.1 (42)
     - 41.9
     - fail
   * - sign-off, FF
     - 84.9 (90)
     - 62.7
     - 16.3
     - 29.5 (29)
     - 29.5
     - pass
   * - previous, SS
     - 191.4 (195)
     - 139.1
     - 32.1
     - 69.1 (64)
     - 64.5
     - pass
   * - previous, TT
     - 123.8 (125)
     - 90.3
     - 21.3
     - 44.8 (42)
     - 43.6
     - pass
   * - previous, FF
     - 86.5 (90)
     - 63.6
     - 14.8
     - 31.7 (29)
     - 30.4
     - pass

::

   figure pulse p3 widest 179.0 narrowest 136.0 spread 37.8 borrow 63.0
   failure p3 borrow 63.0 below limit 64
   failure p3 borrow 41.1 below limit 42
   pulse FAIL SS:widest=187.2/W195,narrowest=136.0,borrow=63.0/64,mpw_margin=61.5 TT:widest=121.0/W125,...

On the sign-off tile the borrow limits of the constraints at SS and TT (64 and 42 ps) exceed what
the layout gives at generator p3, by 1.0 and 0.9 ps, because its narrowest pulse is 3.1 ps shorter
and the latch setup 3.1 ps larger than on the previous tile. W holds at every corner. On the
previous tile the borrow figures lie 1.7 to 4.1 ps above those in the constraints (65.0, 42.0 and
30.0 ps), which were read with the constraints' driving cell on fclk, so that reading would put p3
further below the limits. The limits must be set again from the final layout, or the pulse widened.

.. list-table:: Skew, sign-off tile in the development top (ps)
   :header-rows: 1

   * - corner
     - fclk in a tile (late arrivals alone)
     - cfgclk in a tile (late arrivals alone)
     - fclk across the macro
     - cfgclk across the macro
   * - SS
     - 168.8 (31.7)
     - 118.2 (111.7)
     - 669.7
     - 234.1
   * - TT
     - 131.6 (20.2)
     - 84.1 (79.9)
     - 672.8
     - 165.5
   * - FF
     - 108.2 (14.0)
     - 63.4 (60.5)
     - 699.2
     - 125.1

::

   figure annotation unannotated 1288 partial 1395
   figure skew tile0 fclk sinks 64 insertion min 898.1 max 1066.9 skew 168.8 late_spread 31.7 limit 80
   figure skew tile0 cfgclk sinks 140 insertion min 115.9 max 234.1 skew 118.2 late_spread 111.7 limit 80
   skew FAIL SS:tile=168.8/118.2,macro=669.7/234.1,unannotated=1288+1395 TT:...

Within a tile the early and late fclk arrivals part by about 126 ps already at the generators' clock
gates (751.8 and 878.1 ps at SS), which comes from the top's unbuffered fclk net, while the late
arrivals at the latches spread by 32 ps. The cfgclk figure in a tile comes from the tile itself. The
word gates see cfgclk 116 to 143 ps after the port and the frame register 228 to 234 ps after it, so
the frame register launches about 100 ps after the word gates open, against a within-tile limit of
80 ps. The previous tile gave 173.0 (35.9) and 114.4 at SS.

.. list-table:: Flat timing, sign-off tile in the development top (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS
     - hold WNS, TNS
     - failing endpoints (setup, hold)
   * - func, SS
     - -833.8, -523,596.4
     - -1,068.7, -1,281,502.6
     - 28,292, 3,587
   * - func, FF
     - -189.3, -8,255.6
     - -695.7, -682,067.1
     - 27,512, 3,604
   * - load, SS and FF
     - as func
     - as func
     - as func
   * - shift, SS
     - +6,879.7, 0
     - -1,068.7, -633,735.7
     - 0, 1,958
   * - shift, FF
     - +7,177.6, 0
     - -686.8, -286,117.8
     - 0, 1,973

::

   figure annotation unannotated 1288 partial 1395
   figure check_setup_unbounded 0
   figure loops_cut_by_timer_alone 0
   figure setup wns -833.8 tns -523596.4 failing 28292
   figure hold wns -1068.7 tns -1281502.6 failing 3587
   flat FAIL func/SS:setup=-833.8/-523596.4,hold=-1068.7/-1281502.6,check_setup=0,uncut_loops=0,unannotated=1288+1395 ...

check_setup left no unbounded port or endpoint and no loop cut by the timer alone in any session.
The misses come from the top's fclk net, which has no tree yet. At SS it reaches the fabric input
registers 1,516 ps late and the root gate 721 ps early, so the worst setup path, from fabric input
register 91 to a user latch of tile 3, arrives at 3,140.5 ps against a required 2,306.7 ps. The
worst hold misses are fio_in ports into the fabric input registers. The load constraints differ from
func only in the mode name and comments at both levels, so their figures are the same. With the
previous tile the figures were alike (func SS setup -806.2, hold -1,068.7 ps).

Failure on a bad input
----------------------

The pulse check passes on the previous tile (``pulse PASS SS:widest=191.4/W195,narrowest=139.1,
borrow=69.1/64,...``) and fails on the sign-off tile, as above. The flat and skew checks have no
passing input yet, so each was also run on an input made worse on purpose. The bad inputs lie in
build/checks_timing/demo, with the script that made the SPEF.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - verdict
   * - pulse width
     - a copy of the tile's fabric constraints with W at SS set to 185, on the previous tile
     - ``pulse FAIL SS:widest=191.4/W185,...`` with ``failure p3 widest 186.1 above W 185`` and the
       same for p0 to p2, exit 1
   * - skew
     - the previous tile's SPEF with the capacitance of the net g_pos[0]...g_pair[0].pair_clk scaled
       by 300 (doctor_spef.py)
     - ``skew FAIL SS:tile=354.9/114.4,macro=859.4/234.3,unannotated=1288+1395 ...``, the tile figure
       up from 173.0 ps
   * - flat timing
     - the previous tile's netlist with one turn cell renamed (u_turn_spare)
     - ``7672 turn cells found, 7680 expected`` in every session, ``flat FAIL func/SS:exit 1 ...``,
       exit 1
   * - all three
     - the default inputs, before any sign-off output existed
     - ``FAIL missing input build/signoff/efpga_tile/layout/final.v``, exit 1

Joined parasitics
-----------------

With the hierarchical link (``link_design -hier``), openroad looks up a driver's parasitics on the
highest net connected to it, which for a net that crosses a tile's edge is the top's module net.
``read_spef`` at the top level binds a net name to the flat net of that name instead, and a read with
``-path`` attaches a tile net to the net above its port but can name no pin outside the tile. No SPEF
can therefore annotate a boundary net under that link. A joined file read there left all 2,683
boundary drivers unannotated.

The flat timing and skew checks now link the design flat (``link_design efpga_top``), where a net that
crosses a tile's edge is one net under the top's name and the tile's own nets are named
``g_row[R].g_col[C].u_tile/NAME``.
scripts/timing/join_spef.py writes one SPEF of both levels, and scripts/timing/check.sh runs it once per
corner into OUT/parasitics/CORNER.spef (about 445 MB and 45 s each). The joined file keeps the top's
header, name map and divider, and adds the tile's name map once per copy with indices above the top's.
Each boundary net keeps the top's name. The top's node on the tile pin and the tile's port node become
one subnode of that net (number 1,000,000 times the pin's place on the net), and the tile's subnodes
follow it. Coupling capacitors that name such a node are renamed the same way. The joiner fails on
differing units, delimiters or design flow, a malformed line, a tile port without a net or without a
top net, a pin of an unknown tile instance and a copy count other than 8.

.. list-table:: Parasitic annotation, func at SS
   :header-rows: 1

   * - link and parasitics
     - unannotated drivers
     - partly annotated drivers
   * - hierarchical, top's SPEF and the tile's with ``-path`` for each copy
     - 1,288
     - 1,395
   * - hierarchical, joined SPEF
     - 2,683
     - 0
   * - flat, joined SPEF (every session of both checks)
     - 0
     - 0

A tile output buffer now drives the wire on both sides of the tile's edge, and a repeater of the top
drives its wire into the tile::

   Net e_out[280]
    Wire capacitance: 0.4544
   Driver pins
    g_row[0].g_col[0].u_tile/output2976/Y output (BUFx2_ASAP7_75t_R)
   Load pins
    g_row[0].g_col[1].g_west[0].g_link.u_rep.u_rep/A input (BUFx4_ASAP7_75t_R) 0.3651-0.5114

      0.98   12.49   28.82 6078.36 v g_row[1].g_col[3].u_tile/output2976/Y (BUFx2_ASAP7_75t_R)
                                     e_out[0] (net)
             12.50    0.16 6078.52 v g_row[1].g_col[3].g_east[0].g_turn.u_rep.u_rep/A (BUFx4_ASAP7_75t_R)
      0.91   15.75   39.16 10180.89 v g_row[1].g_col[2].g_east[0].g_link.u_rep.u_rep/Y (BUFx4_ASAP7_75t_R)
                                     g_row[1].g_col[2].g_east[0].g_link.u_rep.y (net)
             15.75    0.15 10181.03 v g_row[1].g_col[2].u_tile/input2771/A (BUFx2_ASAP7_75t_R)

The fclk branch net fclk_branch_0_0_out, from the top's clock buffer to the roots of tiles 0 and 1,
carries 15.15 fF of wire.

The inputs of these runs are the last sign-off outputs of both levels (session copies): the tile's and
the top's netlists and their SPEF at SS, TT and FF. They differ from the inputs of the tables above,
so the figures can't be compared with those.

.. list-table:: Flat timing with joined parasitics (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS
     - hold WNS, TNS
     - failing endpoints (setup, hold)
   * - func, SS
     - -109.3, -29,605.5
     - -19.7, -2,961.8
     - 27,880, 435
   * - func, FF
     - 0.0, 0
     - -23.9, -10,030.1
     - 0, 850
   * - load, SS and FF
     - as func
     - as func
     - as func
   * - shift, SS
     - +7,397.8, 0
     - as func
     - 0, 435
   * - shift, FF
     - +7,614.8, 0
     - as func
     - 0, 850

::

   figure annotation unannotated 0 partial 0
   figure check_setup_unbounded 0
   figure loops_cut_by_timer_alone 0
   figure setup wns -109.3 tns -29605.5 failing 27880
   figure hold wns -19.7 tns -2961.8 failing 435
   flat FAIL func/SS:setup=-109.3/-29605.5,hold=-19.7/-2961.8,check_setup=0,uncut_loops=0,unannotated=0+0 ...

On the same inputs the former sessions (hierarchical link, split files) gave the figures below. The
boundary wires add about 3 ps to the worst setup path at SS and 1.0 ns to the hold TNS at SS.

.. list-table:: func, split against joined parasitics (ps)
   :header-rows: 1

   * - corner, parasitics
     - unannotated, partly annotated
     - setup WNS, TNS (failing)
     - hold WNS, TNS (failing)
   * - SS, split
     - 1,288, 1,395
     - -106.2, -27,913.9 (27,878)
     - -19.7, -1,954.3 (413)
   * - SS, joined
     - 0, 0
     - -109.3, -29,605.5 (27,880)
     - -19.7, -2,961.8 (435)
   * - FF, split
     - 1,288, 1,395
     - 0.0, 0 (0)
     - -23.9, -9,322.6 (851)
   * - FF, joined
     - 0, 0
     - 0.0, 0 (0)
     - -23.9, -10,030.1 (850)

The worst setup path at SS runs between two user registers of one cluster in tile 3
(g_pair[7].u_reg_b to g_pair[4].u_reg_a of position 0, both on fclk_t3_p0). The worst hold path at
both corners runs from u_fabric_io/fabric_in[15] to fabric_in[17].

.. list-table:: Skew with joined parasitics, split files of the former sessions in parentheses (ps, limits 80 in a tile and 100 across the macro)
   :header-rows: 1

   * - corner
     - fclk in a tile
     - cfgclk in a tile
     - fclk across the macro
     - cfgclk across the macro
   * - SS
     - 50.6 (50.2)
     - 116.0 (118.7)
     - 126.7 (97.2)
     - 138.5 (138.7)
   * - TT
     - 33.4 (33.0)
     - 83.0 (85.5)
     - 92.8 (70.0)
     - 103.6 (102.8)
   * - FF
     - 24.2 (23.9)
     - 62.8 (65.0)
     - 72.8 (54.2)
     - 82.5 (79.6)

::

   figure skew tile0 fclk sinks 64 insertion min 626.7 max 677.3 skew 50.5 late_spread 26.6 limit 80
   figure skew tile0 cfgclk sinks 140 insertion min 499.3 max 614.8 skew 115.5 late_spread 101.6 limit 80
   figure skew macro fclk sinks 704 insertion min 553.4 max 680.1 skew 126.7 late_spread 114.2 limit 100
   skew FAIL SS:tile=50.6/116.0,macro=126.7/138.5,unannotated=0+0 TT:tile=33.4/83.0,macro=92.8/103.6,unannotated=0+0 FF:...

fclk within a tile meets 80 ps at every corner. cfgclk within a tile misses at SS and TT, and both
clocks miss across the macro at SS (cfgclk also at TT). The fclk skew across the macro grows by 18 to
30 ps with the boundary wires, and at SS it now misses where the split files had passed it (97.2 ps).

The joiner was run on two bad tile files made for the purpose (build/h_flat/bad), and a skew session
at SS read a joined file with one boundary net taken out. Each fails:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the tile's SPEF without the net of port chan_e_out[0]
     - ``join_spef: error: build/h_flat/bad/tile_no_chan_e_out0.spef: ports without a net: chan_e_out[0]``
   * - the tile's SPEF with ``*C_UNIT 1 FF``
     - ``join_spef: error: *C_UNIT differs: 1 PF in`` (the top's file) ``, 1 FF in
       build/h_flat/bad/tile_ff_units.spef``
   * - the joined SPEF at SS without the net e_out[280], in a skew session
     - ``figure annotation unannotated 1 partial 0`` and ``failure 1 drivers without parasitics and 0
       partly annotated``, 11 failures against 10 with the whole file

Reconvergence credit
--------------------

With ``sta_crpr_enabled 0`` the 5% derates on the clock path that launch and capture share, about
1 ns of fclk from the port through the root gate to a pulse generator, were read as about 100 ps of
skew. Each level's own sign-off takes that credit, so the flat check failed where both levels
passed. Turning the credit on alone did not finish, because every configuration latch launched under
a clock state of its own.

The flat session now takes the credit and changes four things:

- The configuration latches' CLK-to-Q and D-to-Q arcs are cut, so they launch nothing. Their bound
  (two cfgclk periods, one shift cycle in shift mode) starts unclocked at their 27,424 outputs, with
  no hold check as before. The latches keep cfgclk, so the frame register's write into them (setup
  and hold) and the word-gate enables are timed as in the tile. Stopping cfgclk at the word gates
  instead would have left every latch input unconstrained and the write untimed. The bound now leaves
  out the latch's clock-to-output delay (94 ps at SS), against a worst bound slack of 2,705.7 ps.
- The user registers' D-to-Q arcs are cut before the top's constraints are read, as in the tile. With
  the credit and the arcs in place, a func session at SS had not passed the top's constraints after
  10 minutes, while the one at FF ended in about 8.
- The hop multicycle follows the tile's constraints: it runs through all 2,560 segment drivers, the
  south-row ones that carry fabric output tracks included, and ends at the user register inputs and
  the 256 pair clock-gate enables. The flat copy had kept the earlier rule (2,368 drivers, user
  register inputs only).
- A failing endpoint is one with negative slack. The former count took every endpoint at zero slack,
  which is where a borrowing latch ends its input path, as every configuration latch written from the
  frame register does.

The inputs are the last sign-off outputs of both levels (session copies), as in section Joined
parasitics.

.. list-table:: Flat timing with reconvergence credit (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS (failing) before
     - setup WNS, TNS (failing) after
     - hold WNS, TNS (failing) before
     - hold WNS, TNS (failing) after
   * - func, SS
     - -109.3, -29,605.5 (27,880)
     - 0.0, 0 (0)
     - -19.7, -2,961.8 (435)
     - +44.3, 0 (0)
   * - func, FF
     - 0.0, 0 (0)
     - 0.0, 0 (0)
     - -23.9, -10,030.1 (850)
     - +3.2, 0 (0)
   * - load, SS and FF
     - as func
     - as func
     - as func
     - as func
   * - shift, SS
     - +7,397.8, 0 (0)
     - +7,397.8, 0 (0)
     - -19.7, -2,961.8 (435)
     - +44.3, 0 (0)
   * - shift, FF
     - +7,614.8, 0 (0)
     - +7,614.8, 0 (0)
     - -23.9, -10,030.1 (850)
     - +3.2, 0 (0)

::

   figure exceptions hop_drivers 2560 user_latches 512 configuration_latches 27424 borrow 60 bound 4000
   figure check_setup_unbounded 0
   figure loops_cut_by_timer_alone 0
   figure setup wns 0.0 tns 0.0 failing 0
   figure hold wns 44.3 tns 0.0 failing 0
   flat PASS func/SS:setup=0.0/0.0,hold=44.3/0.0,check_setup=0,uncut_loops=0,unannotated=0+0 func/FF:setup=0.0/0.0,hold=3.2/0.0,... shift/FF:setup=7614.8/0.0,hold=3.2/0.0,check_setup=0,uncut_loops=0,unannotated=0+0

The six sessions took 17.6 minutes at 3 threads (two sessions of one thread at a time, 50 s of that
for joining the SPEF), against 14 minutes without the credit. At FF the top's port references moved
to u_loader/frame_addr[7] (cfgclk) and u_fabric_io/fabric_in[33] (fclk). At SS they are unchanged.

The worst setup slack at SS is 0.0 ps at the user registers of position 1, which borrow 5.7 ps of
their 60 ps limit on a local path (g_pair[3].u_reg_b to g_pair[3].u_reg_a, credit 94.6 ps). The
frame register borrows 558.4 ps of 1,028.2 ps into a configuration latch. The worst positive setup
slack is +33.6 ps (fclk_t0_p0). The worst hold path at both corners runs from port fio_in[5] to
u_fabric_io/fabric_in[5] (+44.3 ps at SS, +3.2 ps at FF), a port path with no credit. The other
boundary paths at SS are:

.. list-table:: Paths across the tile's edge at SS, after (ps)
   :header-rows: 1

   * - path
     - setup slack
     - hold slack
   * - top's frame-bus register into the tile's frame register
     - +996.6
     - +145.2
   * - word-gate enables
     - +670.1
     - +326.2
   * - configuration latch outputs, bound of 4,000 ps
     - +2,705.7
     - none

None of the failures before the change was a miss across the levels. The worst setup path at SS, in
tile 3 from g_pair[7].u_reg_b of position 0 through the segment driver of south track 3
(``u_sbox.g_dir[2].g_track[3]``) to g_pair[4].u_reg_a of the same cluster, lies wholly in the tile
and takes only its clock from the top. It was timed in one cycle, and the former rule left that
driver out of the hop multicycle because its track is a fabric output track. The cluster reads the
track back, which makes it a channel hop (specification, section Fabric I/O tracks), and the tile's
constraints give it two cycles. The same path in one session, with one cycle set on it alone:

.. list-table:: Worst former setup path at SS (ps)
   :header-rows: 1

   * - cycles, credit
     - arrival
     - credit
     - slack
   * - one, none
     - 1,888.2
     - 0
     - -102.6
   * - one, on
     - 1,888.2
     - 83.0
     - -19.6
   * - two (hop), on
     - 1,888.2
     - 83.0
     - +1,031.4

The pair clock-gate enables that missed before (down to -65.5 ps at g_pos[2] of tile 0) are hop ends
of the same rule. The hold misses, led by u_fabric_io/fabric_in[15] to fabric_in[17] of the top (-19.7
ps at SS, -23.9 ps at FF), came from the derates on the fclk path that both flops share.

To see the check fail, the tile's SPEF at SS and FF was given 3,000 times the capacitance of net
_03481_ (0.57 pF), which lies on the worst local path of position 1 (from AND3x1 _26484_ to OR4x1
_26485_, between g_pair[3].u_reg_b and u_reg_a). The files lie in build/h_crpr/bad. Every copy of that
path then misses:

::

   figure setup wns -4580.5 tns -73143.2 failing 16
   figure hold wns 44.3 tns 0.0 failing 0
   flat FAIL func/SS:exit 1 func/FF:exit 1 load/SS:setup=-4580.5/-73143.2,... load/FF:setup=-1089.1/-17327.2,...

The func sessions of that run stopped on a Tcl error (exit 1), because comments of flat.tcl were
edited while the run read it, and the check failed on that as well. func at SS was run again alone
on the same files and gave the load figures above. Shift keeps its passing figures, since the path has
a 10 ns cycle there.

Layouts of the second full sign-off
-----------------------------------

All three checks ran again on the sign-off outputs of both levels of the second pass (tile
``SIGNOFF PASS`` at commit 1e6e1e1's flow, top rebuilt on its views). The skew check now takes the
configuration latches as the cfgclk sinks in a tile, in place of the word gates' clock pins, which
read 117.8 ps at SS before the change.

::

   flat PASS func/SS:setup=0.0/0.0,hold=41.4/0.0,check_setup=0,uncut_loops=0,unannotated=0+0
     func/FF:setup=0.0/0.0,hold=3.5/0.0,... shift/SS:setup=7383.3/0.0 shift/FF:setup=7604.6/0.0
   skew FAIL SS:tile=57.8/49.1,macro=120.2/120.4,unannotated=0+0 TT:tile=37.8/36.4,macro=86.3/105.4
     FF:tile=27.0/29.2,macro=66.3/94.4
   pulse PASS SS:widest=187.5/W198,narrowest=140.2,borrow=76.0/60,mpw_margin=63.3
     TT:widest=121.7/W129,narrowest=91.1,borrow=49.3/39 FF:widest=85.3/W90,narrowest=64.2,borrow=35.5/28

These lines are from the top built with its clock balance tolerance at 90 ps. With the top's clocks
fully balanced (run record "Top level: second full sign-off") both checks pass:

::

   flat PASS func/SS:setup=0.0/0.0,hold=41.8/0.0,... func/FF:setup=0.0/0.0,hold=2.6/0.0,...
   skew PASS SS:tile=57.8/49.1,macro=86.0/60.8,unannotated=0+0 TT:tile=37.8/36.4,macro=63.0/62.3
     FF:tile=26.9/29.2,macro=48.7/62.0

The items below that name the layout then being built are met by this section, except
flat timing at TT and the slew of the cut configuration-latch arcs.

Not run or not checked
----------------------

- In the runs before the joined parasitics, the top was placed without a clock tree, so their
  top-level figures mean little.
- The joined runs read the last sign-off outputs of both levels (session copies). Both checks must be
  run again on the layout now being built.
- The flat check was not run on a bad joined file. It fails on an unannotated driver by the same rule
  as the skew check, whose session above shows the figure.
- The pulse check still reads the tile's SPEF alone and was not run again.
- Flat timing at TT.
- The cut arcs leave the configuration latch outputs with no slew, so the gates that they feed are
  timed a few ps fast. The former worst path arrives 6.7 ps earlier than before, 4.9 ps of it at
  OA211x2 _19759_. This makes setup slightly optimistic and hold slightly pessimistic there. It was
  not measured over the design. The smallest setup margins above (33.6 ps, and 54.3 ps of borrow
  left) exceed it on these inputs.
- The configuration bound was not made to fail, and the check was not run on the layout now being
  built.
- The minimum pulse width holds on both tiles by 29.5 ps or more. It was not made to fail.

Configuration latch slews in the flat check
-------------------------------------------

The flat check cuts the configuration latches' arcs to Q, so their outputs carry no slew, and every
gate behind them was timed with a zero input slew on that pin. The gates' output slews, and so the
delays after them, came out short by an amount that had not been measured. A tile session of its own
(scripts/timing/latch_slews.tcl, load mode, where every word is written, propagated clocks and the
tile's SPEF of the corner) now reads the slew at every gate input that a configuration latch drives,
rise and fall, late and early, and flat.tcl assigns those slews to the same pins of all eight copies
with ``set_assigned_transition``. Assigning them to the latches' Q pins instead was tried first: the
timer keeps the annotation there, but passes nothing on to the loads, since the cut pin has no arc
to drive them. A gate input missing from the design, an unreadable table line or a count other than
eight times the table fails the session, and the check fails when a table or its figure line is
missing.

The run was ``make flat-timing TIMING_OUT=build/h_flat2`` on the sign-off outputs of the second full
sign-off, the same inputs as the runs above. The tile session measured 12,283 gate inputs behind the
3,428 latches, 98,264 in the flat design, with slews up to 240.0 ps at SS and 126.4 ps at FF
(median 33 ps at SS).

::

   figure slews corner SS latches 3428 gate_inputs 12283 worst 240.0
   figure slews corner FF latches 3428 gate_inputs 12283 worst 126.4
   flat PASS func/SS:setup=0.0/0.0,hold=41.8/0.0,...,latch_slews=98264 func/FF:setup=0.0/0.0,hold=2.6/0.0,...
     load/SS:setup=0.0/0.0,hold=41.8/0.0,... load/FF:setup=0.0/0.0,hold=2.6/0.0,...
     shift/SS:setup=7445.7/0.0,hold=41.8/0.0,... shift/FF:setup=7636.8/0.0,hold=2.6/0.0,...

.. list-table:: worst slack by mode, without and with the latch slews (ps)
   :header-rows: 1

   * - session
     - setup before
     - setup after
     - hold before
     - hold after
     - largest move of a group's worst path
   * - func SS
     - 0.0
     - 0.0
     - 41.8
     - 41.8
     - arrival +7.5 at a borrowing user register, slack -1.1
   * - func FF
     - 0.0
     - 0.0
     - 2.6
     - 2.6
     - slack -2.9
   * - load SS
     - 0.0
     - 0.0
     - 41.8
     - 41.8
     - arrival +7.5, slack -1.1
   * - load FF
     - 0.0
     - 0.0
     - 2.6
     - 2.6
     - slack -2.9
   * - shift SS
     - 7,445.7
     - 7,445.7
     - 41.8
     - 41.8
     - slack -14.2 on a group with 7.4 ns to spare
   * - shift FF
     - 7,636.8
     - 7,636.8
     - 2.6
     - 2.6
     - slack -6.7

The worst setup stays at zero in func and load, because user registers that borrow end at zero slack,
and the borrow check (``make borrow``) carries the borrowed time. The last column compares the worst
path of each path group in setup_ends.rpt before and after. The worst hold paths do not pass a gate
behind a configuration latch, so hold does not move. No verdict changed. The check has not been run
at TT.

A table with one gate input that is not in the design (``g_pos[9].no_such_gate/A``, added to the FF
table by hand) stops the func session at FF, as it should::

   Error: flat.tcl, 70 latch slew table: 8 gate inputs not found
