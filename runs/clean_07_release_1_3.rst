Release 1.3 from an empty build
===============================

Commit afc3dec was cloned afresh on this machine at 14:04 UTC on 2026-12-27, ``build/`` was made a
link to a new, empty cache folder, and the layouts were built at low priority beside the record
run (run record "Release 1.3: record run"), with HOME set to an empty folder. The record's figures
were committed at d96cf68, the clone was brought to it, and ``make signoff SIGNOFF_RELEASE=1``
started on the same build at 16:47:54. Its background ECO stage then failed at once (below), so
the flow was fixed at 3d03e4e and 1615ee9, the clone was brought to 1615ee9, and the ECO stage and
the hand-off were made there beside the tile's sign-off. Once the tile's sign-off had passed, the
first run was stopped and ``make signoff SIGNOFF_RELEASE=1`` was started again at 1615ee9 on the
same build, where a step runs again only if its key changed. ``make handoff`` followed.

Tools and host, as ``flow/common/provenance.py`` printed them at the start::

   OpenROAD   26Q2, /usr/local/bin/openroad
   Yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), /usr/local/bin/yosys
   Icarus     Icarus Verilog version 13.0 (stable) (v13_0), /usr/local/bin/iverilog
   Verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0, /usr/local/bin/verilator
   KLayout    KLayout 0.30.8, /usr/local/bin/klayout
   signoff    signoff 1.6d, /usr/local/bin/signoff
   processor  AMD EPYC, family 25 model 1, 15 processors
   extensions sse2 sse4_1 sse4_2 avx fma avx2 (not avx512f fma4)
   glibc uses sse2 sse4_1 sse4_2 avx fma avx2
   system     Linux 7.3.0-fc-v793, glibc 2.41

The layouts
-----------

The tile's detailed route was stopped once by the kernel's out-of-memory killer at 14:33 (8.4 GB
beside the record run's gate-level compilations) and started again at 14:51, at low priority and
first in line for the killer, so that the record run was never the one stopped. The tile reached
its views at 16:20 (detailed route 2,924 s, ECO 1,843 s) and the top its final stage at 16:47 (its
detailed route 1,089 s).

Before the release run began, ``make stage-compare`` against runs/digests/release_1.2.txt gave
``stage-compare PASS: 31 of 31 files equal``: every stage output of both levels up to the ECO is
release 1.2's, from an empty build.

Two faults of the ECO's flow
----------------------------

The release run's background ECO stage stopped in its first step::

   cp: cannot create regular file 'build/eco/final/efpga_top.blockages': No such file or directory
   eco_lock: failed, see build/eco/logs/eco_lock.log

eco/lock.sh copied the committed blockage list into a folder that no step had made yet; the
development build still had it from earlier trials (design review E9). Commit 3d03e4e makes the
folder first. The stage then ran in this build (17:08 to 17:11): one round, ``markers: no violation
on a changed net``, and a database byte-equal to the development build's (SHA-256 ea08adee...),
with the same DEF and netlist, and the same GDS once its time stamps are set aside.

Comparing the ECO's files with the development build showed a second fault (design review E10):
the ECO's synthesis netlist named its sources by the build folder's own path
(``../../var/cache/rel13_build/eco/src/...`` here, ``../../var/cache/mahaweli-build/...`` there),
so it differed between two builds of one commit. Commit 1615ee9 names the copy as
``build/eco/src`` in the netlist's source attributes; sign-off's equiv and rtl checks passed on the
rewritten netlist of the development build (6 of 6 items) before the run went on.

Neither fix touches a file that the tile's steps read: eco/ is outside the keys of the tile's
sign-off and of the arc tables. The hand-off was made at 3d03e4e beside the tile's sign-off (17:11
to 17:58).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end
   * - tile to its views (``make tile-views``; stopped once by the out-of-memory killer)
     - 14:04:40
     - 16:20
   * - top to its final stage (``make top-bumps``)
     - 16:20
     - 16:47:54
   * - first run at d96cf68: arc tables
     - 16:47:58
     - 16:54:09
   * - first run: tile sign-off with the release bars; the ECO stage failed in the background
     - 16:54:10
     - 18:32:11
   * - ECO stage and hand-off at 3d03e4e, beside the tile's sign-off
     - 17:08:10
     - 17:58:02
   * - run resumed at 1615ee9: arc tables and tile sign-off passed before with the same key; the
       ECO stage, hand-off and top stages up to date
     - 18:32:16
     - 18:32:23
   * - top sign-off with the release bars, beside pulse width and borrow
     - 18:32:25
     - 18:57:42
   * - project checks
     - 18:57:43
     - 19:36:44

Verdicts
--------

::

   SIGNOFF PASS efpga_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS efpga_top: 33 passed; not applicable: antenna

Both reports have ``release: true``. The tile's verdict is that of the first run, whose key the
resumed run found unchanged. The lock passed at both levels. The record passed on 21 figures at the
tile and 22 at the top, against runs/signoff.csv of the record run (commit d96cf68). The top's
``rebuilt`` passed 29 of 29 items and the tile's 3 of 3; the top's ``frozen`` passed 19 of 19 items
against the base database of this build: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 24. Faults passed 2 of 2 at the tile and 6 of 6 at the top::

   turn_left_enabled     the command exited with 1 and printed 'turn arcs left enabled'
   pulse_wider_than_w    the command exited with 2 and printed 'above W'
   clock_gate_drop       the command exited with 2 and printed 'summed at clock cells'
   top_arc_row_missing   the command exited with 2 and printed 'arcs missing'
   hop_without_fphase    caught by bench:run/test=user: BENCH FAIL ... configuration breaks the fphase rule for hops
   loaded_fclk_branch    the command exited with 2 and printed 'macro fclk skew'
   scan_en_arc_missing   the command exited with 2 and printed 'scan_en@fclk setup timed only in the flat design'
   late_arc_as_early     the command exited with 2 and printed 'hold view'

.. list-table:: Sign-off figures, release 1.3 record run against the release run
   :header-rows: 1

   * - figure
     - record run
     - release run
   * - tile hold slack at FF
     - +23.2 ps
     - +23.2 ps
   * - tile cell area, power
     - 2,965.6 um2, 6.18 mW
     - 2,965.6 um2, 6.18 mW
   * - top setup slack at SS
     - +26.3 ps
     - +26.3 ps
   * - top hold slack at FF
     - +23.5 ps
     - +23.5 ps
   * - top's own drop, worst rail
     - 0.78% (4.94 mV)
     - 0.78% (4.94 mV)
   * - top power
     - 52.11 mW
     - 52.11 mW
   * - top wire length
     - 87,863 um
     - 87,863 um
   * - top timed endpoints
     - 8,566
     - 8,566
   * - mutants, tile and top
     - 30 and 29 of 30
     - 30 and 29 of 30

Coverage was 100% of lines and branches at both levels, and DRC 0 violations at both.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - arc-table
     - pass (first run): 3,680 arcs a corner, longest 934.0, 637.8 and 473.7 ps at SS, TT and FF
   * - top-bumps, top-eco, handoff
     - pass: built in this build (the ECO stage and the hand-off at 3d03e4e, before the run was
       resumed), and the committed views rebuilt equal
   * - pulse-width
     - pass: widest 186.5, 121.1 and 84.9 ps against W of 198, 129 and 90 ps
   * - borrow
     - pass: worst 22.6 ps of 60 at load SS
   * - skew
     - pass: in a tile 56.0 ps (fclk) and 48.0 ps (cfgclk) at SS; across the macro 86.2 and 70.5 ps
       at SS, 58.9 and 55.7 ps at TT, 46.8 and 55.5 ps at FF
   * - tile-check
     - pass: 1 chain, 36 of 36 scan flops
   * - scan-sim
     - pass: chains of 528, 288, 110 and 109 flops, all 96 fabric input registers captured, LOCK at
       chain 0 position 184, 6 of 6 LOCK captures
   * - four-state
     - pass: 134 output bits and LOCK, 0 unknown samples
   * - ir-sum
     - pass: at 1.25 x the virus power VDD 1.18% (clock cells 0.98%), VSS 1.42% (clock cells 1.31%)
   * - ir-maps
     - pass: the three maps written again, equal to the committed ones; the top's own drop VDD 0.68%
       (4.28 mV), VSS 0.78% (4.94 mV)
   * - vt-share
     - pass: SLVT 0%
   * - top-arc-check
     - pass: 1,376 rows a corner
   * - top-arc-path
     - pass: three routes and every exit at SS, TT and FF, early sums at most and late sums at least
       flat timing within 0.5 ps
   * - flat-timing
     - pass: setup met in every mode, hold +65.9 ps at SS and +23.5 ps at FF in func and load,
       +51.5 ps at SS and +23.5 ps at FF in shift; every driver annotated, no uncut loop
   * - mode-power
     - pass: 15.83 mW in load and 3.19 mW in shift at SS, 50.33 mW for the virus run here against
       52.11 mW in sign-off
   * - view-check
     - pass: 319 of 319 pins as in the layout, every port of the 18 views within 4.8 ps of flat timing
       at SS, 3.0 ps at TT and 1.9 ps at FF (tolerance 6 ps), 0 failures
   * - tile-image, top-picture
     - pass: both pictures written again, equal to the committed ones

The resumed run ended at 19:36:44 UTC with ``signoff: 19:36:44 22 passed, 0 failed``, 5 h 32 min
after the empty build was started. ``make handoff`` on the same build then listed every hand-off
file and exited 0. The clone's checkout was clean afterwards: the pictures and IR maps that the run
writes into doc/ came out equal to the committed ones.

Stage digests
-------------

After the resumed run's ECO stage, ``make stage-digests`` on this build wrote the list that is
committed as runs/digests/release_1.3.txt (commit 6dfcae9). On this build, ``make stage-compare``
gives ``31 of 31 files equal runs/digests/release_1.2.txt`` and ``35 of 35 files equal
runs/digests/release_1.3.txt``; on the development build, 35 of 35 as well.
