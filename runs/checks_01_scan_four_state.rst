Scan shift and four-state simulations
=====================================

Two of the project's own checks run in Icarus, each from one make target that exits non-zero on any
failure, including a missing tool or file, a simulator error and a result that cannot be read.

Scan shift
----------

``make scan-sim`` runs ``scripts/scan/scan_sim.py`` on the tile netlist alone and then on the top
netlist with the tile netlist below it, so that chain 1 passes through the gates of all eight tiles.
The netlists are set by ``SCAN_TILE_NETLIST`` and ``SCAN_TOP_NETLIST`` and default to the final
netlists of both levels. Before simulating, the script reads the netlists and counts each chain's
flops from the scan flops and their clock ports: every SDFH of the tile for the tile chain, the top's
cfgclk flops for chain 0, eight times the tile chain for chain 1, and the top's fclk flops split as
the stitch splits them (the larger half first) for chains 2 and 3. It then traces every chain from
its scan input through SI and QN pins, buffers and the scan-enable gates, and fails where a chain
takes another path, misses a flop, holds a flop of another clock, or where a flop is not a scan
flop.

The simulation holds scan_mode and scan_en at 1, ties every functional input to 0 and runs both
clocks in phase at the shift period of 10 ns, from a state that is all X. scan_mode is held at 1 in
the tile as well, as the top's shift mode holds it, although the tile's shift constraints leave it
free, because it keeps the configuration gates and pulse generators closed and no chain passes it.
Each scan input shifts a random pattern of twice the longest chain plus 64 bits. The shift length
and polarity are then taken from the output as the smallest delay under which every later output
bit repeats the input, and each must equal the count and the number of QN stages. The kit's Verilog models serve every cell
(copied for the L and SL thresholds in the build folder), with the testbench's models of the delay
cells and the latch, and own flop models that delay QN by 50 ps, because the clock tree has no delay in simulation and a flop
deeper in the tree would otherwise take the new value of the flop before it.

The check ran first on netlists written by ``scripts/scan/write_netlist.tcl`` from the previous
routed tile and the previous placed top, and then, once both flows had written them, on the final
netlists of the routed tile and the routed top, which is the default of the target:

::

   make scan-sim
   scan: efpga_tile chain 0 length 32 over 128 shift cycles pass
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103 over 1106 shift cycles pass

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - content
     - flops counted
     - shift length
     - polarity
   * - tile
     - scan_in to scan_out
     - frame register (u_frame.data)
     - 32
     - 32
     - true
   * - top
     - 0
     - cfgclk flops, u_cfg_reset first
     - 521
     - 521
     - inverted
   * - top
     - 1
     - tiles 0 to 7 in index order
     - 256
     - 256
     - true
   * - top
     - 2
     - fclk flops, west half
     - 103
     - 103
     - inverted
   * - top
     - 3
     - fclk flops, east half
     - 103
     - 103
     - inverted

The earlier netlists, and the final tile below the previous placed top, gave the same lengths and
polarities and passed.

The top has 727 flops, all of them SDFH, and every one lies on exactly one chain. Note that chain 1
ends at scan_out[1] through the tile's own output buffer, without the scan-enable gate that the
stitch puts on both ends of chains 0, 2 and 3. Outside shift, scan_out[1] therefore follows the last
frame-register flop of tile 7, where the RTL holds it at 0. The top run takes about 50 s and 1.8 GB,
the tile run 4 s. The final tile netlist still holds 95,312 filler and 1,062 tap instances, because
the final stage names them to ``write_verilog -remove_cells`` through Liberty, which does not
contain them (``[WARNING STA-0354] cell '*FILLER*' not found``), so the simulation gives them empty
models.

Before the final netlists existed, the target failed as it should:

::

   scan: efpga_tile fail (netlist missing: build/efpga_tile/final/efpga_tile.v)
   scan: efpga_top fail (netlist missing: build/efpga_top/final/efpga_top.v)

Broken copies were made by a script in the build folder. In the tile (the previous one and the
final one alike), the SI pins of the 10th and 20th flops of the chain were swapped, which leaves a
chain of 22 flops and a loop of 10. In the previous top, the SI pin of the middle flop of chain 0 was
tied to 0:

::

   structure: chain 0: 22 flops traced, 32 counted
   structure: 10 scan flops of efpga_tile on no complete chain, for example u_frame.data[10]$_SDFF_PP0_
   chain 0: scan_in to scan_out, 32 flops counted, shift length 22, true (expected true), 21 unknown bits before the first, fail
   scan: efpga_tile chain 0 length 22 over 128 shift cycles fail

   structure: chain 0: efpga_top: chain from scan_in[0] after u_loader/frames_left[9]$_DFFE_PP_ reaches nothing
   chain 0: scan_in[0] to scan_out[0], 521 flops counted, no shift of the pattern seen at the output
   scan: efpga_top chain 0 length none, chain 1 length 256, chain 2 length 103, chain 3 length 103 over 1106 shift cycles fail

A netlist with an unknown cell failed on the compiler (``iverilog exited with 2``), and a run without
iverilog on the path failed with ``iverilog not found``.

Capture of the fabric input registers
-------------------------------------

In functional and load operation no port shows the reset value of the fabric input registers
(u_fabric_io/fabric_in), because the fclk reset clears them and the root gate's enable at the same
edge and the first edge out of reset reloads them from fio_in. A scan capture does show it, since
the output flop of the fclk reset synchronizer (u_fabric_reset.rst) is itself on a chain. The top
run of ``make scan-sim`` therefore continues after the flush with three capture tests, each run on
fclk alone while cfgclk stays low:

#. The fclk chains are loaded in 103 shift cycles with the synchronized reset and every fabric
   input register set to the complement of the value that the test expects them to capture.
#. fio_in is driven and scan_en is taken low, with scan_mode held at 1, for exactly one fclk edge.
#. The chains are unloaded in 103 shift cycles, and each register's captured value is read from
   its own position on the chain.

The script finds the 96 registers by name and the reset flop as the one flop in the logic cone of
their D pins, and fails where that flop does not reach all 96 or is not in u_fabric_reset. The
polarity of each bit is taken from the number of QN stages and inverters between the scan input
and the flop and between the flop and the scan output. The chain flush checks the sum of both, and
the third test, in which each register captures its own fio_in bit, checks the unload side against a
port.

.. list-table::
   :header-rows: 1

   * - test
     - synchronized reset
     - fio_in
     - registers loaded
     - expected capture
     - captured (final top)
   * - 0
     - asserted (1)
     - all ones
     - 1
     - 0 in all 96
     - 0 in 96
   * - 1
     - released (0)
     - all ones
     - 0
     - 1 in all 96
     - 1 in 96
   * - 2
     - released (0)
     - 1 on even bits
     - complement of fio_in
     - fio_in
     - 48 at 0, 48 at 1, all as driven

On the final top netlist with the final tile netlist below it (``make scan-sim``, on two cores):

::

   capture: reset flop u_fabric_reset.rst$_DFF_P_, chain 2 position 13, 96 fabric input registers on chains 2, 3, 103 load and unload cycles
   capture 0, reset asserted, fio_in ones: captured 0 in 96, 1 in 0, unknown in 0, expected 0 in 96, 1 in 0, pass
   capture 1, reset released, fio_in ones: captured 0 in 0, 1 in 96, unknown in 0, expected 0 in 0, 1 in 96, pass
   capture 2, reset released, fio_in alternating: captured 0 in 48, 1 in 48, unknown in 0, expected 0 in 48, 1 in 48, pass
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103, capture 0 96/96, capture 1 96/96, capture 2 96/96 over 1106 shift cycles pass

The chain flush gave the same lengths and polarities as before. The top run with the capture tests
took 44 s alone and the whole target 77 s, with a peak of 2.9 GB.

Two copies of the final top netlist were changed by sed in the build folder at fabric_in[7], the
bit whose reset value the RTL mutant inverts. In the first, the register's D pin was tied to 1'b1.
In the second, the reset input of the AND gate in front of it was tied to 1'b1, so that bit 7
alone ignores the reset. Both failed:

::

   D tied to 1
   structure: capture: reset flop u_fabric_reset.rst$_DFF_P_ reaches 95 of 96 fabric input D pins
   capture 0, reset asserted, fio_in ones: captured 0 in 95, 1 in 1, unknown in 0, expected 0 in 96, 1 in 0, fail (fabric_in[7] 1)
   capture 2, reset released, fio_in alternating: captured 0 in 47, 1 in 49, unknown in 0, expected 0 in 48, 1 in 48, fail (fabric_in[7] 1)
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103, capture 0 95/96, capture 1 96/96, capture 2 95/96 over 1106 shift cycles fail

   reset gating removed
   structure: capture: reset flop u_fabric_reset.rst$_DFF_P_ reaches 95 of 96 fabric input D pins
   capture 0, reset asserted, fio_in ones: captured 0 in 95, 1 in 1, unknown in 0, expected 0 in 96, 1 in 0, fail (fabric_in[7] 1)
   scan: efpga_top chain 0 length 521, chain 1 length 256, chain 2 length 103, chain 3 length 103, capture 0 95/96, capture 1 96/96, capture 2 96/96 over 1106 shift cycles fail

Four-state run
--------------

``make four-state`` runs ``scripts/four_state/four_state.py``, which simulates the RTL of efpga_top
from the design's file list in Icarus. The RTL has no initial block, so every register and latch
starts at X. Kit cells in the RTL use the testbench's cell models (the delay cells and the latch)
and, for the rest, minimal models of the check's own (clock gate, AND, buffers, inverter), in which
an unknown clock makes the state unknown unless the data agrees. An own model is left out wherever
the testbench has one.

Both reset ports are held low for exactly four rising edges of their own clock, the specification's
minimum, while the inputs other than fio_in are 0 and fio_in is random. From the release of the later
reset, every output is sampled in the middle of each cycle of its clock through 300 idle cfgclk
cycles, reads of addresses 0x000 to 0x009, and 100 more idle cycles.

Every output port is counted (134 bits): fio_out, scan_out, cfg_ready, reg_ack and reg_rdata. None
is left out as a data bus, because the interface defines each of them in every cycle after the
resets: reg_rdata is 0 outside the acknowledge cycle, and fio_out is cleared by the fclk reset and
stays 0 until the fabric restarts.

::

   start fio_out xxxxxxxxxxxxxxxxxxxxxxxx cfg_ready x reg_ack 0 reg_rdata 00000000
   read 000: 45460401
   read 001: 00000001
   read 002: 00000020
   four-state: efpga_top 134 output bits, 755 fclk and 420 cfgclk cycles after both resets, 0 unknown samples pass

The reads return the reset values of the interface (ID, CONTROL with RUN, STATUS with STOPPED, and 0
elsewhere). Two copies of RTL files, each with one reset removed, were made by a script in the build
folder and simulated in place of the originals with ``--replace``:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - efpga_fabric_io without the reset of fio_out
     - fail: ``unknown fio_out at 9000 ps``, 755 of 755 samples unknown
   * - efpga_regport without the reset of RUN
     - fail: ``unknown reg_rdata at 616000 ps: 00000000000000000000000X``, the read of CONTROL

Not run
-------

The simulations have no cell delays, so they show the chain order, length and polarity but say
nothing of shift timing, which the shift mode of the sign-off timing covers. The only capture
simulated is the one edge of the fabric input registers above, and only their captured values are
checked. Capture on cfgclk and in the tiles was not simulated. The four-state run covers the RTL with both resets from the start. A gate-level
four-state run, and the resets applied alone or in other orders, were not run here.
