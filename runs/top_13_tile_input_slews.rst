Top: slews at the tiles' input pins
===================================

The release 1.6 top of 9bbca0f met sign-off, but 250 of its 1,672 tile input pins took slews over
the kit's 320 ps limit at SS, up to 1,388 ps (run record "Top: release 1.6 laid out again"). The
first cells behind a tile pin take that slew, since the chip is flat. No step bounded it. The
tile's timing views set no slew limit on its pins, so the top's ``repair_design`` left these nets
alone. The ECO stage's slew repair of 2889d76 read standard cell pins only, and sign-off's
electrical check leaves a macro's pins out. The frame bus, ``scan_mode``, ``scan_en`` and one
``scan_in`` were the nets concerned, each a long wire from one driver to several tiles.

The fix has three parts:

- The tile's views set ``max_transition`` on every input to the kit's limit at their corner (320 ps at
  SS, TT and FF), read from the kit's Liberty. The top's repair at placement and global route then
  buffers the nets to the tiles as it buffers its own. The global route stage frees ``scan_mode`` as
  well as ``scan_en`` for its repair, since the resizer leaves a net under case analysis alone.
- The ECO stage judges the tile pins against its 288 ps trigger too. A net over it at a tile pin is
  repaired with repeaters along its tree (``rsz::repair_net_cmd`` at the global route margin, 50%),
  since a buffer at its driver would not shorten the wire.
- ``make tile-slews``, a project check run by ``make signoff``, reads the slew at every tile input pin
  of the final top in every mode and corner, on sign-off's netlist and parasitics. It fails on a pin
  over the limit or a pin without a slew figure.

The top's own hand-off views set the same limit on the top's inputs, each of which reaches a
standard cell alone.

The check on the old layout
---------------------------

``make tile-slews`` on the layout and sign-off parasitics of 9bbca0f failed in all nine sessions:

.. list-table:: tile input pins over 320 ps, layout of 9bbca0f
   :header-rows: 1

   * - corner
     - pins over (of 1,672)
     - worst (ps)
   * - SS
     - 250 (frame_data 187, frame_addr 51, scan_mode 8, scan_en 3, scan_in 1)
     - 1,388.0 at ``scan_mode`` of tile (0, 3)
   * - TT
     - 248
     - 1,346.2, the same pin
   * - FF
     - 247
     - 1,326.3, the same pin

The three modes give the same figures at each corner, since a case analysis does not change a net's
slew. The pins held constant in a mode (``scan_mode`` in every mode) are judged as well.

::

   failure func SS g_row[0].g_col[3].u_tile/scan_mode 1388.0 ps over the 320.0 ps limit, driver input181/Y BUFx8_ASAP7_75t_R
   failure func SS g_row[0].g_col[3].u_tile/frame_addr[7] 1049.3 ps over the 320.0 ps limit, driver u_loader/_4636_/Y INVx8_ASAP7_75t_R

Trials on the old layout
------------------------

- **Repair at global route.** The global route database of 9bbca0f was read with the new SS view and
  placement parasitics: 268 tile pins were over 320 ps, up to 1,842 ps at ``scan_mode``.
  ``repair_design -slew_margin 50 -cap_margin 20``, with the scan ports free, found 83 slew
  violations and inserted 204 buffers on 83 nets. No tile pin was left over the limit.
- **ECO on the routed database.** The ECO stage ran on the routed database of 9bbca0f with the new
  views (3 threads). It found 77 nets over 288 ps, all at tile pins, and placed 187 repeaters on
  them. Its incremental detailed route had 222,896 violations at 90% of its first iteration after
  26 minutes, at 9.7 GB. It was stopped there, because the machine ran out of memory beside the
  top's route and the tile's sign-off. A second trial, later and on its own cores, placed the same
  187 repeaters and ended the first iteration of its incremental route with 255,215 violations after
  43 minutes. It was stopped there. The ECO repair of tile pin nets therefore does not give a
  routable database as it stands, and the cause was not found. The new layout below needed none.

The layout
----------

The tile's views were written again with ``make tile-views`` (NUM_CORES=8). Every earlier tile
stage was up to date, and each view now reports ``max_transition 320.0 ps on 217 input groups``.
The views' other content is unchanged, and ``make stage-compare`` finds the tile's 16 stage outputs
up to its abstract equal to runs/digests/release_1.5.txt, the first difference being
build/efpga_tile/views/efpga_tile_SS.lib. The top was then laid out anew from 0a92a45 with ``make
top-final top-bumps`` (4 threads, cores 8-11), since its stages read the tile's views.

.. list-table:: figures printed by the stages (ps; estimates before the ECO stage)
   :header-rows: 1

   * - stage
     - release 1.6 (9bbca0f)
     - this layout
   * - placement
     - setup -18.2, hold +43.0; 14,828 instances
     - setup +2.1, hold +43.0; 14,974 instances (535 buffers on 137 nets)
   * - clock trees
     - setup +10.0, hold +20.0, 816 hold buffers
     - setup +8.7, hold +20.0, 823 hold buffers
   * - global route
     - setup -14.3, hold +29.1; 16,536 instances
     - setup -40.1, hold +29.5; 16,832 instances (251 buffers on 153 nets)
   * - detailed route
     - 0 violations (2,695, 650, 417, 11, 0), 3,203 s
     - 0 violations (2,926, 552, ..., 2, 0), 3,675 s
   * - clock trim
     - 2 swaps
     - 3 swaps
   * - ECO (extracted, ``scan_en`` at 0)
     - SS setup +15.3, FF hold +21.1; worst slew 192.8 at cells, 1,388 at tile pins (not judged)
     - SS setup +14.3, FF hold +19.7; worst slew 175.8 at cells, 193.0 at tile pins; nothing to
       repair
   * - bumps
     - equal to signoff/efpga_top.bumps.toml
     - equal to signoff/efpga_top.bumps.toml

The global route estimate's worst path ran from the clock control's ``frst`` flop to ``frst`` of
tile (1, 3), with one buffer more than before on that net. On the extracted layout it has +27.5 ps
at SS (9bbca0f: +54.0 ps), with a launch clock 295.7 ps after the tile's clock pin against 309.2 ps
before, a data path of 447.3 ps against 406.7 ps, and a slew of 89.5 ps at the pin against 144.5 ps.

Hand-off
--------

``make -j 3 handoff`` wrote the tile pin loads anew (296, 293 and 292 rows changed at SS, TT and FF).
``make arc-table`` took the tile's arc tables again from them (3,680 arcs, longest SS 934.0 ps,
TT 637.8 ps, FF 473.7 ps, as before), and ``make handoff`` and ``make handoff-commit`` followed
(commit c9073ea). Each of the top's views reports ``max_transition 320.0 ps on 188 input groups``.

Project checks
--------------

Run with ``make`` on build/efpga_top/final, with the hand-off's parasitics of the top and the tile
views' parasitics where the check reads parasitics:

- ``tile-slews``: pass. No tile input pin over 320 ps in any mode or corner. The worst are 193.0 ps
  at SS (``scan_in`` of tile (0, 3)), 171.7 ps at TT and 169.4 ps at FF (``frame_data[28]`` of
  tile (0, 3)).
- ``flat-timing``: pass. Setup and hold are met in func, load and shift at SS and FF. Hold is
  +61.9 ps at SS and +19.7 ps at FF, with 0 unannotated drivers and 0 uncut loops.
- ``skew``: pass. The macro's fclk skew is 93.5 ps at SS, 64.1 ps at TT and 50.1 ps at FF (release
  1.6: 78.2 ps at SS), and 56.0 ps within a tile at SS.
- ``scan-sim``: pass. The chains hold 545, 288, 112 and 111 flops, captures are 96/96, and LOCK is
  at position 149 with 6 of 6 captures.
- ``vt-share``: pass. SLVT is 0.00% in both levels.
- ``four-state``: pass. 134 output bits and LOCK show no unknown sample in 755 fclk and 420 cfgclk
  cycles after both resets.
- ``view-check``: pass. All 319 pins agree with flat timing in every mode, within 1.1 ps at SS,
  0.7 ps at TT and 0.5 ps at FF (tolerance 6 ps).
- ``top-arc-path``: pass. Three routes and every exit are in place at SS, TT and FF, with the early
  sums at most and the late sums at least flat timing, within 0.50 ps.
- ``top-picture``: doc/floorplan_top.png redrawn.

Sign-off
--------

The tile's sign-off was started three times on this build. The first two runs, at ``-j 8`` and
``-j 10`` beside the top's detailed route (8.8 GB) and the ECO trial (9.7 GB), lost their power and
IR checks when the kernel killed sign-off's Verilator build of the tile (12.7 GB) for want of
memory, and were stopped. The third, ``signoff run signoff/efpga_tile.toml -j 4``, had passed 24
of its checks after 4 h 37 min, bench, power and IR among them, and was still running its gate-level
simulations.

The top's sign-off was run once before the tile's had ended, with its own output folder
(``signoff run signoff/efpga_top.toml -j 6 --out build/so/top_pre``). It is not the sign-off run.

- Setup +14.3 ps at SS and hold +19.7 ps at FF, slack 45 of 45 items in every mode.
- Electrical 19 of 19. The worst slew is 193.0 ps at ``scan_in`` of tile (0, 3) at SS, which the
  timer now lists against the views' 320 ps limit. The worst capacitance is 8.5 fF at
  ``u_loader/_7792_/Y`` (23.0 fF).
- IR drop VDD 0.62% and VSS 0.78%, 52.10 mW, DRC 3 of 3, LVS 7 of 7, bench 15 of 15 (57 s),
  coverage 3 of 3, gatesim 22 of 22, mutants 29 of 30 (survivor 23), rebuilt 29 of 29.
- Port skew cfgclk 7.1 ps and fclk 20.8 ps at SS; 89,719 um of wire.
- Verdict ``SIGNOFF FAIL efpga_top (not signed off): 30 passed; failed: levels, record``. Levels
  failed because no tile run had yet judged the tile's GDS. Record failed on the cell area alone:
  1,263.2 um2 against the recorded 1,193.9 um2 (within 23.9), from the repeaters on the nets to the
  tiles. The other 21 recorded figures held.

``make mode-power`` ran its gate-level simulation beside these runs, at low priority, and timed out
after 7,200 s. Power in load and shift was therefore not measured on this layout.
