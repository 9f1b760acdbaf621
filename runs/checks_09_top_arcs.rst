Checks: arc tables of the top
=============================

The tile's arc-delay tables time a route through turns inside a tile, but a route that crosses
between tiles or reaches a fabric I/O register also passes the top's repeaters and the fabric I/O
registers' paths to and from the south tile pins, for which only ranges were given. ``make
top-arc-table`` now writes a table of the top for each corner, ``efpga_top_arcs_{SS,TT,FF}.csv``,
with one row for each of those arcs, and a check holds each table to the RTL.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - fails when
   * - ``top-arc-table``
     - ``scripts/arcs/top_arcs.py`` with ``flow/handoff/arcs_top.tcl``, one openroad session a corner
     - a tile pin that reaches no single tile pin or register input, a hop through no repeater or two,
       an unannotated driver, or any failure of the check below
   * - ``top-arc-check``
     - ``scripts/arcs/top_arcs.py`` on the committed tables
     - a table missing for SS, TT or FF, a line without its generator, an unexpected header, a field
       that does not parse, a row that the RTL does not ask for or that runs between other pins than
       the RTL connects, a row repeated or missing, a delay or clock arrival out of range
   * - ``top-arc-fault``
     - ``tests/faults/top_arcs_doctor.py``, then the check
     - any of three spoiled copies of the committed tables passing the check
   * - ``top-arc-path``
     - ``scripts/arcs/top_path.py`` with ``flow/handoff/arcs_top_flat.tcl``
     - a route whose rows do not meet at their pins, or a flat session that fails or finds no single
       path (it reports the differences and judges none)

The required rows come from the RTL: the package's tile rows and columns, tracks, grid columns and
fabric I/O count, and ``NS_TRACKS`` and ``EW_TRACKS`` of the top. Every tile channel output either
faces a neighbouring tile (a link row), turns around into the same tile at the array's edge or on
south tracks 12 to 19 (a turnaround row), or is a fabric output track (an output row), and each
fabric input track gets an input row. The check also holds each row's pins to the RTL's
connections, including the index of the fabric input or output register that it names.

Run
---

The inputs are those of the release 1.1 run: the final top and tile and the tile's views, copied
from that run's build once its layouts were final, and the top's SPEF of SS from that run's
hand-off. The SPEF of TT and FF was extracted here by the hand-off's own rule
(``make build/handoff/efpga_top_{TT,FF}.spef``) before that run had reached them, and both equal
the release run's files byte for byte, as they equal its SS file, since ASAP7 has one set of
extraction rules. The tile's tables used below are those of the same run, which equal the
committed ones.

::

   SS: 1376 rows, 96 input, 800 link, 96 output, 384 turnaround, longest input 118.0, link 42.0, output 55.8, turnaround 39.3 ps
   TT: 1376 rows, 96 input, 800 link, 96 output, 384 turnaround, longest input 76.6, link 27.4, output 37.2, turnaround 25.5 ps
   FF: 1376 rows, 96 input, 800 link, 96 output, 384 turnaround, longest input 53.6, link 19.5, output 27.6, turnaround 18.1 ps
   TOP ARC TABLE PASS: 1376 arcs from the RTL (96 input, 800 link, 96 output, 384 turnaround), each once in the tables of SS, TT, FF

A session takes about 15 s. The SS table written a second time was identical to the first.

.. list-table:: Ranges in the committed tables (ps, earliest to latest)
   :header-rows: 1

   * - rows
     - SS
     - TT
     - FF
   * - link (800)
     - 32.2 to 42.0
     - 22.4 to 27.4
     - 16.7 to 19.5
   * - turnaround (384)
     - 31.4 to 39.3
     - 21.9 to 25.5
     - 16.4 to 18.1
   * - input (96), clock pin to tile pin
     - 92.6 to 118.0
     - 62.6 to 76.6
     - 44.9 to 53.6
   * - output (96), tile pin to D
     - 39.7 to 55.8
     - 28.7 to 37.2
     - 22.4 to 27.6
   * - fclk at the fabric I/O registers
     - 642.7 to 694.0
     - 455.4 to 495.7
     - 347.1 to 381.4
   * - setup and hold of the output registers
     - 22.6 to 35.9, 1.2 to 13.9
     - 14.4 to 24.5, 2.9 to 10.3
     - 11.6 to 17.9, 0.3 to 8.2

The hops lie in the ranges that the integration notes give from the sign-off top, to 0.1 ps.

The check refuses each spoiled copy (``make top-arc-fault``):

::

   drop TT: exit 1: TOP ARC TABLE FAIL: build/faults/top_arcs/drop/efpga_top_arcs_TT.csv: 1 arcs missing, first ('link', 5, 's', 17)
   garble FF: exit 1: TOP ARC TABLE FAIL: build/faults/top_arcs/garble/efpga_top_arcs_FF.csv:540: unparsed max_ps 'x18.78'
   remove SS: exit 1: TOP ARC TABLE FAIL: missing table build/faults/top_arcs/remove/efpga_top_arcs_SS.csv
   top-arc-fault PASS: every spoiled table refused

Tables against flat timing
--------------------------

One route crosses a tile edge between two fabric I/O registers: fabric input 5 into tile (0, 0) at
``chan_s_in[5]``, east through the turns of positions 0 and 1 and out at ``chan_e_out[5]``, through
the repeater into tile (1, 0) at ``chan_w_in[5]``, south through the turn of position 0 and out at
``chan_s_out[5]`` to fabric output 29. Its eight rows (three of the top, five of the tiles) were
summed at SS, TT and FF and compared with a flat session of both levels (``make top-arc-path
ARCS_TOP_PATH_CORNERS='SS TT FF'``, about 4 minutes a corner): the hand-off netlists of the
top and the tile, linked flat, with the top's and the tile's SPEF joined at the tile pins as the flat
timing check joins them, fclk propagated from an ideal edge, no derate, and every turn cut except
the three of the route. The flat figure is the arrival at the output register's D pin less the
clock arrival at the input register's clock pin, for each edge at D. Every driver of the flat design
was annotated (``flat: annotation unannotated 0 partial 0`` at each corner).

.. list-table:: Sum of the route's rows against flat timing (ps, no derate)
   :header-rows: 1

   * - corner
     - min, rows
     - min, flat
     - difference
     - max, rows
     - max, flat
     - difference
     - by edge at D
   * - SS
     - 780.28
     - 758.63
     - +21.65
     - 915.81
     - 890.33
     - +25.48
     - +20.51 to +26.13
   * - TT
     - 525.89
     - 510.22
     - +15.67
     - 614.58
     - 599.28
     - +15.30
     - +13.65 to +16.95
   * - FF
     - 381.60
     - 369.89
     - +11.71
     - 447.58
     - 437.00
     - +10.58
     - +10.16 to +11.86

The output register's setup and hold were 26.76 and 12.38 ps at SS, 17.77 and 9.09 at TT and 15.52
and 7.79 at FF, in the table and in the flat session alike. Row by row at SS, for a rising edge at
D, the table less flat timing is -0.1 (input), -1.5 and 0.0 (turns of tile 0), +14.5 (exit of
tile 0), -0.1 (link), +0.3 (turn of tile 1), +10.8 (exit of tile 1) and +0.2 ps (output).

::

   SS: max table 915.81 flat 890.33 difference +25.48 ps
   SS: min table 780.28 flat 758.63 difference +21.65 ps
   FF: max table 447.58 flat 437.00 difference +10.58 ps
   FF: min table 381.60 flat 369.89 difference +11.71 ps
   TOP ARC PATH DONE: 8 rows summed against flat timing at SS, TT, FF, largest difference 25.48 ps

Setup and hold of the output register agree exactly, and so does every row of the top's table and
every turn row of the tiles, within 1.5 ps. The whole difference lies in the tiles' two exit rows,
which come out 9 to 15 ps too long at SS and 4 to 7 ps at FF. The tile's table is taken with each
channel output port loaded with 5 fF, as the tile's constraints load it, while in place the port
drives the top's short wire to a repeater or to the fabric output register's gate. The same flat
sessions timed all 1,280 exits of the eight tiles in place, from the segment driver through the
tile's output buffers to the first pin of the top:

.. list-table:: The tile's exit rows less the same exits in place (ps)
   :header-rows: 1

   * - corner
     - minimum delay
     - maximum delay
   * - SS
     - +11.6 to +15.8
     - +9.0 to +12.9
   * - TT
     - +7.3 to +10.0
     - +5.9 to +8.6
   * - FF
     - +4.9 to +6.9
     - +4.1 to +6.2

The 1,184 exits into a repeater and the 96 into a fabric output register differ alike.

So a sum of rows is pessimistic for setup by about one exit row's error for each tile that the route
leaves, and optimistic for hold by as much. The integration notes therefore have the fabric's tool
take 16, 10 and 7 ps at SS, TT and FF off each exit row's minimum delay in a hold check. Taking the
tile's table with the load that the top puts on each port would remove the error, but it would
change the tile's committed tables, which the tile's sign-off holds, so it was not done.

Sign-off's rebuilt check
------------------------

With the release run's hand-off views copied into ``build/handoff`` beside the new tables,
``signoff run signoff/efpga_top.toml --only rebuilt`` held the three committed tables equal to the
built ones:

::

   pass views/efpga_top_arcs_FF.csv: equals build/handoff/efpga_top_arcs_FF.csv
   pass views/efpga_top_arcs_SS.csv: equals build/handoff/efpga_top_arcs_SS.csv
   pass views/efpga_top_arcs_TT.csv: equals build/handoff/efpga_top_arcs_TT.csv

In the same run the committed LEF and bump sources passed, and the committed Liberty views and
integration constraints of the top did not equal the release run's (40 or 41 entries differ in each
Liberty view, the first ``reg_req`` setup at SS, 189.33 against 184.99 ps), so the check failed as a
whole. Those views are not written by these targets.

Not run
-------

``make handoff`` was not run end to end with the new tables in it, since its Liberty views take a
flat session of both levels at each corner. The tables were written by the same rule that it
calls, and ``make top-arc-table`` found them up to date. The testbench was not run, since it is
unchanged.
