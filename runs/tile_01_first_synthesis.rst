Tile: first synthesis and the cluster count
===========================================

The tile was synthesized by ORFS (Yosys with the slang front end, CORNER = WC, RVT and LVT, an empty
adder map, ``SYNTH_ARGS = -noabc``, DFFHQx4 barred on make's command line) at the default of four
clusters. The per-unit figures come from a second, hierarchical run of the same flow
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), and the counts at three and five
clusters from the same flow with ``VERILOG_DEFINES = -DEFPGA_CLUSTERS=N``.

::

   25784 2.82E+03 cells
   Chip area for module '\efpga_tile': 2821.244580
   Number of BUFx*: 2210 (1729 removed again by remove_buffers at the floorplan)

Cells by unit
-------------

The hierarchical run keeps every module, so it has no cross-boundary optimization and counts 25,519
cells (2,850 um2).

.. list-table::
   :header-rows: 1

   * - unit
     - instances in the tile
     - cells
     - area (um2)
     - cells per instance
   * - crossbar (``efpga_xbar``)
     - 4
     - 10,600
     - 1,029.9
     - 2,650
   * - switch box muxes (``efpga_sbox``)
     - 4
     - 4,608
     - 383.9
     - 1,152
   * - configuration latches (``efpga_cfg_latch``)
     - 3,428
     - 3,428
     - 749.7
     - 1
   * - LUT pairs (``efpga_lut_pair``)
     - 32
     - 2,336
     - 201.6
     - 73
   * - connection blocks (``efpga_cbox``)
     - 8
     - 2,240
     - 242.6
     - 280
   * - turns (``efpga_turn``)
     - 960
     - 960
     - 84.0
     - 1
   * - segment drivers (``efpga_seg_driver``)
     - 320
     - 320
     - 23.3
     - 1
   * - user registers (``efpga_user_reg``)
     - 64
     - 320
     - 35.5
     - 5
   * - frame words (``efpga_cfg_word``, without gates)
     - 108
     - 216
     - 20.5
     - 2
   * - clock gates (``efpga_clock_gate``)
     - 144
     - 144
     - 37.8
     - 1
   * - frame interface (``efpga_frame_if``)
     - 1
     - 157
     - 19.9
     - 157
   * - cluster glue (``efpga_cluster``)
     - 4
     - 156
     - 15.0
     - 39
   * - pulse generators (``efpga_pulse_gen``, without the gate)
     - 4
     - 32
     - 2.1
     - 8

A cluster is about 6,340 cells, of which the crossbar is 42% and the configuration latches 14%.

Cells by level
--------------

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - cells after synthesis
     - cell area (um2)
     - placed instances
   * - 3
     - 20,898
     - 2,275.9
     - about 21,390 (scaled from 4)
   * - 4
     - 25,784
     - 2,821.2
     - 26,388 (measured after detailed placement)
   * - 5
     - 34,198
     - 3,759.6
     - about 35,000 (scaled from 4)

The placed count at four clusters holds 1,062 taps and end caps, 365 port buffers and the buffers of
timing-driven placement and repair, less the 1,729 synthesis buffers that were removed.

Decision
--------

CLUSTERS stays at 4. The quick map that set the estimate (21,439 cells at four clusters) read about
17% below this flow, and by the count alone three clusters would now lie nearest the 22,000 placed
instances of the estimate. Three clusters give 384 LUT4s in the macro against the required 512, and
the count is an estimate, so the function is kept and the tile is larger than planned: a side of
78.30 um instead of about 70 um (see the floorplan record).

Not checked: the runs at three and five clusters were synthesized only, not placed, so their placed
counts are scaled estimates.
