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

First full pass. Both levels are routed with no router violation, filled and streamed to GDS, and
`signoff run` has run on both, every mode and corner. Neither level is signed off: the tile misses
setup at SS on one class of fabric path by 22.3 ps, and the items that fail stand in
`signoff/pending` with their figures. The RTL is frozen (specification, section RTL freeze). The
outline is 78.30 x 78.30 um (6,130.9 um2) for the tile and 366.606 x 181.710 um (66,616.0 um2) for
the top, derived in the specification's section Outline.

Figures come from the layouts that the flow of commit b05e3c5 builds (`make tile-views`, and
`make top-final` with the top's constraints before commit 1d3ee55), judged by the tile's sign-off run
`signoff run signoff/efpga_tile.toml -j 8` (stopped before its gate simulation ended), the top's
`signoff run signoff/efpga_top.toml -j 6`, the runs `--only power,ir` and `--only timing` of the top
after it, and the project's own checks. Run records are in `runs/` (table in `runs/runs.rst`).
Sign-off times with extracted parasitics, 5% derates and the limits' uncertainty.

| target (specification) | measured | from | state |
|---|---|---|---|
| 512 LUT4, 3 to 5 clusters a tile after trial synthesis | 4 clusters, 512 LUT4 | Tile: first synthesis and the cluster count | closed |
| about 22,000 instances a tile (estimate) | 27,290 after the tree and repair | Tile: final layout and first full sign-off | estimate exceeded; three clusters would cut the fabric to 384 LUT4 |
| about 10,000 instances at the top (estimate) | 15,350 without fill | Top level: clock trees, routing and final layout | estimate exceeded with port buffers and repeaters |
| about 186,000 placed instances in all (estimate) | 218,651 (8 x 26,228 tile instances and 8,827 top cells, no fill) | SLVT share script | estimate exceeded |
| tile square, 50% starting utilization | 78.30 x 78.30 um, 0.524 after repair | Tile: final layout and first full sign-off | closed |
| channels between tiles at most 10 um | 9.828 um and 8.100 um | Top level, floorplan and placement | closed |
| setup and hold in every mode, SS and FF (tile) | setup -22.3 ps at SS in func and load (21 endpoints, south I/O read-back paths); hold met everywhere | tile sign-off | open (signoff/pending, design review L3) |
| setup and hold in every mode, SS and FF (top) | setup +20.4 ps, hold +3.2 ps over every mode and corner | top sign-off | closed at the top, with the tile's views |
| skew 80 ps in a tile, 100 ps across the macro | sign-off clocks pass at both levels (top clock skew 41.6 ps, port skew 21.0 ps); the top flops sit 66 ps ahead of the tiles' latches; the own flat skew check does not close | sign-off; Top level: clock trees, routing and final layout | open: the flat check fails on unjoined boundary parasitics |
| static IR drop 3% per rail at 1.25 x virus power, 2% at clock cells | summed over both levels at 1.25 x: VDD 0.86% (clock cells 0.68%), VSS 0.77% (0.73%); tile alone at the virus power 0.37% VDD, 0.27% VSS; top 52.3 mW with eight tiles of 6.23 mW | IR summing script on the sign-off maps of both levels | closed |
| SLVT at most 25% of instances | 0% (RVT and LVT only) | SLVT share script | closed |
| load throughput at most 1.05 cycles a word | 867 cycles for 867 words (1.00) | bench, workload run | closed |
| testbench under 40 s, coverage 90% | 8 runs in 21.0 s, 100% of lines and branches; coverage runs in CI | Bench: mutants and run time | closed |
| mutants: 26 of 30 and 14 of 20 in control logic | 28 of 30 and 20 of 20 at the top | Bench: mutants and run time | closed |
| DRC, LVS, antennas, GDS | tile: drc and lvs pass; top: lvs passes, drc fails V6 spacing (5,639) and M5 bends (344) in the top's own grid; ASAP7 has no antenna rules | sign-off | open at the top |
| scan chains shifted through | tile 32 flops; top 521, 256, 103, 103 | scan shift simulation | closed |
| no control output unknown after reset | 0 unknown samples in 1,175 cycles | four-state simulation | closed |

### Open

- Tile setup at SS: one-cycle local paths that leave a south-row cluster on a fabric I/O segment and
  come back through a connection block and a second LUT borrow the whole pulse and still miss
  (design review L3). The proposed fix narrows the usage rule so that these become hops.
- The timer does not end on the fabric's transparent latch loops, so the constraints cut the user
  registers' D-to-Q arcs and `make borrow` carries borrowed time instead (design review L2). It fails
  at SS with the same paths (worst 86.3 ps against the 64 ps limit) and passes at FF.
- Pulse width: the widest pulse at TT is 125.7 ps against W = 125 ps in the constraints. Setting W
  again needs the whole tile flow, since every stage reads the constraints.
- Tile scan_mode has no port buffer (sign-off electrical), because the flow's port buffering passes
  over inputs under case analysis.
- The top's cfgclk bound through the tiles' channel outputs now starts at the tiles' cfgclk pins, and
  sign-off's exceptions check passes with it on the final top (`--only timing`). The top layout was
  built with the earlier form of that bound, so `make` builds the top again from its floorplan.
- Top drc: V6 spacing in the top's own grid (5,639 markers) and M5 bends (344) in the east strip.
- The tile's full sign-off run was stopped before its gate simulation ended (8 of 64 simulations in
  an hour, all passing), so no tile run has judged the GDS and the top's levels check fails.
- The turn arc table was not rebuilt on the final tile in this pass.
- Own flat timing and skew across the hierarchy fail because the tile's SPEF read with -path leaves
  the nets that cross the tile edge unannotated.
- The top's power and IR count the tile from its own sign-off run, which had not finished when the
  top ran, so those figures are estimates.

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
| `make signoff` | both levels to GDS, then `signoff run` on the tile and the top and the project's own checks (scan shift, four-state, flat timing, skew, pulse width, borrow, IR summing, SLVT share, arc table). Prints `signoff: N passed, N failed` |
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
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the two-latch timing case |
