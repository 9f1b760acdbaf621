Release 1.1 from an empty build
===============================

Release 1.1 adds hand-off views and checks to release 1.0 and changes no flow stage. It was built on
a new machine of the same size (15 cores, 47 GB), with no build left from earlier runs. Commit
284d6f6 was cloned afresh beside the lock, ``build/`` was made a link to a new, empty cache folder,
and the tile's flow was started at once (``make tile-views``, 05:55:55 UTC). While it ran,
flow/common/signoff.sh learned to resume (commits a865a1b to 3c460ef) and the clone was brought to
those commits, which touch no flow stage. ``make signoff SIGNOFF_RELEASE=1`` then ran on the same
build at 06:44.

The layouts of release 1.0 are not reproduced here
--------------------------------------------------

The first step wrote the tile's arc tables and passed, but its longest arcs differed from the
committed tables of release 1.0::

   ARC TABLE PASS: 3680 arcs from the RTL, each once in every table; longest arc (ps) SS 929.2, TT 637.5, FF 472.9

Release 1.0 gave 931.2, 639.6 and 474.7 ps. Of the 3,680 rows at SS, 3,339 differ, by up to 7.0 ps
(8.6 ps at FF), and 61 rows name another register as the worst path. The tile's sign-off would have
failed its ``rebuilt`` check on them, so the run was stopped at 07:07, the tables of this build were
committed (6c76a65), and the run was started again at 07:08 on the same build.

The flow repeats exactly on this machine. A second clone of 284d6f6, the commit of release 1.0,
with its own empty build rebuilt both levels to GDS at low priority beside the release run
(``make tile-views``, then ``make top-final``). Its tile's synthesized netlist, floorplan, global and
detailed route, final database and SS view, and its top's final database and netlist, have the same
SHA-256 as this run's, and so do both GDS files once their time stamps are set aside
(``make release-digests``, flow/handoff/digest.py). The GDS files themselves differ, in their time
stamps only. That build was stopped once in the tile's route, when memory ran short (below), and
carried on from that stage. The builds of release 1.0 are not on this machine, and no digest of
them was recorded, so its databases could not be compared by checksum. Its committed views show the difference instead: the tile's arc tables as above, and
the top's Liberty values by up to 6 ps (0.5%). The outline, pins, bump sources and cell areas are
unchanged, and the sign-off figures moved within the record's 2%:

.. list-table:: sign-off figures, release 1.0 (runs/signoff.csv) and release 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tile hold slack at FF
     - +12.58 ps
     - +12.45 ps
   * - tile wire length
     - 118,772 um
     - 118,770 um
   * - tile power
     - 6.178 mW
     - 6.177 mW
   * - top setup slack at SS
     - +4.92 ps
     - +6.68 ps
   * - top hold slack at FF
     - +15.65 ps
     - +15.58 ps
   * - top wire length
     - 87,348 um
     - 87,353 um
   * - top power
     - 52.029 mW
     - 52.029 mW

Digests of the release 1.1 layouts, for the next release to compare with:

::

   f5fa24be6fbe1af2070adf370d6a8954e35148525bbd7475e432fab78a64da71  build/efpga_tile/final/efpga_tile.odb
   4f0d2b870174b8daa7d4879f9e8e8f641d66778cc90f597e385fefd291f199b1  build/efpga_tile/final/efpga_tile.gds  (time stamps of 115 records set aside)
   73123e24a8d4d85e7cd506af6a1a676c36793718d79d77cf7dff737d15e1df99  build/efpga_top/final/efpga_top.odb
   1f81b4bfa7b38259110abe095561d47494310a2c7415b77c48dbf90f251de30c  build/efpga_top/final/efpga_top.gds  (time stamps of 161 records set aside)
   3d7591647ada8e98c0d039ea118711b06d4a6a4b2399341a52610e775b64fc11  build/efpga_top/final/efpga_top.v

The top's route killed
----------------------

At 07:34 the kernel's out-of-memory killer stopped the top's detailed route (8.0 GB), with the
tile's sign-off and a side build of the same tile running beside it. The side build was stopped.
The top's flow was started again by hand at 08:10 and routed in 20 minutes, and ``make handoff``
followed. So that the top's sign-off would not start before the top existed, ``make signoff`` was
stopped as soon as its tile step had passed (09:14). It was started again at 09:16 on the same
build, with the top's views of this build committed (1035b54). The arc tables and the tile's
sign-off were not run again, since their keys were unchanged::

   signoff: 09:16:14 arc-table passed before with the same key, not run again
   signoff: 09:16:15 tile passed before with the same key, not run again

That run ended at 10:00:52 with ``signoff: 19 passed, 0 failed`` and both levels at ``SIGNOFF PASS``
with the release bars, on the views of the 1.0 form.

The views of release 1.1
------------------------

The timing views of every mode with early and late arcs, the top's arc tables and the power in load
and shift were then merged (3ca6a8c and the commits before it). ``make handoff`` wrote the 18 views
by hand with six sessions side by side (``make -j6 handoff HANDOFF_CPUS=0-14``), since nothing else
ran, and ``make signoff SIGNOFF_RELEASE=1`` was resumed on the same build.
The last resume started at 10:21 at 3ca6a8c. The arc tables, the tile's sign-off, pulse width,
borrow and the tile's picture were skipped by their keys, and every other step ran.

Verdicts
--------

::

   SIGNOFF PASS efpga_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS efpga_top: 32 passed; not applicable: frozen, antenna

Both reports have ``release: true``. The lock passed at both levels. The record passed on 21 and 22
figures. The top's ``rebuilt`` passed 26 of 26 items: the LEF, 18 Liberty views, 3 integration
constraints, the bump sources and 3 arc tables. The tile's ``rebuilt`` passed its 3 arc tables.
Faults passed 2 of 2 at the tile and 5 of 5 at the top::

   clock_gate_drop       the command exited with 2 and printed 'summed at clock cells'
   top_arc_row_missing   the command exited with 2 and printed 'arcs missing'
   hop_without_fphase    caught by bench:run/test=user: ... configuration breaks the fphase rule for hops
   loaded_fclk_branch    the command exited with 2 and printed 'macro fclk skew'
   late_arc_as_early     the command exited with 2 and printed 'hold view'

Project checks
--------------

``make signoff`` ended with ``signoff: 20 passed, 0 failed``. ``make handoff`` then found every view
up to date and exited 0. The last lines of the project's checks:

::

   flat PASS func/SS:setup=0.0/0.0,hold=66.3/0.0,... func/FF:...,hold=15.6/0.0,... (every mode, 98,264 latch slews)
   view-check PASS pins=319/319,supply=2,pin_failures=0 func/SS:setup=134.4(reg_in),hold=122.0(fio_out),difference=+4.8/6,...
     shift/SS:setup=7471.2(scan_out),hold=109.8(scan_in),difference=+4.8/6 ... func/FF:...,hold=46.3(fio_out),difference=+1.9/6,
     clock_to_output=403.7..676.1 ... shift/FF:setup=7653.6(scan_out),hold=46.3(fio_out),difference=+1.9/6
   MODE POWER PASS: load 15.68 mW, shift 3.16 mW, virus run 50.20 mW here against 52.03 mW in sign-off, at SS; 1.25 x load and shift below half the virus power (26.01 mW)
   skew PASS SS:tile=57.5/48.9,macro=86.3/56.9 TT:tile=37.7/36.2,macro=63.5/58.5 FF:tile=26.9/29.0,macro=49.2/59.8
   pulse PASS SS:widest=187.5/W198 TT:widest=121.7/W129 FF:widest=85.3/W90
   borrow: load SS registers 64, borrowing 7, worst 13.8 ps against 60.0, rounds 1, failing 0 pass
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103, capture 0 96/96, capture 1 96/96, capture 2 96/96 over 1106 shift cycles pass
   four-state: efpga_top 134 output bits, 755 fclk and 420 cfgclk cycles after both resets, 0 unknown samples pass
   IR SUM PASS: at 1.25 x virus power, worst VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%)
   VT SHARE PASS: SLVT 0.00% in efpga_tile, 0.00% in efpga_top with 8 tiles (limit 25%)
   ARC TABLE PASS: 3680 arcs from the RTL, each once in every table; longest arc (ps) SS 929.2, TT 637.5, FF 472.9
   TOP ARC TABLE PASS: 1376 arcs from the RTL (96 input, 800 link, 96 output, 384 turnaround), each once in the tables of SS, TT, FF

The power in load and shift was first run by hand in the clone at 11:05, beside the view check,
because the script had queued it behind the view check. The step then read the same simulation and
ran only the power sessions. flow/common/signoff.sh now runs the two side by side (627ab4d). The
IR and layout pictures redrawn by the run equal the committed ones.

Wall time
---------

.. list-table:: time stamps of flow/common/signoff.sh and the logs (UTC)
   :header-rows: 1

   * - step
     - from
     - to
   * - tile flow to its views
     - 05:55:56
     - 06:44:01
   * - arc tables (first run, then again after the restart)
     - 06:44:01, 07:08:18
     - 06:52:20, 07:17:20
   * - tile sign-off (gatesim 6,907 s, mutants 6,942 s), beside the top's flow, which was killed at
       07:34 and routed again by hand from 08:10, and ``make handoff``
     - 07:17:21
     - 09:14:21
   * - top sign-off on the views of the 1.0 form, beside pulse width and borrow
     - 09:17:04
     - 09:45:20
   * - own checks of that run
     - 09:45:21
     - 10:00:52
   * - views of release 1.1, ``make -j6 handoff`` by hand
     - 10:12
     - 10:20:47
   * - top sign-off (faults 704 s)
     - 10:21:03
     - 10:49:36
   * - own checks, the view check on 18 views setting the time (about 5 minutes a mode and corner)
     - 10:49:38
     - 11:40:28

CI
--

``.ci/run`` from a fresh clone of 627ab4d with an empty home folder printed ``ci: 10 passed, 0
failed`` (11:28 to 11:38).
