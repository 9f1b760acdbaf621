mahaweli-efpga specification
============================

mahaweli-efpga is an embedded FPGA fabric of 512 four-input LUTs, built as a hard macro in ASAP7
for 900 MHz. Eight identical tiles are placed in an array of four columns and two rows. Each tile
holds four clusters, and each cluster holds eight fracturable LUT4 pairs with two pulsed-latch user
registers per pair. Clusters connect to unidirectional channels of 40 tracks through connection
blocks and a switch box. The top level around the array loads the configuration from a compressed
stream, registers the 96 fabric inputs and 96 fabric outputs, repeats every track that crosses
between tiles, and serves a register port. The design is signed off at two levels, ``efpga_tile``
(hardened once and placed eight times) and ``efpga_top``.

Every truth-table bit and every mux select is a latch placed beside the logic that it drives. The
configuration is written in 32-bit frame words while the fabric clock is stopped, so the
configuration latches are static whenever the fabric runs.

What is seen at the ports and registers, cycle by cycle, is specified in :doc:`interface`.

Size parameter
--------------

The number of clusters in a tile, ``CLUSTERS``, is set by the macro ``EFPGA_CLUSTERS`` (default 4)
in the package ``efpga_pkg``, so the hardened tile is instantiated without a parameter override.
The design elaborates at 3, 4 and 5. Clusters fill a grid of cluster positions in row order, with
position p = y * GRID_COLS + x (x from west to east, y from south to north). A position without a
cluster keeps its switch box, so the channels stay continuous, and the register inputs of that
switch box are 0.

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - grid (columns x rows)
     - positions
     - fabric cluster columns
     - fabric I/O tracks per column
     - frames
     - channel tracks on north and south tile edges
   * - 3
     - 2 x 2
     - 4
     - 8
     - 12
     - 864
     - 40 in, 40 out
   * - 4 (baseline)
     - 2 x 2
     - 4
     - 8
     - 12
     - 864
     - 40 in, 40 out
   * - 5
     - 3 x 2
     - 6
     - 12
     - 8
     - 1296
     - 60 in, 60 out

The east and west tile edges always carry 40 tracks in and 40 out. The rest of this document
describes the baseline.

Cluster
-------

A cluster has 20 inputs ``cin[19:0]`` and 16 register outputs ``q[15:0]``. Inputs 0 to 9 come from
the connection block CBX and inputs 10 to 19 from CBY. There is no combinational path through a
cluster, because every cluster output and every crossbar feedback is a register output. Every
timing path in the fabric is therefore one LUT level between user registers, and a combinational
loop can close only through switch-box turns.

LUT pair
~~~~~~~~

Pair p (0 to 7) has inputs a, b, c, d and e, two 16-bit truth tables TA and TB and a mode bit M.

.. list-table::
   :header-rows: 1

   * - mode
     - output A
     - output B
   * - split (M = 0)
     - TA[{d,c,b,a}]
     - TB[{e,c,b,a}]
   * - LUT5 (M = 1)
     - e ? TB[{d,c,b,a}] : TA[{d,c,b,a}]
     - TB[{d,c,b,a}]

In split mode the pair is two LUT4s that share a, b and c. In LUT5 mode output A is a five-input
function and output B remains available as the LUT4 of table TB.

User registers
~~~~~~~~~~~~~~

Register q[2p] takes output A of pair p and q[2p+1] takes output B. Each register is a pulsed
latch (DHLx1) whose D input passes through a hold delay cell (HB4xp67). The latch is transparent
for the pulse of width W that follows each rising fabric clock edge.

The two registers of a pair share one clock gate on the cluster pulse, whose enable is
``frst | sel_en``. The pair's enable select ES selects ``sel_en``:

.. list-table::
   :header-rows: 1

   * - ES
     - sel_en
     - the pair's registers load at
   * - 0
     - 1
     - every fabric edge
   * - 1
     - fphase
     - every second fabric edge
   * - 2
     - cin[18] & fphase
     - fabric edges with fphase = 1 at which cin[18] is 1
   * - 3
     - cin[19] & fphase
     - fabric edges with fphase = 1 at which cin[19] is 1

The enable is sampled at the rising edge of the pulse, as in any integrated clock gate. A value
launched at edge N therefore decides whether the register loads at edge N+1, and "fphase = 1 at
edge N+1" means that the fphase net is 1 in the cycle before edge N+1. A routed enable (ES 2 or 3)
is ANDed with fphase in the gate's enable, so it can act only on edges at which fphase is 1. This
keeps a routed enable from loading a register on an edge where a channel hop has had only one
cycle.

While the fabric reset ``frst`` is 1, the register D input is the register's init bit instead of
the LUT output, and the clock gate is open. Every fabric edge in reset therefore loads the init
values.

Crossbar
~~~~~~~~

The crossbar has 40 outputs, x[5p + i] for pair p and pair input i (0 a, 1 b, 2 c, 3 d, 4 e). Each
output is a mux of the 20 cluster inputs and the 16 register outputs with a 6-bit select s.

.. list-table::
   :header-rows: 1

   * - select s
     - source
   * - 0 to 19
     - cin[s]
   * - 20 to 35
     - q[s - 20]
   * - 36 to 63
     - constant 0

Channels and connection blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tracks are unidirectional and span one cluster. Cluster (x, y) owns the switch box SB(x, y) at its
north-east corner, the horizontal segment h(x, y) along its north side and the vertical segment
v(x, y) along its east side. A segment has 40 tracks. Track i of the eastbound (horizontal) or
northbound (vertical) direction has number i, and track i of the westbound or southbound
direction has number 20 + i.

CBX drives cluster inputs 0 to 9 from h(x, y). CBY drives inputs 10 to 19 from v(x, y). Each input
j (0 to 9 within its block) has a 4-bit select s and reads track (4j + s) mod 40 of its segment.
The window of each input starts four tracks after the previous one, so every track reaches exactly
four inputs of each block.

Switch box
~~~~~~~~~~

SB(x, y) has four sides. Its west side is the east end of h(x, y), its east side the west end of
h(x+1, y), its south side the north end of v(x, y) and its north side the south end of
v(x, y+1). It drives 80 outgoing tracks, 20 per side, numbered t = 20D + i for direction D (north
0, east 1, south 2, west 3) and track index i. Each outgoing track is an 8:1 mux with a 3-bit
select:

.. list-table::
   :header-rows: 1

   * - outgoing side
     - select 1
     - select 2
     - select 3
   * - north
     - from east
     - from south (straight)
     - from west
   * - east
     - from north
     - from south
     - from west (straight)
   * - south
     - from north (straight)
     - from east
     - from west
   * - west
     - from north
     - from east (straight)
     - from south

Selects 1 to 3 take incoming track i of the named side. Select 0 gives constant 0, and selects 4
to 7 give register q[4 * (i mod 4) + select - 4], so every register can reach five tracks of each
side.

Each of the three track inputs of a mux passes one turn cell (module ``efpga_turn``, an AND2x2
whose A input is the incoming track and whose B input is the decoded select). There are 240 turn
cells in a switch box and 960 in a tile. The mux output drives its track segment through one
segment driver (module ``efpga_seg_driver``, a BUFx2), 80 per switch box. The turn cells are the
only arcs at which timing loops are cut, and the segment drivers are the points through which the
channel-hop multicycle is written (see Timing model).

Pulse generator
~~~~~~~~~~~~~~~

Each cluster has one pulse generator (module ``efpga_pulse_gen``) built from instantiated cells. A
clock gate (ICGx1) on the tile's fclk, enabled by the cluster enable bit and not ``scan_mode``,
gives the gated clock. A chain of three HB2xp67 delay cells and an inverter delay and invert it,
and an AND2 of the gated clock and the delayed inverse gives a pulse of width W after each rising
fclk edge. A cluster whose enable bit is 0 receives no pulse, so its registers hold.

Tile
----

Channel geometry
~~~~~~~~~~~~~~~~

The tile is a grid of 2 x 2 cluster positions (3 x 2 at five clusters). Each tile edge carries
one segment end per cluster column (north and south) or cluster row (east and west), with 20 tracks
in and 20 out. The port slices are:

.. list-table::
   :header-rows: 1

   * - port slice
     - tracks
   * - ``chan_w_in[20y +: 20]``
     - drive the eastbound tracks of h(0, y)
   * - ``chan_w_out[20y +: 20]``
     - the westbound tracks of h(0, y), driven by SB(0, y)
   * - ``chan_e_out[20y +: 20]``
     - the eastbound tracks leaving SB(GRID_COLS-1, y)
   * - ``chan_e_in[20y +: 20]``
     - westbound tracks into the east side of SB(GRID_COLS-1, y)
   * - ``chan_s_in[20x +: 20]``
     - drive the northbound tracks of v(x, 0)
   * - ``chan_s_out[20x +: 20]``
     - the southbound tracks of v(x, 0), driven by SB(x, 0)
   * - ``chan_n_out[20x +: 20]``
     - the northbound tracks leaving SB(x, GRID_ROWS-1)
   * - ``chan_n_in[20x +: 20]``
     - southbound tracks into the north side of SB(x, GRID_ROWS-1)

A segment that ends at a tile edge continues in the neighbouring tile through the top's repeater,
so the west segment h(0, y) of a tile is driven by the easternmost switch box of the tile to its
west. The connection blocks of a tile read only segments that start or end inside the tile, and the
tracks into the east and north sides of the last switch boxes are read by those switch boxes alone.

Frame interface
~~~~~~~~~~~~~~~

The frame bus enters on the south edge: ``frame_data[31:0]``, ``frame_addr[7:0]`` (position in bits
7:5, word in bits 4:0) and ``frame_we``, all driven by the top's frame-bus register on cfgclk.
The tile registers ``frame_data`` in its frame register of 32 scan flops (its only flops besides
the 4 spare flops), reset
to 0 by ``crst``. Each frame word has its own clock gate (ICGx1) on cfgclk beside its 32 latches,
with the enable

``frame_we & (frame_addr == word address) & ~crst & ~scan_mode``

decoded from the input ports. The configuration latches (DHLx1) are transparent while their gated
clock is high.

.. list-table:: Write of data D to word A
   :header-rows: 1

   * - cfgclk
     - top frame-bus register
     - tile
   * - edge N-1
     - takes frame_we = 1, frame_addr = A, frame_data = D
     - the gate of word A sees its enable during the low phase before edge N
   * - edge N
     - takes the next write or frame_we = 0
     - the frame register takes D, and the gate of word A opens for the high phase
   * - N + 1.0 ns (falling edge)
     -
     - the gate closes and the latches of word A hold D
   * - edge N+1
     -
     - the frame register takes the next data, a half period after the latches closed

The write therefore has half a cfgclk period from the frame register to the closing latch, and the
hold margin is a full half period. Words are written at one per cycle, in any order, and a word may
be written in consecutive cycles. A write whose enable is removed by ``crst`` before edge N is not
performed at all, and a write whose gate has opened is completed, so a reset never leaves a word
partly written. Configuration latches have no reset, and their content is undefined until written.

Frame map
~~~~~~~~~

Each position has 27 words at word addresses 0 to 26. Bit 0 is the least significant bit of
``frame_data``. Words 17 to 26 hold a flat field F of 320 bits, word w holding
F[(w-17)*32 +: 32]. F[4j+3:4j] is the connection-block select of cluster input j (0 to 19), and
F[80+3t+2 : 80+3t] is the switch-box select of outgoing track t = 20D + i.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 2p (p = 0 to 7)
     - [15:0]
     - TA of pair p
   * -
     - [31:16]
     - TB of pair p
   * - 2p+1 (p = 0 to 7)
     - [6i+5:6i], i = 0 to 4
     - crossbar select of pair input i (a to e) of pair p
   * -
     - [30]
     - mode bit M of pair p
   * -
     - [31]
     - word 1: cluster enable. Words 3, 5, 7, 9, 11, 13 and 15: unused
   * - 16
     - [15:0]
     - init value of q[15:0], bit r for q[r]
   * -
     - [17+2p:16+2p]
     - enable select ES of pair p
   * - 17
     - [31:0]
     - F[31:0]: CB selects of inputs 0 to 7
   * - 18
     - [31:0]
     - F[63:32]: CB selects of inputs 8 to 15
   * - 19
     - [15:0], [31:16]
     - F[79:64]: CB selects of inputs 16 to 19. F[95:80]: SB tracks 0 to 4 and bit 0 of track 5
   * - 20
     - [31:0]
     - F[127:96]: SB bits 2:1 of track 5, tracks 6 to 15
   * - 21
     - [31:0]
     - F[159:128]: SB tracks 16 to 25 and bits 1:0 of track 26
   * - 22
     - [31:0]
     - F[191:160]: SB bit 2 of track 26, tracks 27 to 36, bit 0 of track 37
   * - 23
     - [31:0]
     - F[223:192]: SB bits 2:1 of track 37, tracks 38 to 47
   * - 24
     - [31:0]
     - F[255:224]: SB tracks 48 to 57 and bits 1:0 of track 58
   * - 25
     - [31:0]
     - F[287:256]: SB bit 2 of track 58, tracks 59 to 68, bit 0 of track 69
   * - 26
     - [31:0]
     - F[319:288]: SB bits 2:1 of track 69, tracks 70 to 79

A cluster uses 857 of its 864 bits: 256 truth table, 8 mode, 16 init, 16 enable select, 240
crossbar, 80 connection block, 240 switch box and 1 cluster enable. Unused bits need no latch. An
empty position implements words 17 to 26 (its connection-block selects may be
left out, since nothing reads them). Writes to unimplemented words are accepted and have no
effect.

Top
---

Tile array
~~~~~~~~~~

Tile (c, r) has c = 0 to 3 from west to east and r = 0 to 1 from south to north, is placed in R0,
and is instantiated as ``g_row[r].g_col[c].u_tile``. Its tile index is r * 4 + c. Every track that
crosses between tiles passes exactly one repeater (module ``efpga_repeater``, a BUFx4) in the
channel:

* ``chan_e_out`` of tile (c, r) drives ``chan_w_in`` of tile (c+1, r), and ``chan_w_out`` of tile
  (c+1, r) drives ``chan_e_in`` of tile (c, r), index for index.
* ``chan_n_out`` of tile (c, 0) drives ``chan_s_in`` of tile (c, 1), and ``chan_s_out`` of tile
  (c, 1) drives ``chan_n_in`` of tile (c, 0).

On the north, east and west edges of the array, every outgoing track turns around through one
repeater into the incoming track of the same index of the same tile (``chan_n_out[j]`` to
``chan_n_in[j]``, and likewise east and west). A route that leaves the array on those edges
therefore comes back in the opposite direction on the same track index.

On the south edge, fabric cluster column g = c * GRID_COLS + x has IO_PER_COL = 12 fabric I/O
tracks (8 at five clusters). For track index i below IO_PER_COL, ``chan_s_in[20x + i]`` is driven
by fabric input register g * IO_PER_COL + i, and fabric output register g * IO_PER_COL + i takes
``chan_s_out[20x + i]`` with no repeater between register and tile pin. The other tracks turn
around through a repeater as on the other edges. There are always 96 fabric inputs and 96 fabric
outputs.

Fabric I/O
~~~~~~~~~~

The 96 input and 96 output registers sit in the south strip on the ungated fclk and reset to 0 by
the fclk reset. Input registers load at every fclk edge. Output registers load at every fclk
edge at which the root gate passes an edge to the tiles (``gate_en`` = 1) and hold otherwise, so
they hold from the stop before a load until the fabric restarts. An output register is always one
fabric edge behind the user register that drives it, and a pause neither drops nor repeats a value.

Loader
~~~~~~

The loader runs on cfgclk and writes one frame word per cycle. Its pipeline is:

#. stream skid buffer, which registers ``cfg_ready`` so that it does not depend on ``cfg_valid``
#. header unit, which takes the three header words and checks them
#. word packer, which appends each payload word of a coded stream behind the bits left in the
   bit window
#. codeword parser, which decodes one codeword per cycle from the head of the bit window (raw
   payload words bypass the window and the parser)
#. run expander, which repeats a run's pattern word once per cycle for the run's length
#. frame counter, which steps the global frame index and its tile, position and word
#. frame-bus register, which drives ``frame_data`` and ``frame_addr`` to all tiles and one
   ``frame_we`` strobe per tile

A load runs from the acceptance of a correct sync word. When the whole header has passed its checks,
the loader clears VALID, asks the fclk domain to stop the fabric and sends no frame until the stop
is acknowledged. A frame is sent at the cfgclk edge at which the frame-bus register takes it, and it
is in its latches half a period after the next edge. When the load completes, VALID is set and a
restart with fabric reset is requested. The run request rises at least two cfgclk edges after the
last frame is sent, so every configuration latch has closed before the first fabric edge. Errors,
aborts and the register commands are specified in :doc:`interface`.

Single-frame writes from the register port use the same frame-bus register. They are accepted only
while no stream load runs and the fabric is stopped, so they never meet a stream frame on the bus.

The register port holds the configuration lock (CONTROL[4]). While it is set, the skid buffer's
``cfg_ready`` is held at 0 and single-frame writes are refused, so that no configuration latch can
change until the cfgclk reset clears it.

Fabric clock control
~~~~~~~~~~~~~~~~~~~~

The fclk domain holds the root clock gate of the tiles' fclk, the fabric reset sequence and the
phase flop. It is controlled from cfgclk by a four-phase handshake:

* The cfgclk side keeps a register ``run_req``. It follows ``want_run`` = VALID & RUN, but may
  change only while the synchronized echo from the fclk side equals it. At each cfgclk edge at which
  it equals the synchronized echo, it takes ``want_run`` of the cycle before, unless a restart with
  fabric reset is pending.
* ``rst_req`` asks for a restart with fabric reset. A restart with fabric reset is pending from a
  completed load or an accepted START until the fclk side acknowledges it. While one is pending,
  ``rst_req`` rises at the edge at which ``run_req`` would rise, ``run_req`` rises at the next, and
  ``rst_req`` is held until the echo shows 1. If the fabric is running when a START is accepted,
  ``run_req`` first falls and the fabric stops, and the restart follows.
* The fclk side samples ``run_req`` and ``rst_req`` through two-flop synchronizers of their own.
  Because ``rst_req`` leads ``run_req`` by a cfgclk cycle, the fclk side sees it no later than the
  run request. A rise of the synchronized ``rst_req`` while the fclk side is STOPPED and has not
  seen the run request sets ``needs_init``, so the restart keeps its fabric reset even when
  ``rst_req`` is withdrawn before the run request arrives. Only the rise counts, so that a request
  still falling just after a stop adds no reset.
* The echo rises when the fclk side takes a run request of 1 and falls when it returns to STOPPED
  or, while STOPPED, sees ``run_req`` at 0. While the fclk reset holds, and in SETTLE after it, the
  root gate is closed and the echo follows the synchronized ``run_req`` (see below). It returns to
  cfgclk through a two-flop synchronizer.
* The three synchronizers (``run_req`` and ``rst_req`` into fclk, the echo into cfgclk) have no
  reset, so every value that they give, in and after either reset, is a sample of the signal as its
  own side drives it.

.. list-table:: fclk-side states
   :header-rows: 1

   * - state
     - gate_en
     - frst
     - fphase
     - next
   * - SETTLE (reset state)
     - 0
     - 0
     - held
     - STOPPED after two edges out of the fclk reset. In the reset and in SETTLE the echo follows
       the synchronized run_req
   * - STOPPED
     - 0
     - 0
     - held
     - RESET when run_req is seen as 1 and the synchronized rst_req or needs_init is 1. RUN when
       run_req is seen as 1 otherwise. The echo falls when run_req is seen as 0
   * - RESET
     - 1
     - 1
     - cleared
     - after exactly four fabric edges: RUN if run_req is still 1, else STOPPED. needs_init is
       cleared
   * - RUN
     - 1
     - 0
     - toggles
     - STOPPED when run_req is seen as 0

``needs_init`` is set by the fclk reset, so the first start after it always resets the fabric. A
fabric reset always runs its four edges, even when the run request falls during it, because a
partial reset leaves init values in some registers and old values in others. Without an fclk reset,
a stop takes at most four fclk and three cfgclk cycles from the fall of ``run_req`` to the
acknowledgement on the cfgclk side.

The fclk reset closes the root gate, sets ``needs_init`` and puts clock control in SETTLE, and it
never sets the echo by itself. While it holds, and for the two edges of SETTLE after it, the echo
follows the synchronized ``run_req``. A stop under way is therefore acknowledged with the root gate
closed, so a load continues during the fclk reset, and a start is taken during it and runs, with its
fabric reset, once SETTLE ends. An echo of 0 always answers a run request of 0 that the fclk side
sampled after the cfgclk side lowered it, and from that sample on the root gate stays closed until
the fclk side samples ``run_req`` at 1 again. The cfgclk side counts a stop as acknowledged, reads
STOPPED and sends frames only then. This holds at any pair of clock periods.

The cfgclk reset leaves the handshake to finish. From its first edge ``want_run`` is 0, but it clears
neither ``run_req`` nor ``rst_req``. A run request that is already raised is held, with ``rst_req``,
until the synchronized echo answers it, because the fclk side may have sampled it, and it is then
withdrawn like any other. The fclk side runs either no fabric edge or a complete start (with its
fabric reset of four edges where one is asked for) before it stops, and STOPPED reads 1 only once
that stop is acknowledged, at any pair of clock periods. The echo answers a run request within four
fclk edges and three cfgclk edges.

Only a cfgclk reset held for 16 cycles withdraws a run request that the echo has not answered, and
``rst_req`` a cycle later. This gives the handshake a known state after power-up from any state,
where the request and the echo may both come up at 1. It needs the echo to answer a request raised
before the reset within 15 cfgclk cycles, which holds while the fclk period is at most 3.75 cfgclk
periods (7.5 ns at the rated cfgclk, against the rated 1.111 ns). A power-up reset of the length
given in Resets settles the handshake before the cfgclk reset ends, so STATUS reads STOPPED from the
first cycle out of it.

Phase flop
~~~~~~~~~~

``fphase`` comes from one flop on the ungated fclk. It is cleared while ``frst`` is 1 and toggles at
every fclk edge at which ``gate_en`` is 1 and ``frst`` is 0, so it advances only on edges that pass
the root gate and holds while the fabric is stopped. The first fabric edge after a fabric reset sees
fphase = 0, the next sees 1, and the alternation continues across any pause. The net reaches every
pair clock gate in the array and is timed in one cycle.

Bitstream
---------

Header
~~~~~~

Every stream starts with three header words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - H0
     - [31:0]
     - sync pattern 32'hE1F0_A5C3
   * - H1
     - [31:28]
     - format: 0 raw, 1 coded
   * -
     - [27:24]
     - written as 0, ignored
   * -
     - [23:12]
     - first frame (global index)
   * -
     - [11:0]
     - frame count
   * - H2
     - [19:0]
     - stream length, the number of payload words after the header
   * -
     - [31:20]
     - ignored

The header is checked in this order: the sync pattern, then the format, then the range. The range
is valid when the count is at least 1, first + count is at most the number of frames, and the
length equals the count (raw) or is at least 1 (coded).

The global frame index of word w at position p of tile t is f = (t * POSITIONS + p) * 27 + w. The
uncompressed bitstream is the frame words in ascending f from the header's first frame. In the raw
format each payload word is one frame word.

Coded format
~~~~~~~~~~~~

The coded format is the run-length code of "Compression Method of Multiple Continuous Data
Replication Based on the Data of Power Division" (section 1, table 1), with a basic partition unit
of 32 bits, which that paper allows (section 3). The unit makes every block a whole number of
frame words. Payload bits are read most significant bit first, and codewords run across payload
word boundaries.

.. list-table::
   :header-rows: 1

   * - codeword
     - bits
     - expands to
   * - 0, then a 32-bit literal
     - 33
     - one frame word, most significant bit first
   * - k ones (4 <= k <= 14), a 0, then the pattern p1 p0
     - k + 3 (7 to 17)
     - 2^(k+1) bits repeating p1 p0, which is 2^(k-4) frame words of {16{p1, p0}}

The paper's rule sets the block length to 2^(k+1) bits for k prefix ones. A run of one frame word
(32 bits) therefore needs k = 4, and the longest run, k = 14, covers 1024 frame words. Prefixes of
one to three ones are shorter than the partition unit and are errors, as is a fifteenth one.

The paper's own worked example writes its first block (16 zeros) as 11000. By its rule, 16 bits
need k = 3 and the codeword is 111000, and 11000 would stand for 8 zeros. The rule governs here.

.. list-table:: Codeword examples
   :header-rows: 1

   * - frame words
     - codeword
     - bits
   * - 0x12345678
     - 0 0001 0010 0011 0100 0101 0110 0111 1000
     - 33
   * - 0x00000000 (run of 00, 1 word, k = 4)
     - 1111 0 00
     - 7
   * - 4 x 0x55555555 (run of 01, 4 words, k = 6)
     - 111111 0 01
     - 9
   * - 32 x 0xFFFFFFFF (run of 11, 32 words, k = 9)
     - 111111111 0 11
     - 12
   * - 1024 x 0xAAAAAAAA (run of 10, 1024 words, k = 14)
     - 11111111111111 0 10
     - 17

A coded load of frames 0 to 5 with the contents 0x12345678, 0x00000000 and four times 0x55555555
uses the first three codewords above, 49 bits in all. The stream is:

.. list-table::
   :header-rows: 1

   * - word
     - value
     - content
   * - H0
     - 0xE1F0A5C3
     - sync
   * - H1
     - 0x10000006
     - coded, first frame 0, count 6
   * - H2
     - 0x00000002
     - two payload words
   * - payload 0
     - 0x091A2B3C
     - the literal's flag and its first 31 bits
   * - payload 1
     - 0x78FC8000
     - the literal's last bit (0), 1111000, 111111001, then 15 bits of padding

The parser takes one codeword per cycle. The literal and the first run each give one frame, and the
second run gives four frames in four cycles. A fabric with all 864 frames zero is coded as runs of
512, 256, 64 and 32 words (k = 13, 12, 10 and 9), 56 bits in the two payload words 0xFFF8FFF1 and
0xFF8FF800.

After the last frame, the remaining bits of its payload word and any further payload words up to
the length are padding. They are taken and ignored, and the load completes when both the last frame
has been sent and the last payload word has been taken.

Errors in the stream
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - error
     - cause
     - frames sent
   * - BAD_SYNC
     - H0 is not the sync pattern
     - none
   * - BAD_FORMAT
     - H1 format is neither raw nor coded
     - none
   * - BAD_RANGE
     - the range check fails
     - none
   * - BAD_PREFIX
     - a 0 after one to three ones, or a fifteenth one
     - every frame of the earlier codewords
   * - OVERRUN
     - a run would pass frame first + count - 1
     - every frame of the earlier codewords, none of the run
   * - SHORT
     - the payload ends before the last frame
     - every frame of the complete codewords

A header error does not clear VALID and does not stop the fabric, because nothing has been written.
An error after the header ends the load with VALID at 0 and the fabric stopped. The error codes and
the loader's behaviour after an error are given in :doc:`interface`.

Throughput
~~~~~~~~~~

Every codeword yields at least one frame word, so the parser keeps the writer at one frame word per
cycle except where the stream cannot supply the bits. A raw load of all 864 frames takes 867
stream words, and the target is at most 1.05 cfgclk cycles per word (910 cycles), which leaves
43 cycles for the stop handshake and the pipeline. A coded load made only of literals is limited by
the stream to 32/33 of a frame word per cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty (setup, hold)
     - reaches
   * - ``fclk``
     - port
     - 1.111 ns
     - 30 ps, 10 ps
     - root gate and tiles. Fabric I/O registers, clock control and phase flop ungated
   * - ``fclk_p<position>``
     - each pulse generator output, -edges {1 1 3} -edge_shift {0 0 0}, closing edge W late
     - 1.111 ns
     - 30 ps, 10 ps
     - the cluster's 16 user registers
   * - ``cfgclk``
     - port
     - 2.0 ns
     - 60 ps, 10 ps
     - loader, register port, frame bus, configuration gates
   * - both, shift mode
     - ports, from one tester clock with their rising edges together
     - 10 ns
     - 60 ps, 10 ps
     - scan flops

In the func and load modes fclk and cfgclk are asynchronous to each other. The crossings are the
run request, ``rst_req`` and the echo (two-flop synchronizers), the resets (synchronizers) and the
configuration latches, which change only while the fabric clock is stopped.
Latch outputs into fabric logic are bounded in the func and load modes as a crossing. In shift mode
the two clocks are one synchronous pair (see Shift mode).

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - fclk and cfgclk at speed
     - scan_mode = 0, scan_en = 0. frame_we is free, so the word gates keep cfgclk, and the
       configuration latch outputs are bounded as a crossing
   * - ``load``
     - cfgclk and fclk at speed
     - scan_mode = 0, scan_en = 0, with the same bound on the configuration latch outputs. At the
       top the root gate is left free, since the tiles' channel inputs would otherwise have no
       timed path, so load mode times a superset of the fabric paths
   * - ``shift``
     - both ports at 10 ns, one synchronous pair
     - scan_en is free, so that capture (scan_en = 0) is timed with shift. At the top scan_mode = 1.
       In the tile scan_mode is left free too, because stopping the pulse clocks there would leave
       the channel outputs with no timed path

Case analysis that stops a clock leaves the stopped registers unclocked, and the timer then reports
every endpoint that only those registers feed as unconstrained. A mode stops a clock only where every
downstream endpoint keeps another timed path. frame_we = 0 in ``func`` was tried first and left the
enables of the pulse generators' clock gates, which only the cluster-enable latches drive, with no
timed path, so no mode stops the configuration clock.

Configuration latches change only while the fabric clock is stopped. The run request rises at least
one cfgclk period after the last write opens its latches, and the first fabric edge passes the root
gate three fclk edges later, 5.3 ns in all. Their outputs are therefore bounded to two cfgclk periods
(4.0 ns) with no hold check. Every level's constraints are checked in all three modes with a clean
check_setup.

Shift mode
~~~~~~~~~~

``scan_mode`` is a static input: the chip holds it at 0 in func and load and at 1 in shift.
``scan_en`` switches within a scan test, at 1 for a shift and at 0 for a capture, so shift mode
leaves it free and the timer checks the scan path and the functional path into every scan flop in
the one mode. ``scan_en`` takes the scan port budget of 2.0 ns (minimum 0) against each test clock
whose flops it reaches.

At the top, scan_mode at 1 closes the pulse generators and the configuration word gates, so a
capture clocks flops only, and the user registers and configuration latches hold. The tile's own
shift mode leaves scan_mode free, because at 1 it would leave the channel outputs, which only the
latches drive, with no timed path, and timing both of its values covers its value in test. The
configuration latches keep their bound of one cycle with no hold check in shift mode too.

The tester drives fclk and cfgclk from one 100 MHz source with their rising edges together, so in
shift mode the two clocks are timed as one synchronous pair, with no clock groups, and a path between
the two domains is timed in the full 10 ns cycle. The only such paths are the run handshake, the
restart request and the resets, and they keep the bounds of their crossings with no hold check, as in
the func and load modes (setup has 9.6 to 9.8 ns of the cycle). Their hold would otherwise rest on
the skew between the two test clocks at the macro's pins, which the chip sets: without the bounds,
the run request into its synchronizer reads -3.7 ps of hold at FF on the release 1.1 layout. A
capture can therefore change a synchronizer's first stage, and the capture patterns treat those
stages as unknown (see the integration notes).

Shift and capture are timed for setup and hold at SS and FF in the flow's repair and final reports,
in sign-off's shift mode and in flat timing. The shift views carry setup and hold arcs for
``scan_en``, and none for ``scan_mode``, which is static.

Timing model
------------

Local path
~~~~~~~~~~

A path from a user register through the crossbar and a LUT to a user register of the same cluster
closes in one fclk cycle. The timer checks setup into a latch at the first closing edge after the
launch, so each pulse clock is given a waveform whose closing edge stands at its opening time. The
next pulse is then the capture, with no multicycle. The registers' D-to-Q arcs are cut in the
constraints, because with them the timer's latch iteration around the fabric's register loops does
not end, so a register that borrows passes no borrowed time to the next stage in the timer. A project
script carries that time over the register-to-register paths instead and holds every register within
its borrow limit. The closing edge is moved W late by a falling-edge clock latency while
clocks are ideal, and by the delay chain itself once the tree is built, so hold lies W after the
launching edge. Borrowing is limited to the capturing pulse by set_max_time_borrow. Paths into flops
keep the ordinary edges.

A setup multicycle of 2 on every path into a user register was tried first. OpenSTA opens a latch at
the multicycle's edge and keeps the multicycle's period in a borrowing latch's Q arrival, so every
path through a user latch read two periods short (run record "Two-latch timing trial").

Channel hop
~~~~~~~~~~~

A channel hop is a path from a user register through a switch-box mux, one track segment (with its
repeater where it crosses between tiles), a connection block, the crossbar and a LUT to a user
register. It closes in two fclk cycles, through a multicycle of -setup 2 -hold 1 written through the
segment drivers to the user register inputs and to the pair clock-gate enables, which a routed
enable reaches through a hop. With the waveform above this captures at the second pulse after the
launch and keeps hold at W.

The two cycles are true only under this usage rule, which every configuration must obey:

* The register that launches into a hop and the register that captures from it both load only on
  edges at which fphase is 1, so their pair uses ES 1, 2 or 3.
* A register used as a routed enable (through cin[18] or cin[19]) obeys the same rule, because it
  reaches the enable through a hop.

In terms of the frame map, a pair must use ES 1, 2 or 3 when any crossbar select of the pair reads a
cluster input (select 0 to 19), or when any switch-box select picks one of its registers (select 4
to 7), except for the fabric I/O tracks below. The testbench asserts the rule for every configuration
that it loads.

With the rule, a value launched at edge N (fphase = 1) is captured at edge N+2, the next edge with
fphase = 1. The capturing register does not load at edge N+1, where the value has had one cycle.

Fabric I/O tracks
~~~~~~~~~~~~~~~~~

The fabric input and output registers load at every edge, so the paths between them and the
south-edge segments that they drive or read are timed in one cycle, with no multicycle, at both
levels. A user register that reads only fabric input tracks through the CBY of a south-row cluster
may use any enable select. A user register that drives fabric output tracks from the south outputs
of a south-row switch box may use any enable select only while no enabled cluster reads any of
those tracks back through a connection block, into its crossbar or as a routed enable. A track that
is read back carries a channel hop from its register to the reading register, and both follow the
rule above. A one-cycle path captured by an fphase register only samples every second value, which
is correct.

The tile's hop multicycle is therefore written through every segment driver, the south-row fabric
output drivers included, and ends only at user register inputs and pair clock-gate enables, so the
paths from those drivers to the channel output ports keep one cycle.

Fabric I/O clock
~~~~~~~~~~~~~~~~

The fabric input and output registers and the clock-control flops (the phase flop among them) are
on their own ungated branch of the top's fclk tree. The tree builder balances that branch against
the tiles' latches, that is the tiles' fclk pins plus the tile's own insertion delay, by adding
delay buffers (BUFx4, about 33 ps each at SS) to the branch or to the H-tree. It aims at a lead of
35 ps over the latches and stops within half a step of it, which leaves the lead anywhere from 18
to 52 ps. The lead is then trimmed into a window of 28 to 38 ps: one more step on the branch if it
is above the window, then the branch's delay buffers are swapped one at a time to LVT, each of which
brings the registers' clock earlier, until the lead is no longer under the window. A swap moved the
lead by 7.8 to 12.4 ps on the release 1.2 layout, more than the window is wide at the upper end, so
a lead just under the window could be swapped past it. Where the swaps in order leave the lead
outside the window, each delay buffer of the branch, the H-tree's centre buffer and the root gate
is swapped alone to its other threshold and back, and the lead's change is measured. Of the
combinations whose summed changes put the lead 2 ps or more inside the window, the one with the
fewest swaps is then applied, the nearest the window's centre among equals (the nearest the centre
if none is that far inside). The search is repeated from its result while the lead is still outside
the window, three times at most, before the stage fails. A layout that the swaps in order bring
into the window gets no search.

The clock tree stage works on placement estimates, and routing can move the tree. On the release 1.2
layout the router took the south rail of the tiles' fclk H-tree on M4 and the north rail on M6, so
the south tiles' fclk pins came 39.3 ps after the north ones in the flow's derated timing at SS
(482.6 against 443.3 ps), where the estimate had all eight within 0.8 ps. The latest latches were then in the south tiles, the lead read
44.0 ps in flat timing against the 31.2 ps estimated, and the macro's fclk skew 108.9 ps. A stage
after routing therefore trims the clock on the extracted wires at SS (flow/efpga_top/clock_trim.tcl).
It first balances the H-tree rows: while one row's tile pins come more than 10 ps after the other's,
the late row's buffers are swapped to LVT, its two branch buffers first, then its rail buffer. It
then trims the lead into the same window of 28 to 38 ps, swapping the branch's delay buffers to LVT
while the lead is under it and back to RVT while it is over it, with the same search where that
ends outside the window, and fails if the lead is still outside it. A swap between thresholds keeps
the cell's outline and pins, so no net is routed again. The cfgclk rows are reported and left as
built, since cfgclk's skew across the macro is well inside its limit.

The window has two bounds. At a lead of 18.8 ps, the first that whole steps reached on the release
1.2 tile, the top's setup at SS read +13.7 ps in the flow, under the 20 ps design margin; at 51 ps it
read +29.2 ps. On the other side, the macro's fclk skew counts the fabric I/O registers with the
tiles' latches. In the flat timing of release 1.1 the latches' arrivals at SS spread from 51.7 ps
before their mean to 34.6 ps after it (86.3 ps), and the I/O registers lie up to 22 ps from their
own mean, so once the lead passes about 30 ps the skew grows with it, to about 57 ps plus the lead,
and a lead over 43 ps breaks the 100 ps limit.

The branch's sinks lie along the thin west and south strips. The tree builder's sink clustering
gave one leaf buffer sinks 140 um apart there, with a clock slew near 90 ps at SS, and moving its
leaves afterwards unbalanced the tree. The branch's leaves are therefore built before the tree: its
sinks, taken along the strips (the west strip north to south, then the south strip west to east),
are cut into groups of at most 12, their sizes one apart at most, and each group gets a BUFx8 beside
the sink nearest its centre. The tree builder builds the branch above those leaves, and each leaf
then gets as many delay buffers as whole steps it is early against the latest leaf.

The lead is there because the one-cycle paths between the branch and the tiles are not symmetric.
With the branch balanced, the worst setup path of the top is a fabric input register into a tile's
``chan_s_in``, set by the register's late clock, while the paths in the other direction and the
hold checks between the branch and the tiles have far more slack. A lead of one step (33 ps) moves
slack from the second group to the first; the trimmed lead of 28 to 38 ps moves about as much. The balanced figures are from the sign-off and the flat timing
of release 1.1 (run record "Release 1.1 from an empty build"):

.. list-table:: One-cycle paths of the branch
   :header-rows: 1

   * - path
     - check
     - slack, balanced
     - slack with the lead (estimate)
   * - fabric input register to tile ``chan_s_in``
     - setup at SS
     - +6.7 ps
     - about +40 ps
   * - clock control (``frst``) to the tiles
     - setup at SS
     - +85.3 ps
     - about +118 ps
   * - tile ``chan_s_out`` to fabric output register
     - setup at SS
     - +240.9 ps
     - about +208 ps
   * - fabric input register to tile ``chan_s_in``
     - hold at FF
     - +175.5 ps
     - above +142 ps
   * - clock control (``fphase``) to the tiles
     - hold at FF
     - +140.4 ps
     - above +107 ps
   * - clock control and fabric input registers to user registers, flat timing
     - hold at FF
     - +82.7 ps
     - above +49 ps
   * - ``fio_in`` to fabric input register, fabric output register to ``fio_out``
     - hold at FF
     - +15.6 ps, +43.7 ps
     - unchanged

A delay step is shorter at FF than at SS, so the hold figures with the lead, which take off the SS
step, are lower bounds. The fabric I/O ports keep their slack, because their budgets count from the
mean clock arrival at the top's fclk registers, which moves with the branch.

Routes through turns
~~~~~~~~~~~~~~~~~~~~

Every turn cell's A-to-Y arc is disabled in the constraints with a written reason (960 per tile),
and nothing else cuts a loop. The timer therefore times no route through a turn, and such routes are
left to the fabric's own timing model, which sums per-corner arc delays from the routed tile (see
:doc:`integration`). A configuration must never close a loop of turns without a user register in
it, because such a loop oscillates and the fabric does not detect it.

Pulse width and borrowing
~~~~~~~~~~~~~~~~~~~~~~~~~

W in the constraints is, per corner, the widest pulse measured on the layout, because it sets the
hold check. The borrow limit is, per corner,

max_time_borrow = W_min - t_setup - latency spread

where W_min is the narrowest measured pulse, t_setup the latch setup and the latency spread the
difference between the earliest and latest pulse arrival. A single W for both would let a path that
arrives 55 ps into a 60 ps pulse pass sign-off with a 23 ps latch setup and miss on silicon by
18 ps. A project script measures every pulse generator at each corner on the final layout and fails
when a pulse is wider than W, when the borrow limit is not met, or when a pulse is below the latch's
minimum pulse width. In simulation the delay cells make a 60 ps pulse, and the hold cell delays the
latch input by 150 ps, so no value races through a transparent latch in the pulse that launched it.

Hold at the fast corner is the main timing risk. A user-register hold check lies W after the edge,
and the shortest local path is only the crossbar, the LUT and the hold cell.

Margins
~~~~~~~

Both levels are closed with margin over the limits, so that the next layout change or a small ECO
does not reopen timing:

.. list-table::
   :header-rows: 1

   * - check
     - margin
     - applies to
   * - setup at SS
     - +20 ps
     - the top, in every mode
   * - hold at FF
     - +10 ps
     - the top, the tile and flat timing

The cfgclk input paths of the register port (``reg_req`` to the loader's frame counter, +23.3 ps at
SS in sign-off of release 1.1) lie closest to the setup margin, so the top's repair gives them a
setup margin of 25 ps.

Resets
------

``fclk_rst_n`` and ``cfgclk_rst_n`` are active low and asynchronous at the port. Each is sampled by
a two-flop synchronizer (``efpga_reset_sync``, scan flops) that gives its domain a synchronous
active-high reset. All logic resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset, so each clock must run while its reset is asserted. The minimum assertion is four cycles of
the domain's own clock. At power-up both resets are held low together for at least 32 cfgclk cycles
and 16 fclk cycles (64 ns at the rated clocks), and then released in any order. The handshake
registers come up in any state, and this length lets it settle before the cfgclk reset ends (see
Fabric clock control).

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - cfgclk alone
     - Loader, register port and frame-bus register are reset. VALID = 0, so ``want_run`` is 0 and
       the fabric stops and stays stopped until a completed load or START. The handshake is left to
       finish: a start under way completes, with its fabric reset where one is asked for, and is
       then stopped, and STOPPED reads 1 only once that stop is acknowledged (see Fabric clock
       control). RUN = 1, ERROR = 0, FRAME_INDEX = 0 and the load counters are 0. The tiles get
       crst, which clears their frame registers and closes the word gates. Configuration latches
       keep their content. A load in progress is abandoned without an error code, and the next
       stream word is a header
   * - fclk alone
     - Clock control goes to SETTLE with the root gate closed and needs_init set, and fphase and the
       fabric I/O registers are 0. The synchronizers keep sampling. User registers keep their values
       but are reinitialized at the next start. In the reset and in SETTLE the echo follows the
       synchronized run_req: a stop under way is acknowledged with the root gate closed, so a load
       in progress continues, and a run request of 1 is taken and restarts the fabric with a fabric
       reset once SETTLE ends
   * - both
     - both of the above

No port accepts a transfer while the logic behind it is in reset: ``cfg_ready`` and ``reg_ack`` are
0 in every cycle of the cfgclk reset, and the fabric input registers are held at 0 by every edge
that acts in the fclk reset.

Four cycles at the port give at least three clean sampling edges, so the synchronized reset acts on
at least three edges, and every register behind it needs one. Neither reset has to clear the
handshake, which goes on through both of them (see Fabric clock control). After a cfgclk reset alone
STATUS reads STOPPED once the stop that the reset begins is acknowledged, which takes at most four
fclk and three cfgclk cycles from the reset's first edge, or the rest of a start under way and its
fabric reset. When the fclk reset ends, the fclk side waits two edges in SETTLE and then restarts the
fabric with a fabric reset if the run request is 1.

Floorplan
---------

Tile
~~~~

The tile is square, uses M1 to M6 and starts at 50% placement utilization, because the crossbars are
bound by wiring. Its side is

side = sqrt(A_cells / 0.5 + A_hole)

with A_hole = 144 um^2 for the monitor hole. The cell area A_cells is the figure of the first
synthesis, and the side is recomputed from it. The planning side of about 70 um corresponds to about
2,380 um^2 of cells, that is 22,000 instances at a mean of 0.11 um^2. The configuration latches alone
take 3,428 x 0.219 um^2 = 750 um^2 of that.

Each cluster fills a quadrant, with its crossbar and LUT pairs in the middle, CBX along the
quadrant's north side, CBY along its east side and the switch box at its north-east corner. Channel
pins sit where their segments cross the tile edge. Frame, clock, reset and scan pins sit in the
middle of the south edge.

The monitor hole is 12 x 12 um, blocked on M1 to M6 for placement and routing, and centred at 75% of
the tile's width and height from its south-west corner (52.5 um at a 70 um side, so it spans 46.5 um
to 58.5 um in both directions). This leaves 11.5 um between the hole and the north and east edges
for the north-east cluster's connection blocks and switch box.

Top
~~~

The top uses M1 to M7 for signals (M7 may cross the tiles) and keeps M8 and M9 for supply. The die
is built from the tiles, channels and strips:

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - size
   * - width
     - west strip 20 um, 4 tiles of 70 um, 3 channels of 10 um, east strip 4 um
     - 334 um
   * - height
     - south strip 12 um, 2 tiles of 70 um, 1 channel of 10 um, north strip 4 um
     - 166 um

The west strip holds the loader, register port and clock control beside their pins, and four spare
clusters. The south strip holds the fabric I/O registers, the turn-around repeaters of the south
edge and six spare clusters (see Spare cells). The channels hold the repeaters between tiles (80
tracks across each tile boundary), and the 4 um north and east strips hold the turn-around repeaters
of those edges. Tile (c, r) has its south-west corner at (20 + 80c, 12 + 80r) um.

The fclk tree is an H-tree from the die centre to the middle of each tile's south edge. The fabric
I/O registers and the clock control are on their own branch, which leads the tiles' latches by 28
to 38 ps (see Fabric I/O clock). Skew is at most 80 ps within a tile and 100 ps across the macro.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the first synthesis of the frozen RTL at four clusters, whose
cells take 2,821.2 um^2. At 50% utilization with the monitor hole, the tile's core side is

side = ceil(sqrt(2,821.2 / 0.5 + 144) / 0.27) x 0.27 = 76.14 um

rounded up to whole rows of 0.27 um, and the die adds 1.08 um on each side for the rails and end
caps. The top's strips and channels are rounded to its track grid.

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um^2)
     - parts
   * - efpga_tile core
     - 76.14
     - 76.14
     - 5,797.3
     - cells at 50%, monitor hole 144 um^2
   * - efpga_tile die
     - 78.30
     - 78.30
     - 6,130.9
     - core and 1.08 um on each side
   * - efpga_top die
     - 366.606
     - 181.710
     - 66,616.0
     - west strip 19.872, 4 tiles, 3 channels of 9.828, east strip 4.050 across; south strip 12.960,
       2 tiles, 1 channel of 8.100, north strip 4.050 up

Tile (c, r) is placed unrotated with its south-west corner at (19.872 + 88.128c, 12.960 + 86.400r) um.
The planning figures of the previous section (70 um tiles, 334 x 166 um) are superseded by these.

Spare cells
~~~~~~~~~~~

Spare cells are placed at both levels so that a logic fix can be made as a metal-only ECO, which
changes wiring and vias and leaves the cells where they are. They are grouped in spare clusters. A
spare cluster holds 19 cells, all RVT:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - SDFHx1
     - 2
     - scan flop
   * - NAND2x1, NOR2x1
     - 2 each
     -
   * - NAND3x1
     - 1
     -
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     -
   * - XOR2x1
     - 1
     -
   * - AO22x1
     - 1
     - with an inverter, the two-input mux, since the library has no mux cell
   * - INVx2, BUFx2
     - 2 each
     -
   * - TIELOx1
     - 1
     - ties the cluster's unused inputs low
   * - TIEHIx1
     - 1
     - a constant 1 for an ECO

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - place
     - clock of the spare flops
   * - ``efpga_top``
     - 4
     - 76
     - west strip, spread evenly over the span of the loader's and register port's flops
     - cfgclk, but one flop of the cluster nearest the clock control on fclk, from the fabric I/O
       branch
   * - ``efpga_top``
     - 6
     - 114
     - south strip, spread evenly over the span of the fabric I/O registers
     - fclk, from the ungated fabric I/O branch
   * - ``efpga_tile``
     - 1
     - 19
     - 5 um north of the frame register and decode, in the middle of the south edge, where the
       tile's scan chain enters and leaves
     - cfgclk
   * - ``efpga_tile``
     - 1
     - 19
     - at the centre of the four clusters' pulse generators, about 8 um south of SB(0,0)
     - cfgclk

The top's 190 spare cells are about 2% of its 9,537 placed cells, and the tile has 38.

Each cluster of the top sits on its strip's centre line, in the middle of an equal part of the span
of the flops it serves. No such register then lies farther from its nearest cluster than half a part
along the strip and half the strip's width across. The spans are those of the placed flops (release
1.2 placement, the same as in release 1.1 to within a row):

.. list-table::
   :header-rows: 1

   * - strip
     - span of the flops
     - clusters
     - along
     - across
     - farthest register
   * - west (19.872 um wide)
     - y = 29.0 to 109.8 um
     - 4
     - 10.1 um
     - 9.9 um
     - 20.0 um
   * - south (12.960 um high)
     - x = 44.8 to 358.4 um
     - 6
     - 26.1 um
     - 6.5 um
     - 32.6 um

Every register of the loader, register port and fabric I/O strip is therefore within about 33 um of
a spare cluster, a short route on M2 to M4. At the platform's layer values, 35 um of M3 is about
1.3 kOhm and 5.5 fF, about 3.5 ps of wire delay, so an ECO there needs no repeater.

The clusters are placed after global placement and before scan stitching and the clock tree. Every
gate input is tied to the cluster's TIELO cell, and the gates are fixed in place (dont_touch,
placement FIRM), so that repair and legalization leave them alone. The spare flops have D tied low
and SE on ``scan_en``, and are left free, because the clock tree builder stops on a flop that is
held in that way. They are clocked by their strip's clock, so the location-ordered stitch puts them
in that clock's chain (see Scan). An ECO that uses a spare flop therefore keeps it scanned, and the
scan shift simulation covers the spare flops through the longer chains.

Equivalence, LVS, the scan shift and four-state simulations, IR drop and power are run with the spare
cells in place, and the sign-off run of release 1.2 covers them.

Power grid
----------

The tile grid is M1 and M2 rails with M5 and M6 straps, denser over the cluster cores and closed by a
ring around the monitor hole, where the lower grid is cut. The M6 straps are the tile's supply pins.

The top has M1 and M2 rails in its strips and channels, and VDD and VSS strap pairs on M7 to M9:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - VDD to VSS
     - pitch of a pair
     - joins
   * - M7
     - vertical
     - 0.544 um
     - 2.0 um
     - 9.792 um (a ninth of the tile pitch)
     - the rails, through via stacks whose arrays are at most four cuts wide, and the tiles' M6 pins
   * - M8
     - horizontal
     - 1.5 um
     - 1.0 um
     - 5 um
     - M7, by V7 cuts where it crosses the M7 straps
   * - M9
     - vertical
     - 1.5 um
     - 1.0 um
     - 5 um
     - M8, by V8 arrays over the whole overlap, and the bumps

The M8 and M9 pairs are centred on the rows and columns of the bump checkerboard (5 um divides the
50 um bump pitch), and 1.0 um remains between neighbouring pairs. The kit allows no M8 or M9 strap
wider than 2 um, and straps of 1 um or more need 1 um of spacing, so the metal is added as more
pairs rather than wider straps. M7 also carries the
top's signals, so its straps are left at 0.544 um and no M7 signal track goes to supply. The M8
straps add V7 cuts only where they cross the M7 supply straps, and the V8 arrays grow with the
number of M8 and M9 crossings.

VDD and VSS bumps form a 50 um checkerboard centred on the die. With a VDD bump at the die centre,
the final outline holds 7 columns (x = 33.303 to 333.303 um) and 3 rows (y = 40.855 to 140.855 um),
21 sites, 11 VDD and 10 VSS. Each bump lands on a 16 um square footprint on M9, and the bump
footprints are the supply sources for sign-off: each rail is fed at three points, 6 um apart, along
each of its M9 straps under a footprint of its own bumps. The points are written from the final
layout by ``make top-bumps`` and committed in the top's sign-off configuration.

Static IR drop scales with current, and the drops of the two levels add. The limits hold at 1.25 times
the power-virus power, so at the virus power they are divided by 1.25:

.. list-table::
   :header-rows: 1

   * - cells
     - limit at 1.25 x virus
     - limit at virus
     - tile
     - top
   * - every cell, per rail
     - 3%
     - 2.4%
     - 1.0%
     - 1.4%
   * - clock buffers, clock gates and pulse generators, summed over both levels
     - 2%
     - 1.6%
     - 0.6% (design target)
     - 1.0% (design target)

At 0.63 V, 1% is 6.3 mV. A project script sums both levels' maps at every clock buffer, clock gate
and pulse generator and fails above 1.6%. The power virus is a configuration in which every LUT
output and user register toggles each cycle, with every cluster enabled and the fabric clock
running. It is the testbench's workload run, which also gives the activity for the power analysis.

The top's grid is designed for a drop of at most 1.0% per rail over its whole map at the virus
power, the design target that the clock cells under the tiles need, while its signed limit stays
1.4%. The pitch of the M8 and M9 pairs is set by that target. With a pair every 10 um, sign-off's IR
check of release 1.1 read 1.13% on VDD and 1.22% on VSS (7.69 mV) for the top fed at its bumps (run
record "Release 1.1 from an empty build"). The same check on that layout, repeated with one group of
resistances halved at a time, shows where the drop lies:

.. list-table:: Top's drop on VSS at the virus power, release 1.1 layout
   :header-rows: 1

   * - resistance halved
     - drop
   * - none
     - 1.22%
   * - M8 and M9 sheet resistance
     - 0.83%
   * - M7 sheet resistance
     - 1.15%
   * - V7 and V8 via resistance
     - 1.19%

The drop is therefore mostly lateral, along M8 and M9 between the bumps. A pair every 5 um in place
of every 10 um, with straps of 1.5 um in place of 1.6 um, takes their resistance to 0.53 of what it
was, close to the second row, for an estimate of 0.86% on VSS. The run is recorded in "Top: supply grid for the 1.0% target".

Scan
----

Every flop is scanned by the project's own swap and stitch script after placement. ASAP7's scan flop
(SDFH) has only a QN output, so the script takes each chain from QN and a bit is inverted at every
stage. A bit that passes n flops reaches the scan output inverted n times, and the scan shift
simulation expects that polarity.

.. list-table::
   :header-rows: 1

   * - chain
     - content
     - clock
     - flops
   * - tile ``scan_in`` to ``scan_out``
     - the 32 frame-register flops and the 4 spare flops
     - cfgclk
     - 36
   * - top 0
     - the top's cfgclk flops, 7 spare flops of the west strip among them
     - cfgclk
     - 529
   * - top 1
     - tiles 0 to 7 in tile-index order
     - cfgclk
     - 288
   * - top 2 and 3
     - the top's fclk flops, the 12 spare flops of the south strip and 1 of the west strip among
       them, shared west to east
     - fclk
     - 111 and 111

Each chain stays in one clock domain, so no lockup latch is needed. In shift mode scan_mode holds
the configuration gates and pulse generators off, so a capture (scan_en at 0) clocks the flops
alone and the latches hold. Its timing is given under Shift mode. Latches are tested through
configuration loads.

Release 1.3 ECO
---------------

Release 1.3 made the configuration lock as a metal-only ECO on spare cells of the routed release 1.2
top. The lock is now part of the sources, and the 2 x 4 of release 1.5 is a new layout of them. The
ECO's RTL patch, scripts and sign-off configuration stay in eco/ outside the build. They run at
commit c87d5e1, where this specification describes them (run record "ECO: the configuration lock
on the routed top").

RTL freeze
----------

The RTL is frozen at the state that this specification describes, with ``CLUSTERS`` = 4. A later
change to rtl/ needs a reason from a sign-off report, a review or a failing test, and is recorded in
the design review with that reason.

The integrating SoC asked for the configuration lock. Its software must be able to lock the fabric's
configuration after boot, so that neither the stream nor the register port can change a
configuration latch until the next cfgclk reset, and it must be able to tell from ID whether the
lock exists. rtl/common, rtl/tile and rtl/top hold the 2 x 4 with the lock, at revision 0x03, and
rtl/array holds the derivative's own units (see Derivative efpga_top_4x4).

Derivative efpga_top_4x4
------------------------

Release 1.4 adds a second top, ``efpga_top_4x4``, for SoCs that need 1,024 LUT4s in one hard macro.
It holds sixteen copies of the released ``efpga_tile`` in four columns and four rows, and has the
same clocks, modes, ports, interfaces and targets as ``efpga_top``. The tile is the same hard macro
(same GDS, abstract and views) and is instantiated with no parameter override. The 2 x 4 top is
built beside it from its own sources.

Function
~~~~~~~~

The derivative has the 2 x 4's function, the configuration lock included. Everything described
above for the 2 x 4 holds with these differences:

.. list-table::
   :header-rows: 1

   * - item
     - efpga_top
     - efpga_top_4x4
   * - tiles, tile rows
     - 8, 2
     - 16, 4
   * - tile index t of tile (c, r)
     - r * 4 + c
     - r * 4 + c
   * - frames, global index f = (t * 4 + p) * 27 + w
     - 864
     - 1,728
   * - raw load of the whole fabric
     - 867 stream words
     - 1,731 stream words
   * - frame write strobes on the frame bus
     - 8
     - 16
   * - repeaters between tiles, tile boundaries
     - 800, 10
     - 1,920, 24
   * - turn-around repeaters (north, east, west, south)
     - 160, 80, 80, 64
     - 160, 160, 160, 64
   * - ID
     - 0x45460403
     - 0x45461403

The header keeps its fields: the first frame and the count are 12 bits wide and hold every index
below 1,728. FRAME_INDEX is 12 bits wide, and a single-frame write is accepted for an index below
the array's frame count. A load's range check compares first + count with that count, so the same
stream word can be valid on one array and not on the other.

A stream made for the 2 x 4 has first + count at most 864. The 4 x 4 accepts it and writes frames 0
to 863, which are the frames of tiles 0 to 7 (rows 0 and 1), in the same order as the 2 x 4 does.
Rows 2 and 3 keep their latches, whose content is undefined until written and can close loops
through switch-box turns. Before a 2 x 4 image is run on the 4 x 4, rows 2 and 3 must therefore be
loaded, at least with the all-zero image (frames 864 to 1,727 at 0, so every cluster is disabled
and every switch-box output selects constant 0).

The image then behaves as on the 2 x 4 only if no route uses the north edge of row 1. On the 2 x 4
an outgoing north track of row 1 turns around through a repeater into the incoming north track of
the same index. On the 4 x 4 that incoming track comes from the south outputs of row 2, and a
switch box cannot turn a track back in the direction that it came from, so no image of rows 2 and
3 rebuilds the turn-around. With the all-zero image such a route reads 0.

A stream made for the 4 x 4 with first + count above 864 is refused by the 2 x 4 as released. H2
sets ERROR to BAD_RANGE, and no frame is written. VALID, RUN and the running fabric keep their
state, so a fabric that ran before keeps running its old configuration. Every later stream word is
taken and dropped until software writes CLEAR, whatever the header's length field says, so the host
must end the refused stream before it clears the error. While LOCK is 1 no word is taken at all and
no error is raised. A 4 x 4 stream that writes only frames below 864 is a valid 2 x 4 stream.

ID[15:12] gives the array: the macro has 8 << ID[15:12] tiles in four columns, so the 2 x 4 reads 0
as released and the 4 x 4 reads 1. ID[11:8] is the clusters per tile. ID[7:0] is the revision, the
same on both macros, and the lock exists from revision 0x02 (:doc:`interface`, section ID), so
software that enables the lock at revision 0x02 or above does so on either macro. Software that
matches all of ID[31:8] does not know the 4 x 4 and must learn ID[15:12].

Sources
~~~~~~~

The 2 x 4's sources are in rtl/top. The derivative's top and its own loader, register port, frame
locator and stream skid buffer are in rtl/array. There the tile count is a parameter of the units,
set once from the array's rows and columns in ``efpga_top_4x4``. The stream skid buffer has no array
figure, and its copy in rtl/array is the same as the 2 x 4's. The other units without an array
figure (code window, run control, fabric clock control, fabric I/O, the synchronizers and the tile)
are shared with the 2 x 4. The frame locator divides by 27 as (index * 1214) >> 15, which is exact
below 3,277, so for every frame of up to thirty tiles.

Floorplan
~~~~~~~~~

The die is built from the 2 x 4's parts, with two more tile rows and two more row channels. The
west and south strips keep their widths and contents, and the west strip, which now runs the whole
height of the array, gets the spare clusters that the larger top needs.

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - size
   * - width
     - west strip 19.872, 4 tiles of 78.30, 3 channels of 9.828, east strip 4.050
     - 366.606 um
   * - height
     - south strip 12.960, 4 tiles of 78.30, 3 channels of 8.100, north strip 4.050
     - 354.510 um

The die is 366.606 x 354.510 um, 129,965.5 um^2, within the specification's bound of 367.122 x
360.21 um (132,241.1 um^2). Tile (c, r) is placed unrotated with its south-west corner at
(19.872 + 88.128c, 12.960 + 86.400r) um, the 2 x 4's positions for rows 0 and 1. Each channel
carries the repeaters of one tile boundary per tile along it at the 2 x 4's density (80 tracks per
boundary), so the channel widths stay.

The pins are those of the 2 x 4. The fabric I/O (96 in and 96 out) sit on the south edge under the
cluster columns of row 0, and the configuration stream, the register port, the clocks, resets and
scan pins sit on the west edge, centred on the loader in the west strip. The loader and register
port sit beside their pins in the middle of the west strip, and the fabric I/O registers stay in
the south strip.

The fabric clock control moves to the channel crossing nearest the die centre, beside the root
gate. Its ``frst`` and ``fphase`` are one-cycle fclk nets to every tile, and from the 2 x 4's
south-west corner the farthest tile pin of the 4 x 4, that of tile (3, 3), would be about 490 um
away. At 80 ps per 100 um and one more buffer level that is about 180 ps more than the 2 x 4's
farthest pin, whose path had 85 ps of slack at SS, so it would fail the 20 ps margin. From the
centre the farthest tile pin is about 300 um away, nearer than in the 2 x 4. Its ``gate_en`` reaches
the root gate beside it and the fabric output registers along the south strip, about 350 um at
most, which a one-cycle path also holds. The flow holds the path class from the clock control to
the tiles at the 20 ps margin at placement.

The frame bus leaves the loader's frame register and reaches the frame pins in the middle of every
tile's south edge. The farthest pin, that of tile (3, 0), lies about 480 um of Manhattan wire from
the loader in the middle of the west strip.
At the kit's buffered wire delay of about 80 ps per 100 um at SS and 40 ps of fanout buffering per
level, the bus arrives in well under 1 ns of its 2.0 ns cfgclk period less 60 ps of uncertainty and
the tile frame register's setup, so the bus is not pipelined. Hold at FF is set by the cfgclk skew
between the loader and the tiles' frame registers, which the cfgclk tree keeps under 50 ps, against
a shortest bus path of more than 100 ps.

Timing across the array
~~~~~~~~~~~~~~~~~~~~~~~

A channel hop across a row boundary passes the same parts as the 2 x 4's one row boundary: the
launching tile's segment driver and pin, one repeater in an 8.100 um channel, and the capturing
tile's pin and connection block. It is timed as a two-cycle path in func and load mode at SS and FF,
exactly as in the 2 x 4, at each of the three row boundaries and the twelve column boundaries. The
difference between the tiles' fclk arrivals adds to it as skew, so the budget below keeps the tiles'
arrivals within 12 ps of each other.

The fclk tree is an H-tree from the die centre to the middle of every tile's south edge, two levels
for sixteen tiles in place of the 2 x 4's one level and a half. All sixteen branches have the same
length and the same buffers, but routing alone does not keep their arrivals together: on release
1.2's equal branches it split the two rows by 39.3 ps. The clock trim after routing therefore
balances the four first-level branches, and the tiles within each, on the extracted wires at SS, and
fails when the sixteen tile pins spread by more than 12 ps. It reports the spread at FF too, which is
wider (17.4 ps on release 1.3's tree against 7.6 ps at SS).

The fabric I/O registers keep their own branch, which leads the tiles' latches by 28 to 38 ps as in
the 2 x 4. Only the tiles of row 0 take the fabric I/O tracks, so the lead is measured and trimmed
against the mean of row 0's four tile pins, while the macro's skew is measured over all sixteen. A
lead taken against all sixteen could leave row 0 with 9 ps less, which on release 1.2 put the top's
setup at SS under the margin (18.8 ps of lead gave +13.7 ps).

.. list-table:: Skew budget at SS
   :header-rows: 1

   * - part
     - budget
     - 2 x 4 release 1.3
   * - spread of latch arrivals inside a tile
     - 80 ps (specification's limit)
     - within the tile's sign-off
   * - spread of the tiles' fclk pin arrivals
     - 12 ps
     - not reported on its own
   * - macro fclk skew, the tiles' latches and the I/O registers
     - 100 ps (specification's limit)
     - 86.2 ps

The two tiles farthest apart on the tree, (0, 3) and (3, 0), are reached through different first
branches. Their difference is counted in the spread of the pin arrivals.

The cfgclk tree reaches the loader, the register port, the run control and the frame register of
every tile, with the cfgclk skew inside its limit and under 50 ps between the loader and any tile.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the 2 x 4's: M7 strap pairs every 9.792 um, M8 and M9 pairs every 5 um, all centred on the
bump checkerboard, over the whole die. VDD and VSS bumps alternate at 50 um pitch over the whole
macro, with a VDD bump at the die centre (183.303, 177.255) um. The outline holds 7 columns (x =
33.303 to 333.303 um) and 7 rows (y = 27.255 to 327.255 um), 49 sites, 25 VDD and 24 VSS, each on a
16 um square footprint on M9 that is a supply source for sign-off.

The IR limits are shared between the levels as for the 2 x 4 (section Power grid): 1.0% in the tile
and 1.4% at the top per rail at the virus power, and design targets of 0.6% and 1.0% at the clock
cells. The top's own drop is lateral, along M8 and M9 between bumps, and is set by the bump pitch
and the current per unit area, which are the same as in the 2 x 4. The centre of the array lies
between four bumps like any other point inside the checkerboard. The local bump geometry of rows 1
and 2 repeats that of the 2 x 4's two rows, so the drop there is bounded by the 2 x 4's worst (0.68%
on VDD and 0.78% on VSS in release 1.3), and a uniform-sheet estimate gives 0.8 of it. The outer bump rows lie 27.255 um from the south
and north edges, closer than the 2 x 4's 40.855 um, so the edge drop is lower too. The tile's map is
the same at every position, and the project's summing script adds it to the top's map under each of
the sixteen tiles.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The chains are the 2 x 4's, with chain 1 through tiles 0 to 15 in tile-index order (576 flops). The
top's own flops are shared between chains 0, 2 and 3 by clock as in the 2 x 4.

Spare clusters of 19 cells hold 2% of the top's own cells at the first placement, rounded up to whole
clusters. Each strip gets as many clusters as it needs for every flop that it serves to lie within
about 33 um of a cluster, the 2 x 4's reach, so that an ECO needs no repeater: six in the south strip
as in the 2 x 4, and the rest in the west strip, which is twice as long.

Estimates
~~~~~~~~~

These are estimates from the 2 x 4's release 1.3 figures, and the layout replaces them.

.. list-table::
   :header-rows: 1

   * - figure
     - 2 x 4 (release 1.3)
     - 4 x 4 estimate
     - derivation
   * - top's synthesised cells
     - 7,737
     - 9,050
     - the 2 x 4's, with 1,280 more repeaters and 8 more frame strobes
   * - top's own instances, placed
     - 9,847
     - 11,400
     - the 2 x 4's, with the repeaters and about 270 more buffers on the frame bus and clock trees
   * - spare cells
     - 190
     - 228 (12 clusters)
     - 2% of the top's own instances
   * - placed instances in all, no fill
     - 219,759
     - 431,200
     - 16 tiles of 26,239 cells and the top's own
   * - power at the virus load, SS
     - 52.11 mW
     - 102.5 mW
     - 16 tiles of 6.18 mW and about 3.6 mW in the top's own cells
