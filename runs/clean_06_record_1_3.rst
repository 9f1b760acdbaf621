Release 1.3: record run
=======================

``make signoff SIGNOFF_RECORD=1`` at commit afc3dec on this machine's development build, which held
release 1.2's base layouts (equal to runs/digests/release_1.2.txt) and the ECO's top of release 1.3
(run record "ECO: the configuration lock on the routed top"). The run was started at 14:03:46 UTC
on 2026-12-27. Every flow stage was up to date, so it ran no stage; the hand-off wrote the views
again beside the tile's sign-off and they came out equal to the committed ones. The build was not
empty.

Tools and host, as ``flow/common/provenance.py`` printed them at the start::

   OpenROAD   26Q2, /usr/local/bin/openroad
   Yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), /usr/local/bin/yosys
   Icarus     Icarus Verilog version 13.0 (stable) (v13_0), /usr/local/bin/iverilog
   Verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0, /usr/local/bin/verilator
   KLayout    KLayout 0.30.8, /usr/local/bin/klayout
   signoff    signoff 1.6d, /usr/local/bin/signoff
   processor  AMD EPYC, family 25 model 1, 15 processors
   extensions sse2 sse4_1 sse4_2 avx fma avx2 (not avx512f fma4)
   glibc uses sse2 sse4_1 sse4_2 avx fma avx2
   system     Linux 7.3.0-fc-v793, glibc 2.41

Sign-off
--------

::

   signoff: 14:13:13 tile
   signoff: 16:07:32 tile passed
   SIGNOFF PASS efpga_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   signoff: 16:07:36 top
   signoff: 16:28:05 top passed
   SIGNOFF PASS efpga_top: 32 passed; not applicable: antenna, record

The top's sign-off is that of the ECO's configuration, signoff/efpga_top_eco.toml, which names the
design efpga_top. ``record`` is not applicable in a recording run. The tile's sign-off took 1 h 54
min, most of it gate-level simulation (6,821 s) and mutants (6,307 s), beside a rebuild of the tile
in another build (run record "Release 1.3 from an empty build"); the top's took 20 min.

runs/signoff.csv, which this run renews, was committed at d96cf68. The tile's 19 figures came out
equal to release 1.2's record, as its layout is. Five of the top's 20 changed:

.. list-table:: Figures of the record that changed, release 1.2 record against release 1.3 record
   :header-rows: 1

   * - figure
     - release 1.2 record
     - release 1.3 record
     - why
   * - top setup slack at SS
     - +45.3 ps
     - +26.3 ps
     - release 1.2's clock trim, which came after its record run; release 1.2's release run gave
       +26.3 ps as well
   * - top power at the virus load
     - 52.10 mW
     - 52.11 mW
     - the clock trim (release 1.2's release run: 52.11 mW) and the ECO's wires
   * - top synthesised cells
     - 7,687
     - 7,737
     - the synthesis of release 1.3's RTL, which sign-off counts for the ECO's top
   * - top timed endpoints
     - 8,563
     - 8,566
     - LOCK's flop and the ECO's new paths
   * - top wire length
     - 87,709 um
     - 87,863 um
     - the ECO's 24 rerouted nets

The top's frozen check: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 24. Top hold at FF +23.5 ps, the top's own drop VSS 0.78% (4.94 mV), tile hold at FF
+23.2 ps, tile drop 0.37%, tile power 6.18 mW: as release 1.2. Tile mutants 30 of 30, top 29 of 30
(the survivor is top mutant 23 of signoff/pending), coverage 100% of lines and branches at both
levels, faults passed at both levels, DRC 0 violations at both.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - arc-table
     - pass: 3,680 arcs a corner, longest 934.0, 637.8 and 473.7 ps at SS, TT and FF
   * - top-bumps, top-eco, handoff
     - pass: the flow's and the ECO's stages up to date; the views written again, equal to those
       committed at fca8a15
   * - pulse-width
     - pass: widest 186.5, 121.1 and 84.9 ps against W of 198, 129 and 90 ps
   * - borrow
     - pass: worst 22.6 ps of 60 at load SS
   * - skew
     - pass: in a tile 56.0 ps (fclk) and 48.0 ps (cfgclk) at SS; across the macro 86.2 and 70.5 ps
       at SS, 58.9 and 55.7 ps at TT, 46.8 and 55.5 ps at FF
   * - tile-check
     - pass: 1 chain, 36 of 36 scan flops
   * - scan-sim
     - pass: chains of 528, 288, 110 and 109 flops, all 96 fabric input registers captured, LOCK at
       chain 0 position 184 and 6 of 6 LOCK captures
   * - four-state
     - pass: 134 output bits and LOCK, 0 unknown samples
   * - ir-sum
     - pass: at 1.25 x the virus power VDD 1.18% (clock cells 0.98%), VSS 1.42% (clock cells 1.31%)
   * - ir-maps
     - pass: doc/ir_tile.png, doc/ir_top.png and doc/ir_sum.png written again, equal to the
       committed ones
   * - vt-share
     - pass: SLVT 0%; 219,759 instances, 9,847 of them the top's own
   * - top-arc-check
     - pass: 1,376 rows a corner
   * - top-arc-path
     - pass: three routes and every exit at SS, TT and FF, early sums at most and late sums at least
       flat timing within 0.5 ps
   * - flat-timing
     - pass: setup met in every mode, hold +65.9 ps at SS and +23.5 ps at FF in func and load,
       +51.5 ps at SS and +23.5 ps at FF in shift; every driver annotated, no uncut loop
   * - mode-power
     - pass: 15.83 mW in load and 3.19 mW in shift at SS, 50.33 mW for the virus run here against
       52.11 mW in sign-off
   * - view-check
     - pass: 319 of 319 pins as in the layout, every port of the 18 views within 4.8 ps of flat timing
       at SS, 3.0 ps at TT and 1.9 ps at FF (tolerance 6 ps), 0 failures
   * - tile-image, top-picture
     - pass: doc/floorplan_tile.png and doc/floorplan_top.png written again, equal to the committed
       ones

The run ended at 17:13:30 UTC with ``signoff: 17:13:30 22 passed, 0 failed``. It took 3 h 10 min.

One change landed in the checkout while the run was going on. At 17:07, before the last step, commit
3d03e4e changed eco/lock.sh (it makes the output folder first, which the release run from an empty
build showed to be missing). So the last step, ``make top-picture``, ran the ECO stage again on this
build. The database it wrote is byte-equal to the one that the top's sign-off had read (SHA-256
ea08adee...), and the stages after it were up to date. The sign-off steps had all ended before
17:07, and none of them reads eco/lock.sh.
