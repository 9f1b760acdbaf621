Top: spare cells, supply grid and fabric I/O clock of release 1.2
===================================================================

Release 1.2 adds spare cells to both levels, brings the top's own static drop under its 1.0% design
target, and moves the fabric I/O registers' clock for setup margin. These runs built the top with
``make top-bumps`` on this machine's build, first on the release 1.1 tile's views and then on the
tile with its spare cells, and timed the results with ``signoff run --only``. They are development
runs; the record and release runs of release 1.2 are separate.

Supply grid
-----------

Sign-off's IR check on the release 1.1 top (a pair of M8 and M9 straps every 10 um, 1.6 um wide) was
repeated outside sign-off with its own script and one group of layer or via resistances halved at
a time, to find where the drop lies:

.. list-table:: Top's own drop at the virus power, release 1.1 layout
   :header-rows: 1

   * - resistance halved
     - VDD
     - VSS
   * - none (sign-off)
     - 1.13%
     - 1.22%
   * - M8 and M9 sheet resistance
     - 0.78%
     - 0.83%
   * - M7 sheet resistance
     - 1.07%
     - 1.15%
   * - V7 and V8 cuts
     - 1.11%
     - 1.19%

Most of the drop is lateral on M8 and M9 between the bumps. Straps of 3.2 um stopped pdngen
(``PDN-0107 Width (3.2000 um) specified for layer M8 is greater than maximum width (2.0000 um)``),
so the metal went into more pairs: a pair every 5 um. The first such grid, 1.6 um straps 0.8 um
apart, broke the kit's spacing of 1.0 um between straps of 1 um or more (design review C-R1), and
the grid is now 1.5 um straps, 1.0 um apart, every 5 um. pdngen drops the edge pairs that would
stand outside the core. The bump footprints cover more straps, so the committed sources grow from
33 and 60 points to 99 and 90.

.. list-table:: Top's own drop at the virus power, sign-off's ir
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release 1.1, 1.6 um every 10 um
     - 1.13%
     - 1.22%
   * - 1.5 um every 5 um, release 1.1 tile's views, leaves regrouped per strip
     - 0.77%
     - 0.78%
   * - 1.5 um every 5 um, built leaves (run 6)
     - 0.62%
     - 0.78%

Fabric I/O clock
----------------

The worst top setup of release 1.1, +6.7 ps at SS, is a fabric input register into a tile's
``chan_s_in``, one cycle, set by the register's late clock. The fclk register branch now aims at a
lead of 35 ps over the tiles' latches and stops within half a delay step of it.

The first build with the lead gained only 3 ps at global route (-24.3 against -27.7 ps). The path
showed why::

   88.8    0.0  762.9 ^ u_fabric_io/fabric_in[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   1.4   39.6  109.8  872.7 v u_fabric_io/fabric_in[25]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)

The clock slew at the register was 88.8 ps (37.5 ps in release 1.1), and its clock-to-output 14 ps
longer. With the 12 spare flops of the south strip in, the tree builder's sink clustering gave one
leaf sinks from x = 128 to 268 um. In release 1.1 its leaves spanned up to 82 um. Three ways of
mending the leaves after the tree were tried, read by the clock tree stage's report of the branch's
widest register from the mean:

.. list-table::
   :header-rows: 1

   * - leaves
     - widest from the mean
   * - release 1.1, the tree builder's clustering
     - 24.1 ps
   * - regrouped after the tree along both strips, buffer at the group's centre
     - 20.5 ps
   * - regrouped per strip, leaves shared by sinks, one fclk spare flop in every west cluster
     - 111.5 ps
   * - regrouped along both strips, buffer beside a sink, same spare flops
     - 107.4 ps
   * - built before the tree along both strips, equalized by whole delay steps after it, one fclk
       spare flop in the west cluster nearest the clock control
     - 22.3 ps

Moving a leaf buffer after the tree leaves its input net as the tree builder balanced it, so a leaf
moved far, into the west strip, came 70 to 110 ps late; the fclk spare flops spread along the west
strip, up to 85 um from the clock control, added their own late leaf. The flow now builds the
branch's leaves first (``build_leaves`` in flow/efpga_top/cts.tcl): 19 leaves of 11 or 12 sinks in
order along the strips, each BUFx8 beside the sink nearest its group's centre. The tree builder
takes them as its sinks (a second run of it in the same session stops with ``CTS-0065``, so one run
takes both branches) and drives them from two long nets, which spread their arrivals from 514.1 to
554.9 ps; 13 delay buffers in front of the early leaves bring them to 535.5 to 570.6 ps. The
cfgclk tree hung one of its 529 sinks on a higher level, 48.5 ps early, so such a sink now joins
its nearest leaf.

Run 6, on the release 1.1 tile's views with the release 1.1 constraints, timed by
``signoff run --only slack,clocks,electrical,power,ir,equiv,placement,routing,grid,drc,lvs``:
11 of 11 checks passed, setup +33.3 ps at SS, hold +20.7 ps, power 52.09 mW, drop 0.62% and 0.78%.
Its flow ECO stage read ``SS setup 33.1 hold 71.2`` and ``FF setup 475.1 hold 24.2``. The branch
stopped at 723.0 against 773.9 ps of tile latch arrival at placement, a lead of 51 ps, the upper end
of the stop rule's range (design review C-R8).

Spare cells
-----------

Ten clusters of 19 cells at the top (190 cells, 2.0% of the top's 9,537) and two in the tile (38
cells). The placement log of the top::

   spares: spare_west_0, 19 cells at 9.612 39.103
   ...
   spares: spare_south_5, 19 cells at 332.27091666666666 6.21
   scan stitch: scan_in[0] to scan_out[0] through 528 flops on cfgclk
   scan stitch: scan_in[2] to scan_out[2] through 110 flops on fclk
   scan stitch: scan_in[3] to scan_out[3] through 109 flops on fclk

and of the tile::

   spares: spare_frame, 19 cells at 39.26003125 7.874375000000001
   spares: spare_pulse, 19 cells at 37.9285 31.2535
   stitch: chain scan_in to scan_out, 36 flops, first u_frame.data\[18\]$_SDFF_PP0_, last spare_pulse_sdfhx1_0

The tile with its spares routes as before: global route without overflow, 157,814 um of wire
against 157,634 um, and the same placed setup (0 ps, borrowing) and hold (-61.4 ps before repair)
as release 1.1. Equivalence and LVS pass at the top with the spares in (run 6).

On the tile with its spares and the constraints of release 1.2
--------------------------------------------------------------

The tile was rebuilt with its spare cells and the scan capture changes (``scan_en`` buffered at its
port and repaired for slew with the frame decode), at commit 974c625. ``signoff run --only`` of
placement, structure, lvs, crossings, equiv, electrical, parasitics, corners, routing, grid, drc and
slack passed every check but slack, which missed hold in shift mode on ``scan_en`` at every corner::

   fail hold/shift/SS: -0.017353 ns (at least 0), scan_en to u_frame.data[20]$_SDFF_PP0_/SE; 11 of 3740 endpoints miss

The tile's flow gave ``scan_en`` no budget, so its repair never timed that path; with the net now
buffered the SE pins see it 40 ps sooner than in release 1.1. The tile's ECO stage now times
``scan_en`` with the minimum of its shift budget and repairs hold to 10 ps. Its first attempt
repaired 3 buffers, and the router then stopped on 27 nets that nobody had touched::

   Error: checkConnectivity break, net frame_data[7]

since extraction had dropped the router's patches in that session. The repair now runs in a session
of its own on the routed database as read, with the first session's parasitics (commit 9765f4e)::

   eco: before, scan_en free, hold -17.4
   eco: 5 nets rerouted
   Completing 100% with 0 violations.
   eco: after setup 0.0 hold 17.0

``signoff run --only slack,electrical,equiv,lvs,routing,placement`` on that tile passed all but
slack, whose hold in shift is now met at SS and TT but not at FF::

   fail hold/shift/FF: -0.002083 ns (at least 0), scan_en to u_frame.data[26]$_SDFF_PP0_/SE; 2 of 3740 endpoints miss

The ECO stage loads SS alone, and its hold buffers on ``scan_en`` lose about 19 ps at FF, so its
margin went from 10 to 30 ps (commit 77d1816)::

   eco: 4 nets rerouted
   eco: after setup 0.0 hold 30.8

and ``signoff run --only slack`` on that tile passed at every mode and corner::

   PASS  slack        45 of 45 items passed, 130 s
   figures: period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.004016

The worst hold, +4.0 ps, is short of the specification's 10 ps design margin. The top was not
rebuilt on this tile.

The paths were then read on the routed tile before its ECO, with ``scan_en`` free, in one session a
corner. Every endpoint under 40 ps of hold was an input of the frame register, the same at both
corners, and FF was the lower:

.. list-table:: Hold on the routed tile before its ECO, ``scan_en`` free (flow timing, extracted)
   :header-rows: 1

   * - endpoints
     - SS
     - FF
   * - ``scan_en`` to eleven SE pins of ``u_frame.data``
     - -17.4 to -14.7 ps
     - -17.9 to -15.0 ps
   * - ``frame_data`` to the D pins of ``u_frame.data``
     - +34.9 ps and more
     - +4.4 to +8.7 ps

A hold buffer is slower at SS than at FF, so a repair that meets FF meets SS with more. The ECO
stage now repairs in one session at FF, every endpoint under 20 ps, in place of SS at 30 ps
(commit df7ed95). The router again reroutes the whole tile, with 759 violations after its first
pass and none after its seventh, in 29 minutes on 8 threads (the stage took 33 minutes)::

   eco: SS before, scan_en free, hold -17.4
   eco: FF before, scan_en free, hold -17.9, margin 20
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 64 hold buffers.
   eco: 127 nets rerouted
   eco: FF after setup 0.0 hold 19.4

``signoff run --only slack`` on the final tile of that commit::

   PASS  slack        45 of 45 items passed, 239 s
   figures: period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.023214

The worst hold is +23.2 ps at FF in every mode (``frame_data[11]`` to its register), +36.7 ps at TT
and +66.9 ps at SS, against +12.6 ps in release 1.1. ``make tile-final-timing`` reads a worst hold of
+66.9 ps at SS and +23.2 ps at FF in func and shift. The figures of the top above come from the tile
before its ECO.

The top built on that tile (before its ECO), with the constraints of release 1.2 and the bump
sources written from it, timed by ``signoff run --only slack,clocks,constrained,power,ir``::

   PASS  slack        45 of 45 items passed, 130 s
   PASS  power        4 of 4 items passed, 220 s
   PASS  clocks       24 of 24 items passed, 257 s
   PASS  constrained  26 of 26 items passed, 257 s
   PASS  ir           2 of 2 items passed, 410 s
   figures: power_mw=52.092 period_ns=1.111 setup_slack_ns=0.029239 hold_slack_ns=0.022612

and the flow's ECO stage::

   eco: SS setup 29.0 hold 70.7
   eco: FF setup 475.4 hold 23.5

.. list-table:: Top, release 1.1 against release 1.2 development run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 development
   * - setup at SS
     - +6.7 ps
     - +29.2 ps
   * - hold at FF
     - +15.6 ps
     - +22.6 ps
   * - own drop VDD, VSS
     - 1.13%, 1.22%
     - 0.63%, 0.78%
   * - power at the virus load
     - 52.03 mW
     - 52.09 mW

Not run on the release 1.2 layouts in these runs: sign-off's bench, gate-level simulation,
mutants, coverage, rebuilt and faults, the hand-off views, and the project's own checks (skew, flat
timing, scan shift, four-state, IR sum, view check, arc tables). They are the record run's.

Fabric I/O lead trimmed
-----------------------

The top was rebuilt on the tile after its FF repair (commit df7ed95). Whole delay steps stopped the
fclk branch at a lead of 18.8 ps (``clock tree: fclk step 6, tile latches 775.0 ps, top registers
756.2 ps``), and the flow's ECO stage read ``eco: SS setup 13.7 hold 64.8``, under the 20 ps design
margin. At the 51 ps lead of the first release 1.2 run the setup was +29.2 ps, but release 1.1's flat
timing puts the latches from 51.7 ps before their mean to 34.6 ps after it at SS (latch arrivals
583.8 to 670.1 ps, I/O registers 602.4 to 652.2 ps), so a lead of about 43 ps or more takes the
macro's fclk skew past 100 ps (design review C-R4 and C-R8). The clock tree stage now trims the lead
into 28 to 38 ps. On this layout one delay buffer went to LVT::

   clock tree: fclk lead 18.8 ps, window 28.0 to 38.0 ps
   clock tree: fclk fclk_register_delay_0 to BUFx4_ASAP7_75t_L, lead 31.2 ps (12.4 ps more)
   clock report: fclk, 219 top registers, mean 746.8 ps, min 724.5, max 762.7, widest from the mean 22.3 ps

and the flow's ECO stage then read::

   eco: SS setup 45.4 hold 65.5
   eco: FF setup 481.0 hold 23.5

A swap moves the lead by 12.4 ps here, more than the window's 10 ps, so a lead between 25.6 and 28 ps,
after the whole steps or after the extra step (from 46.2 to 48.6 ps), would be swapped past the
window, and the stage would then stop with an error rather than go on.

Spare outputs in the project's annotation checks
------------------------------------------------

The tile's pin loads on this top (``make tile-pin-loads``) stopped at the annotation check::

   PIN LOADS FAIL: SS: openroad exit 1: PIN LOADS FAIL: 160 drivers without parasitics and 0 partly annotated

The 160 drivers are the spare cells' free outputs, 16 a cluster (14 gate outputs and the TIEHI
output), which have no net, so extraction writes none. Ten of the project's timing scripts fail on
any unannotated driver. They now count the annotation with one procedure
(flow/common/annotation.tcl), which sets a listed driver aside only if it is a spare cell's output
with no net or with no other pin on its net, and fails when the report lists a different number of
drivers than it counts. On the final top with its SPEF it returns ``0 0 160`` (unannotated, partly
annotated, spare outputs set aside); with no SPEF read it returns ``11158 0 160``, which fails the
checks. In a flat session of both netlists with the joined SPEF, where the report names the tiles'
pins with escaped brackets and a cell's name carries its hierarchy, it returns ``0 0 416`` (160 at
the top and 32 in each tile), and ``219526 0 416`` with no SPEF read. The first version matched the
spare cells by a hierarchical search, which found only the top's, and stopped the hand-off's first
Liberty view with ``liberty: 256 unannotated and 0 partially annotated drivers``.

Top on the FF-repaired tile with the trimmed lead
-------------------------------------------------

The layouts of commit e83163e (tile flow of df7ed95, top flow of e83163e; the later commits change no
stage input), with the views of commit 2f9f37d, timed by ``signoff run signoff/efpga_top.toml --only
slack,ir -j 3`` in an output folder of its own::

   PASS  ir           2 of 2 items passed, 547 s
   figures: period_ns=1.111 setup_slack_ns=0.045332 hold_slack_ns=0.023525

.. list-table:: Top on the release 1.2 layouts (sign-off's slack and ir)
   :header-rows: 1

   * - item
     - value
     - at
   * - setup at SS, func and load
     - +45.3 ps
     - ``reg_req`` to ``u_loader/load_frames[11]``
   * - setup at SS, shift
     - +6.09 ns
     - ``scan_en`` to ``u_fabric_io/fabric_in[84]`` SE
   * - hold at FF, every mode
     - +23.5 ps
     - ``spare_south_0_sdfhx1_1/QN`` to ``u_fabric_io/fabric_in[12]`` SI
   * - hold at SS, shift
     - +58.9 ps
     - ``scan_en`` to ``u_cfg_reset.rst`` SI
   * - drop VDD
     - 0.68%, 4.27 mV
     - ``clkbuf_0_fclk_register_1_out`` (186.5, 10.5)
   * - drop VSS
     - 0.78%, 4.94 mV
     - tile (3, 1) (326.5, 143.2)

The fabric input registers' paths into the south tile pins, the worst setup of release 1.1, are no
longer the worst.

A ``make skew`` made beside the record run read 84.9 ps across the macro at SS, but it read the
netlists and SPEF of ``build/signoff``, which at that time still held an earlier development run's
top; the figure is not of these layouts and is withdrawn. The record run's own skew check, on these
layouts, fails (run record "Release 1.2: record run"):

   failure macro fclk skew 108.9 above 100
   skew FAIL SS:tile=56.0/48.0,macro=108.9/70.5,unannotated=0+0 TT:tile=36.7/35.2,macro=76.4/55.7,unannotated=0+0 FF:tile=26.1/28.2,macro=57.5/55.6,unannotated=0+0

.. list-table:: fclk arrivals at SS in the record run's skew check (ps, nominal, no derate)
   :header-rows: 1

   * - sinks
     - earliest
     - latest
     - mean
   * - 512 user register latches
     - 588.6
     - 680.8
     - 644.8
   * - 96 fabric input registers
     - 572.4
     - 633.4
     - 602.1
   * - 96 fabric output registers
     - 571.9
     - 633.3
     - 599.5

In flat timing the lead is 44.0 ps between the means, where the clock tree stage's estimate at
placement read 31.2 ps, and the I/O registers spread over 61.5 ps, where the stage read 22.3 ps from
the mean at most. The latches alone spread over 92.2 ps (release 1.1: 86.3 ps). With the spread as it
is, a flat lead of more than about 35 ps breaks the 100 ps limit, while the setup at SS wants a
lead of more than about 25 ps at the stage's estimate: at its 18.8 ps the flow read +13.7 ps. Both
bounds can hold only with a tighter I/O branch. Its leaves are equalized by whole delay steps of
33 ps, which leave them up to half a step apart, and the fabric input and output registers share
leaves along the strip, so they cannot be given different leads. Finer equalization of the leaves
(for example by the same LVT swap, about 12 ps) is the next attempt; it was not made in this session.

``make stage-compare DIGESTS=runs/digests/release_1.1.txt`` on this build: 9 of 30 stage outputs
equal release 1.1's. At the tile, synthesis, floorplan, pins, power grid, scan and global placement
are equal, and the first difference is the scan stitch stage, which places the tile's spare cells.
At the top, synthesis and floorplan are equal, and the first difference is the power grid stage, with
the new M8 and M9 straps. The tile's LEF is equal, since its outline and pins are unchanged.
