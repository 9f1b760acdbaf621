Runs
====

One row for each run that decided something. Slack is at SS with ideal clocks and placement
parasitics unless the record says otherwise; hold is the worst of SS and FF where both were read.
A dash means that the stage did not produce the figure, and "not run" that the check was not made.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - Tile: first synthesis and the cluster count
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,821.2
     - 25,784
   * - Tile: floorplan, pins, power grid and abstract
     - tile
     - power grid
     - \-
     - \-
     - \-
     - \-
     - not run
     - 2,821.2
     - 25,117
   * - Tile: scan swap, placement and timing at SS (first constraints)
     - tile
     - detailed placement
     - -2,167.8
     - -240,777
     - -7.4
     - 0
     - not run
     - 2,916.6
     - 27,697
   * - Tile: scan swap, placement and timing at SS (revised constraints)
     - tile
     - detailed placement
     - -23.3
     - -46.5
     - +9.5
     - 0
     - not run
     - 2,796.5
     - 26,388
   * - Tile: clock tree, timing repair and routing (first tree, on the clock ports' nets only)
     - tile
     - global route
     - -45.6
     - -194.9
     - +188.2 inside, -226.7 from fabric ports (SS)
     - 0
     - not run
     - 2,813.1
     - 26,517
   * - Tile: clock tree, timing repair and routing
     - tile
     - detailed route
     - -8.2 (-67.3 on channel outputs)
     - -29.3
     - +77.4 inside (FF), -4.2 scan_in (FF), -263.3 from fabric ports (SS)
     - 0
     - 0 (router)
     - 2,938.3
     - 27,030
   * - Top level, first synthesis
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 882.9
     - 7,695
   * - Top level, floorplan and placement
     - top
     - detailed placement
     - -587 (fclk, tile view as first written), +77 (cfgclk)
     - -54,004
     - +23 (SS), +6 (FF)
     - not run (placer 0.199)
     - not run
     - 999.8
     - 14,303
   * - Tile: timing views against the rising fclk edge
     - tile
     - timing views
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,796.5
     - 26,388
   * - Top level: placement timed with the rising-edge tile views
     - top
     - detailed placement
     - +77.4
     - 0
     - +18.1 (SS), +4.4 (FF)
     - not run
     - not run
     - 983.1
     - 14,236
   * - Two-latch timing trial
     - test case
     - sta at SS, TT and FF
     - see record
     - \-
     - see record
     - \-
     - \-
     - \-
     - \-
   * - Continuous integration
     - both
     - make ci
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Tile: final layout and first full sign-off (sign-off, extracted)
     - tile
     - GDS and sign-off
     - -22.3
     - -130.3
     - +12.3 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,964.4
     - 27,290
   * - Top level: clock trees, routing and final layout (flow, extracted)
     - top
     - GDS
     - +64.2
     - 0
     - +0.2 (FF)
     - 0
     - 0 (router)
     - \-
     - 15,350
   * - Bench: mutants and run time
     - both
     - sign-off bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Tile: narrowed I/O usage rule and second full sign-off (sign-off, extracted)
     - tile
     - GDS and sign-off (PASS)
     - 0.0
     - 0
     - +12.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,955.4
     - 27,195
   * - Top level: second full sign-off (sign-off, extracted, clock balance 90 ps)
     - top
     - GDS and sign-off (PASS)
     - +29.0
     - 0
     - +3.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,092.2
     - 8,827 placed cells
   * - Top level: second full sign-off (sign-off, extracted, clocks fully balanced)
     - top
     - GDS and sign-off (PASS)
     - +9.6
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,097.6
     - 8,895 placed cells
   * - Top level: hold repaired at both corners, and bump sources (sign-off slack and ir on the test build)
     - top
     - GDS, sign-off slack, power and ir
     - +4.9
     - 0
     - +15.6 (FF)
     - 0
     - 0 (router)
     - 1,143.9
     - 9,537 placed cells
   * - Clean full sign-off from an empty build (commit 190cee8, tile)
     - tile
     - GDS and sign-off (PASS)
     - 0.0 (borrowing)
     - 0
     - +12.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,955.4
     - 26,133 placed cells
   * - Clean full sign-off from an empty build (commit 190cee8, top)
     - top
     - GDS and sign-off (PASS)
     - +4.9
     - 0
     - +15.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,143.9
     - 9,537 placed cells
   * - Clean full sign-off and release 1.0 (commit 4189eb9 and a57c8a5, tile)
     - tile
     - GDS and sign-off with the release bars (PASS)
     - 0.0 (borrowing)
     - 0
     - +12.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,955.4
     - 26,133 placed cells
   * - Clean full sign-off and release 1.0 (commit 4189eb9 and a57c8a5, top)
     - top
     - GDS and sign-off with the release bars (PASS)
     - +4.9
     - 0
     - +15.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,143.9
     - 9,537 placed cells
   * - Release 1.1 from an empty build (commit 284d6f6 to 3ca6a8c, tile)
     - tile
     - GDS and sign-off with the release bars (PASS)
     - 0.0 (borrowing)
     - 0
     - +12.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,955.4
     - 26,133 placed cells
   * - Release 1.1 from an empty build (commit 284d6f6 to 3ca6a8c, top)
     - top
     - GDS and sign-off with the release bars (PASS)
     - +6.7
     - 0
     - +15.6 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,143.9
     - 9,537 placed cells
   * - Top: spare cells, supply grid and fabric I/O clock of release 1.2
     - top
     - sign-off slack, clocks, constrained, power and ir on the spare tile (development)
     - +29.2
     - 0
     - +22.6
     - 0
     - not run
     - not read
     - not read
   * - Top: spare cells, supply grid and fabric I/O clock of release 1.2 (run 6, release 1.1 tile's views)
     - top
     - sign-off slack, clocks, power, ir, equiv, placement, routing, grid, drc and lvs (development)
     - +33.3
     - 0
     - +20.7
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.4
     - 9,839 placed cells
   * - Top: spare cells, supply grid and fabric I/O clock of release 1.2 (tile repaired at FF, lead trimmed)
     - top
     - sign-off slack and ir (development)
     - +45.3
     - 0
     - +23.5
     - 0
     - not run
     - 1,178.5
     - 9,847 own cells
   * - Release 1.2: record run (commit e777faf, tile)
     - tile
     - GDS and sign-off, recording (PASS)
     - 0
     - 0
     - +23.2 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,965.6
     - 25,784 after synthesis
   * - Release 1.2: record run (commit e777faf, top)
     - top
     - GDS and sign-off, recording (PASS); project checks skew and top-arc-path fail
     - +45.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.5
     - 9,847 own cells
   * - Checks: the arc-path loop cut and the routed clock trim (top, clock trim stage)
     - top
     - clock trim and hold ECO on the routed top (development, flow's timing at SS and FF)
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router); no net rerouted
     - 1,178.5
     - 9,847 own cells
   * - Release 1.2 from an empty build (commit 6b939f1, tile)
     - tile
     - GDS and sign-off with the release bars (PASS)
     - 0
     - 0
     - +23.2 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,965.6
     - 25,784 after synthesis
   * - Release 1.2 from an empty build (commit 6b939f1, top)
     - top
     - GDS and sign-off with the release bars (PASS)
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.5
     - 9,847 own cells
   * - Top: the fabric I/O lead reached from a gap between swaps (forced cases)
     - top
     - clock tree and clock trim on copies of the release 1.2 databases, lead forced into a gap: old
       stages stop, new ones land (development; the tile delay is false, so no timing is given)
     - \-
     - \-
     - \-
     - \-
     - not run
     - \-
     - \-
   * - Top: the fabric I/O lead reached from a gap between swaps (rebuild)
     - top
     - the top again from the clock tree to GDS with the lead search (development, CPUs 4 to 7);
       every output equal to release 1.2
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router)
     - 1,178.5
     - 9,847 own cells
   * - ECO: the configuration lock on the routed top (routed on the routed database)
     - top
     - ECO routed in place; failed the route comparison: 20 other nets changed, 6 above M4, and 4
       changed nets on M5 (development)
     - not run
     - \-
     - not run
     - 0
     - 0 (router)
     - 1,178.5
     - 9,847 own cells
   * - ECO: the configuration lock on the routed top (held nets, from DEF, rule check rounds)
     - top
     - ECO stage to GDS and the ECO's sign-off: 32 passed, rebuilt failed while the views were being
       written, then rebuilt 29 of 29 on the committed views; frozen 0 cells changed, 24 nets
       rerouted (development, commit b848cee)
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.5
     - 9,847 own cells
   * - Release 1.3: record run (commit afc3dec, tile)
     - tile
     - sign-off, recording (PASS); every stage up to date
     - 0
     - 0
     - +23.2 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,965.6
     - 25,784 after synthesis
   * - Release 1.3: record run (commit afc3dec, top)
     - top
     - sign-off of the ECO's top, recording (PASS); frozen 0 cells changed, 24 nets rerouted
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.5
     - 9,847 own cells
   * - Release 1.3 from an empty build (commits d96cf68 and 1615ee9, tile)
     - tile
     - GDS and sign-off with the release bars (PASS)
     - 0
     - 0
     - +23.2 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 2,965.6
     - 25,784 after synthesis
   * - Release 1.3 from an empty build (commit 1615ee9, top)
     - top
     - base and ECO to GDS, sign-off of the ECO's top with the release bars (PASS); frozen 0 cells
       changed, 24 nets rerouted
     - +26.3
     - 0
     - +23.5 (FF)
     - 0
     - 0 (router), drc and lvs pass
     - 1,178.5
     - 9,847 own cells
   * - Checks: user register arcs in sign-off, tried again (sixth time)
     - tile
     - constraint audit with the user registers' D-to-Q arcs in place: no output from func SS in 4 h,
       stopped in load SS
     - not run
     - \-
     - not run
     - \-
     - \-
     - \-
     - \-
   * - Checks: the project's checks in the level
     - top
     - release 1.3 layouts and sign-off folders judged again by the checks made general in the level;
       every verdict as before
     - \-
     - \-
     - +23.5 (FF, flat)
     - \-
     - \-
     - \-
     - \-
   * - Top 4 x 4: first layout trial
     - top 4 x 4
     - global route; detailed route stopped
     - -414.0
     - -61,691
     - +25.7
     - 0
     - 22 (stopped)
     - 1,406.3
     - 11,659
   * - Testbench: the restart request and the halted codeword
     - top
     - bench, coverage and mutants at RTL; the new tests fail before the repair and pass after it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Top: the layout of release 1.5 (``src_ready`` from ``emit``)
     - top
     - routed, ECO found nothing to repair (extracted, func)
     - -34.8
     - -70.9
     - +15.9
     - 0
     - 0
     - \-
     - \-
   * - Top: the layout of release 1.5 (``src_sent``)
     - top
     - routed and final; top sign-off without rebuilt, levels and faults: 24 passed, clocks and
       electrical failed
     - +15.3 (extracted, func)
     - 0
     - +21.0
     - 0
     - 0
     - 1,208.3
     - 9,928
   * - Top: the layout of release 1.5 (second layout: reset synchronizer placed, ``scan_en`` repaired)
     - top
     - routed and final; top sign-off record run SIGNOFF PASS (31 passed), tile sign-off SIGNOFF PASS
       (30 passed)
     - +11.5 (extracted, func)
     - 0
     - +23.4
     - 0
     - 0
     - 1,202.8
     - 9,859
   * - Testbench: the run handshake across resets
     - top
     - bench at RTL; the three new runs fail before their repairs and pass after them
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Top: the layout of release 1.6
     - top
     - routed and final; top sign-off not signed off, electrical failed on the slew of two pins
       (325.2 ps of 320), every other check passed
     - met (extracted, func)
     - 0
     - met
     - 0
     - 0
     - \-
     - 16,528 at global route
   * - Top: release 1.6 laid out again
     - top
     - routed and final; SIGNOFF PASS at tile and top (worst slew 192.8 ps of 320)
     - +15.3 (sign-off, every mode)
     - 0
     - +21.2 (sign-off, FF)
     - 0
     - 0
     - \-
     - 16,536 at global route
   * - Top: slews at the tiles' input pins
     - top
     - routed and final; tile pins within 320 ps (worst 193.0 ps at SS)
     - +14.3 (sign-off timing, every mode)
     - 0
     - +19.7 (sign-off timing, FF)
     - 0
     - 0
     - \-
     - 16,832 at global route
