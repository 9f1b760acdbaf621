Checks: tile arc tables in place
================================

The tile's arc tables were taken with every channel output loaded with 5 fF and every channel
input driven by a BUFx2, as the tile's constraints load and drive its ports. In place, a channel
output drives only the top's short wire and one repeater or fabric output register, and a channel
input is driven by a repeater or a fabric input register. Each exit row therefore read 11.6 to 15.8
ps longer at SS than the same exit in place (run record "Checks: arc tables of the top"), so a sum of
rows was optimistic for hold by that much for every tile that a route leaves, and the integration
notes took a margin off each exit row.

Fix
---

``make tile-pin-loads`` reads every channel pin of all eight tile placements from the final top, in
one session a corner with the top's extracted parasitics and the tile's view of that corner
(``flow/handoff/pin_loads.tcl``, called by ``scripts/arcs/top_pin_loads.py``). The load of an output
is the wire capacitance of the top's net and the capacitance of the pins that it drives, at the
smaller and the larger of their rise and fall values. The capacitance that the tile's view gives its
own output pin is left out, since the flat design has no such pin. An input gets the early and late
rise and fall slews at the tile pin. For each port the file ``efpga_tile_pin_loads_<corner>.csv``
keeps the lightest and heaviest load, or the fastest and slowest slews, of the eight placements,
with early bounds rounded down and late ones up.

``make arc-table`` reads the committed copy in ``views/`` and sets each channel output with
``set_load -min`` and ``-max`` and each channel input with ``set_input_transition -min`` and
``-max`` for rise and fall, so that one session gives the early columns at the lightest load and
the fastest slew and the late columns at the heaviest and slowest. The other ports keep the BUFx2
and 5 fF. Two behaviours of the timer shaped this. A ``set_load -min`` given after the design had
been timed left the minimum delays unchanged in a trial, while the same command before any timing
moved the exit buffer's delay from 39.7 to 26.8 ps, so the bounds are set first. A port with a
driving cell ignores ``set_input_transition``, so the channel inputs get none. The check of the
bounds file takes the expected ports from the package and refuses a missing, repeated or unparsed
row and an early bound above the late one.

.. list-table:: Bounds of the release 1.1 top
   :header-rows: 1

   * - corner
     - output load, lightest (fF)
     - output load, heaviest (fF)
     - input slew, fastest (ps)
     - input slew, slowest (ps)
   * - SS
     - 0.53 to 0.73
     - 0.89 to 1.85
     - 13.9 to 17.2
     - 14.5 to 29.8
   * - TT
     - 0.55 to 0.76
     - 0.92 to 1.89
     - 9.2 to 10.9
     - 9.6 to 18.6
   * - FF
     - 0.58 to 0.78
     - 0.96 to 1.95
     - 6.8 to 8.0
     - 7.0 to 13.3

Against the committed tables, only the rows that start or end at a channel port change. At SS every
exit row's minimum fell by 15.1 to 15.9 ps and its maximum by 9.1 to 12.3 ps. The turn rows from a
channel input moved by -1.75 to +0.08 ps (minimum) and -1.10 to +2.49 ps (maximum), and the
connection rows from a channel input by -0.51 to +0.68 and -0.89 to +4.31 ps. The register rows,
the turn rows between segment drivers and the other connection rows are unchanged to the last digit.

Order in make signoff
~~~~~~~~~~~~~~~~~~~~~

The bounds come from the top's layout, and the tile's tables, which the tile's sign-off holds, are
made before the top exists. The bounds are therefore a committed view. ``make arc-table``, the first
step of ``make signoff``, reads them from ``views/``, the hand-off writes them again from the final
top into ``build/handoff/``, and the top's sign-off holds the committed copy to the built one
(``[[rebuilt]]`` in ``signoff/efpga_top.toml``). The key of the arc-table step and of the tile's
sign-off includes the committed bounds. On a new layout the first run fails that rebuilt check once,
and ``make tile-pin-loads-commit arc-table handoff-commit`` commits the bounds, takes the tile's
tables from them and commits those with the other views, after which the run is resumed.

Check against flat timing
-------------------------

``make top-arc-path`` now sums three routes from the tables at SS, TT and FF and times each in the
flat session of both levels that the previous record describes, with every turn cut but those of the
route being timed:

.. list-table::
   :header-rows: 1

   * - route
     - rows
     - start and end
   * - east to west
     - register, exit (tile 2), link, two turns and an exit (tile 1), link, turn and connection
       (tile 0)
     - user register 12 of position 0 of tile (2, 0), out west on track 3, to the worst user
       register of position 1 of tile (0, 0), whose connection block takes input 5 at select 3
   * - north to south
     - register, turn and exit (tile 5), link, two turns and exit (tile 1), output
     - user register 9 of position 2 of tile (1, 1), out south on track 6, to fabric output 30
   * - fabric I/O
     - input, two turns and exit (tile 0), link, turn and exit (tile 1), output
     - fabric input 5 to fabric output 29, the route of the previous record

The user registers' pulses are made generated clocks as in the flat timing check, and the
connection row's selects are held by case analysis on its configuration latches. Each route is timed
in the same session after the previous one. The fabric I/O route gave the figures of the previous
record to the last digit, in a session of its own there. The check fails where the sum of minimum
delays exceeds the shortest flat path, or the sum of maximum delays falls below the longest, by more
than the tolerance, and where an exit row does so against any of its eight exits in place. A
missing row, rows that do not meet at their pins, an unannotated driver or a flat session that
finds no single path also fail it.

The tolerance is 0.5 ps. The exit in place is timed to the first pin of the top, so it includes the
top's wire up to that pin, which the top's link or output row counts again. That wire is what puts
the longest exits in place up to 0.29 ps above their tile rows below, and each row is rounded to
0.01 ps.

Run
---

The inputs are those of the release 1.1 build: the final tile and top, the tile's views and SPEF, and
the hand-off's netlists, top SPEF and top tables, copied into this build. The bounds were written by
``make tile-pin-loads`` (12 s a corner), the tables by ``make arc-table`` (8 min a corner, three
corners side by side), and the route check took about 4 minutes a corner. Every driver of the flat
design was annotated (``flat: annotation unannotated 0 partial 0``).

::

   PIN LOADS PASS: every channel port of the tile once at SS, TT, FF
   ARC TABLE PASS: 3680 arcs from the RTL, each once in every table; longest arc (ps) SS 929.2

.. list-table:: Sum of the rows less flat timing (ps, no derate), release 1.1 tables and tables in place
   :header-rows: 1

   * - corner
     - route
     - flat, min and max
     - release 1.1, min
     - release 1.1, max
     - in place, min
     - in place, max
   * - SS
     - east to west
     - 1461.35, 1880.41
     - -86.96
     - +52.00
     - -120.08
     - +30.28
   * - SS
     - north to south
     - 1035.31, 1223.14
     - **+28.89**
     - +22.98
     - -2.28
     - +1.83
   * - SS
     - fabric I/O
     - 758.63, 890.33
     - **+21.65**
     - +25.48
     - -10.15
     - +7.17
   * - TT
     - east to west
     - 981.66, 1266.54
     - -57.03
     - +41.44
     - -78.05
     - +26.70
   * - TT
     - north to south
     - 692.41, 823.73
     - **+18.37**
     - +15.43
     - -1.44
     - +1.19
   * - TT
     - fabric I/O
     - 510.22, 599.28
     - **+15.67**
     - +15.30
     - -4.62
     - +3.09
   * - FF
     - east to west
     - 713.25, 922.34
     - -41.08
     - +35.10
     - -55.66
     - +24.16
   * - FF
     - north to south
     - 499.43, 598.68
     - **+12.76**
     - +11.32
     - -1.03
     - +0.89
   * - FF
     - fabric I/O
     - 369.89, 437.00
     - **+11.71**
     - +10.58
     - -2.49
     - +1.45

A minimum sum must be at most zero and a maximum sum at least zero. The figures in bold break that
rule.

.. list-table:: Exit rows less the same exits in place, all 1,280 (ps)
   :header-rows: 1

   * - corner
     - release 1.1, min
     - release 1.1, max
     - in place, min
     - in place, max
   * - SS
     - +11.63 to +15.83
     - +8.96 to +12.88
     - -3.89 to -0.03
     - -0.28 to +3.20
   * - TT
     - +7.29 to +9.99
     - +5.85 to +8.55
     - -2.52 to -0.04
     - -0.28 to +2.10
   * - FF
     - +4.92 to +6.87
     - +4.13 to +6.17
     - -1.83 to -0.04
     - -0.29 to +1.51

The connection row ends at its cluster's worst user register for the maximum and takes the earliest
register for the minimum, so the route into a user register lies 56 to 120 ps below flat timing in
its minimum. Where a route ends at a fabric output, the minimum lies 1.0 to 10.2 ps below flat
timing, because a tile on it is loaded more heavily, or driven more slowly, than in the lightest
placement. The output register's setup and hold are equal in the tables and in the flat session.
The sums by edge are printed too but not judged, since a row's rise and fall refer to the edge at
its own end, and a route through the crossbar and a LUT does not keep its edge (east to west, the
rise sums lie 40 to 56 ps below flat timing in their maximum).

The check on the release 1.1 tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed tables of release 1.1 fail the check at every corner, by their exit rows and by the
minimum sums of both routes that end at a fabric output:

::

   $ make top-arc-path ARCS_TOP_PATH_TILE_TABLES=views ARCS_TOP_PATH_CORNERS=SS
   unsafe SS: 96 exit rows to a fabric output above the shortest delay in place, by up to +15.83 ps from g_row[0].g_col[3].u_tile/g_pos[1].g_cluster.u_cluster.u_sbox.g_dir[2].g_track[7].u_drive.u_segdrv/Y
   unsafe SS: 1184 exit rows to a repeater above the shortest delay in place, by up to +15.76 ps from g_row[1].g_col[3].u_tile/g_pos[3].g_cluster.u_cluster.u_sbox.g_dir[1].g_track[12].u_drive.u_segdrv/Y
   unsafe SS: north to south: early sum +28.89 ps above the shortest flat path
   unsafe SS: fabric I/O: early sum +21.65 ps above the shortest flat path
   TOP ARC PATH FAIL: 4 findings beyond flat timing by more than 0.50 ps on the unsafe side

At TT and FF the same four findings stand, the exits by up to +9.99 and +6.87 ps:

::

   unsafe TT: north to south: early sum +18.37 ps above the shortest flat path
   unsafe TT: fabric I/O: early sum +15.67 ps above the shortest flat path
   unsafe FF: north to south: early sum +12.76 ps above the shortest flat path
   unsafe FF: fabric I/O: early sum +11.71 ps above the shortest flat path

The tables in place pass at each corner. They were taken a second time by ``make arc-table`` with the
bounds of ``make tile-pin-loads``, equal byte for byte to the first, and ``make top-arc-path`` on them
(12 minutes for the three corners on two threads) repeated every figure above:

::

   $ make top-arc-path ARCS_TOP_PATH_TILE_TABLES=build/arc_make
   TOP ARC PATH PASS: 3 routes and every exit in place at SS, TT, FF, early sums at most and late sums at least flat timing within 0.50 ps

The bounds check refused each of four spoiled copies of the bounds:

::

   PIN LOADS FAIL: build/faults/pin_loads/drop/efpga_tile_pin_loads_TT.csv: 1 channel ports missing, first chan_w_out[7]
   PIN LOADS FAIL: build/faults/pin_loads/garble/efpga_tile_pin_loads_FF.csv:86: unparsed row chan_n_in[3],input,,,x9.1,6.80,7.49,7.38
   PIN LOADS FAIL: missing bounds build/faults/pin_loads/remove/efpga_tile_pin_loads_SS.csv
   PIN LOADS FAIL: build/faults/pin_loads/order/efpga_tile_pin_loads_SS.csv:54: an early bound above the late one

With the SS bounds missing, ``scripts/arcs/arc_table.py`` stopped before its session with ``ARC TABLE
FAIL: missing bounds``.

Not run
-------

The tables and bounds of this run were not committed, since the next layout writes them again. The
committed ``views/efpga_tile_arcs_*.csv`` are still those of release 1.1, and their first line
differs from what ``make arc-table`` now writes, so the tile's rebuilt check fails until they are
committed again. With the release 1.1 hand-off views copied into this build and the bounds put in
``views/`` for the run only, ``signoff run signoff/efpga_top.toml --only rebuilt`` passed all 27
items, the three bounds among them. Without the bounds in ``views/`` it failed with ``there is no
file views/efpga_tile_pin_loads_*.csv``. ``make handoff`` and the other sign-off checks were not
run. The top's tables written again by ``make top-arc-table`` after the change to ``arc_table.py``,
which they import, equal the committed ones. Entry rows were held to flat timing only on the five channel inputs that the routes enter, and
the slews come from the top's session, where a tile input is a lumped pin capacitance. Routes other
than these three were not timed flat.
