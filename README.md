# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters are placed in a 2 x 4 array. Each cluster has
eight fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks
and a switch box on 40-track channels. The top level loads the configuration from a run-length
coded stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles
and serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`,
for static IR drop under a power-virus load without losing timing. Release 1.5 repairs two faults of
the RTL and lays the top out anew; the tile is release 1.3's, byte for byte. A 4 x 4 derivative,
`efpga_top_4x4` (sixteen tiles, 1,024 LUT4), has sources and a bench but no layout.

<img src="doc/floorplan_top.png" alt="routed efpga_top" width="550">

The routed top of release 1.5: tiles grey under the hatched supply straps, loader red, register
port blue, clock control purple, fabric I/O registers orange, repeaters green, clock routes cyan.

## Targets and results

Release 1.5 figures are from the runs of commit c9142e8 (release notes, section Release 1.5): the
top's sign-off record run (`signoff run signoff/efpga_top.toml -j 12 --record`: SIGNOFF PASS, 31
passed), the tile's full sign-off (`signoff run signoff/efpga_tile.toml -j 10`: SIGNOFF PASS, 30
passed) and the project's checks on those runs' folders. The hand-off views were then written again
for the driven edge at the inputs, and the top's rebuilt and faults checks were run again on them
(`--only rebuilt,faults`: 29 of 29 and 3 of 3; the three faults planted only at a release, the view
check's among them, were not run). Release 1.3's are from its release run at commit 1615ee9. Timing
is at SS for setup and FF for hold, with extracted parasitics and 5% derates.

| target | limit | release 1.5 | release 1.3 |
|---|---|---|---|
| setup and hold, every mode | met | top +11.5 ps, +23.4 ps | top +26.3 ps, +23.5 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met (worst slew 220.2 ps of 320) | met |
| port skew, cfgclk and fclk | 100 ps, 55.6 ps | 6.0 ps, 21.9 ps at SS | met |
| instances (estimates) | tile 22,000, top 10,000 | tile 23,497 (release 1.3's tile), top 9,859 | tile 23,497, top 9,847 |
| sign-off of tile and top | SIGNOFF PASS | pass, pass | pass, pass |
| IR drop, power, DRC, LVS of the top | see limits | pass (VSS 0.78%, VDD 0.62%, 52.10 mW, 0 DRC) | pass (top 0.78%, 52.11 mW) |
| fclk skew, pulse width, IR sum, scan, four-state, flat timing | project checks | pass (IR sum VDD 1.18%, VSS 1.42% at 1.25 x virus power) | pass |
| bench, coverage, mutants | 40 s, 90%, 26 of 30 | 12 of 12 runs, 100%, 29 of 30 | 23.7 s, 100%, 29 of 30 |
| load throughput | 1.05 cycles a word | 1.00 (867 words) | 1.00 (867 words) |
| hand-off views and arc tables | held to the layout | rebuilt 29 of 29 (top), 3 of 3 (tile); 18 views within 1.2 ps of flat timing | 18 views within 4.8 ps |
| spare cells | 2% of the top | 190 (10 clusters of 19, as the specification places them) | 190 (2.0%) |

## Status

Release 1.5 is signed off at both levels on the development build of commit c9142e8: the tile and
the top each gave SIGNOFF PASS in a whole run. The release run from an empty build (`make signoff
SIGNOFF_RELEASE=1`) has not been made for it. The integration notes' figures, the IR pictures in
doc/ and the hand-off views in views/ are release 1.5's, from the same layouts. Release 1.3 stays
signed off at commit 1615ee9, and its ECO scripts and patch in eco/ run at commit c87d5e1. The 4 x 4
is not released: its sign-off steps run only with `SIGNOFF_4X4=1`.

These items are open:

- The timer does not end on the latch loops with the user registers' D-to-Q arcs in place (a tool
  row in `signoff/pending`, tried eight times). `make borrow` stands in.
- Top mutant 23 (bit 7 of the fabric input reset value), in `signoff/pending`, shows at no port
  outside scan; the scan check catches it on the layout netlist.
- Sign-off takes each tile's current at one node a rail, which overstates the drop across a tile.
- Power in load and shift is analysed at SS only, without glitches.
- Layouts built on another machine can differ (integration notes, section Builds on another
  machine).

## Build and test

The project needs the machine's sign-off command `signoff`, OpenROAD and OpenROAD-flow-scripts
(ASAP7 platform in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
OpenSTA, KLayout and Python 3 (`$PYTHON_EXE` with the klayout module).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top, the tile's lock and design, the 4 x 4's lock, design and bench, the tile flow through detailed placement with its constraint checks in every mode, early sign-off of every level (the tops on their synthesized netlists) and the floorplan check. Prints `ci: N passed, N failed` |
| `make` | every result from the committed files: the tile to GDS with its views, checks and picture, then the top |
| `make signoff` | every level to GDS, `signoff run` at each and every project check (hours on 15 cores). `SIGNOFF_RELEASE=1` applies the release bars |
| `make handoff` | the hand-off views into `build/handoff/` |

`.ci/run` installs what CI uses and calls `make ci`. The other targets are listed in the
integration notes, section Make targets.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and cell wrappers), `tile/`, `top/` (the 2 x 4), `array/` (the 4 x 4) |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `load`, `shift`) |
| `flow/` | synthesis settings, the own Tcl stages of each level and the hand-off |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, timing, borrow, power, views and arc tables |
| `signoff/` | sign-off configurations and locked limits (and the pending list while an item is open) |
| `doc/` | specification, interface, integration notes, design review, release notes, layout and IR pictures |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off record and stage digests |
| `views/` | the hand-off views that integration reads, generated by `make handoff-commit` and held to the layout by sign-off |
| `tests/cases/`, `tests/faults/` | the two-latch timing case and the generator of the two-level IR case, and the project faults that sign-off plants |
