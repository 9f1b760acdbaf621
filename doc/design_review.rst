Design review
=============

The plan was reviewed twice before design work, by working concrete cases through it. The first
round (R1 to R9) covered the plan as written. The second (S1 to S5) covered the refined plan with its
port, register and handshake decisions. R1 to R9 and S1 to S5 were fixed in the plan before the RTL
was written. L1 was found later, when the tile was first timed after placement. The result column
is filled in from the run or test that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 26 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A register that loads every cycle launches into a channel hop. The capturing register gets the
       value from one edge back at FF and from two edges back at SS, so one bitstream behaves
       differently by corner. The fabric I/O registers also load every cycle
     - high
     - fphase from a phase flop at the top, and both ends of a hop load only when it is 1. The fabric
       I/O registers keep loading every cycle, and their south-edge segments are timed in one cycle
       at both levels
     - bench assertion of the usage rule on every loaded configuration. Bench run of a design with two
       hops across tiles. Multicycle list and one-cycle south-edge paths in the timing reports
     - bench passes with the rule asserted (user run, two hops across tiles); south I/O row timed in one cycle at placement
   * - R2
     - The timer captures a pulsed latch at the closing edge of the pulse that launched the data. A
       0.35 ns local path is checked against a pulse of about 50 ps and fails everywhere, and hold
       lands a cycle early and always passes
     - high
     - the capture moved to the next pulse and hold kept at W after the launching edge, two pulses
       on a hop, and ordinary edges into flops. Written first as -setup 2, now by the pulse
       waveform of L1
     - two-latch netlist timed at each corner, with its result kept. Placed timing of the tile
     - pass on the two-latch case; the form was changed by L1
   * - R3
     - One pulse width served as hold edge and borrow limit. With W = 60 ps and a 23 ps latch setup, a
       path arriving 55 ps into the pulse passes sign-off and misses on silicon by 18 ps
     - high
     - W is the widest measured pulse per corner. The borrow limit is the narrowest pulse less the
       latch setup and the latency spread. The pulse script fails on either bound and below the
       latch's minimum pulse width
     - pulse-width script on the final tile at SS, TT and FF, seen to fail once on a bad input
     - open: pulse script not written; the routed tile's widest pulse (193.2 ps at SS) exceeds W = 160 ps
   * - R4
     - Case analysis that stops a clock (frame_we in func, scan_mode in shift, the root gate's enable
       in the top's load mode) leaves every endpoint fed only by the stopped registers unconstrained
     - high
     - A mode stops a clock only where every downstream endpoint keeps another timed path. The pulse
       generators are not stopped by scan_mode in the timer. Every constraint file is checked in all
       three modes from its first version
     - ``signoff run --early`` on both levels in CI, with a clean check_setup in every mode
     - pass: early runs of both levels in all modes, check_setup clean in CI
   * - R5
     - With runs as short as 4 bits and one codeword per cycle, the word 0x0F0F0F0F takes 8 cycles,
       and a coded load could take about 6,900 cycles against 870 raw
     - medium
     - basic partition unit of 32 bits: a literal is one frame word, runs have 4 to 14 prefix ones,
       and every codeword yields at least one word
     - load figures of the workload run. A coded-load run that prints its cycle count. Model and RTL
       agree on random streams
     - pass: raw load 867 cycles for 867 words, whole-fabric coded load 893 cycles, model and RTL agree
   * - R6
     - Five clusters could not be addressed (5 x 27 words exceed seven address bits), a 3 x 2 grid has
       60 tracks on the north and south edges, and 12 columns of 12 tracks give 144 fabric I/O
     - medium
     - frame_addr[7:0] with the position in bits 7:5. Edge widths follow CLUSTERS. 96 / columns fabric
       I/O tracks per column
     - elaboration and a short bench run at three, four and five clusters
     - elaboration and lint pass at 3, 4 and 5; bench runs at 3 and 5 not run
   * - R7
     - Every turn is disabled in the abstract, and a route from cluster (1, 0) west to cluster (0, 0)
       of one tile touches no tile pin, so no view times it
     - medium
     - the hand-off adds a per-corner table of every switch-box and connection-block arc delay from
       the routed tile
     - the table built by make from the routed tile, with its row count checked against the arc count
     - open: table not built (no routed tile views yet)
   * - R8
     - A clock gate at 0.9% drop in the tile and 1.1% from the top passes both levels but sees 2.5% at
       1.25 times the virus power
     - medium
     - design targets of 0.6% in the tile and 1.0% at the top, and a script that sums both maps at
       every clock buffer, clock gate and pulse generator and fails above 1.6%
     - summing script on the final layouts, seen to fail once on a bad input
     - open: summing script not written, no IR analysis run
   * - R9
     - After a corrupted word ends a load, the next data word is taken as a header with a random first
       frame and count, and the loader writes and starts a configuration that was never sent
     - medium
     - header with a sync pattern and a stream length, and no load until the error is cleared
       (the dropping rule was tightened by S3)
     - bench runs with a corrupted stream and with an abort in mid-load, checking that no frame
       changes after the error
     - pass: errors run
   * - S1
     - A routed enable that stays 1 for two cycles also loads its register at the edge with
       fphase = 0, where the data of a hop has had only one cycle
     - high
     - the routed enables (cluster inputs 18 and 19) are ANDed with fphase in the pair's clock gate
       enable
     - bench run with a routed enable held high over several edges on a hop, compared with the
       reference model
     - pass: user run with a routed enable
   * - S2
     - The clock control's reset state and the effect of each reset were not defined. After an fclk
       reset alone the fabric clock could start on a configuration that was never loaded, and no
       reset length was given for the handshake to settle
     - medium
     - the clock control resets to STOPPED and starts only on a run request with VALID. Each reset's
       effect and its minimum length (four cycles of its clock) are specified
     - bench runs of each reset alone and together at the minimum length, from a random start state,
       in each cycle of a transfer between clocks, with an access in the first cycle after each
       reset. Four-state simulation with no unknown control output after reset
     - pass: resets and handshake runs; the four-state run is not built
   * - S3
     - Dropping words up to the header's stream length fails when the header itself is bad. A bad
       sync word comes before the length is read, and a corrupted length drops too few or too many
       words, so data can again be read as a header
     - medium
     - after an error or abort every stream word is dropped until CLEAR, whatever any length field
       says
     - bench runs with a bad sync, format, range and length, checking that no frame is sent until
       CLEAR
     - pass: errors run
   * - S4
     - A single-frame write on a running fabric changes a configuration latch that a running LUT path
       reads, while the constraints treat the latches as static. A write that restarted the fabric
       would also reset the user state
     - high
     - single-frame writes only on a stopped fabric, refused with REFUSED otherwise, and never a
       restart
     - bench runs of single-frame writes during a load, on a running fabric and on a paused fabric
     - pass: register-port run
   * - S5
     - With fphase toggling on the ungated clock, a pause of an odd number of cycles flips the phase,
       so after the resume a hop register loads at two consecutive fabric edges and the hop gets one
       cycle
     - high
     - fphase advances only on edges that pass the root gate, and setting RUN again keeps the user
       state and the phase
     - bench run that pauses and resumes a hop design for odd and even numbers of cycles, compared
       with the reference model
     - pass: pause and resume in the coded, user and register-port runs
   * - L1
     - The fix of R2, written as -setup 2 on every path into a user register, fails in the timer. On a
       chain of three latches the middle latch's Q arrival reads 1169.8 ps at SS against a D-to-Q arc
       of 72 ps, because OpenSTA keeps the multicycle's period in a borrowing latch's Q arrival, and
       every path through a user latch of the placed tile failed by about two periods
     - high
     - pulse clocks with the closing edge at the opening time (-edge_shift {0 0 0}), so the next pulse
       is the capture with no multicycle; hold at W from a falling-edge latency with ideal clocks and
       from the delay chain after the tree; hops -setup 2 -hold 1
     - the three-latch chain of the two-latch case at SS, TT and FF; placed timing of the tile
     - Q arrival 58.8 ps, chain slack +837.9 ps at SS (run record "Two-latch timing trial")
   * - L2
     - With the user registers' data-to-output arcs in place, the timer's latch iteration around the
       fabric's register loops did not end within an hour on the routed tile, in sign-off's timing and
       power sessions as in the flow's clock tree stage, so no slack was reported at all
     - high
     - the constraints cut the user registers' D-to-Q arcs, with the borrow limit kept at their inputs;
       a project script carries each register's borrowed time over its register-to-register paths to a
       fixed point and fails where a register would borrow beyond its limit or an output budget would be
       missed
     - the borrow script on the final tile in func and load at SS and FF
     - pass on the tile of the second sign-off: 7 of 64 registers borrow at SS, worst 13.2 ps against
       60 ps, none at FF. The timer's limit stays open in the sign-off's pending list as a tool row,
       with ``make borrow`` standing in. Tried again with signoff 1.6d: sign-off's slack and power
       sessions with the arcs in place end in minutes, every slack unchanged, but its constraint
       audit still does not end, nor on the release 1.1 tile in 2 h 55 min of processor time, where
       the borrow script gives 13.8 ps against 60 ps (run record "Checks: user register arcs in
       sign-off, tried again")
   * - L3
     - A user register that drives a south fabric I/O track may use any enable select, so a register
       that reads that track back through a connection block is timed in one cycle. Those paths
       (register, LUT, I/O segment, connection block, crossbar, LUT, hold cell) are about 1.15 ns at SS,
       and borrow the whole pulse or miss
     - medium
     - the usage rule of the specification's section Fabric I/O tracks is narrowed: a register that
       drives a fabric output track keeps any enable select only while no enabled cluster reads the
       track back, so a read-back track carries a hop. The model's rule check and the bench's assertion
       follow it, and the hop multicycle runs through every segment driver to the user register inputs
       and the pair clock-gate enables, which routed enables reach through a hop
     - the borrow script and sign-off setup at SS on the final tile
     - pass: the tile's second sign-off meets setup at SS in every mode (0 failing endpoints, was 21 at
       -22.3 ps) and is signed off; run record "Tile: narrowed I/O usage rule and second full sign-off"

Changes of release 1.2
----------------------

Release 1.2 changes the layout and the hand-off, not the RTL. Its changes to the plan are listed
below and are reviewed like the plan itself, by working concrete cases through the sections of the
specification that each row names. Findings of that review join the table above with their failing
case, fix and covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 26 26 12

   * - id
     - change
     - reason
     - covered by
     - result
   * - C1
     - Spare clusters of 19 cells: 10 at the top (4 in the west strip, 6 in the south strip) and 2 in
       the tile. Gate inputs are tied low and the gates fixed, and the spare flops are clocked by
       their strip's clock and stitched into its chain (sections Spare cells and Scan)
     - metal-only ECOs beside the loader, the register port, the fabric I/O registers and the tile's
       frame interface, every register within about 35 um of a cluster
     - equivalence, LVS, scan shift, four-state, IR and power in the release 1.2 sign-off run
     - pass in the release run: equivalence, LVS, scan shift (chains of 528, 288, 110 and 109
       flops), four-state, IR and power at both levels (run record "Release 1.2 from an empty build")
   * - C2
     - The top's M8 and M9 straps are 3.2 um wide at the 10 um pitch, each pair 2.0 um apart. M7,
       the bumps and the rule for the source points are kept (section Power grid)
     - the top's drop is 1.22% on VSS at the virus power against the 1.0% design target, and lies
       mostly along M8 and M9 (0.83% with their sheet resistance halved)
     - the top's sign-off ir and the IR summing script on the release 1.2 layouts, at most 1.0% per
       rail for the top at the virus power
     - pass in the release run: the top's own drop VDD 0.68% and VSS 0.78% at the virus power, summed
       at 1.25 x VDD 1.18% and VSS 1.42% (run record "Release 1.2 from an empty build")
   * - C3
     - The branch of the fabric I/O registers and the clock control leads the tiles' latches by one
       BUFx4 step, about 33 ps at SS. Margins of +20 ps for setup at SS at the top in every mode,
       +10 ps for hold at FF at the top, in the tile and flat, and a repair margin of 25 ps on the
       register port's cfgclk inputs (sections Fabric I/O clock and Margins)
     - the worst setup of the top, +6.7 ps at SS, is a fabric input register into a tile's
       ``chan_s_in``, set by the register's late clock, while the other one-cycle paths of the
       branch have over 85 ps
     - the top's sign-off and flat timing in every mode at SS and FF on the release 1.2 layouts
     - pass in the release run: top setup +26.3 ps at SS in func and load, hold +23.5 ps at FF at the
       top and flat, tile hold +23.2 ps at FF (run record "Release 1.2 from an empty build")
   * - C4
     - Shift mode times capture as well as shift: scan_mode at 1, scan_en free with the scan port
       budget against each test clock, and fclk and cfgclk one synchronous pair at 10 ns. The shift
       views carry scan_en arcs (sections Clocks and modes, Shift mode and Scan)
     - with scan_en held at 1, no mode times capture and no view carries scan_en, so the chip cannot
       time its scan-enable net
     - check_setup clean in shift at both levels, sign-off's shift mode and flat timing at SS and FF,
       and the view check on the shift views with a fault on the scan_en arc
     - pass in the release run: sign-off's shift mode at both levels, flat timing in shift (hold
       +52.0 ps at SS, +23.5 ps at FF), the view check on the shift views and the scan_en arc fault
       caught (run record "Release 1.2 from an empty build")

The review of these changes worked the cases below through the changed sections. Each was fixed in
the plan and the flow before the release 1.2 layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 6 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - C-R1
     - M8 and M9 pairs of 1.6 um straps 0.8 um apart. The kit wants 1.0 um between straps of 1 um
       width or more that run side by side for 1.8 um or more, and the pairs run the die's length
     - high
     - straps of 1.5 um, 1.0 um apart within a pair and between pairs, at the 5 um pitch
     - the top's sign-off drc and ir on the release 1.2 layout
     - pass in development runs: the top's drc with the 1.5 um straps, and ir 0.63% and 0.78%
   * - C-R2
     - In shift mode the hold checks between fclk and cfgclk (the run handshake's synchronizers) keep
       only the repair margin, about 10 ps, against any skew between the two test clocks at the
       macro's pins. 30 ps of skew from the chip's test clocking takes the run request into the
       synchronizer a capture early
     - high
     - the paths between the two clocks (run handshake, restart request, resets) keep the bounds
       of their crossings in shift mode, with no hold check, so no hold rests on the skew between
       the test clocks; capture patterns treat the synchronizers' first stages as unknown, as the
       integration notes state. Without the bounds the run request reads -3.7 ps of hold at FF on
       the release 1.1 layout
     - check_setup and sign-off's shift mode at both levels; run record "Checks: scan capture in
       shift mode"
     - pass in the release run: sign-off's shift mode at both levels (run record "Release 1.2 from an empty build")
   * - C-R3
     - Regrouping the branch's sinks over both strips gives a group with 14 west-strip and 13
       south-strip sinks whose centre lies inside tile (0,0), so its leaf buffer lands on the macro
       and its sinks stay far apart
     - medium
     - the branch's leaves are built before the tree from consecutive groups along the strips, each
       leaf buffer beside the sink nearest its group's centre, and equalized by whole delay steps
       after the tree; the lead is set after that. Regrouping after the tree, per strip or over
       both, spread the branch by up to 110 ps
     - the clock tree stage's clock report; sign-off's clock slew and the project's skew check
     - pass in a development run: sign-off's clocks at the top (port skew, clock slew); widest fclk register 22.3 ps from the mean at placement
   * - C-R4
     - The stop rule allows a lead of 18.5 to 51.5 ps. With a tile at its 80 ps skew limit, the
       branch's spread and the lead could take the macro's skew past 100 ps
     - medium
     - the branch's sinks count in the project's macro skew check, which fails above 100 ps; the lead
       that the flow reached is recorded with it. Release 1.1's flat timing puts the latches from
       51.7 ps before their mean to 34.6 ps after it at SS, so a lead past about 43 ps breaks the
       limit, and the 51 ps of the first release 1.2 run would have. The clock tree stage now trims
       the lead into 28 to 38 ps and fails outside it (see C-R8). On the record run's layout the
       skew still read 108.9 ps, since routing took the south row of the tiles' H-tree on M4 and
       made it 39.3 ps late; a clock trim stage after routing now balances the rows and trims the
       lead again on the extracted wires
     - the skew check on the release 1.2 layouts at SS, TT and FF
     - fail in the record run (108.9 ps); pass in the release run on the trimmed top: 86.2 ps at SS,
       58.9 ps at TT, 46.8 ps at FF (run record "Release 1.2 from an empty build")
   * - C-R5
     - The west strip's spare flops were all on cfgclk, but the clock control beside them is on fclk.
       The nearest fclk spare flop was 74 um away, and using a cfgclk one would put an fclk flop in
       a cfgclk chain
     - medium
     - the west cluster nearest the clock control has one spare flop on fclk, stitched into the fclk
       chains. With one in every west cluster the fclk leaf that took them spanned 85 um of the
       strip and arrived 70 ps late
     - the scan shift simulation on the layout netlist
     - pass in the release run: the scan shift simulation on the layout netlists (run record "Release 1.2 from an empty build")
   * - C-R6
     - The tile's second cluster sits near SB(0,0), where four 40-track segments meet, and the first
       beside the south channel pins
     - medium
     - kept: the cluster at the pulse generators lies about 8 um south of SB(0,0), and the tile's
       global route with both clusters shows no overflow and 0.1% more wire (157,814 against
       157,634 um), with placed setup and hold unchanged
     - the tile's global route and sign-off on the release 1.2 layout
     - pass in the release run: the tile's sign-off, routing with 0 violations (run record "Release 1.2 from an empty build")
   * - C-R7
     - The cluster's list held 18 cells, not 19
     - low
     - a NAND3x1 completes the cluster to 19 cells
     - the spare count in the placement log
     - pass: 19 cells a cluster in the placement logs of both levels
   * - C-R8
     - "One delay step" does not follow from the stop rule, which allows 18.5 to 51.5 ps, and at
       18.5 ps the input registers' setup is only 25 ps
     - low
     - the lead is stated as aimed at 35 ps within half a step, and the lead reached is taken from
       the clock tree stage's report. On the tile of release 1.2 the whole steps stopped at 18.8 ps,
       and the flow's setup at SS read +13.7 ps. The lead is now trimmed into 28 to 38 ps: one more
       step if above, then the branch's delay buffers swapped to LVT one at a time (12.4 ps each on
       that layout) until it is no longer below
     - the top's sign-off setup at SS
     - pass in the release run: top setup +26.3 ps at SS, with the lead trimmed again after routing
       to 31.4 ps (run record "Release 1.2 from an empty build")
   * - C-R9
     - The configuration latches' arcs were counted as capture paths in shift mode although the
       latches hold there, and the latch bound was not kept in shift mode
     - low
     - the configuration latches keep their bound with no hold check in shift mode at both levels,
       and the text names the paths between the clocks as the run handshake, the restart request
       and the resets
     - check_setup and sign-off's shift mode at both levels
     - pass in the release run: sign-off's shift mode at both levels (run record "Release 1.2 from an empty build")
   * - C-R10
     - "Stacks of at most four cuts" from M7 to the rails: the stack takes a cut on every layer from
       V2 to V6
     - low
     - the text names the four-cut width of the stacks' via arrays
     - the text
     - fixed
   * - C-R11
     - Pairs centred on the bump grid at a 5 um pitch would stand partly outside the die at its edges
     - low
     - pdngen keeps only straps that lie wholly in the core, so the edge pairs are dropped (seen on
       the placed grid: no M8 or M9 shape outside the die)
     - the top's power grid stage
     - pass
   * - C-R12
     - The frame interface text still called the frame register's 32 flops the tile's only flops
     - low
     - the text counts the 4 spare flops
     - the text
     - fixed

Changes of release 1.3
----------------------

Release 1.3 changes the function, in metal only (specification, sections Release 1.3 ECO and RTL
freeze). Its plan was reviewed like the plan itself, against the change request and the
requirements, by working concrete cases through the changed sections, the RTL patch, the ECO's
lists and the base netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 32 26 26 12

   * - id
     - change
     - reason
     - covered by
     - result
   * - D1
     - CONTROL[4] LOCK, set while LOADING is 0 and cleared only by the cfgclk reset, holds
       ``cfg_ready`` at 0 and refuses single-frame writes; ID[7:0] reads 0x02. The RTL, model and
       bench change as a patch applied to a copy, and the change is mapped onto 12 spare cells of
       the west strip (sections Loader, Release 1.3 ECO; interface, sections CONTROL and
       Configuration lock)
     - the SoC must lock the configuration after boot and tell the metal revision from release 1.2
     - the bench on the patched copy, sign-off's equivalence and RTL checks on the ECO's netlist,
       the scan shift and four-state checks with LOCK
     - equiv, rtl and frozen pass (run record "ECO: the configuration lock on the routed top");
       scan and four-state pass (run record "Checks: the configuration lock of
       release 1.3")
   * - D2
     - The ECO stage routes the changed nets in a scratch copy read from the base DEF, with every
       other net held as fixed wiring, and copies their wires into the base database with the same
       edits; a route comparison with the base fails on any other difference above M4 or on the
       supply
     - the router moves nets that an ECO does not touch, the clock trunks among them, and routes
       changed nets on M5 when it may
     - eco/routes.py in the stage, sign-off's frozen check with V4 and M5 to M9 held
     - pass: 24 nets differ from the base, all of them the ECO's, on M1 to M4; frozen 19 of 19, 0
       cells added, removed, resized or moved, 24 nets rerouted

The review found the faults below. Each was fixed in the plan, the patch or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 6 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - The patch changed the RTL alone. On the patched copy the bench's regport run expects ID
       0x45460401, writes CONTROL = 0xFFFFFFF1 and expects 0x1 back (LOCK now reads 0x11), and its
       next single-frame write and load are refused; the resets run fails on the ID read
     - high
     - the model and the bench change in the same patch: ID 0x02, LOCK in the model, bit 4 clear in
       the existing CONTROL writes, and directed runs for every rule of Configuration lock and each
       new row of Where requests meet
     - every bench run on the patched copy, gatesim, coverage and mutants in the ECO's sign-off
     - pass in a development run of the ECO's sign-off: bench 12 of 12 items, gatesim 16 of 16,
       lines and branches 100%, mutants 29 of 30 (mutant 23 of signoff/pending)
   * - E2
     - Routed on the routed database (global route on M2 to M7, plain detailed route), 4 changed
       nets took M5 and 20 other nets changed, the cfgclk and fclk trunks among them, 6 of them
       above M4
     - high
     - the ECO stage of D2, with the route comparison as a failing step
     - eco/routes.py and sign-off's frozen check
     - pass (run record "ECO: the configuration lock on the routed top")
   * - E3
     - No ECO layout stage or sign-off configuration existed, so make signoff would judge release
       1.2 again
     - medium
     - ``make top-eco`` (lock, outputs, routes, GDS) and signoff/efpga_top_eco.toml with the same
       limits, files.synth from the patched RTL and the frozen table; make signoff and the hand-off
       read the ECO's top
     - make signoff on the ECO's configuration
     - development run of the ECO's configuration: 32 passed, rebuilt failed while the hand-off
       views were being written; the record run then passed at both levels (run record "Release
       1.3: record run")
   * - E4
     - LOCK is in the top's scan chain 0 (position 184 of 528), so a scan shift clears or sets it
       without a reset: after CONTROL = 0x11, a shift of zeros with scan_mode 1 leaves LOCK 0, and a
       later single-frame write reaches a tile
     - medium
     - the interface and the integration notes state that scan shift and capture change LOCK like
       any register of the top, that the lock holds only while scan_mode is 0, and that a cfgclk
       reset must follow every scan session
     - the scan shift check, which loads LOCK through its chain and captures it
     - fixed in the text; the scan check shifts LOCK to 1 and 0 and captures it (6 of 6)
   * - E5
     - The spare AO22 sits in the existing ready-to-``cfg_ready`` path (+21 ps at FF on the min path),
       which the plan's table left out, and the hand-off views were not rebuilt
     - medium
     - the path is in the table and in make eco-paths; the hand-off views and integration figures
       are built from the ECO's top
     - the view check and sign-off's rebuilt check on the ECO's layout
     - pass in development runs: the view check, 319 of 319 pins and every port of the 18 views
       within 4.8 ps of flat timing at SS (1.9 ps at FF); rebuilt 29 of 29 on the views written
       again from the ECO's top
   * - E6
     - The estimates were low: LOCK to the refusal reaches the loader's flops 834 ps after the clock
       pin against under 0.6 ns planned, and the load on ``u_regport/_0779_`` rose from 7.8 to
       11.0 fF, not 0.5 fF a pin
     - low
     - the plan's table gives the layout's slacks beside the estimates
     - make eco-paths on the ECO's layout
     - fixed: every new path has over 0.36 ns of setup and 41 ps of hold slack
   * - E7
     - "From edge N no latch changes" is half a period early: a single-frame write accepted at edge
       N-2 is sent at N-1 and lands half a period after N
     - low
     - the text says that no request accepted from edge N writes a latch, and that a frame sent
       before N lands up to half a period after it
     - a directed bench case
     - fixed in the text
   * - E8
     - Software written for release 1.2 that writes ones to CONTROL's reserved bits now locks the
       configuration
     - low
     - the interface and the release notes say that CONTROL[4] must be written as 0 unless a lock is
       meant
     - the bench's CONTROL writes
     - fixed in the text

The release run from an empty build found two more faults in the ECO's flow, which the development
build had hidden, since its folders were left from earlier runs and its path is not the release
build's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 6 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E9
     - In a build begun empty, the ECO stage stops at once: eco/lock.sh copies the committed
       blockage list into build/eco/final before any step has made that folder, so the hand-off and
       the top's sign-off have no layout
     - high
     - eco/lock.sh makes the output folder first (commit 3d03e4e)
     - the ECO stage in the build begun empty for the release run
     - pass: the stage then wrote the same database as the development build (SHA-256
       ea08adee...)
   * - E10
     - The ECO's synthesis netlist names its sources by the build folder's own path (the synthesis
       resolves the link build/ to its folder under /var/cache), so the netlist differs between two
       builds of the same commit, and a digest list of release 1.3 fails on every other build
     - low
     - the netlist's source attributes name the copy as build/eco/src (commit 1615ee9); sign-off's
       equiv and rtl pass on it
     - make stage-compare against runs/digests/release_1.3.txt on the development build and on the
       release build
     - pass: 35 of 35 files equal runs/digests/release_1.3.txt on both builds, the netlist among
       them

Derivative of release 1.4
-------------------------

Release 1.4 adds the 4 x 4 top ``efpga_top_4x4`` (specification, section Derivative efpga_top_4x4).
Its plan and its RTL were reviewed against the requirements and the released 2 x 4, by working
through the cases below: streams made for each array offered to the other, a single-frame write and
a partial load into rows 2 and 3, a hop across each row boundary, the frame bus to the farthest
tile, the skew between the farthest tiles, the top's drop at the centre of the array, and
``cfg_ready`` and LOCK. The review simulated the array's loader, register port and frame locator on
their own (all 1,728 frames located, single writes to frames 864, 1,080 and 1,727, frame 1,728
refused, partial raw and coded loads in rows 2 and 3, a raw load of 1,731 words in 1,731 cycles), and
took its timing, skew and drop figures from the plan's delay rates and release 1.3's sign-off. The
faults below were fixed in the plan and the RTL before layout.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 27 22 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - ``frst`` and ``fphase`` are one-cycle fclk nets from the clock control to every tile. From the
       2 x 4's south-west corner the farthest pin of the 4 x 4, on tile (3, 3), is 172.8 um farther
       than the 2 x 4's farthest, about 138 ps more wire and 40 ps for one more buffer level, against
       85 ps of slack at SS in release 1.3: about -60 ps
     - high
     - the clock control is placed at the channel crossing nearest the die centre, beside the root
       gate, so its farthest tile pin is about 300 um away
     - the path class from the clock control to the tiles at placement and in flat timing, setup
       at SS at least +20 ps in func and load
     - open
   * - F2
     - Release 1.3 software finds the lock by ID[7:0] = 0x02. A first 4 x 4 revision of 0x01 reads as
       release 1.2, so that software never sets the lock
     - high
     - the 4 x 4 reads the 2 x 4's revision, 0x03 (ID 0x45461403), and the lock exists from 0x02 on
       both macros; ID[15:12] and the 4 x 4's ID are in the interface
     - the bench's ID read on both tops
     - open
   * - F3
     - The draft design file of the 4 x 4 named a bench that instantiates ``efpga_top`` and a model
       of 864 frames without the lock, so the 4 x 4 had no bench and no load figures
     - high
     - one model and bench for both arrays and both revisions, the array, top and revision set by
       defines, with the release 1.3 hunks of model and bench folded in and the ECO patch holding
       the RTL change alone
     - ``signoff run --only lock,design,bench`` at all three top configurations, the 4 x 4's
       workload printing its load figures
     - open
   * - F4
     - The plan said that the 2 x 4 answers a 4 x 4 stream with VALID at 0 and drops words up to the
       header's length. The released loader keeps VALID, RUN and the running fabric, and drops every
       word until CLEAR, and with LOCK at 1 takes no word at all
     - medium
     - the plan restates the released outcome
     - a bench case on the 2 x 4 of release 1.3: ERROR, VALID, RUNNING, the next stream dropped,
       ``cfg_ready`` at 0 while locked
     - open
   * - F5
     - A 2 x 4 image on the 4 x 4 loses the north turn-around of row 1, since row 2's south outputs
       drive those tracks and no switch box turns a track back. Unwritten latches in rows 2 and 3 can
       close loops through turns
     - medium
     - the plan requires rows 2 and 3 to be loaded first, at least with the all-zero image, and a
       2 x 4 image behaves the same only if it uses no north edge of row 1
     - bench cases on the 4 x 4 with the zero image in rows 2 and 3: a 2 x 4 image without the north
       edge, which matches the model, and one with it, whose difference is checked
     - open
   * - F6
     - The 12 ps budget for the spread of the tiles' fclk pins had no mechanism. On release 1.2's
       equal branches, routing split the rows by 39.3 ps, and the 2 x 4's trim balances two rows of
       four only. At FF the spread is wider than at SS (17.4 ps against 7.6 ps)
     - medium
     - the clock trim balances the four first-level branches and the tiles within each on the
       extracted wires, fails above 12 ps at SS and reports FF
     - the trim log and the skew check on the 4 x 4 layout (macro at most 100 ps), flat hold at FF
       across the row boundaries
     - open
   * - F7
     - The fabric I/O lead was taken against the mean of all tile pins, but only row 0 takes the
       fabric I/O tracks. Within a 12 ps spread row 0 can lie 9 ps early, which leaves 19 ps of lead,
       and 18.8 ps gave +13.7 ps of setup at SS on release 1.2
     - medium
     - the lead is measured and trimmed against row 0's four tile pins
     - the trim log with row 0's lead, flat setup from the fabric input registers into row 0 at SS
       at least +20 ps
     - open
   * - F8
     - Spares split in proportion to the flops would give 9 west and 3 south clusters, so a fabric
       I/O register could lie 58.8 um from a spare against the 2 x 4's reach of about 33 um
     - low
     - each strip gets the clusters that keep its flops within the reach: six south, the rest west
     - the integration figures' farthest-register table on the 4 x 4
     - open
   * - F9
     - The array units had the names of the 2 x 4's units with other ports, so an SoC that carries
       both macros' RTL could not elaborate them together
     - low
     - the array units are named ``efpga_array_loader``, ``efpga_array_regport``,
       ``efpga_array_locate`` and ``efpga_array_skid``
     - a lint run that elaborates both tops' sources together
     - pass: Verilator reads both sets with no duplicate module
   * - F10
     - The derivation named tile (3, 3) as the farthest on the frame bus (it is (3, 0), about 480 um),
       gave the area as 129,963.4 um^2 (it is 129,965.5) and called release 1.3's worst drop an
       interior figure
     - low
     - the text is corrected
     - the plan's figures
     - pass

Cases worked with no fault: the frame arithmetic and widths (the division is exact up to 3,292, the
header sum is 13 bits, the frame strobes 16, FRAME_INDEX 12 bits), a 2 x 4 stream's frames on the
4 x 4, hops across the row boundaries (the same parts as the 2 x 4's, +478.8 ps of setup at SS and
+321.1 ps of hold at FF on release 1.3, more than a 39.3 ps row split), hold on the frame bus at FF
(the nearest tile 57 um from the loader against 79 um in the 2 x 4, which had +88.3 ps), the drop at
the centre, the lock, the outline, the repeater and pin counts, and the load figure.

Repairs of release 1.5
----------------------

Release 1.5 repairs two faults of the released RTL in both tops (commit 3431f10): the restart request
``rst_req`` now enters fclk through a two-flop synchronizer of its own, whose rise sets needs_init
while clock control is stopped, and the loaders build ``src_ready`` from ``emit``, so that an ABORT
or a refused single-frame write no longer lets the parser judge the next codeword. The repairs were
reviewed by working cases through the RTL, the constraints and the sign-off entries, and by a
simulation of the configuration side and clock control without the tiles. It put the cfgclk reset
at every cfgclk edge from the last payload word of a completing load, from a START on a running
fabric and from the completion of a load together with the fclk reset, cleared RUN at every second
edge after a start, and wrote START during a start. It ran at fclk periods of 1.111, 2.7, 4.2, 4.5,
5.5 and 9.0 ns with the delay of ``run_req`` and of ``rst_req`` into clock control each set from 0
to 1.0 ns, within their one-period bound. The loader cases put ABORT, CLEAR, LOCK, ABORT with CLEAR
and a refused FRAME_DATA write at every edge from H0 to past the end of coded loads (literals or
runs, then a bad prefix, an overrunning run or a payload that ends inside a codeword) and of raw
loads, with RUN at 0 and 1, and with the stream offered in every cycle or with gaps. Each case
checked ERROR against LOAD_FRAMES, the frames written against LOAD_FRAMES, no frame after the ending
edge, ``cfg_ready`` while words are dropped, and a clean load after CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 27 22 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - G1
     - At fclk periods above 4 ns clock control can still run a fabric edge without ``frst``. The
       cfgclk reset clears ``run_req`` and ``rst_req`` at the same edge, so ``rst_req`` is high for
       only two cfgclk cycles, and an fclk edge can fall on each side of it while the next one still
       sees ``run_req``. Case on ``efpga_top`` at fclk 4.5 ns, with ``rst_req`` reaching
       ``u_reset_req_sync`` 0.5 ns and ``run_req`` reaching ``u_run_sync`` 1.0 ns after their cfgclk
       edge: START on a running fabric is accepted at edge S and ``cfgclk_rst_n`` is driven low 25 ps
       after edge S+8. ``rst_req`` rises at S+9, ``run_req`` at S+10, and both are cleared at S+11
       (A+2). The fclk edges 0.32 ns after S+9 and 0.82 ns after S+11 miss ``rst_req`` and take
       ``run_req``, so two fclk edges later clock control goes from STOPPED to RUN with needs_init 0,
       and one fabric edge passes without ``frst``. Without any skew the same follows when an fclk
       edge meets the common fall at A+2 and its synchronizers resolve ``run_req`` to 1 and
       ``rst_req`` to 0. A load completing before the cfgclk reset, and both resets together, fail
       alike
     - medium
     - the cfgclk reset clears ``rst_req`` only once ``run_req`` is 0 (``rst_req <= rst_req &
       run_req`` while in reset), so ``rst_req`` falls a cfgclk cycle after ``run_req`` and covers it
       at both ends at any fclk period. Otherwise the interface states that the fclk period must be
       below 4 ns
     - a bench case at ``+period_ns=4.5`` with ``run_req`` delayed into clock control by 0.5 ns more
       than ``rst_req``, the cfgclk reset at every edge after a START and after a load's last word
     - fixed at 3e6cbe8 by the reset rule proposed here. 61 of 2,700 review runs failed on 3431f10,
       all at 4.2 ns and above and all with ``run_req`` the later of the two, and none of 2,700 with
       the change. The bench case at 4.5 ns is not written: the project's bench runs the restart
       sweep at the rated clocks only
   * - G2
     - The specification still describes the old crossing. Section Fabric clock control says that
       the fclk side samples ``rst_req`` without a synchronizer because it is stable until the echo
       returns, its STOPPED row reads ``rst_req``, and needs_init is said to be set only by the fclk
       reset. Section Clocks and modes lists ``rst_req`` as stable while sampled. The new crossing
       entries of both sign-off configurations cite section Fabric clock control for the
       synchronizer, which the section does not describe
     - medium
     - the two sections state the synchronizer, the STOPPED decision on the synchronized copy or
       needs_init, and the setting of needs_init by the synchronized rise while stopped
     - the text
     - fixed in the specification, sections Fabric clock control and Clocks and modes (6693265)
   * - G3
     - Neither repair has a test. tb/ and model/ are unchanged since 020531a, the reset tests still
       assert the cfgclk reset only at even offsets after a START, and the errors test aborts a raw
       load at one fixed time. Sign-off's bench passes 12 of 12 items both on 3431f10 and on its
       parent 006149a, which has neither repair, so a revert of either repair is caught neither by
       the bench nor by the mutants
     - medium
     - a bench test of the cfgclk reset at every edge from a load's last payload word and from a
       START on a running fabric, with a register that toggles at every fabric edge, and one of
       ABORT and a refused FRAME_DATA write at every edge around a codeword decision, checking ERROR
       against LOAD_FRAMES. Both must fail on 006149a
     - the bench on 006149a and on the repaired RTL
     - fixed: both tests fail on 006149a and pass on the repaired RTL (run record "Testbench: the
       restart request and the halted codeword")
   * - G4
     - After ABORT or a refused single-frame write in a raw load, LOAD_WORDS is now one lower
       whenever a payload word waits at the ending edge. A raw load of six frames from frame 100 with
       RUN = 0 and ABORT accepted five edges after the loader takes H0 gives LOAD_FRAMES = 1 with
       LOAD_WORDS = 6 on 020531a and LOAD_WORDS = 5 on 3431f10, since the waiting word is no longer
       taken at the ending edge but dropped with the skid buffer. Both meet the interface's rule
     - low
     - the raw payload and the word count keep ``src_ready`` from ``src_go``, and only the codeword
       decision waits for the halted frame (``src_sent``), which also keeps the register port's
       decodes off the word counter's carry chain
     - the bench, which passes on the change; the review's raw-load runs were not made again on it
     - fixed: LOAD_WORDS counts as before the repair, by reading of the RTL

Cases worked with no fault: at fclk 1.111 and 2.7 ns no review run leaves clock control able to run
an edge without ``frst`` (900 runs, every skew). Each crossing is bounded to one fclk period with no
lower bound, so ``rst_req`` leads ``run_req`` by more than 0.889 ns at the first stages, and
``reset_seen`` rises no later than ``run_seen`` at any fclk period. The one-period bound is
therefore enough for the rise, and G1 is a fault of the fall. Only ``u_reset_req_sync`` reads
``rst_req`` on the fclk side, in both tops. RUN cleared during a fabric reset or at every second
edge after a start, with either synchronizer resolving first, adds no fabric reset, because only a
rise of ``reset_seen`` sets needs_init and the next raise waits for the echo to fall. The fclk reset
at every fclk edge of a start with reset, both resets together and START during a start give a
complete fabric reset before the fabric runs. In the loaders ``emit`` differs from ``src_go`` only
at an edge that halts a load, and every halt during a load ends it with ABORTED, REFUSED or a lower
code, so no load waits on the changed ``src_ready``. The review's loader runs (400 runs of 35
offsets each) all pass on 3431f10. On 020531a a bad prefix, an overrun and a short payload behind
four literals each end with the codeword error and three frames when ABORT or the refused write
meets the decision. The array loader's change is the same line and was read, not simulated. Not run:
sign-off's crossings, exceptions and constrained checks, which need the final netlist, so the new
pattern ``*u_reset_req_sync.stage1*`` is not yet seen to match. The ABORT and refusal decodes from
the register port inputs now reach the parser through ``src_ready``. A synthesis of the
configuration side alone (RVT cells at SS, ideal clocks, no wires, 1.0 ns input delay) needed the
resizer to meet setup on ``reg_addr`` to ``words_left`` (+25.4 ps with a 25 ps margin), where the
worst register port path of 020531a had +54.9 ps before any repair, so the new layout's setup at SS
on these paths is to be read in its sign-off.

Repair of release 1.6
---------------------

Release 1.6 repairs three faults of the run handshake between ``efpga_run_ctrl`` and
``efpga_clock_ctrl``, units that both tops share, in one change (specification, section Fabric clock
control). Neither reset now clears the handshake: the three synchronizers have no reset, the fclk
reset never sets the echo by itself and lets it follow the synchronized run request, and the cfgclk
reset holds a run request that the echo has not answered. The repair was worked through the RTL of
both units, every transfer that waits for STOPPED (the loader's frames and the single-frame write),
the crossing constraints and the sign-off crossing entries, and each case has a test of its own in
the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 27 22 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - H1
     - An fclk reset that meets the stop for a load lets the loader write a frame while the fabric
       runs a fabric reset. Case on ``efpga_top`` at fclk 1.111 ns and cfgclk 2.6 ns, the fabric
       running: a raw load of frame 863 is taken at edges P to P+3 and ``fclk_rst_n`` is low from
       2.2 ns after P for four fclk cycles. The reset cleared the echo and the run synchronizer.
       ``run_req`` falls at P+4, settled by the echo of 1 from before the reset, and clock control,
       having sampled ``run_req`` = 1 after the reset, starts a fabric reset, while the cfgclk side
       takes the reset's echo of 0 as the acknowledgement. STOPPED reads 1 and the frame is sent at
       P+5 while four fabric edges pass. The same holds for RUN cleared followed by a single-frame
       write and for START on a running fabric, whenever the cfgclk period exceeds twice the fclk
       period
     - high
     - the fclk reset never sets the echo, and the run synchronizer keeps sampling through it. In the
       reset and in SETTLE the echo follows the synchronized run request, so it changes only to
       follow a run request that clock control has sampled, at any pair of clock periods
     - bench ``+test=stops``: the fclk reset of four cycles asserted every 50 ps across three cfgclk
       periods of a load on the running fabric and of RUN cleared with a single-frame write, at
       cfgclk 2.3 and 2.6 ns
     - fixed: fails before, passes after (run record "Testbench: the run handshake across resets")
   * - H2
     - With the first repair of H1 (the fclk reset kept the echo and clock control waited in SETTLE
       while the reset held), an echo that comes up at 1 at power-up blocks STOPPED while the fclk
       reset is held. Case on ``efpga_top`` at the rated clocks: both resets low from 0.5 ns to
       14.7 ns, ``cfgclk_rst_n`` released and ``fclk_rst_n`` held. The cfgclk side sees ``run_req``
       = 0 with an echo of 1, a stop under way that never ends, so STATUS reads 0x00000000 and a
       one-frame load waits for STOPPED for as long as the fclk reset is held. The same holds after
       both resets asserted on a running fabric
     - high
     - in the reset and in SETTLE the echo follows the synchronized run request, so a stop is
       acknowledged with the root gate closed and a load completes during the fclk reset. A cfgclk
       reset held for 16 cycles withdraws an unanswered run request, and the power-up reset holds
       both resets together for 32 cfgclk and 16 fclk cycles, so the handshake settles from any
       state before the cfgclk reset ends
     - bench ``+test=powerup``: both resets for the power-up length from a running fabric (echo 1)
       and from a stopped one (echo 0), ``fclk_rst_n`` released 0 to 40 cfgclk cycles after
       ``cfgclk_rst_n``, STATUS read from the first cycle out; a one-frame load with the fclk reset
       held. Power-up from random states and from all ones in sign-off's gate simulation
     - fixed: fails before, passes after (same run record)
   * - H3
     - A cfgclk reset that meets a restart lets a single-frame write accepted at the first edge out
       of it be written while a fabric reset edge passes. Case on ``efpga_top`` at fclk 2.0 ns and
       cfgclk 2.0 ns: START on the running fabric, ``run_req`` raised again for the restart, and a
       cfgclk reset of four cycles whose first edge clears ``run_req`` one cycle after its rise. Clock
       control had sampled the rise and runs the four fabric reset edges, while the cleared echo
       synchronizer shows the cfgclk side an echo of 0. STOPPED reads 1, and a FRAME_DATA write
       accepted at the first edge out of the reset is written while the last fabric reset edge
       passes. This needs an fclk period above five sixths of the cfgclk period; it also reaches a
       load sent after the reset
     - high
     - the cfgclk reset clears neither ``run_req`` nor ``rst_req`` nor the echo synchronizer. A run
       request already raised is held until the echo answers it and is then withdrawn, so STOPPED
       reads 1 only once the fclk side has stopped after it. The write is refused with REFUSED until
       then
     - bench ``+test=restarts``: START on the running fabric, the cfgclk reset of four cycles 0 to 9
       edges after its acceptance and a FRAME_DATA write at the first edge out, at fclk 2.0 and
       2.7 ns against cfgclk 2.0 ns and at the rated clocks
     - fixed: fails before, passes after (same run record)

Cases worked with no fault, by reading the RTL: the fclk reset while the fabric runs keeps RUNNING
at 1 and restarts the fabric with a fabric reset, with the first fabric edge after the reset at
edge B+5. The fclk reset during a fabric reset cuts it short, and ``needs_init`` makes the next start
reset the fabric in full. A START that joins a start under way still begins with a fabric reset,
since ``rst_req`` is held with ``run_req`` through the cfgclk reset as at any other time. The
crossings keep their endpoints and bounds; the synchronizers, ``run_req`` and ``rst_req`` are now
registers with no reset, and the synchronizers keep their names.

What the repair leaves: a cfgclk reset held for 16 cycles or more withdraws a run request that the
echo has not yet answered. That is safe only while the fclk period is at most 3.75 cfgclk periods
(interface, section Resets at the ports); shorter resets and the fclk reset set no such bound. The
power-up reset is longer than the four cycles of a later reset (32 cfgclk and 16 fclk cycles), since
the handshake comes up in any state and must settle within it.
