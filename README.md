# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters are placed in a 2 x 4 array. Each cluster has
eight fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks
and a switch box on 40-track channels. The top level loads the configuration from a run-length
coded stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles
and serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`,
for static IR drop under a power-virus load without losing timing.

<img src="doc/floorplan_top.png" alt="routed efpga_top" width="550">

The routed top of release 1.3: tiles grey under the hatched supply straps, loader red, register
port blue, clock control purple, fabric I/O registers orange, repeaters green, clock routes cyan.

## Targets and results

Every figure is from the release run of release 1.3 at commit 1615ee9 (run record "Release 1.3
from an empty build"), and the run column names its step, unless it names another record. Timing
is at SS for setup and FF for hold, with extracted parasitics and 5% derates. The release notes,
sections Release 1.3 and Figures of release 1.2, give each figure in full.

| target | limit | result | run |
|---|---|---|---|
| LUT4 and clusters | 512 LUT4, 3 to 5 clusters a tile | 512 LUT4, 4 clusters a tile | "Tile: first synthesis and the cluster count" |
| instances (estimates) | tile 22,000, top 10,000, all 186,000 | tile 23,497, top 9,847, all 219,759 (exceeded) | sign-off, SLVT share |
| outline | tile square, 50% starting utilization | tile 78.30 um square, top 366.606 x 181.710 um | sign-off |
| channels between tiles | 10 um | 9.828 um (columns), 8.100 um (rows) | integration figures |
| setup and hold, every mode | met with margins (top setup +20 ps, hold +10 ps) | tile hold +23.2 ps, top setup +26.3 ps and hold +23.5 ps | sign-off |
| flat timing of both levels | met, hold +10 ps | setup met, hold +23.5 ps | flat timing |
| fclk skew at SS | 80 ps in a tile, 100 ps across | 56.0 ps, 86.2 ps | skew |
| pulse width and borrowing | within W, borrow limit | widest 186.5 ps (W 198 ps), borrow 22.6 ps of 60 ps | pulse width, borrow |
| IR drop summed, 1.25 x virus | 3% a rail, 2% at clock cells | VSS 1.42%, clock cells 1.31% | IR sum |
| IR drop of each level, virus | tile 1.0%, top 1.4% (1.0% design) | tile 0.37%, top 0.78% | sign-off |
| power at SS | given in the hand-off | virus 52.11 mW, load 15.83 mW, shift 3.19 mW | sign-off, mode power |
| SLVT share | at most 25% | 0% | SLVT share |
| load throughput | at most 1.05 cycles a word | 1.00 (867 words) | sign-off bench |
| bench, coverage, mutants | under 40 s, 90%, 26 of 30 | 23.7 s, 100%, tile 30 and top 29 of 30 | sign-off |
| DRC, LVS, antennas | no class beyond a stock block's | pass (ASAP7 has no antenna rules) | sign-off |
| spare cells | 2% of the top, a group a tile | 190 at the top (2.0%), 178 left after the ECO; 38 a tile | placement, integration figures |
| scan and four-state | every chain, no unknown control output | chains of 528, 288, 110 and 109 flops, 0 unknown | scan shift, four-state |
| hand-off views | held to the layout | 18 views within 4.8 ps of flat timing (6 ps allowed) | view check |
| arc tables | every arc once, sums safe | tile 3,680, top 1,376 a corner, 3 routes safe | top arc path |
| planted faults | every one caught | 8 of 8 | sign-off faults |
| metal-only ECO | M1 to M4, V1 to V3 only | 0 cells changed, 24 nets rerouted, V4 and M5 to M9 kept | sign-off frozen |
| repeatable builds | stage digests recorded | `runs/digests/release_1.3.txt`, base equal to 1.2 | stage digests |

## Status

Release 1.3 is signed off at commit 1615ee9. It adds the configuration lock (CONTROL[4]) and the
metal revision 0x02, made as a metal-only ECO on the spare cells of the routed release 1.2 top
(release notes, section Release 1.3). From a fresh clone with an empty build, `make signoff
SIGNOFF_RELEASE=1` gave `SIGNOFF PASS` at both levels with the release bars (tile 30 passed, top
33 passed, frozen among them: 0 cells changed, 24 nets rerouted, V4 and M5 to M9 kept), all 22
steps passed, and `make handoff` succeeded on the same build. The run was stopped once, after the
tile's sign-off had passed, to fix two faults of the ECO's flow that only an empty build shows,
and resumed (run record "Release 1.3 from an empty build"). The base's 31 stage outputs equal
release 1.2's and the ECO's 4 are new (`runs/digests/release_1.3.txt`). The figures above are
that run's. Release 1.2 stays signed off at commit 6b939f1.

These items are open (release notes, section Open at release 1.3):

- The timer does not end on the latch loops with the user registers' D-to-Q arcs in place (a tool
  row in `signoff/pending`, tried six times with signoff 1.6d). The constraints cut the arcs and
  `make borrow` stands in.
- Top mutant 23 (bit 7 of the fabric input reset value), also in `signoff/pending`, shows at no
  port outside scan, so the RTL bench misses it. The scan check catches it on the layout netlist.
- Sign-off takes each tile's current at one node a rail, which overstates the drop across a tile.
- The clock trim balances only the fclk rows. The cfgclk rows are left as built, within their
  skew limit.
- Power in load and shift is analysed at SS only, without glitches.
- Layouts built on another machine can differ (integration notes, section Builds on another
  machine).

## Build and test

The project needs the machine's sign-off command `signoff`, OpenROAD and OpenROAD-flow-scripts
(ASAP7 platform in `$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
OpenSTA, KLayout and Python 3 (`$PYTHON_EXE` with the klayout module).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top, the tile's lock and design, the tile flow through detailed placement with its constraint checks in every mode, early sign-off of both levels and the floorplan check. Prints `ci: N passed, N failed` |
| `make` | every result from the committed files: the tile to GDS with its abstract, views, checks and picture, then the top and its ECO |
| `make signoff` | both levels to GDS, `signoff run` at each and every project check (2 h 50 min to 6 h on 15 cores). `SIGNOFF_RELEASE=1` applies the release bars |
| `make handoff` | the hand-off views into `build/handoff/` |

`.ci/run` installs what CI uses and calls `make ci`. The other targets are listed in the
integration notes, section Make targets.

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
| `tests/cases/`, `tests/faults/` | the two-latch timing case and the generator of the two-level IR case, and the project faults that sign-off plants |
