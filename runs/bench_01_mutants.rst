Testbench: mutants and run time
===============================

The top-level testbench compares ``fio_out`` with the reference model at every fclk edge, and its
coded runs load whole-fabric test patterns in which every LUT is a parity and every cluster input,
register and track is used. It was measured by the sign-off's bench, coverage and mutant checks
before and after the changes below. Every figure here comes from

::

   signoff run signoff/efpga_top.toml --only bench,coverage,mutants --out build/bench3/FOLDER -j 4

with FOLDER ``so_before`` for the first measurement and ``so_final2`` for the last. The first one
read:

::

   PASS  bench        12 of 12 items passed, 694 s
           note: the runs took 103 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      1 of 2 items passed, 2690 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Run time
--------

A profile of the user run put under 2% of the time in the reference model and about a third in
Verilator's trigger evaluation. The latch model that the sign-off writes from Liberty wakes on every
change of D as well as of the clock. With 27,424 configuration latches and 512 user latches, the
trigger vector held 59,520 bits, all of them evaluated at every time step.

The bench's cell models (``tb/cells/efpga_delay_models.v``) now hold a DHLx1 that takes D at the
closing edge of its clock, which leaves a vector of 3,584 bits. In this design D is steady from just
after the opening edge to the close, because the hold cell outlasts the pulse and a configuration
word arrives at the opening edge. The model therefore holds what a transparent latch holds after
every close, and a flop clocked at the opening edge still takes the old Q. A model that takes D at
both edges was tried first. It hides a configuration latch whose clock pin is inverted, because its
last sample then falls again on the closing edge of the word gate. Mutant 12 gave no mismatch in any
run of an intermediate bench with that model, while the model above takes the data of the previous
frame, and the coded runs catch it. A model that keeps Q transparent through a continuous assignment
ran about three times slower than the edge models.

The test patterns hold the fabric inputs while they are loaded. The stopped fabric ignores them,
and changing inputs kept every channel of the array under evaluation at every fclk edge of the
load.

Mutants
-------

The patterns drew their switch boxes from one loop-free order: north outputs from the south, south
outputs from the north, east outputs from any other side, and west outputs from the north or the
south (from the east only in the east column). No turn into a vertical output from the east or the
west was ever selected, and outside the east column no west output took the track arriving from the
east. The repeaters that carry westbound tracks between tiles therefore fed nothing that was read,
which accounts for several of the survivors of the first measurement.

Two orders were added. In the second, horizontal outputs run straight and vertical outputs take any
side, which closes no loop except through the turn-arounds at the array edges. In the third, every
select is drawn alike. The loops that either closes are broken by the pattern's existing pass,
which gives the looped outputs back to registers. Each coded run now loads ten patterns: two of the
first order, four of the second and four of the third, and the connection blocks of the two seeds
together read every track of the segments in each order.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``so_before``)
     - after (``so_final2``)
   * - run workload
     - 14.2 s
     - 1.4 s
   * - run coded, seed 1
     - 30.2 s
     - 7.4 s
   * - run coded, seed 2
     - 28.8 s
     - 7.4 s
   * - run user
     - 5.1 s
     - 0.6 s
   * - run regport
     - 5.7 s
     - 0.6 s
   * - run errors
     - 14.3 s
     - 1.6 s
   * - run resets, seed 1
     - 7.9 s
     - 0.8 s
   * - run handshake, seed 2
     - 8.4 s
     - 1.2 s
   * - all runs (the sign-off's rtl_simulation_s)
     - 102.7 s
     - 21.0 s
   * - line and branch coverage
     - 100% (319 lines), 100% (171 branches)
     - 100% (319 lines), 100% (171 branches)
   * - mutants, all modules
     - 23 of 30 (76.7%, bar 85%)
     - 28 of 30 (93.3%)
   * - mutants, control logic
     - 15 of 20 (75%, bar 70%)
     - 20 of 20 (100%)

Run times are the wall times in each run's log. Other jobs kept the machine at a load average of
about 10 to 16 during the measurements. Two intermediate measurements, ``so_after`` with eight
patterns in each coded run and ``so_final`` with ten but without the held inputs, took 24.5 s and
34.7 s in all and caught 28 of 30 and 19 of 20, then 28 of 30 and 20 of 20. The last one read:

::

   PASS  bench        12 of 12 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 910 s
   SIGNOFF PARTIAL efpga_top (not signed off): 3 passed

Survivors
---------

Two mutants of the draw over all modules survive.

Mutant 23 inverts bit 7 of the reset value of the fabric input registers. Those registers are
cleared only by the fclk reset, which closes the root gate and clears ``gate_en`` at the same edge,
and the first edge out of reset loads ``fio_in``. ``gate_en`` rises no earlier than two synchronizer
edges after the reset, and the output registers load only while it is 1, so no fabric edge and no
output register ever takes the reset value. The sign-off's proof cuts out the latches and could not
set the mutant aside. A scan capture with the synchronized reset set does show the value at
``scan_out``, but the chains exist only in the layout netlist, so the project's scan check tests it
there (run record "Scan shift and four-state simulations", section Capture of the fabric input registers)
and the mutant stays listed in ``signoff/pending``.

Mutant 24 holds at 0 the track input of the turn from the north into south output 14 of the switch
box at fabric column 5 of the south row. Track 14 is a turn-around track, so the output returns as
northbound track 14 into the same switch box. It is read only by the CBY of that cluster (as segment
track 34, and as track 14 after the turn-around) and by outputs of the same switch box that take the
south side. Two of the twenty patterns select the turn (seed 2, phases 9 and 17), and in neither
does anything read the returned track. A pattern aimed at that one turn was not written.

Gate simulation and what was not run
------------------------------------

The new latch model serves gate simulation as well, so that check was run once on the final bench,
with ``--only gatesim --out build/bench3/so_gate`` and the same command otherwise. It read
``PASS  gatesim  16 of 16 items passed`` on the top's synthesized and final netlists of that hour,
from three random starts and from all ones. The bench was run at the baseline of four clusters only,
and no other sign-off group was run.
