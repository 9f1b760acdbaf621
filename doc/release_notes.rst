Release notes
=============

Release 1.6
-----------

Release 1.6 repairs three faults of the run handshake between the cfgclk side and clock control,
units that both tops share, and lays the 2 x 4 top out anew from its sources, with every net to a
tile input within the kit's slew limit. The tile's layout is not changed: its 16 stage outputs up
to the abstract are byte-equal to those of runs/digests/release_1.5.txt (release 1.3's tile). Its
timing views now carry the kit's slew limit on every input.

What is new
~~~~~~~~~~~

- Neither reset cuts the run handshake short (specification, section Fabric clock control). The
  synchronizers of ``run_req``, ``rst_req`` and the echo have no reset. In the fclk reset and in
  SETTLE the echo follows the synchronized run request, so a stop is acknowledged with the root gate
  closed and a load completes while the fclk reset is held. The cfgclk reset holds a run request that
  the echo has not answered and withdraws it once answered, so STOPPED reads 1 only while the root
  gate is closed and stays closed until the next start, at any pair of clock periods.
- A cfgclk reset held for 16 cycles or more withdraws an unanswered run request, which gives the
  handshake a known state after power-up. That is safe while the fclk period is at most 3.75 cfgclk
  periods (interface, sections Top ports and Resets at the ports).
- The power-up reset holds both resets low together for at least 32 cfgclk and 16 fclk cycles (64 ns
  at the rated clocks); STATUS then reads STOPPED from the first cycle out of the cfgclk reset,
  whichever reset is released first (integration notes, section Reset and load sequence). Later
  resets keep their minimum of four cycles.
- After a cfgclk reset that meets a running fabric or a start, STOPPED reads 0 until the stop is
  acknowledged, and a single-frame write accepted before then is refused with REFUSED (interface,
  sections STATUS and FRAME_INDEX and FRAME_DATA).
- The bench has three new runs, ``+test=stops``, ``+test=powerup`` and ``+test=restarts``, each of
  which fails on the RTL before its repair (run record "Testbench: the run handshake across
  resets"). The four-state check holds both resets for the power-up length.
- The design review of the repair (design review, section Repair of release 1.6, H1 to H3).
- The synchronizer ``efpga_sync`` has no reset port, as none of its instances resets it.
- The tile's timing views set ``max_transition`` on every input to the kit's limit at their corner
  (320 ps at SS, TT and FF), since the first cells behind a tile pin take the slew of the top's net.
  The top's repair at placement and global route meets it, as at the top's own cells. The top's
  hand-off views set the same limit on the top's inputs.
- The top's ECO stage repairs each net whose slew on the extracted wires exceeds 288 ps (flow
  settings, ``eco_slew_trigger``). At a standard cell it puts a buffer after the driver. At a tile
  pin it places repeaters along the net's tree.
- ``make tile-slews``, run by ``make signoff``, reads the slew at every tile input pin of the final
  top in every mode and corner, and fails on a pin over the kit's limit.
- The top is laid out anew with this flow (run record "Top: slews at the tiles' input pins"). Scan
  chains 0 and 2 hold 545 and 112 flops (release 1.5: 529 and 111); test patterns must be generated
  again. The hand-off views, the tile pin loads and both levels' arc tables are written from this
  layout.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - run
   * - tile stage outputs
     - 16 of 19 byte-equal to release 1.5's, all but the three timing views, which differ only in
       ``max_transition`` 320 ps on their 217 input groups
     - ``make tile-views``, ``make stage-compare`` against runs/digests/release_1.5.txt
   * - flow stages of the top
     - 0 routing violations; ECO stage SS setup +14.3 ps, FF hold +19.7 ps, worst slew 175.8 ps at
       cell pins and 193.0 ps at tile pins, nothing to repair
     - ``make top-final top-bumps`` at 0a92a45
   * - top setup at SS, hold at FF, every mode
     - +14.3 ps, +19.7 ps (slack 45 of 45 items)
     - ``signoff run signoff/efpga_top.toml -j 6 --out build/so/top_pre`` on the layout of c9073ea,
       before the tile's run had ended
   * - top slew and capacitance, every mode and corner
     - met: worst slew 193.0 ps (limit 320) at SS at a tile pin, capacitance 8.5 fF (limit 23.0);
       19 of 19 items
     - the same run
   * - top power, IR drop, DRC, LVS, gate-level simulation
     - 52.10 mW; IR drop VSS 0.78%, VDD 0.62%; DRC 3 of 3, LVS 7 of 7; gatesim 22 of 22; port
       skew cfgclk 7.1 ps, fclk 20.8 ps at SS
     - the same run
   * - top mutants and faults
     - 29 of 30 caught, survivor 23 alone; faults 3 of 3
     - the same run, whose verdict was SIGNOFF FAIL with 30 passed: levels (no tile run yet) and
       record (cell area 1,263.2 um2 against the recorded 1,193.9 um2) failed
   * - slew at every tile input pin
     - 193.0 ps at SS, 171.7 ps at TT, 169.4 ps at FF, in every mode (limit 320 ps)
     - ``make tile-slews``
   * - bench and coverage
     - 15 of 15 items at the top, 11 of 11 at the tile, 15 of 15 at the 4 x 4; 100% of lines
     - ``signoff run ... --only bench,coverage`` at commit 802eee4 (4 x 4 with lock and design)
   * - project checks
     - pass: flat timing in every mode, view check (within 1.1 ps), top arc paths (within 0.50 ps),
       fclk skew (macro 93.5 ps at SS), four-state (at the power-up reset), scan shift and capture,
       VT share, arc tables; not yet run: IR sum and maps; mode power timed out in its simulation
       (7,200 s) on the loaded machine
     - ``make`` of each check on the development build, with the hand-off's parasitics

Open
~~~~

- Sign-off of this layout at both levels, the IR sum and maps, mode power and the integration notes'
  figures, which are still release 1.5's.
- The ECO stage's repair at a tile pin does not give a routable database as it stands (run record
  "Top: slews at the tiles' input pins"). This layout needed none.
- A cfgclk reset held for 16 cycles or more is safe only while the fclk period is at most 3.75
  cfgclk periods.
- The release run from an empty build has not been made. The items open at release 1.5 stay open.

Release 1.5
-----------

Release 1.5 repairs two faults of the released RTL and lays the 2 x 4 top out anew from its sources.
The tile is not changed: its stage outputs are byte-equal to release 1.3's. The configuration lock of
release 1.3, made there in metal on spare cells, is now part of the sources, and ID[7:0] reads 0x03
on both tops.

What is new
~~~~~~~~~~~

- A cfgclk reset during a restart with fabric reset no longer lets the fabric run edges without
  ``frst``. ``rst_req`` enters fclk through a two-flop synchronizer of its own, its rise sets
  ``needs_init`` while clock control is stopped, and the cfgclk reset clears it a cycle after
  ``run_req``. The fabric then runs either no edge or its complete fabric reset (specification,
  section Fabric clock control). The top's crossing constraints and the sign-off crossing entry treat
  ``rst_req`` as a synchronized crossing.
- An ABORT or a refused single-frame write at the edge that holds back the last frame of a codeword
  now ends the load with ABORTED or REFUSED and LOAD_FRAMES counting the frames sent. The codeword
  decision waits for that frame (``src_sent``), so a codeword error wins only at an edge at which
  every frame of the earlier codewords has been sent (interface, section Loads). Raw loads and
  LOAD_WORDS behave as in release 1.3.
- ID reads 0x45460403 (0x45460303 and 0x45460503 at three and five clusters) and 0x45461403 on the
  4 x 4. Software that enables the lock at revision 0x02 or above does so on both.
- The model allows either the halt's code with at most the frames of the earlier codewords, or the
  stream's error with all of them. The testbench sweeps ABORT and refused writes across codeword
  decisions (``+test=errors``) and the cfgclk reset across restarts (``+test=handshake``). Both tests
  fail on the RTL before the repair (run record "Testbench: the restart request and the halted
  codeword").
- The design review of the repairs (design review, section Repairs of release 1.5) found four
  faults, all fixed.
- The interface and the specification state six rules that they had left open: the loader takes
  each word one edge after the port, START while a start is under way, how soon ``run_req`` follows
  VALID and RUN, RUN cleared during a fabric reset, a refused write at the edge that takes H0, and a
  run cut off by the end of the payload.
- The flow repairs setup at the clock tree and global route stages with ``scan_en`` held at 0, as in
  operation, and hold with it free. The design repair at global route runs with ``scan_en`` free.
- The placement stage puts the cfgclk reset synchronizer beside its reset port in the west strip,
  where the placer had pulled it toward the tiles' ``crst`` pins and the clock tree builder had then
  hung it off the delayed register branch. The clock tree stage stops if the tree builder splits a
  register branch (run record "Top: the layout of release 1.5").
- The timing views time each data input's setup and hold check for the slew that the integration
  constraints' BUFx2 gives at its pin, measured on the routed top at each corner. Written for an
  ideal edge, they had given 12 cfg_data ports up to 6.9 ps more setup slack at SS than flat timing.
  The views now agree with flat timing within 1.2 ps (integration notes, section Timing views).
- Scan chains 0, 2 and 3 hold 529, 111 and 111 flops, and all three give their input inverted at
  ``scan_out`` (release 1.3: 528 true, 110 true and 109 inverted). Test patterns must be generated
  again. The integration notes give the clock arrivals, port references, repeater delays, power and
  IR drop of the release 1.5 layouts.
- The release 1.3 ECO is no longer built. eco/, with its patch, scripts and sign-off configuration
  signoff/efpga_top_eco.toml, stays in the tree and runs at commit c87d5e1.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - run
   * - tile stage outputs
     - 19 of 19 byte-equal to release 1.3's
     - ``make tile-views`` from an empty build, compared with runs/digests/release_1.3.txt; the
       development build's digests are in runs/digests/release_1.5.txt
   * - tile sign-off
     - SIGNOFF PASS, 30 passed
     - ``signoff run signoff/efpga_tile.toml -j 10`` on the layout of commit c9142e8's build
   * - top sign-off
     - SIGNOFF PASS, 31 passed (record not compared, since the run wrote it)
     - ``signoff run signoff/efpga_top.toml -j 12 --record``, commit c9142e8
   * - top setup at SS, hold at FF, every mode
     - +11.5 ps, +23.4 ps
     - the same run
   * - top worst slew, cfgclk and fclk port skew at SS
     - 220.2 ps (limit 320), 6.0 ps (limit 100), 21.9 ps (limit 55.6)
     - the same run
   * - top power at the virus load, IR drop (VSS, VDD), DRC
     - 52.10 mW, 0.78% and 0.62%, 0 violations
     - the same run
   * - top cells: synthesized, placed, spare
     - 7,776, 9,859, 190
     - the same run; the flow's global route report; ``make integration-spares``
   * - hand-off views against the layout
     - top 29 of 29, tile 3 of 3
     - ``signoff run signoff/efpga_top.toml --only rebuilt,faults`` on the views written for the
       driven edge, and ``signoff run signoff/efpga_tile.toml --only rebuilt``
   * - bench, coverage, mutants of efpga_top
     - 12 of 12 items, 100%, 29 of 30 (survivor 23, in signoff/pending)
     - the top's sign-off run
   * - project checks
     - pass: scan, four-state, flat timing, fclk skew, pulse width, IR sum (VDD 1.18%, VSS 1.42% at
       1.25 x virus power), mode power, borrow, VT share, tile floorplan, top arc tables, and the
       view check (every port within 1.2 ps of flat timing, tolerance 6 ps)
     - ``make`` of each check, on the two sign-off runs' folders
   * - bench of efpga_top_4x4
     - 12 of 12 items
     - ``--only lock,design,bench`` at commit da952b5

The first layout of the release 1.5 top missed the cfgclk port skew (373.1 ps on
``u_cfg_reset.rst``) and the slew at the root gate's SE pin (325.1 ps). Both causes were in the
flow, and the second layout meets both (run record "Top: the layout of release 1.5").

Open
~~~~

- The release run from an empty build (``make signoff SIGNOFF_RELEASE=1``) has not been made for
  release 1.5; its figures are from the development build.
- The items open at release 1.3 stay open.

Release 1.4 (not released)
--------------------------

Release 1.4 was to add a second top, ``efpga_top_4x4``: sixteen copies of the released tile in four
rows of four, 1,024 LUT4s, with the same clocks, modes, ports, interfaces and targets as
``efpga_top`` (specification, section Derivative efpga_top_4x4). Its sources, model and bench are in
the tree and carry the repairs of release 1.5, and CI runs its bench, synthesis and early sign-off.
It is not released: it has no routed layout that meets its targets, and its sign-off steps run only
with ``SIGNOFF_4X4=1``.

What has landed
~~~~~~~~~~~~~~~

- The derivative's plan, with its derivations, and its review (design review, section Derivative of
  release 1.4, F1 to F10), whose fixes are in the plan and the RTL.
- The RTL in rtl/array: ``efpga_top_4x4`` and the array units ``efpga_array_loader``,
  ``efpga_array_regport``, ``efpga_array_locate`` and ``efpga_array_skid``, general in the tile
  count, which the top sets once. ID reads 0x45461402. The 2 x 4's sources in rtl/top are unchanged.
- One reference model and one bench for both arrays and both revisions, set by the defines
  ``EFPGA_TILE_ROWS``, ``EFPGA_TOP`` and ``EFPGA_REVISION``. The release 1.3 hunks of the model and
  the bench are folded in under revision 2, and eco/release_1_3.patch now holds the RTL change
  alone. The ECO copy's RTL is byte-equal to release 1.3's, so its netlist is unchanged. Every test
  of the 2 x 4 runs on the 4 x 4, with hops across each tile-row boundary, partial loads and
  single-frame writes in rows 2 and 3, a 2 x 4 stream on the 4 x 4 and a 4 x 4 stream on the 2 x 4.
- The top's flow (floorplan, pins, grid and bumps, placement with spares, clock trees, clock trim,
  routing) reads the array from the tile instances. ``make top-4x4-STAGE`` builds the derivative in
  build/efpga_top_4x4, and ``make`` builds both tops. The 2 x 4 rebuilt from these scripts gave
  ``make stage-compare`` 35 of 35 against runs/digests/release_1.3.txt, and its placement with the
  last placement rules the same database.
- The project's checks and the hand-off take the level from ``LEVEL`` (``make CHECK-4x4``), find
  the array in the design, and gave release 1.3's verdicts and files again on its layouts (run
  record "Checks: the project's checks in the level"). ``make signoff`` runs the derivative's
  steps after the 2 x 4's.
- CI adds the derivative's lock, design and bench, its synthesis and its early sign-off on the
  synthesized netlist.

Figures so far
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - efpga_top_4x4
     - run
   * - bench (lock, design, bench)
     - 12 of 12 runs pass
     - ``signoff run --only lock,design,bench`` on commit cb3cc63
   * - raw load of the whole fabric
     - 1,731 cycles for 1,731 words (1.00 a word)
     - the same run's workload
   * - synthesised cells of the top
     - 9,167 (estimate 9,050)
     - ``make top-4x4-synth`` on commit cb3cc63
   * - outline
     - 366.606 x 354.510 um, within 367.122 x 360.21 um
     - first layout trial, floorplan
   * - top's own cells at global route
     - 11,659, 0 overflow
     - first layout trial, global route

Open
~~~~

- The derivative's layout: the first trial, from the RTL before the review's renaming and revision,
  reached global routing with no overflow but with setup at -414 ps at SS (``reg_wdata`` into the
  loader's frame register) and -91 ps on ``frst`` to tile (3, 3), and its detailed routing did not
  converge. The review's fixes F1, F6, F7 and F8 (clock control at the die centre, the branch trim,
  the lead against row 0, spares by reach) are not yet in the flow.
- The derivative's sign-off, project checks, hand-off views, arc tables and IR maps, which need its
  final layout, have not been run.
- The derivative's mutants: 25 of 30 caught (26 needed), in a run of sign-off's mutants check on the bench of commit f5fd9fe.
- CI does not place the derivative, because its floorplan reads the tile's abstract and timing
  views, which only the routed tile gives and CI does not build. Its early sign-off therefore judges
  the synthesized netlist, with no taps.
- The release run and runs/digests/release_1.4.txt.
- The items open at release 1.3 stay open.

Release 1.3
-----------

Release 1.3 is the block's first functional change after release: the configuration lock
(CONTROL[4]) and the metal revision 0x02 in ID[7:0], made in metal only on the spare cells of the
routed release 1.2 top (specification, sections Release 1.3 ECO and RTL freeze; interface, sections
CONTROL and Configuration lock). Every cell keeps its place, orientation and fill, the tile is not
touched, and only wires and vias on M1 to M4 and V1 to V3 change. Release 1.3 is signed off at
commit 1615ee9: from a fresh clone with an empty build, ``make signoff SIGNOFF_RELEASE=1`` gave
``SIGNOFF PASS`` at both levels with the release bars, and ``make handoff`` succeeded on the same
build (run record "Release 1.3 from an empty build"). The commits after 1615ee9 change only
documents, run records, the stage digests with their default list and the text of signoff/pending.

What is new
~~~~~~~~~~~

- CONTROL[4] LOCK: set by a write of 1 while LOADING is 0, read back, and cleared only by the cfgclk
  reset. While it is 1, ``cfg_ready`` is 0 and single-frame writes are refused with ERROR =
  REFUSED; FRAME_INDEX, RUN, ABORT, CLEAR and START act as before. ID reads 0x45460402 (0x45460302
  and 0x45460502 at three and five clusters). Software written for release 1.2 must write
  CONTROL[4] as 0 unless it means to lock, and the lock holds only while ``scan_mode`` stays 0.
- The change to the RTL, the reference model and the testbench is eco/release_1_3.patch, which make
  applies to a copy (``make eco-src``); rtl/, model/ and tb/ stay at release 1.2 and build the base.
  The copy's RTL is synthesised with the top's settings (``make eco-synth``) for sign-off's
  equivalence check.
- The ECO stage (``make top-eco``) takes 12 spare cells of clusters west 0 and west 1 by name from
  eco/spares.txt, changes 40 connections from eco/lock_edits.txt, and routes the 24 nets whose pins
  change in a scratch copy with every other net held, then copies their wires into the base. The
  router's rule check of the result and a comparison with the base's routing follow (run record
  "ECO: the configuration lock on the routed top").
- The ECO's sign-off configuration, signoff/efpga_top_eco.toml, has the top's limits, the frozen
  table against the base database of the same build, and the patched copy's design and bench. make
  signoff, the hand-off and the project's checks read the ECO's top.
- The clock tree and clock trim stages reach the fabric I/O lead's window from any lead, by a search
  over threshold swaps where the swaps in order miss it. The release 1.2 layout is unchanged by it
  (run record "Top: the fabric I/O lead reached from a gap between swaps").
- The scan shift check captures LOCK and holds its chain position to the base netlist's; the
  four-state check runs on the patched copy with LOCK among the signals that must never be unknown
  (run record "Checks: the configuration lock of release 1.3"). The integration
  figures give the spare cells left by type and cluster.
- The design review of the change (design review, section Changes of release 1.3) found eight
  faults, each fixed in the plan, the patch or the flow; the release run from an empty build found
  two more in the ECO's flow (E9 and E10 there), both fixed.

ECO figures
~~~~~~~~~~~

.. list-table:: frozen check of the ECO's sign-off against the base database
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 24

The spare cells left after the ECO are 178 of 190 at the top (14 of 19 in cluster west 0, 12 of 19
in west 1, all in the other eight) and 38 of 38 in each tile.

Sign-off figures
~~~~~~~~~~~~~~~~

The record run (``make signoff SIGNOFF_RECORD=1`` at commit afc3dec, run record "Release 1.3:
record run") gave ``SIGNOFF PASS`` at both levels, tile 29 and top 32 checks passed, and all 22 of
its steps passed. It renewed runs/signoff.csv: the tile's 19 figures are release 1.2's, and five of
the top's 20 changed (setup at SS +45.3 to +26.3 ps and power 52.10 to 52.11 mW, both by release
1.2's clock trim; synthesised cells 7,687 to 7,737, timed endpoints 8,563 to 8,566 and wire length
87,709 to 87,863 um, by the ECO).

The release run (run record "Release 1.3 from an empty build") built both levels from an
empty build and gave ``SIGNOFF PASS efpga_tile: 30 passed; not applicable: frozen, macros, antenna,
levels`` and ``SIGNOFF PASS efpga_top: 33 passed; not applicable: antenna``, both with ``release:
true``; the record passed on 21 and 22 figures, rebuilt on 3 and 29 items, and faults 2 of 2 and 6
of 6. All 22 steps of the run passed, the project's own checks among them. It was stopped once,
after the tile's sign-off had passed, for the two fixes below, and resumed at 1615ee9, where the
tile's steps kept their keys.

.. list-table:: Figures of release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 release run
     - release 1.3 release run
   * - top setup at SS, hold at FF
     - +26.3 ps, +23.5 ps
     - +26.3 ps, +23.5 ps
   * - tile hold at FF, power
     - +23.2 ps, 6.18 mW
     - +23.2 ps, 6.18 mW
   * - top's own drop VDD, VSS
     - 0.68%, 0.78%
     - 0.68%, 0.78%
   * - summed drop at 1.25 x, VDD and VSS
     - 1.18%, 1.42%
     - 1.18%, 1.42%
   * - top power at the virus load
     - 52.11 mW
     - 52.11 mW
   * - macro fclk skew at SS
     - 86.2 ps
     - 86.2 ps
   * - top mutants, coverage
     - 29 of 30, 100%
     - 29 of 30, 100%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 24

The release run from an empty build found two faults in the ECO's flow, both fixed before its top
was judged (design review, section Changes of release 1.3, E9 and E10): the ECO stage stopped on a
missing output folder, and the ECO's synthesis netlist carried the build folder's path.
runs/digests/release_1.3.txt lists every stage output of that build: the base's 31 are release
1.2's, and the ECO's four are new.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

* The timer does not end on the fabric's latch loops with the user registers' D-to-Q arcs in place,
  a tool limit listed in signoff/pending. The constraints cut the arcs and ``make borrow`` stands in
  (worst 22.6 ps of 60 ps). With signoff still at 1.6d the row was tried a sixth time (run record
  "Checks: user register arcs in sign-off, tried again").
* Mutant 23 of the top, listed in signoff/pending, shows at no port outside scan; the scan check
  captures it on the layout netlist.
* Sign-off puts each tile's current into one node a rail, which overstates the drop across a tile.
* The clock trim stage balances only the rows of the fclk H-tree; the cfgclk rows are left as
  built, within their skew limit.
* Power in load and shift is analysed at SS only, from zero-delay simulation without glitches.
* Layouts built on another machine can differ. ``make stage-compare`` finds the first stage that
  differs from runs/digests/release_1.3.txt (integration notes, section Builds on another machine).

The lead gap of release 1.2's list is closed: the clock stages now reach the window from any lead.

Release 1.2
-----------

Release 1.2 revises the layout of both levels and the hand-off; the RTL is unchanged. Both levels
were rebuilt to GDS from a fresh clone with an empty build, and ``make signoff SIGNOFF_RELEASE=1``
at commit 6b939f1 and ``make handoff`` then ran on that build (run record "Release 1.2 from an empty
build"). All 21 steps of the run passed (``signoff: 21 passed, 0 failed``), the project's own checks
among them, and ``make handoff`` succeeded on the same build. The commits after 6b939f1 change only documents, run
records, pictures, the stage digests and the text of signoff/pending.

.. list-table:: Sign-off of release 1.2
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - ``efpga_tile``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, macros, antenna, levels
   * - ``efpga_top``
     - ``SIGNOFF PASS``
     - 32 passed; not applicable: frozen, antenna

Top setup at SS is +26.3 ps (release 1.1: +6.7 ps) and hold at FF +23.5 ps; the tile's hold at FF is
+23.2 ps (+12.6 ps). The top's own drop at the virus power is VDD 0.68% and VSS 0.78% (1.13% and
1.22%), and the sum at 1.25 times the virus power VDD 1.18% and VSS 1.42%, 0.98% and 1.31% at clock
cells (1.83%, 1.96%, 1.64% and 1.86%). The macro's fclk skew is 86.2 ps at SS. The integration notes
are read again from these layouts.

The targets that release 1.2 sets for the layout are met: spare cells at both levels, the top's own
drop at most 1.0% per rail, top setup at least +20 ps at SS with hold kept, scan capture and
``scan_en`` timed and carried by the views, tile arc tables that are safe on three routes (the
tables of release 1.1 fail the same check), and builds that record their tools, processor and stage
digests. The layouts repeat exactly on this machine, because the release build's tile and top
databases have the same SHA-256 as those of the development build of the same commit.

What is new
~~~~~~~~~~~

- Spare cells for metal-only ECOs: clusters of 19 cells (scan flops, NAND, NOR, AOI, OAI, XOR,
  AO22 as the mux, inverters, buffers, ties), ten at the top along the west and south strips (190
  cells, 2.0% of the top's) and two in the tile (38 cells). Gates are tied low and held in place,
  and the spare flops are clocked and stitched into the scan chains (specification, section Spare
  cells; integration notes, section Spare cells). The project's timing checks set the spare cells'
  160 free outputs at the top (416 in a flat session) aside from their count of unannotated
  drivers, since they have no net to extract.
- The top's M8 and M9 straps: a VDD and VSS pair every 5 um, 1.5 um wide and 1.0 um apart, in
  place of a pair every 10 um. The top's own drop at the virus power reads 0.68% and 0.78% in
  development runs, against 1.13% and 1.22% in release 1.1 and the design target of 1.0%.
- The fabric I/O branch of fclk leads the tiles' latches by 28 to 38 ps (31.2 ps on the release
  1.2 layout), its leaves built along the strips before the tree, and the lead trimmed by swapping
  delay buffers to LVT. Top setup at SS reads +45.3 ps in development runs (release 1.1: +6.7 ps),
  hold at FF +23.5 ps. The macro's fclk skew, however, read 108.9 ps at SS in the record run, over
  the 100 ps limit, since routing had taken the south row of the tiles' H-tree on M4 and made it
  39.3 ps late (run record "Release 1.2: record run"). A clock trim stage after routing now
  balances the H-tree's rows and trims the lead again on the extracted wires, by LVT swaps that
  need no rerouting: the skew then reads 86.2 ps and the flow's setup at SS +26.3 ps (run record
  "Checks: the arc-path loop cut and the routed clock trim").
- The top's arc-path check disconnects the turns that no route takes, since the timer cuts
  combinational loops whatever arcs are disabled, and one of its cuts lay on the ``fio_in`` to
  ``fio_out`` route in the record run.
- The tile's ECO stage repairs hold after routing at FF, where its frame register's inputs
  (``frame_data`` and ``scan_en``) bind; its hold at FF reads +23.2 ps in every mode (release 1.1:
  +12.6 ps).
- Scan capture is timed within the shift mode, with ``scan_en`` free and budgeted against both test
  clocks, and the shift views carry ``scan_en`` (run record "Checks: scan capture in shift mode").
- The tile's arc tables take each channel pin at its loads and slews in place, and their sums are
  held to flat timing on three routes (run record "Checks: tile arc tables in place").
- Every build names its tools and processor, and keeps a digest of every stage of both levels
  (run record "Checks: builds that repeat"). Masking the processor's AVX2 and FMA from glibc changed
  no stage's output on this machine. Against release 1.1, the tile's stages first differ at the scan
  stitch (its spare cells) and the top's at the power grid (the new straps).
- The change was written into the specification and reviewed first; the twelve findings and their
  fixes are in the design review, section Changes of release 1.2.

The figures in this list come from development runs on this machine's build (run records "Top:
spare cells, supply grid and fabric I/O clock of release 1.2" and "Checks: the arc-path loop cut
and the routed clock trim"); the release run's figures are above.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures are those of the release run (run record "Release 1.2 from an empty build"), and the run
column names the step of that run that gave each one, or another run record in quotes. Sign-off
times with extracted parasitics, 5% derates and the limits' uncertainty, and feeds the top's supply
at its bumps.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - run
   * - LUT4 and clusters
     - 512 LUT4, 3 to 5 clusters a tile after trial synthesis
     - 512 LUT4 in 4 clusters a tile
     - "Tile: first synthesis and the cluster count"
   * - instances a tile
     - about 22,000 (estimate)
     - 25,784 cells after synthesis, 23,497 counted by sign-off (buffers and ties aside), so the
       estimate is exceeded. Three clusters would cut the fabric to 384 LUT4
     - tile sign-off
   * - instances at the top
     - about 10,000 (estimate)
     - 9,847 placed cells without taps and fill, 190 spare cells among them
     - top sign-off
   * - placed instances in all
     - about 186,000 (estimate)
     - 219,759 (8 x 26,239 tile cells and 9,847 top cells, no fill), so the estimate is exceeded
     - SLVT share
   * - tile outline
     - square, 50% starting utilization, 6,131.0 um2 at RTL freeze
     - 78.30 x 78.30 um, 6,130.9 um2
     - tile sign-off
   * - top outline
     - 66,617.0 um2 at RTL freeze
     - 366.606 x 181.710 um, 66,616 um2
     - top sign-off
   * - channels between tiles
     - 10 um
     - 9.828 um between columns, 8.100 um between rows
     - integration figures
   * - tile setup and hold, every mode
     - met, hold at least +10 ps at FF (design margin)
     - setup met with borrowing within the limits (0 failing endpoints), hold +23.2 ps at FF
     - tile sign-off
   * - top setup and hold, every mode
     - met, setup at least +20 ps at SS and hold at least +10 ps at FF (design margins)
     - setup +26.3 ps at SS, hold +23.5 ps at FF (+65.6 ps at SS, and +52.0 ps at SS in shift)
     - top sign-off
   * - flat timing across both levels, every mode
     - met at SS and FF, hold at least +10 ps
     - setup met (0 failing endpoints), hold +23.5 ps at FF and +65.7 ps at SS (+52.0 ps at SS in
       shift), every driver annotated, no uncut loop
     - flat timing
   * - clock skew
     - 80 ps in a tile, 100 ps across the macro
     - at SS, in a tile 56.0 ps (fclk) and 48.0 ps (cfgclk), across the macro 86.2 ps and 70.5 ps
     - skew
   * - pulse width
     - within W, above the latch minimum
     - widest 186.5, 121.1 and 84.9 ps against W of 198, 129 and 90 ps at SS, TT and FF
     - pulse width
   * - time borrowed at the user registers
     - each register's borrow limit (60 ps at SS)
     - every register within its limit, worst 22.6 ps at load SS
     - borrow
   * - static IR drop summed over both levels
     - 3% per rail at 1.25 x virus power
     - VDD 1.18%, VSS 1.42%
     - IR sum
   * - static IR drop summed at clock cells
     - 2% per rail at 1.25 x virus power
     - VDD 0.98%, VSS 1.31%
     - IR sum
   * - tile's IR drop
     - 1.0% per rail at the virus power
     - VDD 0.37%, VSS 0.35%
     - tile sign-off
   * - top's own IR drop
     - 1.4% per rail at the virus power, 1.0% as the design target
     - VDD 0.68%, VSS 0.78%, fed at its bumps
     - top sign-off
   * - power in every mode
     - given in the hand-off
     - 52.11 mW at the virus load. At SS, 15.83 mW in load and 3.19 mW in shift, neither reaching
       half the virus power at 1.25 x
     - top sign-off, mode power
   * - SLVT share
     - at most 25% of instances
     - 0% (RVT and LVT only)
     - SLVT share
   * - load throughput
     - at most 1.05 cycles a word
     - 867 cycles for 867 words (1.00)
     - sign-off bench
   * - testbench run time
     - under 40 s
     - 8 runs in 29.2 s
     - top sign-off bench
   * - coverage
     - 90% of lines and branches
     - 100% of lines and branches at both levels
     - sign-off coverage
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20
     - sign-off mutants
   * - DRC, LVS and antennas
     - no error class beyond a stock block's
     - drc and lvs pass at both levels. ASAP7 has no antenna rules
     - sign-off
   * - spare cells
     - about 2% of the top's cells, and a group in the tile
     - 190 at the top (2.0%, ten groups of 19 in the west and south strips), 38 in each tile, the
       flops clocked and in the scan chains
     - placement logs, scan shift simulation
   * - scan
     - every chain shifted through, fabric input reset captured
     - tile 36 flops, top chains of 528, 288, 110 and 109 flops with spare flops among them, and all
       96 fabric input registers capture their reset value
     - scan shift simulation
   * - scan capture
     - timed in shift at SS and FF, ``scan_en`` in the views
     - ``scan_en`` budgeted against both test clocks and carried by the shift views, which the view
       check holds to flat timing
     - top sign-off, view check
   * - four-state
     - no control output unknown after reset
     - 0 unknown samples of 134 output bits in 755 fclk and 420 cfgclk cycles
     - four-state simulation
   * - hand-off views
     - built by make and held to the layout
     - GDS, LEF, late and early Liberty of func, load and shift at SS, TT and FF, integration SDC
       per mode, netlists, SPEF, databases, arc tables of both levels and IR maps. The committed
       text views rebuild equal. Every port of all 18 views lies within 4.8 ps of flat timing at SS
       (3.1 at TT, 1.9 at FF, tolerance 6 ps), hold from the early views and setup from the late,
       and 319 of 319 pins are as in the layout
     - ``make handoff``, sign-off rebuilt, view check
   * - tile and top arc tables
     - every RTL arc once, sums safe for setup and hold
     - tile 3,680 arcs a corner and top 1,376, each required by the RTL and each once. Three routes
       (east to west, north to south, ``fio_in`` to ``fio_out``) and every tile exit are summed from
       the tables at SS, TT and FF, early sums at most and late sums at least flat timing within
       0.5 ps
     - arc tables, top arc check, top arc path
   * - the design's hazards shown to sign-off
     - every planted fault caught
     - 8 project faults caught: a turn left enabled and a pulse wider than W in the tile, and a clock
       gate over the IR limit, a missing top arc row, a hop without the fphase rule, a loaded fclk
       branch, a missing ``scan_en`` arc and a late arc in an early view at the top
     - sign-off faults
   * - builds that repeat
     - tools, processor and stage digests recorded
     - every stage of both levels in runs/digests/release_1.2.txt with the tools and processor.
       Against release 1.1 the tile first differs at the scan stitch (its spare cells) and the top
       at the power grid (its new straps)
     - ``make stage-digests``, ``make stage-compare``

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* The timer does not end on the fabric's latch loops with the user registers' D-to-Q arcs in place,
  a tool limit listed in signoff/pending. The constraints cut the arcs and ``make borrow`` stands in
  (worst 22.6 ps of 60 ps). The sign-off command is still 1.6d, with which the row was tried four
  times (run record "Checks: user register arcs in sign-off, tried again").
* Mutant 23 of the top (bit 7 of the fabric input registers' reset value), listed in
  signoff/pending, shows at no port in functional or load operation, because the first edge that
  the tiles or the output registers take is the fourth after the fclk reset. The scan check
  captures it on the layout netlist, but the RTL bench has no chains.
* Sign-off puts each tile's current into one node a rail, which overstates the drop across a tile.
* The lead of the fabric I/O registers is trimmed by swapping delay buffers to LVT, 7.8 to 12.4 ps
  a swap on this layout, which can be more than the window's 10 ps. A layout whose lead falls in
  such a gap stops the clock tree stage or the clock trim stage with an error.
* The clock trim stage balances only the rows of the fclk H-tree. The cfgclk rows are 14.6 ps apart
  in the flow's timing at SS and are left as built, since cfgclk's skew across the macro (70.5 ps)
  is within its limit.
* Power in load and shift is analysed at SS only, from zero-delay simulation without glitches.
* Layouts built on another machine can differ (release 1.0 against 1.1). The run records name the
  tools and processor of each build, and ``make stage-compare`` finds the first stage that differs
  (integration notes, section Builds on another machine).

Release 1.1
-----------

Release 1.1 completes the hand-off of release 1.0 and changes no flow stage. It adds timing views of
every mode with early and late arcs, arc tables of the top for the fabric's place-and-route tool,
the macro's power in load and shift, and a ``make signoff`` that can be resumed. Both levels were
rebuilt to GDS from a fresh clone with an empty build by ``make signoff SIGNOFF_RELEASE=1``, and
``make handoff`` then succeeded on the same build (run record "Release 1.1 from an empty build").
The run was started at commit 284d6f6, restarted once and resumed twice on the same build, the last
time at 3ca6a8c.

.. list-table:: Sign-off of release 1.1
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - ``efpga_tile``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, macros, antenna, levels
   * - ``efpga_top``
     - ``SIGNOFF PASS``
     - 32 passed; not applicable: frozen, antenna

All 20 steps of ``make signoff`` passed, the project's own checks among them, and sign-off caught
each of the seven faults that it plants, two in the tile and five at the top. The commits that
follow 3ca6a8c in release 1.1 change only documents, run records and the order of two steps in
flow/common/signoff.sh.

The run was made on a new machine, where the committed flow does not give the layouts of release
1.0, though it repeats them exactly from one run to the next. The tile's arc delays differ by up to
7 ps, the top's Liberty values by up to 0.5% and the top's slacks by under 2 ps, while the outline,
pins, bump sources and cell areas are the same, and every sign-off figure lies within 2% of the
record (runs/signoff.csv, written by the clean full sign-off of commit 190cee8). The views of release
1.1 are written from these layouts, whose digests the run record gives for the next release.

What is new
~~~~~~~~~~~

* Timing views of every mode and corner. ``efpga_top_{func,load,shift}_{SS,TT,FF}_late.lib`` carry the
  longest clock-to-output paths and ``_early.lib`` the shortest, each pair written in one session of
  its corner from the flat design with extracted parasitics and no driving cell. The chip reads the
  late view for setup and the early one for hold (``read_liberty -max`` and ``-min`` in OpenSTA).
  The shift views time all four ``scan_in`` and ``scan_out`` on the shift clocks. Each integration
  constraints file names its views. The views of release 1.0, ``efpga_top_{SS,TT,FF}.lib``, are
  withdrawn.
* The view check compares all 18 views with flat timing of the layout in their mode, port by port:
  setup, hold, and the shortest and longest clock-to-output. A late arc put in an early view fails
  it, and sign-off plants that fault at a release.
* Arc tables of the top, ``efpga_top_arcs_{SS,TT,FF}.csv``: every repeater hop between tiles and
  every turn-around at the array's edge, each fabric input register to its south tile pin and each
  south tile pin to its fabric output register, so that a route from ``fio_in`` to ``fio_out`` can
  be timed from the tables. Their check takes the required rows from the RTL, and sign-off plants a
  missing row as a fault. The integration notes give the fphase rule for routes through repeaters
  and at the fabric I/O registers.
* Power in load and shift at SS from gate-level simulation of the layout netlists (``make
  mode-power``): 15.68 mW while loading one frame word a cfgclk cycle and 3.16 mW in scan shift at
  100 MHz, against 52.03 mW at the virus load. At 1.25 times, neither reaches half the virus power,
  so no IR analysis of them is needed.
* ``make signoff`` keeps a key for each step that passes and skips it in a later run on the same
  build while the key is unchanged.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``efpga_tile``
     - ``efpga_top``
   * - setup slack
     - 0.0 ps, with borrowing within the limits
     - +6.7 ps
   * - hold slack
     - +12.5 ps
     - +15.6 ps (+63.5 ps at SS)
   * - power at the virus load, SS
     - 6.18 mW
     - 52.03 mW
   * - power in load and in shift, SS (own analysis)
     -
     - 15.68 mW and 3.16 mW
   * - IR drop summed over both levels at 1.25 x the virus power
     -
     - VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%)
   * - views against flat timing of the layout
     -
     - every port of all 18 views within 4.8 ps at SS, 3.1 ps at TT and 1.9 ps at FF (tolerance 6 ps)
   * - shortest and longest clock-to-output at FF, no load
     -
     - ``fio_out`` 396.3 to 452.8 ps, ``scan_out`` in shift 403.6 to 600.4 ps
   * - arc tables
     - 3,680 rows a corner, longest 929.2 ps at SS
     - 1,376 rows a corner (800 hops, 384 turn-arounds, 96 inputs, 96 outputs)

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* The timer does not end on the fabric's transparent latch loops with the user registers' D-to-Q
  arcs in place, so the constraints cut them and ``make borrow`` carries the borrowed time over the
  register paths. This stays in signoff/pending as a tool row. Tried again with signoff 1.6d on the
  release 1.1 tile, the constraint audit still gave no output (run record "Checks: user register
  arcs in sign-off, tried again").
* Mutant 23 of the top (the fabric input registers' reset value) survives the RTL bench, because no
  port shows that value in functional or load operation. The scan check captures it on the layout
  netlist. It stays in signoff/pending.
* The top's drop at the tiles' supply nodes, 1.10% (VDD) and 1.22% (VSS), is above the
  specification's design target of 1.0% for the top under the tiles. The summed limits hold.
* The tile's exit rows are taken at 5 fF and read 11.6 to 15.8 ps long at SS against flat timing, so
  a sum of rows is optimistic for hold by that much a tile left. The integration notes give the
  margin that the fabric's tool must add; the tile's own tables were not changed.
* Power in load and shift is analysed at SS only, with zero-delay simulation, so glitches are left
  out.
* The figures of the integration notes other than the views, arc tables, power and IR maps were read
  from the layouts of release 1.0 and were not read again from those of release 1.1.
* The layouts of release 1.0 were built on another machine and could not be compared by checksum,
  since no digest of them was kept. Both final databases and both GDS files (time stamps aside) of
  release 1.1 equal, by checksum, a second build of commit 284d6f6, the commit of release 1.0, on
  this machine.

Release 1.0
-----------

Release 1.0 of ``efpga_top`` is the hard macro of commit 4189eb9: eight hardened ``efpga_tile``
instances in two rows of four with the top's loader, register port, clock control and fabric I/O
registers, 366.606 x 181.710 um in ASAP7, for 900 MHz. Both levels were rebuilt to GDS from a fresh
clone with an empty build by ``make signoff SIGNOFF_RELEASE=1``, which runs ``signoff run --release``
at each level and every project check, and ``make handoff`` then succeeded on the same build (run
record "Clean full sign-off and release 1.0"). The run was started at commit 4189eb9 and finished at
a57c8a5, whose only change makes ``make signoff`` refuse to record in a release run, as sign-off
does. The layouts and the recorded figures equal those of the clean full sign-off of commit 190cee8.

.. list-table:: Sign-off of release 1.0
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - ``efpga_tile``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, macros, antenna, levels
   * - ``efpga_top``
     - ``SIGNOFF PASS``
     - 32 passed; not applicable: frozen, antenna

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Every view is built by ``make handoff`` from the final layouts into ``build/handoff``, without running
a flow stage. The text views that integration reads are committed in ``views/`` and held to the
layout by sign-off (``[[rebuilt]]``). The rest are build products, too large to commit.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - committed
   * - layout and databases
     - ``efpga_top.gds`` (tiles merged), ``efpga_top.odb``, ``efpga_tile.odb``
     - ``make top-final``, ``make tile-final``
     - no
   * - netlists
     - ``efpga_top.v``, ``efpga_tile.v``
     - ``make top-final``, ``make handoff``
     - no
   * - abstract of the top
     - ``efpga_top.lef``: pins by edge and layer, obstructions with the M7 blockages over the monitor
       holes, M9 supply pins
     - ``make handoff``
     - ``views/``
   * - timing views of the top
     - ``efpga_top_{SS,TT,FF}.lib``, each written in a session of its own corner from the flat design
       of both levels with extracted parasitics and no driving cell
     - ``make handoff``
     - ``views/``
   * - parasitics
     - ``efpga_top_{SS,TT,FF}.spef``, ``efpga_tile_{SS,TT,FF}.spef``
     - ``make handoff``, ``make tile-views``
     - no
   * - integration constraints
     - ``efpga_top_{func,load,shift}.sdc``: clocks, port budgets against the port references' arrival
       at the chosen corner, case analysis of the mode, the macro's inner exceptions listed as left out
     - ``make handoff``
     - ``views/``
   * - tile abstract and timing views
     - ``efpga_tile.lef``, ``efpga_tile_{SS,TT,FF}.lib``
     - ``make tile-views``
     - no
   * - arc-delay tables for the fabric's place-and-route tool
     - ``efpga_tile_arcs_{SS,TT,FF}.csv``
     - ``make arc-table``
     - ``views/``
   * - IR maps at the virus load
     - ``ir_tile.png``, ``ir_top.png``, ``ir_sum.png``
     - ``make ir-maps``
     - ``doc/``

The integration notes give the outline, pins, monitor holes, clocks and their insertion delays,
port budgets, power, IR budget, bumps, scan, reset and load sequence, and the fphase usage rule.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

All figures are from the release run and equal the record (runs/signoff.csv). Timing is at SS for
setup and FF for hold, with extracted parasitics and 5% derates, in every mode.

.. list-table::
   :header-rows: 1

   * - figure
     - ``efpga_tile``
     - ``efpga_top``
   * - outline
     - 78.30 x 78.30 um (6,130.9 um2)
     - 366.606 x 181.710 um (66,616 um2)
   * - placed cells (no fill or taps)
     - 26,133
     - 9,537 of its own, 218,601 with the tiles
   * - setup slack
     - 0.0 ps, with borrowing within the limits
     - +4.9 ps
   * - hold slack
     - +12.6 ps
     - +15.6 ps (+63.5 ps at SS)
   * - flat timing of both levels
     -
     - setup met in every mode, hold +66.3 ps at SS and +15.6 ps at FF
   * - skew at SS, fclk and cfgclk
     - 57.7 and 49.1 ps (limit 80)
     - 86.5 and 56.8 ps across the macro (limit 100)
   * - power at the virus load, SS
     - 6.18 mW
     - 52.03 mW
   * - static IR drop at the virus load, VDD and VSS
     - 0.37% and 0.35% (limit 1.0%)
     - 1.13% and 1.22% fed at the bumps (limit 1.4%)
   * - IR drop summed over both levels at 1.25 x the virus power
     -
     - VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%), against 3% and 2%
   * - views against flat timing of the layout
     -
     - every port within 4.8 ps at SS, 3.1 ps at TT and 1.9 ps at FF (tolerance 6 ps), 319 of 319 pins
   * - mutants caught (all and control)
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - SLVT share
     - 0%
     - 0%

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

* The timer does not end on the fabric's transparent latch loops with the user registers' D-to-Q
  arcs in place, so the constraints cut them and ``make borrow`` carries the borrowed time over the
  register paths (worst 13.2 ps of 60 at SS). This stays in signoff/pending as a tool row. With
  signoff 1.6d, the slack and power sessions end with the arcs in place, but the constraint audit
  does not (run record "Checks: user register arcs in sign-off, tried again").
* Mutant 23 of the top (the fabric input registers' reset value) survives the RTL bench, because no
  port shows that value in functional or load operation. The scan check captures it on the layout
  netlist. It stays in signoff/pending.
* The top's drop at the tiles' supply nodes, 1.10% (VDD) and 1.22% (VSS), is above the
  specification's design target of 1.0% for the top under the tiles. The summed limits hold.
  Sign-off takes each tile's current at one node a rail, so the figure overstates the drop across a
  tile's footprint.
* The timing views are written in functional mode and keep only the longest clock-to-output path,
  so they carry no shift arcs and cannot show output hold. The view check holds the layout's output
  hold positive at every corner.
* Power in load and shift was not analysed.
* The arc-delay table has no rows for the repeaters or for the fabric I/O registers' paths to and
  from the south tile pins (integration notes, section Open).
