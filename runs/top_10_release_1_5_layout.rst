Top: the layout of release 1.5
==============================

Release 1.5 lays the 2 x 4 top out anew from its sources, which now hold the configuration lock and
the two repairs (release notes, section Release 1.5). The tile was rebuilt first from an empty
build and its 19 stage outputs, views included, are byte-equal to those of
runs/digests/release_1.3.txt. The top's flow ran with 4 threads on 4 cores.

First layout: the register port into the word counter
-----------------------------------------------------

The first build, from commit 3e6cbe8, routed without violations but missed setup at SS::

   eco: SS setup -34.8 hold 53.4
   eco: FF setup 436.8 hold 15.9

The path ran from ``reg_addr[2]`` through the register port's decode of ABORT and the refused
FRAME_DATA write, through ``halt`` and ``src_ready`` into the enable of ``load_words``. The repair
had built ``src_ready`` from ``emit``, which took ``halt`` into the raw payload's word take and so
into the counter's enable, and synthesis folds that enable into the counter's carry chain: eight
OR gates in series after the decode (OR5x1, OR4x1, OR3x1 and OR4x1 cells of ``u_loader``, 330 ps).
The capture flops also sat 82 ps earlier in the cfgclk tree than the registers that set the port's
reference.

Two fixes in the flow were tried and dropped:

- Setup sizing on the routed database in the ECO stage. With buffering, the resizer stopped on
  RSZ-0074 (no global routes on a routed database). Swapping masters before the incremental route
  crashed in its callback. Sizing alone after ``global_route -start_incremental`` reached +5.3 ps
  with 17 cells resized, but the detailed route that followed ended with 273,406 violations and a
  broken net (``fio_in[19]``). The ECO stage keeps to hold repair.
- Setup repair with ``scan_en`` held at 0 at the clock tree and global route stages, where it had
  run with ``scan_en`` free and so had the scan paths at the functional periods as its worst. This
  is kept (commit e182652). It took the clock tree stage to +6.1 ps, but at global route the hold
  repair on the register port's inputs put its buffers on the same path, and setup ended at
  -52.3 ps.

Fix in the RTL
--------------

Only the codeword decision needs to wait for the halted frame. The loaders now build ``decide`` from
``src_sent`` (from ``emit``), and the raw payload and the word count keep ``src_ready`` from
``src_go``, as before the repair. This takes the register port's decodes off the counter's carry
chain, and a raw load that a halt ends counts its words as in release 1.3 (design review G4). The
bench passes on it (lock, design, bench of both tops).

.. list-table::
   :header-rows: 1

   * - build
     - setup at global route (SS, estimate)
     - routed setup SS (func, extracted)
     - routed hold FF
   * - ``src_ready`` from ``emit``
     - -55.1 ps
     - -34.8 ps
     - +15.9 ps
   * - the same, setup repaired with ``scan_en`` held
     - -52.3 ps
     - not routed
     - \-
   * - ``src_sent`` for the decision alone
     - -1.1 ps (``frst`` to tile (3,1))
     - +15.3 ps
     - +21.0 ps

The last build routed with no violation (``Number of violations = 0``) and its ECO stage found
nothing to repair.

Sign-off of the top
-------------------

The top was judged at commit dec6fb2 with every group but rebuilt, levels, faults, record,
coverage and mutants, since the hand-off views were still being written::

   signoff run signoff/efpga_top.toml --only lock,design,bench,gatesim,size,equiv,rtl,structure,
     crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,
     clocks,electrical,sdc,constrained,exceptions,goals -j 5

Its lines, in the order printed::

   PASS  lock, size, structure, placement, design, crossings (11 of 11), grid, equiv (6 of 6),
         parasitics, slack (45 of 45), corners, lvs (7 of 7), macros, routing, rtl, bench (12 of 12),
         power, exceptions, constrained, sdc, ir, gatesim (16 of 16)
   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 1 pins over; worst u_root_gate.u_icg/SE 0.3251 ns (at most 0.32)
   FAIL  clocks       18 of 24 items passed
         fail port_skew/func/SS/cfgclk: 0.37311 ns (at most 0.1), u_cfg_reset.rst$_DFF_P_/CLK at
         0.3127, mean 0.6858; 1 of 451 port registers over

   PASS  drc          3 of 3 items passed, 1893 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL efpga_top (not signed off): 24 passed; failed: clocks, electrical; not applicable:
     antenna; not run: coverage, mutants, frozen, rebuilt, levels, faults, record

Its figures include 7,776 synthesized and 9,928 placed cells, 98,878 um of wire, 52.13 mW at the
virus load, an IR drop of 0.78% (4.9 mV) and 0 DRC violations. Its worst slacks, from the timer's
tables: setup +15.3 ps at SS and hold +21.0 ps at FF in func and
load, and in shift setup +5,509 ps and hold +21.0 ps. After the hand-off views were written and
committed, ``--only rebuilt`` passed 29 of 29 items at the top and 3 of 3 at the tile.

The port skew miss was on ``u_cfg_reset.rst``, the cfgclk reset synchronizer's output flop, which
gates ``cfg_ready`` and so counts as a port register. It was clocked at 312.7 ps at SS against a mean
of 685.8 ps. The slew miss was on net ``net702``, a buffer (``wire704``, BUFx24) that drives
``scan_en`` to the root clock gate's SE pin and to the fabric I/O registers along the south strip.
Both causes are found and mended in the next section.

Second layout: the reset synchronizer and scan_en
-------------------------------------------------

Port skew. The clock tree log of the first layout counted 529 cfgclk flops on the register branch,
but the tree builder found 527 sinks on it. A copy of the clock tree stage with probes showed both
flops of ``u_cfg_reset`` moved, during the tree builder's run, from the branch's net to
``clonenet_1_cfgclk_register_1_out``, driven by ``clone_1_cfgclk_register_1``: the tree builder's
clock gate cloning gives sinks beyond its longest wire a copy of the net's driver, fed from the
driver's input, here the port net, so the two flops bypassed the branch's 14 delay steps. They lay
at (280.3, 14.8) um, in the channel beside tile (0,3), 270 um from the other cfgclk flops, because
the flop drives the eight tiles' ``crst`` pins. Probes in the placement stage showed them there
after the first pass (290.9, 9.8), and the west strip's pass left them in that channel. The
placement stage now puts both flops beside ``cfgclk_rst_n`` in the west strip, one a row, before
the scan chains are ordered, and holds them in the incremental pass. The clock tree stage stops if
the tree builder clones a register branch's root; with the flops still in the channel it stopped
there (``clock tree: the tree builder split the register branch at clone_1_cfgclk_register_1``).

Slew. Commit e182652 had moved ``unset_case_analysis [get_ports scan_en]`` in the global route stage
from ahead of ``repair_design`` to after the setup repair, so the design repair ran with ``scan_en``
held at 0, and the resizer leaves a net under case analysis alone. ``scan_en`` is now free for
``repair_design``, held for setup repair and free for hold repair.

The second layout (commit ceb29a6, 4 threads on 4 cores) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - cfgclk sinks on the register branch (tree builder)
     - 527 of 529
     - 529 of 529
   * - cfgclk registers at the clock tree stage, widest from the mean
     - 401.3 ps
     - 5.6 ps
   * - hold buffers, clock tree stage
     - 792
     - 854
   * - setup at global route (SS, estimate)
     - -1.1 ps
     - -35.7 ps (``frst`` to tile (1,2))
   * - routed, ECO stage: setup SS, hold FF
     - +15.3 ps, +21.0 ps
     - +11.1 ps, +23.4 ps
   * - detailed route violations
     - 0
     - 0

``signoff run signoff/efpga_top.toml --only clocks,electrical,slack -j 3`` on the second layout::

   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        45 of 45 items passed, 229 s
   PASS  clocks       24 of 24 items passed, 364 s
   figures: period_ns=1.111 setup_slack_ns=0.011485 hold_slack_ns=0.023418

The cfgclk port skew reads 6.0 ps at SS (limit 100 ps) and the fclk port skew 21.9 ps (limit
55.6 ps). The worst slew is 220.2 ps at SS (``rebuffer1734/Y``), against the 320 ps limit.

Sign-off of the second layout
-----------------------------

The hand-off views were written again from the second layout (``make tile-pin-loads-commit
arc-table handoff-commit``, committed at c9142e8). The tile's pin loads changed at the new top's
pins, and the tile's arc tables with them; ``signoff run signoff/efpga_tile.toml --only rebuilt``
then passed 3 of 3 items.

The tile's full sign-off (``signoff run signoff/efpga_tile.toml -j 10``, started at 04:39 UTC on the
tile of the build, whose stage outputs equal release 1.3's) ended::

   SIGNOFF PASS efpga_tile: 30 passed; not applicable: frozen, macros, antenna, levels

with its record check at 21 of 21 items against runs/signoff.csv. The top's sign-off was then run as
a record run at commit c9142e8::

   signoff run signoff/efpga_top.toml -j 12 --record
   PASS  rebuilt 29 of 29, slack 45 of 45, clocks 24 of 24, electrical 19 of 19, drc 3 of 3,
         ir 2 of 2, power 4 of 4, bench 12 of 12, coverage 3 of 3, mutants 2 of 2 (29 of 30),
         levels 1 of 1, faults 3 of 3, and every other group
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efpga_top: 31 passed; not applicable: frozen, antenna, record

Its figures: 7,776 synthesized cells, 1,202.8 um2 of cell area, 89,446 um of wire, 52.10 mW at the
virus load, IR drop 0.78% on VSS and 0.62% on VDD, setup +11.5 ps at SS (``reg_addr[6]`` into the
loader's code window) and hold +23.4 ps at FF, in func and load. The flow's global route report
counts 9,859 placed standard cells without taps.

The project's checks
--------------------

The project's checks were run on the two sign-off runs' folders, one after another on four cores
(``make CHECK TOP_CPUS=0-3``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-sim
     - pass: chains of 529, 288, 111 and 111 flops, captures 96 of 96, lock capture 6 of 6
   * - four-state
     - pass: 134 output bits and the lock bit, 0 unknown samples
   * - flat-timing
     - pass: setup and hold met in func, load and shift at SS and FF, 0 unannotated, 0 uncut loops
   * - skew
     - pass: 56.1 ps in a tile and 74.0 ps across the macro at SS
   * - pulse-width
     - pass: widest pulse 186.5, 121.1 and 84.9 ps against W of 198, 129 and 90 ps at SS, TT and FF
   * - ir-sum, ir-maps
     - pass: VDD 1.18% and VSS 1.42% at 1.25 x virus power (1.31% at clock cells). The IR pictures
       in doc/ were written again
   * - mode-power, borrow, vt-share, tile-check
     - pass: load 15.86 mW and shift 3.20 mW at SS, worst borrow 22.6 ps of 60 at load SS, no SLVT
   * - top-arc-check, top-arc-path
     - pass: 1,376 arcs in the tables of SS, TT and FF, sums within 0.50 ps of flat timing
   * - view-check
     - fail on the first views: 12 cfg_data ports differ from flat timing by more than 6 ps at SS.
       Pass on views written for the driven edge (below)

The first view check failed at SS in every mode. The late views gave the cfg_data ports up to 6.9 ps
more setup slack than flat timing and ``cfg_data[10]`` 6.0 ps less hold slack::

   failure port cfg_data[10] setup view 752.4 flat 745.5 differ by +6.9
   failure port cfg_data[10] hold view 176.6 flat 182.6 differ by -6.0
   view-check FAIL pins=319/319,supply=2,pin_failures=0 func/SS:...,difference=+6.9/6 ...
     func/TT:...,difference=+4.1/6 ... func/FF:...,difference=+2.5/6

``write_timing_model`` gives each input's setup and hold check as one value, and the views were
written with no driver and no slew at the inputs, so that value held for an ideal edge. Flat timing
and the chip drive each input with the BUFx2 of the integration constraints, whose edge at
``cfg_data[10]`` is 19.7 ps (rise) at SS. Flat timing of func SS with an ideal edge at the cfg_data
ports and the BUFx2 elsewhere, in a scratch copy of the check's flat session, gave ``cfg_data[10]``
759.1 ps of setup slack against 745.5 ps with the BUFx2, so the edge alone is worth 13.6 ps there,
driver delay included. A scratch view of func SS with a 15 ps transition set on the cfg_data ports
moved their setup checks by 5.6 ps and their hold checks by the same the other way. The tolerance of
6 ps had been set for up to 5 ps of this effect (4.8 ps at release 1.3).

The hand-off now measures, at each corner on the routed top, the slew that the BUFx2 gives at every
data input (flow/handoff/input_slews.tcl, 10.6 to 19.7 ps at SS, 6.8 to 12.9 ps at TT, 4.9 to
9.2 ps at FF) and sets it as the input transition of the views' sessions. ``make handoff`` wrote
the 18 Liberty views again; the LEF, the integration constraints, the arc tables and the pin loads
came out byte-equal to the committed ones. ``make view-check`` then gave::

   view-check PASS pins=319/319,supply=2,pin_failures=0 func/SS:setup=121.0(reg_in),
     hold=113.7(fio_out),difference=+1.2/6 ... func/TT:...,difference=+0.9/6 ...
     func/FF:...,difference=+0.7/6 ... shift/FF:setup=5724.6(scan_out),hold=49.5(fio_out)

The largest difference of any port is now 1.2 ps at SS, 0.9 ps at TT and 0.7 ps at FF, against
6.9, 4.1 and 2.5 ps before. ``signoff run signoff/efpga_top.toml --only rebuilt,faults`` on the
committed views then passed rebuilt (29 of 29) and faults (3 of 3). The three faults that sign-off plants only at a
release, the view check's refusal of a late arc in an early view among them, were not run, since a
release run cannot be limited to some checks.

The integration notes' figures were read again from the same layouts and sign-off folders with
``make integration-figures`` (236 lines). The scan chains now hold 529, 111 and 111 flops in chains
0, 2 and 3, all three inverting, and the port references moved to other registers at every corner.
``make mode-power`` was run again after the record run, so that it compares with its power::

   MODE POWER PASS: load 15.86 mW, shift 3.20 mW, virus run 50.33 mW here against 52.10 mW in
   sign-off, at SS; 1.25 x load and shift below half the virus power (26.05 mW)
