Top: the layout of release 1.6
==============================

Release 1.6 lays the 2 x 4 top out anew from the repaired run handshake (commit ff3b4bc; the bench
change of 4feaccf touches no design file). ``build/`` was a new, empty cache folder. The tile was
rebuilt first with ``make tile-views`` (NUM_CORES=8, on cores 0-7): ``make stage-compare`` against
runs/digests/release_1.5.txt gave ``same`` for all 19 of the tile's stage outputs, views included,
so the tile is release 1.3's and its sign-off of release 1.5 stands. The top's flow then ran with
``make top-final top-bumps`` (4 threads on cores 8-11), once, with no change to its scripts.

Stages
------

.. list-table:: figures printed by the stages (ps; estimates before the ECO stage)
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 7,777 cells of the top's own logic (release 1.5: 7,776), ``efpga_run_ctrl`` 9.2 um2 with its
       16-stage shift register of the held reset, ``efpga_clock_ctrl`` 10.2 um2
   * - placement
     - setup -37.1, hold +42.6
   * - clock trees
     - setup +7.3, hold +20.0, 821 hold buffers
   * - global route
     - setup -33.1, hold +29.9, no overflow; 16,528 instances, 76% utilization
   * - detailed route
     - 0 violations after the repair iterations (428, 11, 0)
   * - clock trim
     - 5 swaps
   * - ECO (extracted, ``scan_en`` at 0)
     - SS setup +12.4, hold +58.7; FF hold +17.3; nothing to repair
   * - bumps
     - build/efpga_top/final/efpga_top.bumps.toml equal to signoff/efpga_top.bumps.toml

The ECO stage also prints setup with ``scan_en`` free (SS -436.7), which times the shift mode's
``scan_en`` paths in one fclk cycle; that mode is timed by its own constraints in sign-off.

Project checks on the layout
----------------------------

Run on build/efpga_top/final with ``make``:

- ``four-state``: 134 output bits and LOCK, 755 fclk and 420 cfgclk cycles after both resets at the
  power-up length, 0 unknown samples, pass.
- ``scan-sim``: chains of 545, 288, 112 and 111 flops, captures 96/96, LOCK at position 159 with
  6 of 6 captures, pass. Chain 0 is 16 flops longer and chain 2 one flop longer than in release 1.5
  (529 and 111); the repair adds 16 flops, the shift register of the held reset. Test patterns must
  be generated again.
- ``vt-share``: SLVT 0.00% in both levels, pass.
- ``arc-table``: 3,680 arcs, longest SS 934.0 ps, TT 637.8 ps, FF 473.7 ps, pass, with the committed
  tile pin loads of the release 1.5 top.
- ``top-picture``: doc/floorplan_top.png redrawn.
- ``skew`` did not run: it reads the tile's sign-off folder (build/signoff/efpga_tile), and the
  tile's sign-off was not run again for an unchanged tile.

Sign-off
--------

``signoff run signoff/efpga_top.toml -j 7`` on this layout, on the same build, before the views were
committed: every check passed except three. electrical failed on the slew at SS, in every mode::

   fail slew/func/SS: 2 pins over; worst load_slew606/A 0.3252 ns (at most 0.32),
        u_loader/_4612_/Y 0.3242 ns (at most 0.32)

rebuilt failed because build/handoff held no views yet, and levels failed because no sign-off run of
the tile judged its GDS in this build (the tile is byte-equal to release 1.5's, whose own run passed).
Passed: lock, size, structure, design, equiv, placement, grid, parasitics, slack (45 of 45), corners,
crossings (11 of 11), clocks (24 of 24), constrained, exceptions, sdc, routing, macros, lvs, power,
coverage, ir (VDD 0.62%, VSS 0.78%, 52.1 mW in the IR log), bench (15 of 15), rtl, gatesim (22 of
22), drc (3 of 3), mutants (2 of 2, survivor 23 alone) and goals. The run's faults step had not ended
when the session's work was landed. After the views were committed (5d41fa4), ``signoff run
signoff/efpga_top.toml --only rebuilt,faults -j 6`` gave rebuilt 29 of 29 and faults 3 of 3.
The slew miss is open in signoff/pending.
