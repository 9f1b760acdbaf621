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
