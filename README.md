# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters sit in a 2 x 4 array. Each cluster has eight
fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks and a
switch box on 40-track channels. The top level loads the configuration from a run-length coded
stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles and
serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`, for
static IR drop under a power-virus load without losing timing.

![placed tile](doc/floorplan_tile.png)

The placed tile (78.3 um square): configuration latches coloured by cluster, other logic grey,
switch-box turns and segment drivers red, user registers teal, pulse generators yellow, and the
monitor hole dark red. The placed top is in `doc/floorplan_top.png`.

## Status

Trial netlist with a first routed tile. Both levels are synthesized and placed on their designed
floorplans, the tile also has its clock tree and is routed, and the top is not yet routed. The design
is not signed off. Figures come from the run records in `runs/` (table in `runs/runs.rst`) and from
the CI run on commit 71ce489, a clean clone in which `make ci` passed its 10 steps in 24.5 minutes with the mutant miss listed as open. The routed tile's timing was read with the constraints of
commit c70cfc2, and the top's with those of commit dde1f5b. Timing is at SS unless stated; placement figures use ideal clocks and
placement parasitics, the routed tile the flow's own extraction, not the sign-off command.

| target (specification) | measured | from | state |
|---|---|---|---|
| 512 LUT4, 3 to 5 clusters a tile after trial synthesis | 4 clusters, 512 LUT4 | Tile: first synthesis and the cluster count | closed |
| about 22,000 instances a tile (estimate) | 26,633 placed, 27,030 routed | CI run; Tile: clock tree, timing repair and routing | estimate exceeded; three clusters would cut the fabric to 384 LUT4 |
| about 10,000 instances at the top (estimate) | 7,687 cells after synthesis, 14,236 placed with taps | Top level, first synthesis; placement records | closed for now |
| tile square, 50% starting utilization | 78.30 x 78.30 um, 0.500 placed | CI run | closed at placement |
| channels between tiles at most 10 um | 9.828 um and 8.100 um; die 366.606 x 181.710 um | Top level, floorplan and placement | closed |
| tile setup within about 5% of each period at placement | -22.6 ps (fclk_p0), hold -35.3 ps before hold repair | CI run on commit 3554cfb | closed for placement (limit about -55 ps) |
| top setup within about 5% of each period at placement | +77.4 ps, TNS 0 | Top level: placement timed with the rising-edge tile views | closed for placement |
| setup and hold met in every mode (sign-off) | routed tile, func: setup met at SS and FF; hold -48.7 ps (SS) and -20.2 ps (FF) on frst, -4.2 ps on scan_in (FF); load and shift not read | Tile: clock tree, timing repair and routing | open |
| skew 80 ps in a tile, 100 ps across the macro | 50.8 ps at the tile's user latches (SS); top not built | Tile: clock tree, timing repair and routing | open at the top |
| static IR drop 3% per rail at 1.25 x virus power, 2% at clock cells | not run | | open |
| SLVT at most 25% of instances | 0% (RVT and LVT only) | flow settings | open until sign-off |
| load throughput at most 1.05 cycles a word | 867 cycles for 867 words (1.00) | bench, workload run | met in simulation |
| testbench passes, coverage 90% of lines and branches | 8 runs pass (108 s in all, over the tool's 40 s aim); coverage 100% of lines and branches | sign-off bench and coverage groups | closed; run time open |
| mutants: 26 of 30 and 14 of 20 in control logic | 16 of 30 and 10 of 20 (before the pattern loads, which catch 13 of 23 survivors by hand) | CI run | open (tb/pending) |
| DRC, LVS, antennas, GDS | router 0 violations and 0 antenna faults on the tile; no deck run, no GDS | Tile: clock tree, timing repair and routing | open |

Open items that the sign-off command reports stand in `tb/pending` and `signoff/pending`, each with
its figure. The full sign-off (`signoff run` without `--only`) has not been run on either level.

## Tools

The project needs the machine's sign-off command, `signoff`, which judges every level against the
limits in `signoff/*.limits.toml`, together with OpenROAD and OpenROAD-flow-scripts (with the
ASAP7 platform in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
OpenSTA and KLayout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants of the top; the tile's lock and design; the tile flow through detailed placement with its constraint checks in every mode; early sign-off of both levels; the floorplan check. Prints `ci: N passed, N failed` |
| `make` | builds every result from the committed files: the tile to detailed placement, its abstract and timing views, the checks and pictures, then the top to placement |
| `make tile-place`, `make top-place` | one level through placement |
| `make tile-route` | the tile's clock tree, timing repair, global and detailed routing |
| `make top-timing` | the placed top timed at SS and FF with the tile's views |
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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the two-latch timing case |
