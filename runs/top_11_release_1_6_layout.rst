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
