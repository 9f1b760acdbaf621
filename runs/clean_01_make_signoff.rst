Clean full sign-off from an empty build
=======================================

The closure that counts is the one that the committed files reproduce. Commit 190cee8 was cloned
afresh, ``build/`` was made a link to a new, empty cache folder, and one command was run in the
background with the thread counts that the make files and flow/common/signoff.sh pin (tile flow 8,
top flow 4 on cores 8 to 11, tile sign-off ``-j 10``, top sign-off ``-j 12``, own checks 1 to 4):

::

   make signoff SIGNOFF_RECORD=1

It ran from 15:03:32 to 18:00:58 UTC, 2 h 57 min in all, and ended with ``signoff: 15 passed, 1
failed`` (make exit 2). The failed step is the IR pictures, not a check (see Project checks). Both
levels signed off, and every project check passed:

::

   SIGNOFF PASS efpga_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS efpga_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The clone stood outside the project's usual folder, so sign-off found no lock beside it and judged
``lock`` not applicable; ``signoff run ... --only lock`` passes in the working checkout on the same
limits (both files, both levels). ``record`` is not applicable because the run recorded its
figures (``--record``); the comparison with the committed record is below.

Wall time by stage
------------------

.. list-table:: tile flow (build/efpga_tile/logs, stage.sh's own times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 46 s
   * - floorplan, pins, grid, abstract, scan swap
     - 36 s
   * - global placement, stitch, repair, detailed placement
     - 110 s
   * - clock tree, global route
     - 92 s
   * - detailed route
     - 1,666 s
   * - ECO, fill and final database, GDS
     - 76 s
   * - abstract and timing views at SS, TT, FF
     - 272 s
   * - in all, to 15:41:54
     - 38 min 22 s

.. list-table:: top flow, beside the tile's sign-off (build/efpga_top/logs)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, grid
     - 71 s
   * - placement and scan chains
     - 62 s
   * - tile latency, clock trees and repair at SS and FF
     - 160 s
   * - global route and repair
     - 126 s
   * - detailed route
     - 1,219 s
   * - routed ECO (nothing to repair: SS hold +63.8 ps, FF hold +16.9 ps)
     - 20 s
   * - fill, final database, GDS, bump sources
     - 77 s

.. list-table:: sign-off and own checks (build/signoff_steps, time stamps of signoff.sh)
   :header-rows: 1

   * - step
     - from
     - to
   * - tile sign-off (gatesim 5,839 s, mutants 5,837 s, drc 3,012 s, bench 1,168 s of it)
     - 15:41:54
     - 17:19:17
   * - top sign-off (drc 902 s, mutants 939 s)
     - 17:19:17
     - 17:34:59
   * - pulse width, borrow, arc table, beside the top's sign-off
     - 17:19:17
     - 17:44:54
   * - floorplan check, scan shift, four-state
     - 17:44:54
     - 17:45:53
   * - flat timing
     - 17:45:53
     - 17:57:30
   * - skew, IR summing, IR pictures (failed), SLVT share, pictures
     - 17:57:30
     - 18:00:57

Reproduction
------------

The tile rebuilt bit for bit: every placement and routing database up to 10_groute.odb and the
final netlist, LEF and Liberty views equal those of the second sign-off's tile (md5). Only the GDS
differs, in the time stamp that the stream writer puts in its header. Its 19 recorded figures equal
runs/signoff.csv as committed, so the tile's record did not change.

The top's layout equals, database for database, the build of the run record "Top level: hold
repaired at both corners, and bump sources", made from the same flow before the commit. Against
the committed record (second sign-off, before the repair at both corners), five of its figures
moved, all from that change:

.. list-table:: efpga_top figures that moved (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - committed
     - this run
     - cause
   * - cell_area_um2
     - 1,097.64
     - 1,143.89 (+4.2%)
     - hold buffers at FF (891 and 467 in place of 552 and 156)
   * - hold_slack_ns
     - 0.002572
     - 0.015649
     - hold repaired at FF
   * - setup_slack_ns
     - 0.009612
     - 0.004915
     - fabric input register launch, see the run record of the hold repair
   * - power_mw
     - 51.9293
     - 52.0287 (+0.2%)
     - hold buffers
   * - wire_length_um
     - 87,070.5
     - 87,347.9 (+0.3%)
     - hold buffers

The cell area is beyond the record check's 2%, which is why the run recorded its figures: the
change was made on purpose and is recorded, not a drift of the build. No input was read from
outside the clone, and no stage was skipped (every stage ran, as the clean build folder held no
stamp).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - efpga_tile
     - efpga_top
   * - setup at SS
     - 0.0 ps (user registers borrow within the limit)
     - +4.9 ps (fabric_in[5] to tile chan_s_in[5])
   * - hold at FF
     - +12.6 ps
     - +15.6 ps (fio_in[35])
   * - power at the virus load (SS)
     - 6.18 mW
     - 52.03 mW, eight tiles of 6.18 mW included
   * - static IR drop at the virus load
     - 0.37% VDD, 0.35% VSS (limit 1.0%)
     - 1.13% VDD, 1.22% VSS (limit 1.4%), fed at the bumps
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (mutant 23 listed in signoff/pending)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - die area (goal)
     - 6,130.9 um2 (at most 6,131.0)
     - 66,616 um2 (at most 66,617.0)
   * - load throughput
     - \-
     - 1.00 cycle a word (at most 1.05)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict line (shortened)
   * - pulse width
     - ``pulse PASS SS:widest=187.5/W198,narrowest=140.2,borrow=76.0/60,mpw_margin=63.3 TT:widest=121.7/W129,...
       FF:widest=85.3/W90,...``
   * - borrow
     - worst 13.2 ps against 60 ps (load and func at SS, 7 of 64 registers borrowing), none at FF, pass
   * - arc table
     - ``ARC TABLE PASS: 3680 arcs from the RTL, each once in every table; longest arc (ps) SS 931.2, TT 639.6, FF 474.7``
   * - floorplan (placed tile)
     - ``check_floorplan: 10 passed, 0 failed``
   * - scan shift and capture
     - chains 32 (tile); 521, 256, 103, 103 (top); the 96 fabric input registers capture their reset
       value and fio_in, pass
   * - four-state
     - ``four-state: efpga_top 134 output bits, 755 fclk and 420 cfgclk cycles after both resets, 0 unknown samples pass``
   * - flat timing
     - ``flat PASS func/SS:setup=0.0/0.0,hold=66.3/0.0,... func/FF:...hold=15.6/0.0,... shift/SS:setup=7448.9/0.0,hold=40.8/0.0,...
       shift/FF:setup=7643.8/0.0,hold=15.6/0.0``, 0 unannotated, 98,264 gate inputs with latch slews
   * - skew
     - ``skew PASS SS:tile=57.7/49.1,macro=86.5/56.8 TT:tile=37.9/36.4,macro=63.6/58.6 FF:tile=27.0/29.2,macro=49.3/59.9``
   * - IR summing
     - ``IR SUM PASS: at 1.25 x virus power, worst VDD 1.83% (clock cells 1.64%), VSS 1.96% (clock cells 1.86%)``
   * - SLVT share
     - ``VT SHARE PASS: SLVT 0.00% in efpga_tile, 0.00% in efpga_top with 8 tiles``, 218,601 instances

The failed step was the IR pictures (``make ir-maps``), not a check::

   IR MAPS FAIL: drop of 12.4 mV is off the scale

Its colour scale stopped at six steps of 2 mV, and the summed drop at 1.25 times the virus power is
12.4 mV now that sign-off feeds the top at its bumps. The scale takes steps of up to 10 mV since, and
the three pictures were drawn again from this run's maps with ``make ir-maps`` pointed at its sign-off
folders. The run was not repeated for it.

What the run did not cover
--------------------------

The hand-off views, their check against the layout and the project faults landed after commit
190cee8 and were not part of this run; they were built and run afterwards on its layouts (run
records "Checks: hand-off views against the layout" and "Checks: worst paths by class"). The
top's own timing report at each corner (``make top-final-timing``) is not part of ``make signoff``;
on the same layout it equals sign-off's (run record "Top level: hold repaired at both corners, and
bump sources").
