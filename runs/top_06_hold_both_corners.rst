Top level: hold repaired at both corners, and bump sources
==========================================================

The top's flow repaired hold at SS alone, with margins meant to cover FF, and its own timing of the
final top read -0.8 ps of hold at FF on reg_wdata[10] where sign-off read +2.6 ps. This run moved
the repair to both corners and found why the two readings differed. It was built with
``make TOP_BUILD=build/top_test top-final`` on the views of the signed-off tile, and the layout was
then timed by ``signoff run signoff/efpga_top.toml --only slack`` and by ``--only power,ir``.

Repair at SS and FF
-------------------

The clock tree and global-route stages now load SS and FF in one session (``TOP_CORNERS='SS FF'``,
each Liberty file read with ``-corner``, the tile's view of each corner), so ``repair_timing -hold``
sees the fast corner itself. The margins are 20 ps after the tree and 30 ps after global routing, at
both corners, in place of 40 and 60 ps at SS alone. A new stage after detailed routing
(flow/efpga_top/eco.tcl) extracts the routed top, reads the SPEF for each corner and repairs hold
with a 10 ps margin when either corner is within 5 ps. On this build both corners were clear:

::

   eco: SS setup 4.9 hold 63.8
   eco: FF setup 472.3 hold 16.9
   eco: nothing to repair

The timer warns that the FF and SS Liberty files of the SIMPLE group differ in a few arcs of the
XOR, XNOR and half-adder cells (STA-1111); the two-corner sessions only repair, and every reported
figure below comes from a session with one corner.

Why the flow read -0.8 ps
-------------------------

``extract_parasitics`` fills the database but leaves the timer without parasitics, so the flow's
final report (flow/efpga_top/corner.tcl) had timed every net as a zero wire::

   Found 11008 unannotated drivers.
   after extract: setup 25.624003021888306 hold 22.83928610924508

The extraction now writes the SPEF and reads it back, with the kit's via resistances (the
technology LEF gives the cuts none), and the constraints are read again afterwards, because the
port budgets count from the register whose clock arrival is nearest the mean and that choice
changes with the parasitics. The flow's final figures then equal sign-off's:

.. list-table:: worst slack in func mode (ps)
   :header-rows: 1

   * - figure
     - flow, one corner a session
     - sign-off
   * - setup at SS
     - +4.92 (fabric_in[5] to tile chan_s_in[5])
     - +4.9 (the same path)
   * - hold at SS
     - +63.54
     - +63.5 (reg_addr[9] to u_regport/rdata[6])
   * - setup at FF
     - +472.12
     - +472.1
   * - hold at FF
     - +15.65
     - +15.6 (fio_in[35] to u_fabric_io/fabric_in[35])

Sign-off's other figures on this layout: hold +33.7 ps at TT, +40.8 ps in shift at SS and +15.6 ps
in shift at FF; setup in shift +7,590 ps.

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - second sign-off (SS repair only)
     - this run (SS and FF)
   * - hold buffers after the tree, after global routing
     - 552, 156
     - 891, 467
   * - placed cells without taps and fill
     - 8,895
     - 9,537
   * - setup at SS (sign-off)
     - +9.6 ps
     - +4.9 ps
   * - hold at FF (sign-off)
     - +2.6 ps
     - +15.6 ps
   * - hold at FF (flow's final report)
     - -0.8 ps, unannotated
     - +15.65 ps

The 4.7 ps lost at SS setup is on the fabric input registers' paths to the south tile pins, which
take no hold buffer. Their cause was not traced; the setup margin stays positive.

Bump sources
------------

The top's IR analysis in sign-off had fed each rail over its whole M9 straps, the block's pins,
where the specification (section Power grid) names the bump footprints. ``make top-bumps``
(flow/efpga_top/bumps.tcl) now writes the sources from the final layout: a checkerboard at a 50 um
pitch centred on the die with a VDD bump at the centre, 11 VDD and 10 VSS bumps, each a 16 um
footprint on M9, fed at three points along each strap of its rail under the footprint (33 points
for VDD and 60 for VSS). The file is included by signoff/efpga_top.toml and held to the layout by
``[[rebuilt]]``. ``signoff run signoff/efpga_top.toml --only power,ir`` on the top of the second
sign-off then read:

::

   PASS  ir           2 of 2 items passed, 339 s
           note: static, with ideal supplies: VDD at the 33 points of power.sources; VSS at the 60 points of power.sources
   drop/VDD 1.236 % (at most 1.4), 7.79 mV at hold1220 (313.821, 0.81)
   drop/VSS 1.2195 % (at most 1.4), 7.68 mV at g_row[1].g_col[3].u_tile (326.493, 143.179)

.. list-table:: top IR drop at the virus power
   :header-rows: 1

   * - rail
     - fed over the M9 straps
     - fed at the bumps
   * - VDD
     - 0.43%
     - 1.24%
   * - VSS
     - 0.36%
     - 1.22%

``make ir-sum`` on those maps passed at 1.25 times the virus power with VDD 1.83% (clock cells 1.64%)
and VSS 1.96% (clock cells 1.86%) against 3% and 2%. The top's drop at the tiles' supply nodes is 1.10%
(VDD) and 1.22% (VSS), above the specification's design target of 1.0% under the tiles, though the
summed limits hold. The top's analysis puts each tile's current into one node a rail, in the north-east
tile at (326.5, 143.2) um, far from the two nearest VSS bumps, so that node's drop overstates the
drop across the tile's footprint. The clean full run records the figures of the final layout.

Not run here: drc, lvs and the function checks on this layout; they run in the clean full run.
