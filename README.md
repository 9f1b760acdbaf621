# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters sit in a 2 x 4 array. Each cluster has eight
fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks and a
switch box on 40-track channels. The top level loads the configuration from a run-length coded
stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles and
serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`, for
static IR drop under a power-virus load without losing timing.

![routed tile](doc/floorplan_tile.png)

The routed tile (78.3 um square): configuration latches coloured by cluster, other logic grey,
switch-box turns and segment drivers red, user registers teal, pulse generators yellow, and the
monitor hole dark red. The routed top, with the eight tiles, is in `doc/floorplan_top.png`.

## Status

Release 1.1 is signed off. It adds to release 1.0 timing views of every mode with early and late
arcs, arc tables of the top for the fabric's place-and-route tool, and power in load and shift, and
changes no flow stage. From a fresh clone with an empty build on a new machine, `make signoff
SIGNOFF_RELEASE=1` rebuilt both levels to GDS and gave `SIGNOFF PASS efpga_tile` (30 checks) and
`SIGNOFF PASS efpga_top` (32 checks), both with the release bars, and every project fault caught.
All 20 steps passed, among them flat timing, the view check on all 18 views, power in load and
shift, skew, pulse width, borrow, IR summing, SLVT share, the arc tables of both levels, floorplan,
scan shift and four-state, and `make handoff` then succeeded (run record "Release 1.1 from an empty
build"). The run was started at commit 284d6f6, restarted once and resumed twice on the same build,
and finished at 3ca6a8c. Later commits change only documents, run records and the order of two
steps in `flow/common/signoff.sh`. Two items stay in
`signoff/pending` under the project's own keys, a tool limit and a surviving mutant. They and the
other open points are listed under Open.

On this machine the committed flow does not give the layouts of release 1.0, although it repeats
exactly here: a second build of release 1.0's commit gave both levels' databases and GDS files with
the checksums of release 1.1. Against release 1.0, the tile's arc delays differ by up to 7 ps and
the top's slacks by under 2 ps, while the outline, pins and bumps are unchanged. The views and
figures of release 1.1 therefore come from this machine's layouts, whose digests the run record
gives. Every figure below comes from the release 1.1 run, and every sign-off figure lies within 2%
of `runs/signoff.csv`, written by the
clean full sign-off of commit 190cee8. Sign-off times with extracted parasitics, 5% derates and the
limits' uncertainty, and feeds the top's supply at its bumps. The RTL is frozen (specification,
section RTL freeze), and both outlines meet their die-area goals: the tile is 78.30 x 78.30 um
(6,130.9 um2) and the top 366.606 x 181.710 um (66,616 um2). The hand-off views, their contents and
the open items are in `doc/release_notes.rst` and the integration notes (`doc/integration.rst`).

| target (specification) | measured | from | state |
|---|---|---|---|
| 512 LUT4, 3 to 5 clusters a tile after trial synthesis | 4 clusters, 512 LUT4 | Tile: first synthesis and the cluster count | closed |
| about 22,000 instances a tile (estimate) | 25,784 cells after synthesis; 23,497 cells counted by sign-off (buffers and ties aside) | tile sign-off | estimate exceeded; three clusters would cut the fabric to 384 LUT4 |
| about 10,000 instances at the top (estimate) | 9,537 placed cells without taps and fill | top flow | within the estimate |
| about 186,000 placed instances in all (estimate) | 218,601 (8 x 26,133 tile cells and 9,537 top cells, no fill) | SLVT share script | estimate exceeded |
| tile square, 50% starting utilization, outline at RTL freeze | 78.30 x 78.30 um, 6,130.9 um2 against the goal of 6,131.0 | tile sign-off | closed |
| top outline at RTL freeze, channels between tiles at most 10 um | 66,616 um2 against 66,617.0; channels 9.828 um and 8.100 um | top sign-off | closed |
| setup and hold in every mode, SS and FF (tile) | setup met with borrowing within the limits (0 failing endpoints), hold +12.5 ps at FF | tile sign-off | closed |
| setup and hold in every mode, SS and FF (top) | setup +6.7 ps at SS, hold +15.6 ps at FF and +35.9 ps at SS (shift; +63.8 ps in func); the flow's own final timing reads +6.7 ps setup and +16.9 ps hold at FF | top sign-off | closed, with the tile's views |
| flat timing across both levels, every mode at SS and FF | setup met in every mode (0 failing endpoints), hold +66.3 ps at SS (+40.8 ps in shift) and +15.6 ps at FF, every net annotated, the gates behind the configuration latches with their own slews | flat timing script | closed |
| skew 80 ps in a tile, 100 ps across the macro | sign-off clocks pass at both levels; own check at SS: in a tile 57.5 ps (fclk) and 48.9 ps (cfgclk), across the macro 86.3 ps and 56.9 ps | sign-off clocks and skew script | closed |
| pulse width within W and above the latch minimum, borrow within its limit | widest 187.5, 121.7, 85.3 ps against W 198, 129, 90 ps; every register within its borrow limit (worst 13.8 ps of 60 at SS) | pulse-width and borrow scripts | closed |
| static IR drop 3% per rail at 1.25 x virus power, 2% at clock cells | summed over both levels at 1.25 x: VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%); at the virus power the tile 0.37% VDD and 0.35% VSS (limit 1.0%), the top 1.13% and 1.22% fed at its bumps (limit 1.4%) | sign-off ir and IR summing script | closed; the top's design target of 1.0% under the tiles is missed (see Open) |
| power in every mode (hand-off) | virus load 52.03 mW (sign-off); at SS, 15.68 mW in load and 3.16 mW in shift, neither reaching half the virus power at 1.25 x | sign-off power, `make mode-power` (own analysis) | closed |
| SLVT at most 25% of instances | 0% (RVT and LVT only) | SLVT share script | closed |
| load throughput at most 1.05 cycles a word | 867 cycles for 867 words (1.00) | bench, workload run | closed |
| testbench under 40 s, coverage 90% | 8 runs in 20.9 s, 100% of lines and branches at both levels | sign-off bench and coverage | closed |
| mutants: 26 of 30 and 14 of 20 in control logic | tile 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off mutants | closed |
| DRC, LVS, antennas, GDS | drc and lvs pass at both levels; ASAP7 has no antenna rules | sign-off | closed |
| hand-off views by make, held to the layout | GDS, LEF, late and early Liberty views of every mode (func, load, shift) at SS, TT and FF written from the flat design, integration SDC per mode naming its views, netlists, SPEF, databases, arc tables of the tile and of the top (repeater hops and fabric I/O registers) and IR maps; the committed text views rebuild equal; every port of all 18 views within 4.8 ps of flat timing at SS (3.1 at TT, 1.9 at FF), hold from the early views and setup from the late, 319 of 319 pins as in the layout; 1,376 top arc rows a corner, each required by the RTL | `make handoff`, sign-off rebuilt, view check, top arc-table check | closed |
| the design's hazards shown to sign-off | 7 project faults caught: the fphase rule broken (bench), a turn left enabled (constraint check), a pulse wider than W, a loaded clock branch (skew), a clock gate over the IR limit (IR sum), a repeater hop missing from the top's arc table, a late arc in an early view (view check) | sign-off faults, release run | closed |
| scan chains shifted through, fabric input reset captured | tile 32 flops; top 521, 256, 103, 103; all 96 fabric input registers capture their reset value | scan shift simulation | closed |
| no control output unknown after reset | 0 unknown samples of 134 output bits in 755 fclk and 420 cfgclk cycles | four-state simulation | closed |

### Open

- Tool limit, listed in `signoff/pending`: the timer does not end on the fabric's transparent latch
  loops, so the constraints cut the user registers' D-to-Q arcs and `make borrow` stands in, carrying
  borrowed time over the register paths (design review L2). It passes on this layout. Tried again
  with signoff 1.6d: sign-off's slack and power sessions end with the arcs in place, every slack
  unchanged, but its constraint audit gives no result, after more than two hours of processor time
  on the release 1.1 tile (run record "Checks: user register arcs in sign-off, tried again").
- Top mutant 23 (fabric input register reset value), listed in `signoff/pending`: no port shows it in
  functional or load operation, because the fclk reset closes the root gate at the edge that clears
  the registers, and the first edge that the tiles or the output registers take is the fourth after
  the reset. A scan capture shows it at `scan_out`, and the scan check tests that on the layout
  netlist, but the RTL bench has no chains.
- The top's drop at the tiles' supply nodes is 1.10% (VDD) and 1.22% (VSS) at the virus power, above
  the specification's design target of 1.0% under the tiles, though the summed limits hold. Sign-off
  puts each tile's current into one node a rail, so this overstates the drop across a tile; the IR
  sum bounds the top's part by the worst point of the top's map over each tile's footprint.
- The committed tile arc tables of release 1.1 take each channel output at 5 fF, so their exit rows
  read 11.6 to 15.8 ps long at SS against flat timing. `make arc-table` now takes every channel pin
  at its load or slew in place (`views/efpga_tile_pin_loads_*.csv`), and on the release 1.1 layouts
  the tables so taken bound three routes and every exit on the safe side of flat timing (run record
  "Checks: tile arc tables in place"). The committed tables and bounds are written again from the
  next layout.
- Power in load and shift is analysed at SS only, from zero-delay simulation, so glitches are left
  out.
- The layouts of release 1.0 are not reproduced on this machine (see Status). The figures of the
  integration notes other than the views, arc tables, power and IR maps were read from the release
  1.0 layouts and not read again.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges every level against the
limits in `signoff/*.limits.toml`, together with OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
OpenSTA and KLayout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top; the tile's lock and design; the tile flow through detailed placement with its constraint checks in every mode; early sign-off of both levels; the floorplan check. Prints `ci: N passed, N failed` |
| `make` | builds every result from the committed files: the tile to GDS with its abstract, timing views, checks and picture, then the top to GDS |
| `make signoff` | both levels to GDS and sign-off in one run of 2 h 50 min to 6 h on 15 cores (the tile's sign-off, mostly its gate-level simulation, sets the time): the tile to its views, the arc tables, the tile's `signoff run` beside the top's flow and `make handoff`, the top's `signoff run` beside the pulse-width and borrow checks, then flat timing, the view check, power in load and shift, skew, floorplan, scan shift, four-state, IR summing, IR maps, SLVT share, the top's arc-table check and the pictures. Prints `signoff: N passed, N failed`; `SIGNOFF_RECORD=1` renews `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` runs sign-off with the release bars, against that record. A run that was cut short can be started again on the same build: each step that passed keeps a key of the files that it read and the layouts that it judged, and is skipped while the key is unchanged (`SIGNOFF_FRESH=1` runs every step) |
| `make handoff` | the hand-off views from the final layouts into `build/handoff/` (GDS, LEF, late and early Liberty per mode and corner, netlists, SPEF, integration SDC per mode, databases, arc tables of both levels, IR maps); `make handoff-commit` copies the text views into `views/`; `make release-digests` prints the digests of both levels' final layouts |
| `make view-check`, `make mode-power`, `make integration-figures`, `make path-classes` | the views of every mode against flat timing and the layout; power in load and shift at SS from gate-level simulation; the figures of the integration notes, read from the layouts; the worst path of each class at both levels |
| `make top-arc-table`, `make top-arc-check`, `make top-arc-path` | the top's arc tables (repeater hops, fabric I/O registers); their check against the RTL; three routes and every tile exit summed from the tables against flat timing |
| `make tile-pin-loads`, `make tile-pin-loads-commit` | the loads and slews of the tile's channel pins in place, from the final top, which `make arc-table` reads from `views/`; on a new layout `make tile-pin-loads-commit arc-table handoff-commit` commits them and then the tile's tables taken from them |
| `make tile-views`, `make top-final` | one level to GDS (the tile with its views) |
| `signoff run signoff/efpga_top.toml --only design,bench --out build/signoff_bench` | the testbench alone |

`.ci/run` installs what CI uses and calls `make ci`. The build folder `build/` is created by the
flow; on a workstation it may be a link to a cache disk.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and cell wrappers), `tile/`, `top/` |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `load`, `shift`) |
| `flow/` | synthesis settings and the own Tcl stages of each level |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, timing, borrow, power and arc table |
| `signoff/` | sign-off configurations and locked limits (and the pending list while an item is open) |
| `doc/` | specification, interface, integration notes, design review, release notes, IR pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the hand-off views that integration reads, generated by `make handoff-commit` and held to the layout by sign-off |
| `tests/cases/`, `tests/faults/` | the two-latch timing case and the generator of the two-level IR case; the project faults that sign-off plants |
