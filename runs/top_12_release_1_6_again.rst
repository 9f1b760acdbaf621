Top: release 1.6 laid out again
===============================

The release 1.6 top of 5d41fa4 missed the 320 ps slew limit at SS on two pins of one loader net
(run record "Top: the layout of release 1.6"). Its ECO stage repaired hold only. Here the top is
laid out again from the RTL of commit 802eee4 with the ECO stage of 2889d76. That stage also buffers
a net whose slew on the extracted wires is over 288 ps. The RTL differs from 4feaccf only in
``efpga_sync``, which lost a reset port that no instance used.

``build/`` was a new, empty cache folder.

- The tile was rebuilt with ``make tile-views`` (NUM_CORES=8, cores 0-7).
- ``make stage-compare`` against runs/digests/release_1.5.txt gave ``same`` for all 19 of the tile's
  stage outputs.
- The top's flow ran with ``make top-final top-bumps`` (4 threads, cores 8-11).

Stages
------

.. list-table:: figures printed by the stages (ps; estimates before the ECO stage)
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 7,801 cells in the synthesis report, the eight tiles and five unit instances included
   * - placement
     - setup -18.2, hold +43.0; 14,828 instances
   * - clock trees
     - setup +10.0, hold +20.0, 816 hold buffers
   * - global route
     - setup -14.3, hold +29.1, no overflow; 16,536 instances, 76% utilization
   * - detailed route
     - 0 violations after the repair iterations (2,695, 650, 417, 11, 0), 3,203 s
   * - clock trim
     - 2 swaps
   * - ECO (extracted, ``scan_en`` at 0)
     - SS setup +15.3, hold +62.1; FF hold +21.1; worst slew 192.8 at cell pins; nothing to repair
   * - bumps
     - build/efpga_top/final/efpga_top.bumps.toml equal to signoff/efpga_top.bumps.toml

The ECO stage's slew test ran once before this in a first version. That version also took the
tile's input pins, whose Liberty sets no slew limit. It placed 77 buffers on the frame bus and scan
nets and was stopped before its route. The version of 2889d76 reads standard cell pins alone, and
reports the tile's pins apart.

Hand-off
--------

- ``make -j 3 handoff HANDOFF_CPUS=8-11`` wrote the tile's channel pin loads anew (320 rows of each
  corner changed).
- ``make arc-table`` then wrote the tile's arc tables from them: 3,680 arcs, longest SS 934.0 ps,
  TT 637.8 ps, FF 473.7 ps.
- ``make handoff`` and ``make handoff-commit`` followed (commit e93c3b9).

Project checks on the layout
----------------------------

Run with ``make`` on build/efpga_top/final:

- ``scan-sim``: chains of 545, 288, 112 and 111 flops, captures 96/96, LOCK at position 149 with
  6 of 6 captures, pass.
- ``four-state``: 134 output bits and LOCK, 755 fclk and 420 cfgclk cycles after both resets,
  0 unknown samples, pass.
- ``vt-share``: SLVT 0.00% in both levels, pass.
- ``top-picture``: doc/floorplan_top.png redrawn.

Not run: fclk skew, pulse width, borrow, IR sum and maps, mode power, flat timing, the view check and
the top arc paths.

Slews at the tile's input pins
------------------------------

The tile's pins were read in OpenSTA with sign-off's netlist, SS libraries, SS parasitics and func
SDC, from the run ``signoff run signoff/efpga_top.toml --only electrical``.

- 250 of the 1,672 tile input pins are over 320 ps: frame_data 187, frame_addr 51, scan_mode 8,
  scan_en 3 and scan_in 1.
- The worst are 1,388.0 ps at ``scan_mode`` and 1,049.3 ps at ``frame_addr[7]``, both of tile
  (0, 3).
- An example net is ``net586``. A BUFx24 drives it with an 18 ps slew, and it reaches
  ``frame_addr[1]`` of the four tiles of row 0 at 586 to 900 ps.
- The flow's own extraction gives the same figures.

Sign-off's electrical check leaves a macro's pins out. The tile's Liberty sets no limit on them.
The tile's own sign-off drives these inputs from a BUFx2. Nothing therefore judges these slews. They
are open in signoff/pending (``tile-input-slews``). Earlier layouts were not read for them.

Sign-off
--------

``signoff run signoff/efpga_top.toml --only electrical -j 3`` on this layout passed, with 19 of 19
items. The worst slew is 192.8 ps at ``rebuffer1687/Y`` at SS in every mode, against a limit of
320 ps. The worst capacitance is 8.491 fF at ``u_loader/_7792_/Y``, against 23.04 fF.

Full sign-off runs on the same build:

- ``signoff run signoff/efpga_tile.toml -j 10`` (cores 0-7 and 12-14) gave SIGNOFF PASS, with
  30 passed.
- ``signoff run signoff/efpga_tile.toml --only rebuilt`` on the committed arc tables of e93c3b9 gave
  3 of 3.
- ``signoff run signoff/efpga_top.toml -j 12 --record`` gave SIGNOFF PASS, with 31 passed and record
  not applicable (written):

  - setup +15.3 ps and hold +21.2 ps (slack 45 of 45 items);
  - port skew cfgclk 7.8 ps and fclk 20.6 ps at SS;
  - worst slew 192.8 ps;
  - 52.07 mW;
  - IR drop VDD 0.62% and VSS 0.78%;
  - DRC 3 of 3 and LVS 7 of 7;
  - bench 15 of 15 (runs 60 s in all), gatesim 22 of 22, mutants 29 of 30 (survivor 23);
  - faults 3 of 3, levels 1 of 1, rebuilt 29 of 29;
  - 7,793 synthesized cells, 88,852 um of wire.

Project checks that read the sign-off folders, run with ``make`` after those runs:

- ``skew``: pass; macro fclk skew 78.2 ps at SS, 57.2 ps at TT, 45.1 ps at FF.
- ``pulse-width``: pass; widest pulse 186.5 ps at SS.
- ``borrow``: pass; worst borrow 22.6 ps against 60.0 ps at SS.
