Clean full sign-off and release 1.0
===================================

Release 1.0 is judged on a build that the committed files make from nothing. Commit 4189eb9 was
cloned afresh beside the lock, ``build/`` was made a link to a new, empty cache folder, and
``make signoff`` was run in the background with the thread counts that the make files and
flow/common/signoff.sh pin (tile flow 8, top flow 4, tile sign-off ``-j 10``, top sign-off
``-j 12``, own checks 1 to 4).

The first command, ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` at 20:16:43 UTC, built the tile
to its views (34 min 45 s, detailed route 1,512 s) and the arc tables, and then the tile's sign-off
stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off compares a release's figures with runs/signoff.csv, so it refuses to record in the same
run. The run was stopped, with the top's flow through its clock tree. Commit a57c8a5 makes
flow/common/signoff.sh refuse the two settings together (seen to exit 2 with
``signoff: SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other``), and changes nothing else. The
clone was brought to that commit and the second command was run on the same build at 21:01:15:

::

   make signoff SIGNOFF_RELEASE=1
   make handoff

Make found every tile stage and the top's stages through the clock tree up to date, and ran the top
from global route on (route 1,116 s). Both sign-offs applied the release bars, compared their figures
with the committed record, and planted the release faults. No figure was recorded.

Verdicts
--------

::

   SIGNOFF PASS efpga_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna

Both reports have ``release: true``. ``lock`` passed at both levels, ``record`` passed on every figure
(21 and 22), and the top's ``rebuilt`` found the committed LEF, Liberty views, integration SDC and
bump sources equal to the ones just built, as the tile's did for the arc tables. The pending list
holds two rows with the project's own keys, neither of which covers a failing item, so neither kept
the release from passing: the L2 tool row (run record "Checks: user register arcs in sign-off,
tried again") and mutant 23 of the top.

.. list-table:: project faults planted by sign-off
   :header-rows: 1

   * - level
     - fault
     - caught as
   * - tile
     - ``turn_left_enabled``: one switch-box turn left out of the constraints' cut
     - the constraint check exited 1 with ``turn arcs left enabled``
   * - tile
     - ``pulse_wider_than_w`` (release): cluster 2's delay chain loaded at SS
     - the pulse-width check exited 2 with ``above W``
   * - top
     - ``hop_without_fphase``: a directed configuration whose hop captures on every edge
     - ``bench:run/test=user``, ``configuration breaks the fphase rule for hops``
   * - top
     - ``loaded_fclk_branch`` (release): the fclk branch of tiles (0,2) and (0,3) loaded 20 times at SS
     - the skew check exited 2 with ``macro fclk skew``
   * - top
     - ``clock_gate_drop``: a pulse gate 10 mV deeper in the generated two-level IR case
     - the IR sum exited 2 with ``summed at clock cells``

Project checks
--------------

``make signoff`` ended with ``signoff: 18 passed, 0 failed`` (exit 0), and ``make handoff`` then
found every view up to date (exit 0). The last lines of the project's checks:

::

   flat PASS func/SS:setup=0.0/0.0,hold=66.3/0.0,... func/FF:...,hold=15.6/0.0,... (every mode, 98,264 latch slews)
   view-check PASS pins=319/319,supply=2,pin_failures=0 SS:...,difference=+4.8/6,... TT:...,difference=+3.1/6,... FF:...,difference=+1.9/6,...
   skew PASS SS:tile=57.7/49.1,macro=86.5/56.8 TT:tile=37.9/36.4,macro=63.6/58.6 FF:tile=27.0/29.2,macro=49.3/59.9
   pulse PASS SS:widest=187.5/W198 TT:widest=121.7/W129 FF:widest=85.3/W90
   borrow: load SS registers 64, borrowing 7, worst 13.2 ps against 60.0, rounds 1, failing 0 pass
   check_floorplan: 10 passed, 0 failed
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103, capture 0 96/96, capture 1 96/96, capture 2 96/96 over 1106 shift cycles pass
   four-state: efpga_top 134 output bits, 755 fclk and 420 cfgclk cycles after both resets, 0 unknown samples pass
   IR SUM PASS: at 1.25 x virus power, worst VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%)
   VT SHARE PASS: SLVT 0.00% in efpga_tile, 0.00% in efpga_top with 8 tiles (limit 25%)
   ARC TABLE PASS: 3680 arcs from the RTL, each once in every table; longest arc (ps) SS 931.2, TT 639.6, FF 474.7

The IR pictures and both layout pictures were drawn again and equal the committed ones. Every figure
equals that of the clean run of commit 190cee8, and the view check's equals the one made on that
run's layouts with the same views (run record "Checks: hand-off views against the layout").

Reproduction
------------

Both final databases and the top's netlist are equal, bit for bit, to those of the clean full
sign-off of commit 190cee8 (run record "Clean full sign-off from an empty build"), and every committed
view in views/ equals the one that this run's ``make handoff`` wrote. Every recorded figure of both
levels matched the record, which therefore did not change.

.. list-table:: wall time (build/signoff_steps, time stamps of signoff.sh)
   :header-rows: 1

   * - step
     - from
     - to
   * - tile flow to its views, arc tables (first command)
     - 20:16:43
     - 20:57:27
   * - arc tables again (second command)
     - 21:01:16
     - 21:07:04
   * - tile sign-off (gatesim 5,018 s, mutants 5,001 s, drc 3,113 s), beside the top's flow from
       global route and ``make handoff``
     - 21:07:04
     - 22:31:41
   * - top sign-off (mutants 844 s, drc 801 s, faults 485 s), beside pulse width and borrow
     - 22:31:41
     - 22:53:54
   * - pulse width and borrow, beside the top's sign-off
     - 22:31:41
     - 22:53:54
   * - flat timing and the view check, side by side
     - 22:53:54
     - 23:07:41
   * - skew, floorplan check, scan shift, four-state, IR summing, IR pictures, SLVT share
     - 22:53:54
     - 22:58:18
   * - layout pictures; ``make handoff`` (nothing to do)
     - 23:07:41
     - 23:07:48
