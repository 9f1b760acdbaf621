Testbench: the restart request and the halted codeword
======================================================

Two faults of the released RTL were found by simulation of both tops, and both are mended in release
1.5 (commits 3431f10 and 3e6cbe8). Each has a test in the project's testbench that fails on the RTL
before the mend (commit 006149a) and passes after it.

Faults
------

A cfgclk reset cleared ``run_req`` and ``rst_req`` at its first edge while the rise of ``run_req``
could still be in the fclk side's synchronizer. Clock control then saw the run request with
``rst_req`` already 0 and ``needs_init`` 0, went from STOPPED to RUN, and passed one or two fabric
edges without ``frst`` before the request fell. ``rst_req`` now has a two-flop synchronizer of its
own, whose rise sets ``needs_init`` while clock control is stopped, and the reset clears ``rst_req``
a cycle after ``run_req`` (design review G1), so that it covers the run request at any fclk period.

The loaders built ``src_ready`` from ``src_go``, which ignores ``halt``, so at an edge where ABORT or
a refused FRAME_DATA write held back the last frame of a codeword the parser judged the next codeword
anyway. Its error then won over ABORTED or REFUSED, with that frame never written. ``src_ready`` is
now built from ``emit``.

The reference model had no rule for a load that a halt ends next to a codeword error, so it could not
refuse the first fault's outcome. It now allows either the halt's code with at most the frames of the
earlier codewords, or the stream's own error with all of them (commit 422641d). For the restart the
model needed no change: it never lets the fabric run without ``frst`` unless a resume is allowed.

Tests
-----

Both tests are added to existing runs, so that the run list and its time stay as they were.

- ``+test=errors`` ends with three coded streams on a stopped fabric: four literals and a bad prefix,
  three literals and an overrunning run, two literals and a payload that ends inside a codeword. For
  each, ABORT and then a refused FRAME_DATA write are accepted at every edge from the first payload
  word to two edges past the stream's own error. ERROR and LOAD_FRAMES are checked against the model,
  LOAD_FRAMES may grow by at most one from one offset to the next, and no halt may win once the
  stream's error has ended the load.
- ``+test=handshake`` ends with the configuration of the fault: user register q0 of a south-row
  cluster toggles at every fabric edge (TA = 0x5555, input a = q0, init 0) on ``fio_out[0]``, and q1,
  a copy of q0, on ``fio_out[4]``, so that an even number of stray edges also shows. The sweep first
  measures how many edges a restart takes to be acknowledged, then asserts the cfgclk reset at its
  minimum length at every cfgclk edge from 0 to two past that, once from the last payload word of a
  completing load and once from a START on a running fabric. One fclk low phase is stretched by a
  random amount before each point, to vary the phase between the clocks. The tracker compares
  ``fio_out`` with the model at every edge, and the sweep checks that its first point runs no fabric
  reset and its last one does.

Results
-------

Before the mend (bench of these tests on the RTL of 006149a)::

   signoff run signoff/efpga_top.toml --only bench -j 4
   FAIL  bench        10 of 12 items passed, 96 s
           fail run/test=errors: ... bad prefix behind 4 literals, ABORT 10 edges after the port takes H0:
             ERROR 4 with LOAD_FRAMES 3, the model allows 7 with at most 4 frames or 4 with 4
           fail run/test=handshake,seed=2: ERROR 2644.097 ns cfg 1323 fclk 2378: fio_out ...0001,
             the model gives ...0000

All six sweeps of the errors run failed (ERROR 4, 5 and 6 after ABORT and after the refused write).
The handshake run stopped at its first failure, in the load half, six edges after the last payload
word, so its START half was not reached on the unmended RTL. The 4 x 4 on 006149a failed alike, in a
Verilator build of an earlier version of the tests whose only difference was a fixed sweep range.

After the mend, at commit 3e6cbe8 with these tests::

   signoff run signoff/efpga_top.toml --only lock,design,bench,coverage,mutants -j 4
   PASS  bench        12 of 12 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 1025 s
           note: survivor 23 (all): rtl/top/efpga_fabric_io.sv:17: bit 7 of a constant inverted

   signoff run signoff/efpga_top_4x4.toml --only lock,design,bench -j 4
   PASS  bench        12 of 12 items passed, 145 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (006149a)
     - after
   * - bench runs of efpga_top
     - 10 of 12 items
     - 12 of 12 items, 25.2 s of runs
   * - coverage, lines and branches
     - not run
     - 100% (331 of 331), 100% (177 of 177)
   * - mutants of efpga_top
     - not run
     - 29 of 30, control 20 of 20
   * - bench runs of efpga_top_4x4
     - failed alike
     - 12 of 12 items, 36.1 s of runs
   * - raw load of the whole fabric
     - \-
     - 867 cycles for 867 words; 1,731 for 1,731 on the 4 x 4

The surviving mutant is the one that signoff/pending already lists (bit 7 of the fabric input
registers' reset value), which no port shows outside scan. Not run: the 4 x 4's coverage and mutants,
and the new tests at fclk periods other than the rated 1.111 ns. The design review's runs of the
restart at 2.7 to 9.0 ns were made with its own harness, outside the project's bench.
