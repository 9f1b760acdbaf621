mahaweli-efpga interface
========================

The macro has three interfaces: the fabric I/O on fclk along the south edge, and the configuration
stream and the register port on cfgclk along the west edge. Two resets, one per clock, and the scan
ports complete the top. This document states what is seen at those ports, cycle by cycle, and the
outcome wherever two requests can meet. The design behind it is described in :doc:`specification`.

Both tops, ``efpga_top`` (2 x 4 tiles, 864 frames) and ``efpga_top_4x4`` (4 x 4 tiles, 1,728
frames), have these ports and this behaviour. They differ only in the number of frames, which sets
the range checks of a load and of a single-frame write, and in ID. Both have the configuration lock.

Conventions
-----------

Edge N is a rising edge of the port's clock, and cycle N is the time between edge N and edge N+1. A
value "in cycle N-1" is the one sampled at edge N. A register write takes effect at the edge that
accepts it, and every command is judged on the state in the cycle before that edge. Where several
errors arise at one edge, the lowest error code is kept.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - budget (external delay, maximum)
   * - ``fio_in``
     - in
     - 96
     - south
     - fclk
     - 400 ps
   * - ``fio_out``
     - out
     - 96
     - south
     - fclk
     - 400 ps
   * - ``cfg_data``
     - in
     - 32
     - west
     - cfgclk
     - 900 ps
   * - ``cfg_valid``
     - in
     - 1
     - west
     - cfgclk
     - 900 ps
   * - ``cfg_ready``
     - out
     - 1
     - west
     - cfgclk
     - 1.0 ns
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - west
     - cfgclk
     - 1.0 ns
   * - ``reg_addr``
     - in
     - 10
     - west
     - cfgclk
     - 1.0 ns
   * - ``reg_wdata``
     - in
     - 32
     - west
     - cfgclk
     - 1.0 ns
   * - ``reg_ack``
     - out
     - 1
     - west
     - cfgclk
     - 1.0 ns
   * - ``reg_rdata``
     - out
     - 32
     - west
     - cfgclk
     - 1.0 ns
   * - ``fclk``
     - in
     - 1
     - west
     - 1.111 ns period or longer. Where a cfgclk reset held for 16 cycles or more meets a start,
       at most 3.75 cfgclk periods (Resets at the ports)
     -
   * - ``cfgclk``
     - in
     - 1
     - west
     - 2.0 ns period or longer
     -
   * - ``fclk_rst_n``
     - in
     - 1
     - west
     - asynchronous, active low
     -
   * - ``cfgclk_rst_n``
     - in
     - 1
     - west
     - asynchronous, active low
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - west
     - shift (10 ns)
     - 2.0 ns
   * - ``scan_in``
     - in
     - 4
     - west
     - shift (10 ns)
     - 2.0 ns
   * - ``scan_out``
     - out
     - 4
     - west
     - shift (10 ns)
     - 2.0 ns

Budgets count from the mean clock arrival at the port registers. Minimum external delays are 0.
``scan_en`` and ``scan_mode`` are 0 outside test. ``scan_mode`` stays 1 through a whole test, while
``scan_en`` is 1 to shift and 0 for a capture cycle. Every output is driven from a register, except
``cfg_ready``, ``reg_ack`` and ``reg_rdata``, which are registers gated by the inverse of the
domain's synchronized reset. The gating keeps them 0 in the first cycle of a reset, which a register
alone would reach one edge late.

Fabric I/O
----------

Fabric input register k samples ``fio_in[k]`` at every fclk edge and drives its south-edge track
(see the specification's tile array). ``fio_out[k]`` is fabric output register k, which loads its
track at every fabric edge and holds while the fabric clock is stopped. A value sampled from
``fio_in`` at edge N can reach a user register at edge N+1 and ``fio_out`` at edge N+2, so the
shortest path from input to output through the fabric takes two fclk cycles. Both sets of
registers are cleared by the fclk reset (from its first acting edge, see Resets at the ports), and
``fio_out`` stays 0 after it until the fabric restarts.

Configuration stream
--------------------

A stream word is transferred at every cfgclk edge at which ``cfg_valid`` and ``cfg_ready`` are both 1.
At no other edge is a word taken. ``cfg_ready`` does not depend on ``cfg_valid``, and the host may
change ``cfg_valid`` and ``cfg_data`` in any cycle.

.. list-table:: Example of a transfer with a stall
   :header-rows: 1

   * - cycle
     - cfg_valid
     - cfg_data
     - cfg_ready
     - at the following edge
   * - N-1
     - 1
     - word 0
     - 1
     - word 0 taken
   * - N
     - 1
     - word 1
     - 0
     - nothing taken
   * - N+1
     - 1
     - word 1
     - 1
     - word 1 taken
   * - N+2
     - 0
     - any
     - 1
     - nothing taken

``cfg_ready`` is 1 while the loader waits for a header, while it drops words after an error, and
during a load whenever the skid buffer has room. During a load it can fall while the loader waits
for the fabric to stop and while a run is expanded. Once the stop is acknowledged, a raw load takes
one word per cycle. ``cfg_ready`` is 0 in every cycle of the cfgclk reset, and in every cycle in
which LOCK is 1 (release 1.3).

The stream format and its checks are given in the specification's bitstream section.

Loads
~~~~~

The loader takes each stream word from the skid buffer, one edge after the port takes it when the
loader is waiting for it. The first word that the loader takes while idle is header word H0. That
edge clears the three load counters, whatever the word, and a correct H0 sets LOADING from it until
the load ends. Elsewhere in this document, the edge that takes H0 is this edge of the loader. The
load ends at exactly one edge, in one of three ways:

.. list-table::
   :header-rows: 1

   * - end
     - edge
     - result
   * - completion
     - the later of the edge that sends the last frame and the edge that takes the last payload
       word
     - VALID = 1, restart with fabric reset pending
   * - error
     - the edge that detects it. A codeword error is detected only at an edge at which every frame
       of the earlier codewords has been sent, the last one possibly at that edge
     - ERROR set, VALID unchanged by a header error and 0 after the header
   * - abort
     - the edge that accepts ABORT
     - ERROR = ABORTED, VALID as for an error

When H2 passes the header checks, VALID is cleared, the fabric is stopped, and frames are sent at
most one per cycle from the edge after the stop is acknowledged (STOPPED). A frame is sent at the edge
at which the frame-bus register takes it. It is in its latches half a cfgclk period after the next
edge. After an error or an abort, no frame is sent after the ending edge. Frames sent up to and
including that edge are written, and the configuration latches keep them. A codeword error can send
the last frame of the earlier codewords at its own edge, while an ABORT or a refused single-frame
write sends no frame at the edge that accepts it. Where a frame of the earlier codewords is still to
be sent at that edge, no codeword is judged there, and the load ends with ABORTED or REFUSED.

While ERROR is not 0, every stream word is taken (``cfg_ready`` = 1 unless LOCK is 1) and dropped, and no load starts,
whatever any length field says. Words in the skid buffer and the bit window at the ending edge are
dropped too.

Register port
-------------

A transfer is accepted at a cfgclk edge at which ``reg_req`` is 1, ``reg_ack`` is 0 and the port is
out of reset. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are sampled at that edge. ``reg_ack`` is 1
for exactly the next cycle, and ``reg_rdata`` carries the read data in that cycle. ``reg_rdata`` is
0 whenever ``reg_ack`` is 0, and in the acknowledge cycle of a write.

.. list-table:: Two back-to-back transfers
   :header-rows: 1

   * - cycle
     - reg_req
     - fields
     - reg_ack
     - reg_rdata
     - at the following edge
   * - N-1
     - 1
     - first transfer
     - 0
     - 0
     - first transfer accepted, a write takes effect
   * - N
     - 1
     - second transfer
     - 1
     - first read data
     - not accepted, reg_ack falls
   * - N+1
     - 1
     - second transfer
     - 0
     - 0
     - second transfer accepted
   * - N+2
     - 0
     - any
     - 1
     - second read data
     -

The host raises ``reg_req`` with the fields and holds both until it sees ``reg_ack``, because it
cannot otherwise know the accepting edge (the port may be in reset). In the acknowledge cycle it
drops ``reg_req`` or presents the next transfer, so there is at most one transfer every two cycles.
Read data is the register's value in the cycle before the accepting edge.

Register map
------------

Addresses are decoded on all ten bits. Unlisted addresses read 0 and ignore writes, and writes to
read-only registers are acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
   * - 0x000
     - ID
     - RO
     - 0x45460403 (0x45460303 and 0x45460503 at three and five clusters), 0x45461403 on efpga_top_4x4
   * - 0x001
     - CONTROL
     - RW, W1 commands
     - 0x00000001
   * - 0x002
     - STATUS
     - RO
     - 0x00000020
   * - 0x003
     - ERROR
     - RO
     - 0x00000000
   * - 0x004
     - LOAD_WORDS
     - RO
     - 0x00000000
   * - 0x005
     - LOAD_FRAMES
     - RO
     - 0x00000000
   * - 0x006
     - LOAD_CYCLES
     - RO
     - 0x00000000
   * - 0x007
     - FRAME_INDEX
     - RW
     - 0x00000000
   * - 0x008
     - FRAME_DATA
     - WO, reads 0
     - 0x00000000

ID
~~

.. list-table::
   :header-rows: 1

   * - bits
     - value
   * - [31:16]
     - 0x4546
   * - [15:12]
     - array: the macro has 8 << ID[15:12] tiles in four columns, 0 on efpga_top and 1 on efpga_top_4x4
   * - [11:8]
     - CLUSTERS
   * - [7:0]
     - revision, 0x03 on both tops. efpga_top read 0x01 in release 1.2 and 0x02 in release 1.3.
       The configuration lock exists from revision 0x02

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - access
     - reset
     - function
   * - 0
     - RUN
     - RW
     - 1
     - the fabric runs while RUN and VALID are 1
   * - 1
     - ABORT
     - W1, reads 0
     - 0
     - while LOADING is 1: ends the load with ABORTED. Ignored otherwise
   * - 2
     - CLEAR
     - W1, reads 0
     - 0
     - while LOADING is 0: ERROR = 0, empties the skid buffer and the bit window (a stream word
       taken at the same edge included), and the next word taken is H0. Ignored while LOADING is 1
   * - 3
     - START
     - W1, reads 0
     - 0
     - while LOADING is 0 and ERROR is 0: VALID = 1 and a restart with fabric reset becomes
       pending. Ignored otherwise
   * - 4
     - LOCK
     - W1S
     - 0
     - while LOADING is 0: set to 1. Ignored while LOADING is 1, and a write of 0 has no effect. Reads
       back, and only the cfgclk reset clears it (release 1.3)
   * - 31:5
     -
     - reads 0
     - 0
     -

Every write to CONTROL writes RUN from ``reg_wdata[0]``, so software that gives a command must
write the RUN value that it wants to keep. The command bits of one write are each judged on the
state before the edge. ABORT with CLEAR during a load leaves ERROR = ABORTED, and CLEAR with START
while ERROR is not 0 clears the error and ignores START.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - reset
     - meaning
   * - 0
     - LOADING
     - 0
     - a load runs, from the edge at which the loader takes a correct H0 to the edge at which the
       load ends
   * - 1
     - VALID
     - 0
     - the configuration is complete. Cleared when a header passes its checks, set at completion
       or by START
   * - 2
     - RUNNING
     - 0
     - run_req is 1 and the synchronized echo is 1, so the fabric clock is enabled. It stays 1
       through an fclk reset, and it rises during one when a start is taken in it. The fabric then
       restarts with a fabric reset when the reset ends
   * - 3
     - ERROR
     - 0
     - ERROR is not 0
   * - 4
     - DRAINING
     - 0
     - the loader drops stream words. This is the case whenever ERROR is not 0, so bits 3 and 4 read
       alike. While LOCK is 1 no word is taken, and DRAINING still reads as bit 3
   * - 5
     - STOPPED
     - 1 after the power-up reset
     - run_req is 0, the synchronized echo is 0, and VALID & RUN is 0
   * - 31:6
     -
     - 0
     -

RUNNING and STOPPED are both 0 while a start or a stop is under way. The cfgclk reset stops the
fabric like a write of RUN = 0 but leaves the handshake to finish, so after a reset alone STOPPED
reads 1 only once that stop is acknowledged, which can be some cycles after the first cycle out of
the reset. A start under way when the reset begins completes first, and RUNNING can then read 1 for
a cycle after the reset. After the power-up reset (Resets at the ports) STOPPED reads 1 from the
first cycle out of the cfgclk reset, whichever reset is released first.

ERROR
~~~~~

ERROR[3:0] holds the first error since the last CLEAR or reset. Bits 31:4 read 0.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - none
     -
   * - 1
     - BAD_SYNC
     - H0 is not 0xE1F0A5C3
   * - 2
     - BAD_FORMAT
     - H1[31:28] is neither 0 nor 1
   * - 3
     - BAD_RANGE
     - count 0, first + count above the number of frames, raw length not equal to count, or coded
       length 0
   * - 4
     - BAD_PREFIX
     - one to three ones before a 0, or fifteen ones
   * - 5
     - OVERRUN
     - a run would pass the last frame of the load
   * - 6
     - SHORT
     - the payload ends before the last frame. A codeword cut off by the end of the payload gives
       SHORT, even where its prefix alone would pass the last frame
   * - 7
     - ABORTED
     - ABORT accepted during a load
   * - 8
     - REFUSED
     - a single-frame write that was refused

Load counters
~~~~~~~~~~~~~

LOAD_WORDS, LOAD_FRAMES and LOAD_CYCLES are 32-bit counters, cleared at the edge at which the loader
takes H0 and held from the edge at which the load ends until the next H0.

.. list-table::
   :header-rows: 1

   * - register
     - counts
   * - LOAD_WORDS
     - stream words that the loader has taken from H0 up to and including the ending edge (dropped
       words are not counted), so during a load it can trail the port by two words
   * - LOAD_FRAMES
     - frames sent by the load
   * - LOAD_CYCLES
     - cfgclk edges after the edge at which the loader takes H0, up to and including the ending
       edge. It stops at 0xFFFFFFFF

A completed raw load of n frames gives LOAD_WORDS = n + 3 and LOAD_FRAMES = n. The throughput
figure is LOAD_CYCLES / LOAD_WORDS for a raw load of the whole fabric, at most 1.05.

FRAME_INDEX and FRAME_DATA
~~~~~~~~~~~~~~~~~~~~~~~~~~

FRAME_INDEX[11:0] is the global frame index for a single-frame write, and bits 31:12 read 0. It can be
written at any time and does not advance. A write of FRAME_DATA accepted at edge N is a single-frame
write of ``reg_wdata`` to frame FRAME_INDEX. It is performed when, in the cycle before edge N,
LOADING is 0, ERROR is 0, STOPPED is 1, LOCK is 0 and FRAME_INDEX is below the number of frames. The frame is
then sent at edge N+1 and is in its latches half a period after edge N+2. Otherwise nothing is
written and ERROR becomes REFUSED (if it was 0). A single-frame write never changes VALID and never
starts the fabric. STOPPED reads 1 only while the root gate is closed and stays closed until the
fabric is started again, so no fabric edge passes while a frame is sent or written. A write accepted
at the first edge out of a cfgclk reset that met a running fabric or a start is therefore refused
with REFUSED until the stop that the reset begins is acknowledged.

Configuration lock
~~~~~~~~~~~~~~~~~~

From release 1.3, software can lock the configuration after boot. A write of CONTROL with bit 4 set,
accepted at edge N while LOADING is 0 in the cycle before edge N, sets LOCK from edge N. No request
accepted from edge N on writes a configuration latch until the cfgclk reset. A frame sent before
edge N still lands, up to half a cfgclk period after it: a single-frame write accepted at edge N-2
(the latest one before the write of LOCK, since the port accepts nothing at edge N-1) is sent at edge
N-1 and is in its latches half a period after edge N.

.. list-table::
   :header-rows: 1

   * - request while LOCK is 1
     - outcome
   * - stream word
     - not taken, ``cfg_ready`` is 0 in every cycle from the cycle after edge N
   * - FRAME_DATA write
     - refused like any refused single-frame write: nothing is written, and ERROR becomes REFUSED if
       it was 0
   * - FRAME_INDEX write, RUN, ABORT, CLEAR, START
     - as without the lock, so the fabric can be stopped and resumed with its state kept, and ERROR
       can be cleared

The cfgclk reset clears LOCK. LOCK has no reset pin of its own: its register loads 0 at every cfgclk
edge in reset, that is at edges A+2 to B+1 (see Resets at the ports), so it is 0 from edge A+2 on.
The port shows nothing of it during the reset, since ``cfg_ready``, ``reg_ack`` and ``reg_rdata``
are 0 from cycle A+1.

LOCK's register is in the top's first scan chain, like every other register of the top, so a scan
shift or capture sets or clears it along with the reset synchronizer. The lock therefore holds only
while ``scan_mode`` stays 0, and a cfgclk reset must follow every scan session before the fabric is
configured or locked again.

Software written for release 1.2 must write CONTROL[4] as 0 unless it means to lock: in release 1.2
the bit was reserved and ignored, and a write of ones to the reserved bits now sets LOCK.

Fabric run control
------------------

The fabric runs while VALID and RUN are both 1. A start after a completed load or a START command
always begins with a fabric reset of exactly four fabric edges, in which every user register loads
its init value, and the first fabric edge after it sees fphase = 0. Clearing RUN stops the fabric
after its current edge and keeps every user register, fphase and the fabric outputs. Setting RUN
again resumes without a reset, with fphase continuing its alternation, unless a restart with fabric
reset is pending.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - single-frame write while a load runs, header included
     - refused, nothing written. ERROR = REFUSED ends the load at that edge like an abort, and the
       stream is dropped until CLEAR
   * - single-frame write on a running fabric, or while a start or stop is under way
     - refused, nothing written. The fabric keeps its state, and the loader drops stream words until
       CLEAR
   * - single-frame write on a paused fabric (RUN = 0, STOPPED = 1)
     - written. The fabric stays paused, and setting RUN resumes it with the new word and without
       reset
   * - single-frame write at the edge that takes H0
     - performed when its other conditions hold, since no load ran before the edge. Its frame is
       sent before any frame of the load, and a later write of the same frame by the load is final.
       If it is refused, ERROR = REFUSED ends at that edge the load that H0 begins, so LOADING never
       reads 1, and LOAD_WORDS, LOAD_FRAMES and LOAD_CYCLES read 1, 0 and 0
   * - ABORT during a load, after the header
     - ERROR = ABORTED. Frames sent up to that edge stay, VALID stays 0, the fabric stays stopped,
       and the rest of the stream is dropped until CLEAR
   * - ABORT during the header
     - ERROR = ABORTED. VALID and the fabric are unchanged
   * - ABORT at the edge at which the load would complete
     - ERROR = ABORTED, VALID stays 0 and no restart is requested, although every frame may have been
       sent
   * - ABORT with no load running
     - ignored
   * - ABORT at the edge at which the stream gives an error
     - the stream's error is kept (lower code). A codeword error arises at that edge only when every
       frame of the earlier codewords was sent before it (see Loads)
   * - error with words still queued
     - words in the skid buffer and the bit window are dropped and not counted. The host's further
       words are taken and dropped until CLEAR. No frame is sent after the error edge
   * - CLEAR with the old stream still arriving
     - the first word taken after the CLEAR edge is parsed as H0. An old data word then gives
       BAD_SYNC and the dropping starts again. The host must end the stream before CLEAR
   * - CLEAR during a load
     - ignored. A running load is ended only by ABORT
   * - START during a load, header included
     - ignored
   * - START at the edge that takes H0
     - performed. The load then stops the fabric again before its first frame. Whether the fabric runs
       a few edges in between depends on the clock crossing, and the result after the load is the
       same
   * - START on a running fabric
     - the fabric stops and restarts with a fabric reset
   * - START while a start is under way
     - the start completes, with its fabric reset if it has one, then the fabric stops and restarts
       with a further fabric reset. STATUS reads RUNNING for one cycle between the two. A START
       accepted before ``run_req`` rises joins the start, which then begins with a fabric reset
   * - START with RUN = 0, or a load completing with RUN = 0
     - VALID = 1 and a restart with fabric reset is pending. The fabric starts, with the reset, when
       RUN is set
   * - START with ERROR not 0
     - ignored, no new error
   * - RUN cleared, then set
     - the fabric stops after its current edge and resumes without reset, with user state and phase
       kept. If RUN is set again before the stop is acknowledged, the stop completes first
   * - RUN cleared during a fabric reset
     - the fabric reset completes its four edges, then the fabric stops as when RUN is cleared on a
       running fabric, after a few more edges at the rated clocks. It resumes without reset, with
       fphase continuing its alternation
   * - LOCK set at the edge at which a stream word is taken
     - the word is taken, since ``cfg_ready`` was 1 in the cycle before the edge, and LOCK is set,
       since LOADING was 0. The loader goes on with the words taken up to that edge. If they begin a
       header, LOADING becomes 1 when the loader takes H0, and the header waits for a word that is
       never taken, so no frame is sent. ABORT then ends the header with ERROR = ABORTED, a
       single-frame write ends it with ERROR = REFUSED, and the cfgclk reset ends it with no error
   * - FRAME_DATA write at the next edge that accepts a transfer after the write of LOCK
     - refused, ERROR = REFUSED if it was 0. The port accepts no transfer at the edge right after
       the write of LOCK, at which ``reg_ack`` is 1, so this edge is two edges after it at the
       earliest
   * - LOCK in one write with ABORT, CLEAR or START
     - each bit is judged on the state before the edge. During a load, ABORT ends the load and LOCK
       is ignored. With no load running, ABORT is ignored, and CLEAR and START act as without LOCK
       while LOCK is set at the same edge. RUN is written from ``reg_wdata[0]`` as in every write of
       CONTROL
   * - write of LOCK at the first edge out of the cfgclk reset
     - LOCK is set. A stream word offered in the cycle before that edge is taken at it
   * - cfgclk reset while LOCK is 1, with stream words offered
     - no word is taken from the assertion up to edge B+1. LOCK is 0 from edge A+2, and the first word
       is taken at edge B+2 as H0
   * - cfgclk reset during a load
     - the load is abandoned with no error code. Frames sent before the reset stay, a frame on the
       frame bus is written whole or not at all, VALID = 0 and the fabric stays stopped. The host
       must send the stream again from its header
   * - cfgclk reset during a register transfer
     - a request not yet accepted is accepted after the reset if the host holds it. An acknowledge
       that falls in a reset cycle is not given, so the host repeats the transfer after the reset
   * - cfgclk reset while the fabric runs
     - the fabric stops and stays stopped until a completed load or START. STOPPED reads 0 until the
       stop is acknowledged, which can be after the reset ends
   * - cfgclk reset while a start is under way
     - a run request not yet raised is not raised. One already raised is held until the fclk side
       answers it, so the fabric starts, with all four edges of its fabric reset where one is asked
       for, and then stops as when the reset meets a running fabric. STOPPED reads 0 until that stop
       is acknowledged, and the fabric stays stopped until a completed load or START
   * - fclk reset while the fabric runs
     - the fabric clock stops, fabric I/O registers and fphase are 0, and when the reset ends the
       fabric restarts with a fabric reset if the run request is still 1. RUNNING stays 1
   * - fclk reset during a load or a stop
     - the stop is acknowledged as soon as clock control samples the run request at 0, during the
       reset too, with the root gate closed. STOPPED reads 0 and no frame is sent until the
       acknowledgement. The load then continues, and completes while the fclk reset is held. The
       completed load restarts the fabric with a fabric reset, once the fclk reset has ended
   * - fclk reset during a start
     - the start is taken during the reset (RUNNING reads 1) and the fabric runs, with a fabric
       reset, after the reset ends
   * - access in the first cycle after the cfgclk reset
     - served like any other. A stream word is taken as H0, a register transfer is accepted, and
       reads give the reset values. A load or a single-frame write waits for, or is refused
       without, STOPPED, as at any other time
   * - access in the first cycle after the fclk reset
     - the fabric input registers load at the first edge out of reset. ``fio_out`` stays 0 until the
       fabric restarts

Resets at the ports
-------------------

Each reset port is sampled by a two-flop synchronizer on its own clock. Let edge A be the first edge
that samples the port low and edge B the first that samples it high again. The domain is in reset
in cycles A+1 to B, so edges A+2 to B+1 act in reset and edge B+2 is the first edge out of reset.

.. list-table::
   :header-rows: 1

   * - port
     - in cycles A+1 to B
     - first accepted transfer
   * - ``cfgclk_rst_n``
     - ``cfg_ready`` = 0, ``reg_ack`` = 0, ``reg_rdata`` = 0, no word and no request taken
     - at edge B+2
   * - ``fclk_rst_n``
     - the fabric I/O registers are cleared at edge A+2 and held at 0 up to edge B+1, and no
       fabric edge passes the root gate from edge A+3 to edge B+4. Being plain registers, they can
       still show their old value in cycle A+1
     - ``fio_in`` sampled at edge B+2

The minimum assertion is four cycles of the domain's clock, and the clock must run during it. The
resets may be asserted alone or together, in any order and in any cycle. At power-up both are held
low together for at least 32 cfgclk cycles and 16 fclk cycles (64 ns at the rated clocks), with both
clocks running, and then released in any order. STATUS then reads STOPPED (0x00000020) from the
first cycle out of the cfgclk reset, and a load completes while the fclk reset is still held.

Neither reset cuts the run handshake short. A cfgclk reset held for 16 cycles or more withdraws a
run request that the fclk side has not yet answered, which gives the handshake a known state after
power-up. That is safe while the fclk period is at most 3.75 cfgclk periods (7.5 ns at the rated
cfgclk), since the fclk side answers within four fclk and three cfgclk cycles. Shorter cfgclk
resets, and the fclk reset, set no bound on the ratio of the clock periods.

Tile ports
----------

The tile is integrated only by the top. Channel widths follow CLUSTERS (GRID_COLS is 2 at three and
four clusters, 3 at five).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock and timing
   * - ``chan_n_in``, ``chan_n_out``
     - in, out
     - 20 * GRID_COLS
     - north
     - fclk, part of a two-cycle hop
   * - ``chan_s_in``, ``chan_s_out``
     - in, out
     - 20 * GRID_COLS
     - south
     - fclk, part of a two-cycle hop, one cycle on the fabric I/O tracks of the south row
   * - ``chan_e_in``, ``chan_e_out``
     - in, out
     - 40
     - east
     - fclk, part of a two-cycle hop
   * - ``chan_w_in``, ``chan_w_out``
     - in, out
     - 40
     - west
     - fclk, part of a two-cycle hop
   * - ``fphase``
     - in
     - 1
     - south
     - fclk, one cycle
   * - ``fclk``, ``cfgclk``
     - in
     - 1 each
     - south, centre
     - the gated fabric clock and the configuration clock
   * - ``frst``
     - in
     - 1
     - south
     - fclk, synchronous, active high
   * - ``crst``
     - in
     - 1
     - south
     - cfgclk, synchronous, active high
   * - ``frame_data``, ``frame_addr``, ``frame_we``
     - in
     - 32, 8, 1
     - south
     - cfgclk, one cycle
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1 each
     - south
     - shift
   * - ``scan_out``
     - out
     - 1
     - south
     - shift

``frame_addr`` carries the position in bits 7:5 and the word in bits 4:0, and the top drives one
``frame_we`` per tile from its frame-bus register. A write presented on the frame ports in cycle N-1
is in the word's latches half a period after edge N, and one word can be written per cycle. The
cycle table and the frame map are in the specification's tile section. ``crst`` clears the frame
register and closes every word gate, and ``scan_mode`` closes the word gates and the pulse
generators. ``frst`` acts only at fabric edges, where it loads the init values.
