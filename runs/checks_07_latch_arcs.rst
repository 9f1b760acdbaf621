Checks: user register arcs in sign-off, tried again
===================================================

The tile's constraints cut the D-to-Q arcs of the 64 user registers, because with them in place the
timer's latch iteration around the fabric's register loops did not end within an hour (design review
L2), and ``make borrow`` stands in for the borrowed time that the cut leaves out. The limit stays in
signoff/pending as a tool row. It was tried again on the routed tile of the clean full sign-off, with
signoff 1.6d, OpenSTA 3.1.0 and every switch-box turn arc cut as the constraints now do.

Method
------

A scratch copy of the project, on the same build, had the ``set_disable_timing -from D -to Q`` of the
user registers taken out of the tile's constraints (constraints/efpga_tile/fabric.tcl, section user
registers). Two runs were made on it, each with its own output folder:

::

   signoff run signoff/efpga_tile.toml --only slack -j 2
   signoff run signoff/efpga_tile.toml --only timing,power -j 3

A third run on the working checkout set the arcs by a mode variable in the sign-off configuration
instead, to confirm that sign-off's effective constraints then hold no cut on a user register (0 of
the 64 ``set_disable_timing`` lines, against 64 with the cut).

Results
-------

::

   PASS  slack        45 of 45 items passed, 229 s
   figures: period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.012576

The slack session ended in under four minutes. Its setup and hold met in every mode at SS and FF,
and every slack row of its tables (8,430 endpoints in func and load, 8,438 in shift, at SS and FF)
equals the run with the arcs cut. No register borrows enough to move a downstream endpoint's worst
slack.

The timing group's constraint audit did not end. It runs in a session of its own, which first times
the tile with the path exceptions (false paths, multicycles and maximum delays) held back. At func SS
it wrote no line of its log or table in over an hour of processor time, where the audit with the arcs
cut wrote its constraints after one minute and ended after eleven. The checks clocks, sdc, constrained
and exceptions depend on it. The run was stopped after 61 minutes of the audit. The power check had
passed by then with the arcs in place::

   PASS  power        4 of 4 items passed, 2319 s

Its power session took about a minute, after the 38 minutes of its activity simulation.

.. list-table::
   :header-rows: 1

   * - session, tile func SS
     - arcs cut (clean run)
     - arcs in place
   * - slack (sta)
     - about 1 min
     - about 1 min, equal slacks
   * - constraint audit
     - 11 min
     - no output after 60 min, stopped
   * - power
     - passes
     - passes, session about 1 min

Outcome
-------

The constraints keep the cut, the tool row stays in signoff/pending with these findings, and
``make borrow`` still stands in. Keeping the arcs for the slack session alone would need sign-off to
read other constraints in its audit, which its configuration does not offer.

Tried a third time
------------------

The row was tried again on the tile of release 1.1, still with signoff 1.6d and OpenSTA 3.1.0, in a
scratch copy whose tile constraints had the ``set_disable_timing -from D -to Q`` of the user
registers commented out, on a copy of the release run's tile build::

   signoff run signoff/efpga_tile.toml --only sdc -j 1 --out build/signoff_l2

The constraint audit of func SS started at 06:54 UTC. It had written nothing to its log or table
after 2 h 55 min of processor time (4 h of wall time at low priority beside the release run), when
it was stopped at 10:53. With the arcs cut, the release run's sdc check, which waits on the same
audit, passed 974 s after its sign-off began. The result is the same as before: the cut stays, the
tool row stays in signoff/pending, and ``make borrow`` still stands in (worst 13.8 ps of 60 at load
SS on the release 1.1 tile).

Tried a fourth time
-------------------

With signoff still at 1.6d, the row was tried once more on the tile of release 1.2, in a scratch copy
of commit f8ec78c with the same line commented out, on this machine's build of the record run::

   signoff run signoff/efpga_tile.toml --only sdc -j 1 --out out

The constraint audit of func SS started at 02:34 UTC on 2026-12-27, on one core at low priority
beside the release run and CI. Its log and table were still empty after 2 h 55 min of wall time and
2 h 29 min of processor time, when it was stopped at 05:29. The cut stays, the tool row stays in
signoff/pending, and ``make borrow`` still stands in.

Tried a fifth time
------------------

signoff was still 1.6d on 2026-12-27, when the row was tried again in the same way, on the tile of
release 1.2 in a scratch copy of commit c30a86a with the same line commented out, on the release
build::

   signoff run signoff/efpga_tile.toml --only sdc -j 1 --out out

The constraint audit of func SS started at 08:27 UTC on one core at low priority. Its log and table
were still empty after 3 h 0 min of wall time and 2 h 59 min of processor time, when it was stopped
at 11:27. The cut stays, the tool row stays in signoff/pending, and ``make borrow`` still stands in.

Tried a sixth time
------------------

With signoff still 1.6d, the row was tried again on 2026-12-27 in the same way, on the tile of the
release 1.3 record run's build (release 1.2's tile, byte for byte), in a scratch copy of commit
afc3dec with the same line commented out::

   signoff run signoff/efpga_tile.toml --only sdc -j 1 --out out

The run was started at 14:04 UTC at the lowest priority, beside the record run and the release run.
The constraint audit of func SS started at 14:24:15. At 17:32 it had taken 1 h 53 min of processor
time, with its log and table still empty. It ended at 18:24:15, 4 h 0 min after it began, and had
written neither, and sign-off went on to the audit of load SS. That one had also written nothing
after 1 h 14 min of processor time, when the run was stopped at 19:38. The cut stays, the tool row
stays in signoff/pending, and ``make borrow`` still stands in (worst 22.6 ps of 60 at load SS).

Tried a seventh time
--------------------

With signoff still 1.6d, the row was tried again on 2026-12-29 on the tile of release 1.5's build,
whose stage outputs are byte-equal to release 1.3's, in a scratch copy of commit 2dbf2a0 with the same
line commented out::

   signoff run signoff/efpga_tile.toml --only sdc -j 1

The run started at 00:22 UTC on one core. The constraint audit of func SS started at 00:28 and had
written neither its log nor its table after 1 h 50 min of wall time and 1 h 55 min of processor time,
when it was stopped at 02:18 to free the core for the top's hand-off. The cut stays, the tool row
stays in signoff/pending, and ``make borrow`` stands in.

Tried an eighth time
--------------------

With signoff still 1.6d, the row was tried again on 2026-12-29 on the same tile, in a scratch copy of
commit ceb29a6 with the same line commented out::

   signoff run signoff/efpga_tile.toml --only sdc -j 1 --out out

The run started at 05:34 UTC on one core at the lowest priority. The constraint audit of func SS
started at 05:42 and had written neither its log nor its table after 2 h 23 min of processor time at
08:29. It ended at 09:42, 4 h 0 min after it began, with both still empty, and sign-off went on to the
audit of load SS, which was stopped with the session. The cut stays, the tool row stays in
signoff/pending, and ``make borrow`` stands in (worst 22.6 ps of 60 at load SS, on the release 1.5
sign-off runs' folders).
