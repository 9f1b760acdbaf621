Tile: final layout and first full sign-off
==========================================

The tile was taken again from synthesis to GDS with ``make tile-views`` at eight threads (commit
805f89c and the two fixes after it), and then signed off with ``signoff run signoff/efpga_tile.toml
-j 8`` (commit 9a2676a's configuration with the latch names corrected). The stages after detailed
routing are new: an ECO stage (12_eco.odb) that repairs hold only for a miss at SS, fill and the
final database, the GDS streamed with KLayout, and the abstract and one Liberty view per corner,
each written in a session of its own from extracted parasitics and without a driving cell.

Changes that the run needed
---------------------------

Port delays that count from a pulse clock keep a reference pin on its tree. Deleting the pulse
clocks, as the timing views and the clock report do, then aborted openroad with ORD-2018, and those
sessions now count the ports from the clocks themselves (``::ideal_port_reference``).

With the routed pulse figures (W 195 ps, borrow limit 64 ps at SS) the clock tree stage did not get
past the tree builder's latency balancing in 20 minutes, and sign-off's timing sessions on the
routed tile ran for an hour without a result. The stack was in the timer's arrival search. With the
user registers' D-to-Q arcs cut the same session took under a second:

::

   sdc read Fri Dec 25 05:36:36 UTC 2026
   worst slack max -9.34
   worst slack min 46.41
   done Fri Dec 25 05:36:37 UTC 2026

The arcs are now cut in the constraints (design review L2), and the borrow script carries the
borrowed time instead. The clock tree stage no longer false-paths the fabric ports and leaves
scan_en free, so frst and the shift paths are repaired for hold. The resizer crashed (RSZ-0075, then
signal 11) when it rebuffered the routed south I/O segment nets in a setup ECO, and a hold ECO with
a 40 ps trigger stopped the router on a port net (checkConnectivity on frame_data), so the ECO stage
repairs only a hold miss at SS. Extraction drops the router's patches, and a database written after
it lost one M2 patch, which sign-off's LVS found missing from the GDS; the ECO stage now passes the
routed database on unchanged when it repairs nothing.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances after the tree and repair (taps and end caps)
     - 27,290 (1,062)
   * - cell area, utilization
     - 2,964.4 um2, 0.524
   * - clock tree stage
     - 4 setup buffers, 3 resized, 74 hold buffers
   * - global route
     - 0 overflow, setup -47.0 ps, hold +10.9 ps at SS (fclk_p0)
   * - detailed route
     - 0 violations, 0 antenna faults, 118,607 um, 35 min on eight threads
   * - extracted at SS in the ECO stage
     - setup -22.3 ps, hold +20.7 ps, nothing repaired

Sign-off
--------

The run was stopped after 62 minutes, with every check done but gatesim, mutants and the project
checks that follow them (levels, goals, record, faults), so it gave no verdict and wrote no report.
Gate simulation of the eight tile copies inside the top's testbench took 5 to 9 minutes for each
workload run and more than 40 minutes for each coded run. The workload passed from all ones and
three random starts on both netlists (8 of 64 simulations done), and no simulation failed. The
mutants of the tile's own draw were last run earlier the same day, before the latest testbench, and
passed (2 of 2). The items that failed are listed in signoff/pending with their figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, structure, design, equiv, rtl, lvs, grid, routing, crossings,
       constrained, clocks, exceptions, sdc, corners, parasitics, bench, coverage, drc
     - pass (drc on 36 of 64 windows, 11,717 markers in 14 rules that stock blocks break too)
   * - power, ir
     - pass: 6.23 mW over the workload's power window (1,826 to 2,159 ns), static drop 2.34 mV
       (0.37%) on VDD and 1.72 mV (0.27%) on VSS at SS, against the tile's limit of 1.0%
   * - gatesim, mutants, levels, goals, record, faults
     - not finished (see above)
   * - slack
     - setup -22.3 ps at SS in func and load, 21 of 4,220 endpoints, -130.3 ps in all; every other
       mode and corner and every hold check passes
   * - electrical
     - port_buffers: scan_mode meets logic with no buffer, because the flow's port buffering passes
       over inputs under case analysis

The setup misses are the one-cycle local paths that leave a south-row cluster on a fabric I/O
segment and return into the same tile through a connection block and a second LUT (design review
L3). At SS they borrow the whole 64 ps and still miss.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - borrow (``make borrow``)
     - func and load, SS: 39 of 64 registers borrow, worst 86.3 ps against 64, 34 over, fail; FF: none
       borrows, pass
   * - pulse width (``make pulse-width``)
     - SS widest 193.9 (W 195), borrow 76.0 (limit 64); TT widest 125.7 against W 125, fail by
       0.7 ps; FF widest 87.9 (W 90), borrow 35.2 (limit 29)
   * - scan shift simulation (``make scan-sim``)
     - tile chain of 32 flops, pass (runs/checks_01)

Not run or not met
------------------

- Setup at SS on the south I/O class, the TT pulse width and scan_mode's port buffer are open.
- Changing W at TT or the borrow limits needs the whole tile flow again, since every stage reads the
  constraints, and was left for the next pass.
