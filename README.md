# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters are placed in a 2 x 4 array. Each cluster has
eight fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks
and a switch box on 40-track channels. The top level loads the configuration from a run-length
coded stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles
and serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`,
for static IR drop under a power-virus load without losing timing.

<img src="doc/floorplan_top.png" alt="routed efpga_top" width="550">

The routed top of release 1.2: tiles grey under the hatched supply straps, loader red, register
port blue, clock control purple, fabric I/O registers orange, repeaters green, clock routes cyan.

## Targets and results

The results are those of release 1.2, built from an empty build by `make signoff SIGNOFF_RELEASE=1`
and `make handoff` at commit 6b939f1 (run record "Release 1.2 from an empty build"), unless the run
column names another record. Sign-off times with extracted parasitics, 5% derates and the limits'
uncertainty, and feeds the top's supply at its bumps.

| target | limit | result | run |
|---|---|---|---|
| LUT4 and clusters | 512 LUT4, 3 to 5 clusters a tile after trial synthesis | 512 LUT4 in 4 clusters a tile | Tile: first synthesis and the cluster count |
| instances a tile | about 22,000 (estimate) | 25,784 cells after synthesis, 23,497 counted by sign-off (buffers and ties aside), so the estimate is exceeded; three clusters would cut the fabric to 384 LUT4 | tile sign-off |
| instances at the top | about 10,000 (estimate) | 9,847 placed cells without taps and fill, 190 spare cells among them | top sign-off |
| placed instances in all | about 186,000 (estimate) | 219,759 (8 x 26,239 tile cells and 9,847 top cells, no fill), so the estimate is exceeded | SLVT share |
| tile outline | square, 50% starting utilization, 6,131.0 um2 at RTL freeze | 78.30 x 78.30 um, 6,130.9 um2 | tile sign-off |
| top outline | 66,617.0 um2 at RTL freeze | 366.606 x 181.710 um, 66,616 um2 | top sign-off |
| channels between tiles | 10 um | 9.828 um between columns, 8.100 um between rows | integration figures |
| tile setup and hold, every mode | met; hold at least +10 ps at FF (design margin) | setup met with borrowing within the limits (0 failing endpoints), hold +23.2 ps at FF | tile sign-off |
| top setup and hold, every mode | met; setup at least +20 ps at SS and hold at least +10 ps at FF (design margins) | setup +26.3 ps at SS, hold +23.5 ps (+65.6 ps at SS; shift +52.0 ps at SS) at FF | top sign-off |
| flat timing across both levels, every mode | met at SS and FF, hold at least +10 ps | setup met (0 failing endpoints); hold +23.5 ps at FF and +65.7 ps at SS (+52.0 ps at SS in shift); every driver annotated, no uncut loop | flat timing |
| clock skew | 80 ps in a tile, 100 ps across the macro | at SS, in a tile 56.0 ps (fclk) and 48.0 ps (cfgclk), across the macro 86.2 ps and 70.5 ps | skew |
| pulse width | within W, above the latch minimum | widest 186.5, 121.1 and 84.9 ps against W of 198, 129 and 90 ps at SS, TT and FF | pulse width |
| time borrowed at the user registers | each register's borrow limit (60 ps at SS) | every register within its limit, worst 22.6 ps at load SS | borrow |
| static IR drop summed over both levels | 3% per rail at 1.25 x virus power | VDD 1.18%, VSS 1.42% | IR sum |
| static IR drop summed at clock cells | 2% per rail at 1.25 x virus power | VDD 0.98%, VSS 1.31% | IR sum |
| tile's IR drop | 1.0% per rail at the virus power | VDD 0.37%, VSS 0.35% | tile sign-off |
| top's own IR drop | 1.4% per rail at the virus power, 1.0% as the design target | VDD 0.68%, VSS 0.78%, fed at its bumps | top sign-off |
| power in every mode | given in the hand-off | 52.11 mW at the virus load; at SS, 15.83 mW in load and 3.19 mW in shift, neither reaching half the virus power at 1.25 x | top sign-off, mode power |
| SLVT share | at most 25% of instances | 0% (RVT and LVT only) | SLVT share |
| load throughput | at most 1.05 cycles a word | 867 cycles for 867 words (1.00) | sign-off bench |
| testbench run time | under 40 s | 8 runs in 29.2 s | top sign-off bench |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | sign-off coverage |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | sign-off mutants |
| DRC, LVS and antennas | no error class beyond a stock block's | drc and lvs pass at both levels; ASAP7 has no antenna rules | sign-off |
| spare cells | about 2% of the top's cells, and a group in the tile | 190 at the top (2.0%, ten groups of 19 in the west and south strips), 38 in each tile; flops clocked and in the scan chains | placement logs, scan shift simulation |
| scan | every chain shifted through, fabric input reset captured | tile 36 flops; top chains of 528, 288, 110 and 109 flops, spare flops among them; all 96 fabric input registers capture their reset value | scan shift simulation |
| scan capture | timed in shift at SS and FF, `scan_en` in the views | `scan_en` budgeted against both test clocks and carried by the shift views, which the view check holds to flat timing | top sign-off, view check |
| four-state | no control output unknown after reset | 0 unknown samples of 134 output bits in 755 fclk and 420 cfgclk cycles | four-state simulation |
| hand-off views | built by make and held to the layout | GDS, LEF, late and early Liberty of func, load and shift at SS, TT and FF, integration SDC per mode, netlists, SPEF, databases, arc tables of both levels and IR maps; the committed text views rebuild equal; every port of all 18 views within 4.8 ps of flat timing at SS (3.1 at TT, 1.9 at FF, tolerance 6 ps), hold from the early views and setup from the late, 319 of 319 pins as in the layout | `make handoff`, sign-off rebuilt, view check |
| tile and top arc tables | every RTL arc once; sums safe for setup and hold | tile 3,680 arcs a corner and top 1,376, each required by the RTL and each once; three routes (east to west, north to south, `fio_in` to `fio_out`) and every tile exit summed from the tables at SS, TT and FF, early sums at most and late sums at least flat timing within 0.5 ps | arc tables, top arc check, top arc path |
| the design's hazards shown to sign-off | every planted fault caught | 8 project faults caught: a turn left enabled and a pulse wider than W in the tile; a clock gate over the IR limit, a missing top arc row, a hop without the fphase rule, a loaded fclk branch, a missing scan_en arc and a late arc in an early view at the top | sign-off faults |
| builds that repeat | tools, processor and stage digests recorded | every stage of both levels in `runs/digests/release_1.2.txt` with the tools and processor; against release 1.1 the tile first differs at the scan stitch (its spare cells) and the top at the power grid (its new straps) | `make stage-digests`, `make stage-compare` |

## Status

Release 1.2 is signed off. From a fresh clone of commit 6b939f1 with an empty build, `make
signoff SIGNOFF_RELEASE=1` gave `SIGNOFF PASS efpga_tile: 30 passed` and `SIGNOFF PASS efpga_top:
32 passed` with the release bars. All 21 steps of the run passed (`signoff: 21 passed, 0 failed`),
the project's own checks among them, and `make handoff` then succeeded on the same build (run
record "Release 1.2 from an empty build"). The commits after 6b939f1 change only documents, run
records, pictures, the stage digests and the pending list's text, and the lead trim of the top's
clock tree and clock trim stages, which now searches for a combination of swaps where the swaps in
order miss the window. On this machine the release 1.2 layouts come out of it unchanged (run record
"Top: the fabric I/O lead reached from a gap between swaps"). The RTL is frozen (specification,
section RTL freeze). The release notes give what changed from release 1.1, and the integration
notes the hand-off.

The release 1.2 targets of the layout are met: spare cells at both levels, the top's own drop at
most 1.0% per rail, top setup at least +20 ps at SS with hold kept, scan capture and `scan_en` timed
and in the views, tile arc tables safe on three routes (release 1.1's tables fail the same check),
and builds that record their tools, processor and stage digests. The layouts repeat exactly on this
machine: the release build's tile and top databases have the same SHA-256 as those of the
development build of the same commit.

These items are open:

- The timer does not end on the fabric's latch loops with the user registers' D-to-Q arcs in
  place, a tool limit listed in `signoff/pending`. The constraints cut the arcs and `make borrow`
  stands in (worst 22.6 ps of 60 ps). signoff is still 1.6d, with which the row was tried four
  times (run record "Checks: user register arcs in sign-off, tried again").
- Top mutant 23 (bit 7 of the fabric input registers' reset value), listed in `signoff/pending`,
  shows at no port in functional or load operation, because the first edge that the tiles or the
  output registers take is the fourth after the fclk reset. The scan check captures it on the
  layout netlist, but the RTL bench has no chains.
- Sign-off puts each tile's current into one node a rail, which overstates the drop across a tile.
- The clock trim stage balances only the fclk H-tree's rows. The cfgclk rows are 14.6 ps apart in
  the flow's timing at SS and are left as built, since cfgclk's skew across the macro (70.5 ps) is
  within its limit.
- Power in load and shift is analysed at SS only, from zero-delay simulation without glitches.
- Layouts built on another machine can differ (release 1.0 against 1.1). The run records name the
  tools and processor of each build, and `make stage-compare` finds the first stage that differs.

## Use

The project needs the machine's sign-off command, `signoff`, which judges every level against the
limits in `signoff/*.limits.toml`, together with OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
OpenSTA, KLayout and Python 3 (`$PYTHON_EXE` with the klayout module for the pictures).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top; the tile's lock and design; the tile flow through detailed placement with its constraint checks in every mode; early sign-off of both levels; the floorplan check. Prints `ci: N passed, N failed` |
| `make` | builds every result from the committed files: the tile to GDS with its abstract, timing views, checks and picture, then the top to GDS |
| `make signoff` | both levels to GDS and sign-off in one run of 2 h 50 min to 6 h on 15 cores (the tile's sign-off, mostly its gate-level simulation, sets the time): the tile to its views, the arc tables, the tile's `signoff run` beside the top's flow and `make handoff`, the top's `signoff run` beside the pulse-width and borrow checks, then flat timing, the view check, power in load and shift, skew, floorplan, scan shift, four-state, IR summing, IR maps, SLVT share, the top's arc-table check and the pictures. Prints `signoff: N passed, N failed`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` runs sign-off with the release bars, against that record. A run that was cut short can be started again on the same build: each step that passed keeps a key of the files that it read and the layouts that it judged, and is skipped while the key is unchanged (`SIGNOFF_FRESH=1` runs every step) |
| `make handoff` | the hand-off views from the final layouts into `build/handoff/` (GDS, LEF, late and early Liberty per mode and corner, netlists, SPEF, integration SDC per mode, databases, arc tables of both levels, IR maps); `make handoff-commit` copies the text views into `views/` |
| `make release-digests`, `make stage-digests`, `make stage-compare DIGESTS=list` | the tools and processor with the digests of both levels' final layouts; the digests of all 30 stage outputs in `build/stage_digests.txt`; the first stage that differs from a list |
| `make view-check`, `make mode-power`, `make integration-figures`, `make path-classes` | the views of every mode against flat timing and the layout; power in load and shift at SS from gate-level simulation; the figures of the integration notes, read from the layouts; the worst path of each class at both levels |
| `make top-arc-table`, `make top-arc-check`, `make top-arc-path` | the top's arc tables (repeater hops, fabric I/O registers); their check against the RTL; three routes and every tile exit summed from the tables against flat timing |
| `make tile-pin-loads`, `make tile-pin-loads-commit` | the loads and slews of the tile's channel pins in place, from the final top, which `make arc-table` reads from `views/`; on a new layout `make tile-pin-loads-commit arc-table handoff-commit` commits them and then the tile's tables taken from them |
| `make tile-views`, `make top-final` | one level to GDS (the tile with its views) |
| `signoff run signoff/efpga_top.toml --only design,bench --out build/signoff_bench` | the testbench alone |

`.ci/run` installs what CI uses and calls `make ci`. The build folder `build/` is created by the
flow; on a workstation it may be a link to a cache disk. `make signoff` prints the tools with their
versions and paths and the processor (`flow/common/provenance.py`) at its start, and stops when one
of them cannot be read.

The committed flow repeats exactly on one machine. A second build of the same commit, and every
stage run again from its own inputs, gave files with the same SHA-256 (GDS time stamps aside). Two
machines have given layouts whose tile arc delays differ by up to 7 ps, and sign-off's rebuilt
check compares the committed views with those that the judged build writes. On another machine,
a user therefore rebuilds with the committed flow there (`make tile-views top-final`, then
`make arc-table` and `make handoff`) and runs `make stage-compare` against the digests of the
release that is checked out (the default, `runs/digests/release_1.2.txt`, for release 1.2, and
`runs/digests/release_1.1.txt` for release 1.1). When a stage differs, the views
of that build are recommitted with `make handoff-commit`, and
`build/efpga_top/final/efpga_top.bumps.toml` is copied to `signoff/efpga_top.bumps.toml` if it
changed, before `make signoff` judges the build (run record "Checks: builds that repeat").

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and cell wrappers), `tile/`, `top/` |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `load`, `shift`) |
| `flow/` | synthesis settings, the own Tcl stages of each level and the hand-off |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, timing, borrow, power, views and arc tables |
| `signoff/` | sign-off configurations and locked limits (and the pending list while an item is open) |
| `doc/` | specification, interface, integration notes, design review, release notes, layout and IR pictures |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record and stage digests |
| `views/` | the hand-off views that integration reads, generated by `make handoff-commit` and held to the layout by sign-off |
| `tests/cases/`, `tests/faults/` | the two-latch timing case, the generator of the two-level IR case and the fabric I/O lead forced into a gap between swaps for the top's clock stages; the project faults that sign-off plants |
