ECO: the configuration lock on the routed top
=============================================

Release 1.3 adds the configuration lock and the metal revision 0x02 as a metal-only ECO on the
routed, trimmed and filled top of release 1.2 (specification, section Release 1.3 ECO). These runs
were made on this machine's development build of release 1.2, whose stages equal
runs/digests/release_1.2.txt (``make stage-compare``: 31 of 31 files), at commits e8bd39c to d49f780
on 2026-12-27.

Mapping the change onto the base netlist
----------------------------------------

The nets that carry the RTL's signals were found by simulating the base netlist's combinational
logic with random values on the register port, the flops and the tile outputs (4,096 patterns,
upper address bits mostly 0), and comparing every net with the RTL's ``control_write``, CONTROL and
ID decodes, ``loading``, the cfgclk reset and the skid buffer's ``ready``. The same simulation of the
edited netlist then matched the new RTL on the LOCK register's input, ``in_ready`` (``cfg_ready``),
``refuse``, ``single_valid`` and the inputs of ``rdata[0]``, ``rdata[1]`` and ``rdata[4]``. Sign-off's
equivalence check later proved it (below).

Routing the changed nets
------------------------

The ECO changes 40 connections on 24 nets. Three ways of routing them were tried.

**On the routed database, as a hold ECO is routed.** The changed nets lost their wires,
``global_route -start_incremental`` and ``-end_incremental`` rerouted exactly those 24 nets (314 um),
and ``detailed_route`` ran on the whole top: 52 violations after its first pass and 0 at the end, in
16 min 16 s on four threads. The route comparison (eco/routes.py) then failed:

::

   routes: FAIL clknet_0_cfgclk_register_1_out has other wires above M4
   routes: FAIL eco_lock is routed above M4
   routes: 44 nets differ, 24 of them changed by the ECO, 11171 nets compared

The router had rerouted 20 nets that the ECO does not touch, among them the cfgclk and fclk trunks
(``cfgclk_register_1_out``, ``clknet_0_cfgclk_register_1_out``, ``fclk_register_1_out``,
``clknet_0_fclk_register_1_out``). Five of them changed on M5 to M7, and four changed nets were
routed on M5 (``eco_lock``, ``u_regport/_0278_``, ``u_regport/_0281_``, ``u_regport/net1200``).

**In a scratch copy with every other net held.** Every signal net outside the 24 had its wire turned
into fixed special wiring, shape for shape, and the old guides were cleared. The global and detailed
routers then saw only the 24 nets, on M2 to M4. Read from the base's .odb, the copy routed to 0
violations and then stopped with a crash as the router wrote its pin access back::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

**The same, with the scratch copy read from the base's DEF.** The stage took 254 s, 3 min 12 s of
it in the detailed router: 50 violations after the first pass, 0 at the end, 273 um of wire (M2 45 um, M3 196 um,
the rest on M4). The wires were then copied into the base database, which had the same edits
applied, and whose every other net is therefore untouched. This is the ECO stage (``make top-eco``,
eco/lock.py). Its route comparison passes::

   routes: changed net eco_lock on M1 M2 M3 M4
   routes: 24 nets differ, 24 of them changed by the ECO, 11171 nets compared

The supply wiring is equal to the base's, every net outside the 24 has the same wires, and the
changed nets use M1 to M4 and V1 to V3 only.

**The router's rule check of the result.** Sign-off's routing check then found 6 corner-spacing
violations (M2 and M3, 0.02 um between convex corners), each between a changed net and a held one:

::

   FAIL  routing      5 of 7 items passed, 484 s
   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: u_regport/_0779_ and u_regport/_0789_ at 12.912 48.195 um

In the scratch copy the held wires are plain fixed shapes, so the router's own check had passed
them. The stage now runs the router's rule check (``drt::check_drc``, as sign-off does) on its
database around the changed nets, and routes again with a blockage at each violation on a changed
net. Blocking the metal itself at the violation (0.05 um and 0.02 um beyond it) left the router with
2 and 5 violations it could not clear, since the blockage covered a pin's access; blocking only the
cut layers next to the metal (V1 aside) moved the via landings away. One violation stayed: the
cfgclk reset tap ``u_regport/_0779_``, once rerouted, reached pin C of ``u_regport/_1402_`` from
the lower end of its via, whose corner lies 0.014 um from the via of ``u_regport/_0789_`` on pin B.
The reset is therefore taken from the loader's copy ``u_loader/_2217_`` beside spare cluster west 1.
With that tap, three rounds ended with no violation on a changed net (6, then 1, then 0), and the
seven blockages found are committed in eco/blockages.txt, so that a build of the same base routes
once. The route comparison on that result again names the 24 changed nets alone, on M1 to M4.

Sign-off's proof of the ECO
---------------------------

``signoff run signoff/efpga_top_eco.toml --only frozen,equiv,rtl`` on the ECO's database:

::

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  rtl          6 of 6 items passed, 57 s
   PASS  frozen       19 of 19 items passed, 73 s

.. list-table:: frozen figures
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 24

The frozen check held ports, placement, base layers (every cell and the fill), the clock tree,
pins, pin order and outline, and the wiring on V4 and M5 to M9 and Pad, with no exception.

The new paths
-------------

``make eco-paths`` times them on the ECO's routed top (the stage's final result, commit b848cee)
with its extracted parasitics, one session a mode and corner (the flow's timing with the top's
derates, not sign-off's). The worst slack of each, in picoseconds:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - LOCK to ``cfg_ready``
     - 596.2
     - 269.5
     - 780.8
     - 117.8
   * - LOCK to the refusal (to the loader's flops, ``single_valid``)
     - 1,056.6
     - 245.3
     - 1,497.3
     - 108.8
   * - LOCK into ``reg_rdata[4]``
     - 1,635.9
     - 187.1
     - 1,795.4
     - 83.4
   * - ID bit 1 (through the new NOR2 and inverter)
     - 370.2
     - 131.4
     - 660.7
     - 60.1
   * - ID bit 0 (every path into ``rdata[0]``)
     - 408.8
     - 99.6
     - 675.9
     - 41.5
   * - LOCK set (into the LOCK register)
     - 474.7
     - 102.9
     - 709.3
     - 43.6
   * - skid buffer ``ready`` into ``cfg_ready``
     - 596.2
     - 223.3
     - 780.8
     - 100.6
   * - stream words taken (through ``u_loader/_8469_``)
     - 991.8
     - 218.3
     - 1,415.4
     - 98.9

Load mode reads the same, and shift mode 8 ns more for setup at 10 ns. Every new path has over
0.36 ns of setup slack and 41 ps of hold slack, against the margins of +20 ps and +10 ps.

Sign-off and the project's checks on the ECO's top
--------------------------------------------------

``signoff run signoff/efpga_top_eco.toml -j 10`` on the development build at commit b848cee, with
the hand-off views being written by ``make handoff`` in the same hour:

::

   SIGNOFF FAIL efpga_top (not signed off): 32 passed; failed: rebuilt; not applicable: antenna

``rebuilt`` compared the committed release 1.2 views with hand-off views that were still being
written. Once ``make handoff`` had ended and ``make handoff-commit`` had written views/ again, the
check passed on its own (``--only rebuilt``, 29 of 29 items). The 32 checks that passed include
frozen, equiv and rtl, drc (0 violations beyond the stock classes) and lvs, routing (6 of 6 items),
the bench on the patched copy (12 of 12 items), gatesim (16 of 16), coverage (100% of lines and
branches), mutants (29 of 30; mutant 23 of signoff/pending survives, as in release 1.2) and faults (3 of 3,
the bench's hop fault among them, planted in the base bench and carried into the copy by ``make
eco-src``; the 3 faults that are planted only at a release did not run). The tile's own checks
(pulse width, borrow) were not run again, since the tile is unchanged; ``make tile-check`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 ECO
   * - setup at SS (func and load)
     - +26.3 ps
     - +26.3 ps
   * - hold at FF
     - +23.5 ps
     - +23.5 ps
   * - own drop, virus power
     - VSS 0.78%
     - VSS 0.78%
   * - power, virus load
     - 52.11 mW
     - 52.11 mW
   * - placed cells
     - 9,847
     - 9,847

The project's checks on the same build:

::

   skew PASS SS:tile=56.0/48.0,macro=86.2/70.5,... FF:tile=26.1/28.2,macro=46.8/55.5
   flat PASS ... func/FF:setup=0.0/0.0,hold=23.5/0.0 ... shift/SS:...,hold=51.5/0.0
   IR SUM PASS: at 1.25 x virus power, worst VDD 1.18% (clock cells 0.98%), VSS 1.42% (clock cells 1.31%)
   VT SHARE PASS: SLVT 0.00% in efpga_tile, 0.00% in efpga_top with 8 tiles (limit 25%)
   MODE POWER PASS: load 15.83 mW, shift 3.19 mW, virus run 50.33 mW here against 52.10 mW in sign-off
   TOP ARC TABLE PASS: 1376 arcs from the RTL (96 input, 800 link, 96 output, 384 turnaround)
   TOP ARC PATH PASS: 3 routes and every exit in place at SS, TT, FF, early sums at most and late sums at least flat timing within 0.50 ps
   view-check PASS pins=319/319,supply=2,pin_failures=0 func/SS:...,difference=+4.8/6 ... func/FF:...,difference=+1.9/6
   scan: ... lock position 184, lock capture 6/6 over 1120 shift cycles pass
   four-state: efpga_top 134 output bits and 1 register bit (u_regport.lock), ... 0 unknown samples pass

``make ir-maps`` drew the IR maps again from this sign-off, and ``make integration-figures`` read
the figures of the integration notes from the ECO's top.

Not checked here
----------------

The record run and the release run of release 1.3 (``make signoff`` from an empty build with the
release bars, and ``make handoff`` on it) are still to be made; this sign-off ran on the
development build without the release bars.
