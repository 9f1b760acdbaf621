# mahaweli-efpga

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles of four clusters are placed in a 2 x 4 array. Each cluster has
eight fracturable LUT4 pairs with pulsed-latch user registers, a full crossbar, connection blocks
and a switch box on 40-track channels. The top level loads the configuration from a run-length
coded stream, registers 96 fabric inputs and 96 fabric outputs, repeats every track between tiles
and serves a register port. The macro is signed off at two levels, `efpga_tile` and `efpga_top`,
for static IR drop under a power-virus load without losing timing. Release 1.6 repairs three faults
of the run handshake between cfgclk and fclk and lays the top out anew, with every net to a tile
input within the kit's slew limit. The tile's layout is release 1.3's, byte for byte. A 4 x 4
derivative, `efpga_top_4x4` (sixteen tiles, 1,024 LUT4), has sources and a bench but no layout.

<img src="doc/floorplan_top.png" alt="routed efpga_top" width="550">

The routed top of release 1.6: tiles grey under the hatched supply straps, loader red, register
port blue, clock control purple, fabric I/O registers orange, repeaters green, clock routes cyan.

## Targets and results

Release 1.6's figures come from the top laid out from commit 0a92a45 (RTL of 802eee4), whose
hand-off views are committed at c9073ea (run record "Top: slews at the tiles' input pins"). The
tile's layout is byte-equal to release 1.3's. Its views carry the kit's slew limit on every input.

- Top: `signoff run signoff/efpga_top.toml -j 6 --out build/so/top_pre` on this layout gave SIGNOFF
  FAIL with 30 passed. It failed levels, since it ran before the tile's run had ended, and record,
  since the repeaters on the nets to the tiles raised the cell area to 1,263.2 um2 against the
  recorded 1,193.9 um2. A record run renews that figure.
- Tile: `signoff run signoff/efpga_tile.toml -j 4` on the same build had passed every check that had
  ended (bench, power and IR among them) and was still in its gate-level simulations.

Timing is at SS for setup and FF for hold, with extracted parasitics and 5% derates.

| target | limit | release 1.6 | release 1.6 of 9bbca0f |
|---|---|---|---|
| setup and hold, every mode | met | top +14.3 ps at SS, +19.7 ps at FF (slack 45 of 45 items) | +15.3 ps, +21.2 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met: worst slew 193.0 ps of 320 at SS (a tile pin), capacitance 8.5 fF of 23.0 | met at cell pins (192.8 ps), tile pins up to 1,388 ps |
| slew at every tile input pin | 320 ps, every mode and corner | 193.0 ps at SS, 171.7 ps at TT, 169.4 ps at FF (`make tile-slews`) | 1,388.0 ps, 250 of 1,672 pins over |
| port skew, cfgclk and fclk | 100 ps, 55.6 ps | 7.1 ps, 20.8 ps at SS | 7.8 ps, 20.6 ps at SS |
| instances (estimates) | tile 22,000, top 10,000 | tile 23,497 (release 1.3's tile), top 7,793 synthesized | the same |
| sign-off of tile and top | SIGNOFF PASS | not yet: tile running, top 30 passed with levels and record open | pass, pass |
| IR drop, power, DRC, LVS of the top | see limits | IR drop VSS 0.78%, VDD 0.62%, 52.10 mW; DRC 3 of 3, LVS 7 of 7 | VSS 0.78%, VDD 0.62%, 52.07 mW; DRC 3 of 3, LVS 7 of 7 |
| scan, four-state, VT share | project checks | pass (chains 545, 288, 112, 111); pass at the power-up reset; SLVT 0% | pass |
| fclk skew, flat timing | project checks | pass (macro fclk skew 93.5 ps at SS); pass in every mode | pass (78.2 ps); not run |
| view check, top arc paths | project checks | pass (within 1.1 ps of flat timing); pass (within 0.50 ps) | not run |
| IR sum, mode power | project checks | not yet run; mode power's simulation timed out after 7,200 s on the loaded machine | not run |
| bench, coverage, mutants | 40 s, 90%, 26 of 30 | 15 of 15 items (57 s), 3 of 3, 29 of 30 with survivor 23 alone | 15 of 15, 100%, 29 of 30 |
| hand-off views and arc tables | held to the layout | rebuilt 29 of 29 (top) | rebuilt 29 of 29, 3 of 3 |

## Status

Release 1.6 is laid out anew, and every net to a tile input meets the kit's 320 ps slew limit at
every corner and in every mode. Its sign-off at both levels has not yet ended.

- The RTL at the head is the one laid out (commit 802eee4). The layout's flow is at 0a92a45 and
  cec331a, and the hand-off views are at c9073ea.
- The release run from an empty build (`make signoff SIGNOFF_RELEASE=1`) has not been made for
  release 1.6 or 1.5.
- The integration notes' figures and the IR pictures in doc/ are release 1.5's layouts'. They are not
  yet measured again on this layout.
- Release 1.5 (commit c9142e8) has the faults H1 and H3 of the design review (section Repair of
  release 1.6).
- Release 1.3 stays signed off at commit 1615ee9, and its ECO scripts and patch in eco/ run at commit
  c87d5e1.
- The 4 x 4 is not released. Its sign-off steps run only with `SIGNOFF_4X4=1`. Its lock, design,
  bench and coverage pass at 802eee4.

These items are open:

- Sign-off of this layout at both levels, the IR sum and maps, mode power and the integration notes'
  figures.
- The ECO stage's repair of a net over its slew trigger at a tile pin does not give a routable
  database as it stands. On the routed database of 9bbca0f its incremental route had 255,215
  violations after its first iteration, and the cause was not found. This layout needed no such
  repair.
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
| `eco/` | the metal-only ECO of release 1.3 (scripts, spare-cell and connection lists, and the RTL patch), kept outside the build and CI; it runs at commit c87d5e1 |
| `views/` | the hand-off views that integration reads, generated by `make handoff-commit` and held to the layout by sign-off |
| `tests/cases/`, `tests/faults/` | the two-latch timing case and the generator of the two-level IR case, and the project faults that sign-off plants |
