# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters are placed in a 2 x 4 array. Each cluster has
eight fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks
and a switch box on 40-track channels. The top level loads the configuration from a run-length
coded stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles
and serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`,
for static IR drop under a power-virus load without losing timing. Release 1.6 repairs three faults
of the run handshake between cfgclk and fclk and lays the top out anew; the tile is release 1.3's,
byte for byte. A 4 x 4 derivative, `efpga_top_4x4` (sixteen tiles, 1,024 LUT4), has sources and a
bench but no layout.

<img src="doc/floorplan_top.png" alt="routed efpga_top" width="550">

The routed top of release 1.6: tiles grey under the hatched supply straps, loader red, register
port blue, clock control purple, fabric I/O registers orange, repeaters green, clock routes cyan.

## Targets and results

Release 1.6's figures come from the top laid out from the RTL of commit 802eee4 with the flow of
2889d76, whose hand-off views are committed at e93c3b9 (run record "Top: release 1.6 laid out
again").

- Top: `signoff run signoff/efpga_top.toml -j 12 --record` gave SIGNOFF PASS (31 passed). Its
  figures are in runs/signoff.csv.
- Tile: `signoff run signoff/efpga_tile.toml -j 10` on the same build gave SIGNOFF PASS (30 passed).
  The tile is byte-equal to release 1.3's.

Timing is at SS for setup and FF for hold, with extracted parasitics and 5% derates.

| target | limit | release 1.6 | release 1.5 |
|---|---|---|---|
| setup and hold, every mode | met | top +15.3 ps at SS, +21.2 ps at FF (slack 45 of 45 items) | top +11.5 ps, +23.4 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met: worst slew 192.8 ps of 320 at SS, capacitance 8.5 fF of 23.0; the tiles' input pins are not judged (open, below) | met (worst slew 220.2 ps of 320) |
| port skew, cfgclk and fclk | 100 ps, 55.6 ps | 7.8 ps, 20.6 ps at SS | 6.0 ps, 21.9 ps at SS |
| instances (estimates) | tile 22,000, top 10,000 | tile 23,497 (release 1.3's tile), top 7,793 synthesized | tile 23,497, top 9,859 |
| sign-off of tile and top | SIGNOFF PASS | pass, pass | pass, pass |
| IR drop, power, DRC, LVS of the top | see limits | pass (IR drop VSS 0.78%, VDD 0.62%, 52.07 mW; DRC 3 of 3, LVS 7 of 7) | pass (VSS 0.78%, VDD 0.62%, 52.10 mW, 0 DRC) |
| scan, four-state, VT share | project checks | pass (chains 545, 288, 112, 111); pass at the power-up reset; SLVT 0% | pass |
| fclk skew, pulse width, borrow | project checks | pass (macro fclk skew 78.2 ps at SS), pass, pass | pass |
| IR sum, flat timing, view check, mode power, top arc paths | project checks | not run on a release 1.6 layout | pass |
| bench, coverage, mutants | 40 s, 90%, 26 of 30 | 15 of 15 items (11 runs), 100% lines at both levels, 29 of 30 with survivor 23 alone | 12 of 12 items, 100%, 29 of 30 |
| load throughput | 1.05 cycles a word | 1.00 (867 words) | 1.00 (867 words) |
| hand-off views and arc tables | held to the layout | rebuilt 29 of 29 (top), 3 of 3 (tile) | rebuilt 29 of 29, 3 of 3 |

## Status

Release 1.6 is signed off at both levels on the development build: SIGNOFF PASS at the tile and
the top.

- The RTL at the head is the one laid out (commit 802eee4). The top's hand-off views are at e93c3b9.
- The release run from an empty build (`make signoff SIGNOFF_RELEASE=1`) has not been made for
  release 1.6 or 1.5.
- The integration notes' figures and the IR pictures in doc/ are release 1.5's layouts'. They are not
  yet measured again on release 1.6's.
- Release 1.5 (commit c9142e8) has the faults H1 and H3 of the design review (section Repair of
  release 1.6).
- Release 1.3 stays signed off at commit 1615ee9, and its ECO scripts and patch in eco/ run at commit
  c87d5e1.
- The 4 x 4 is not released. Its sign-off steps run only with `SIGNOFF_4X4=1`. Its lock, design,
  bench and coverage pass at 802eee4.

These items are open:

- The tiles' input pins take slews of up to 1,388 ps at SS in the top, over the library's 320 ps
  limit. 250 of 1,672 pins are over: frame data, frame address and scan pins. The tile
  was signed off with a BUFx2 on these inputs. Nothing judges these slews: sign-off leaves a macro's
  pins out, and the tile's Liberty sets no limit on them (`signoff/pending`, `tile-input-slews`).
- The project's checks that take an hour or more were not run on a release 1.6 layout: IR sum and
  maps, mode power, flat timing, the view check and the top arc paths.
- A cfgclk reset held for 16 cycles or more withdraws an unanswered run request. That is safe only
  while the fclk period is at most 3.75 cfgclk periods (interface, section Resets at the ports).
- The bench's runs take about 30 s together on a quiet machine by estimate. In this release's sign-off
  runs, on a loaded machine, they took 44 to 88 s (run record "Testbench: the run handshake across
  resets").
- The timer does not end on the latch loops with the user registers' D-to-Q arcs in place. This is a
  tool row in `signoff/pending`, tried eight times; `make borrow` stands in.
- Top mutant 23 (bit 7 of the fabric input reset value), in `signoff/pending`, shows at no port
  outside scan. The scan check catches it on the layout netlist.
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
