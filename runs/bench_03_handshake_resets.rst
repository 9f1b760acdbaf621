Testbench: the run handshake across resets
==========================================

Three faults of the run handshake between ``efpga_run_ctrl`` and ``efpga_clock_ctrl`` are mended in
release 1.6 (design review, section Repair of release 1.6, H1 to H3). Each has a run of its own in
the project's testbench, which fails on the RTL before its mend and passes on the repaired RTL.

Tests
-----

- ``+test=stops`` (H1): the fabric runs a configuration whose q0 toggles and whose q1 copies it, on
  ``fio_out[0]`` and ``fio_out[4]``. An fclk reset of four fclk cycles is asserted every 50 ps across
  two cfgclk periods about the edges at which a one-frame load of the running fabric stops it, and
  across two periods about the fall of the run request after RUN is cleared, followed by a
  single-frame write as soon as STATUS reads STOPPED. This is at cfgclk 2.3 ns and 2.6 ns against
  fclk 1.111 ns, with one fclk low phase stretched at random before each point. No fabric edge may
  show while STOPPED is read or while a frame is sent or written, and ERROR must stay 0.
- ``+test=powerup`` (H2): both resets are asserted together for the power-up length (32 cfgclk
  cycles) from a stopped fabric (the echo at 0) and from a running one (the echo at 1). The cfgclk
  reset is released first and the fclk reset 0 to 10, 13, 16, 20, 25, 30, 35 and 40 cfgclk cycles
  later. A STATUS read presented during the reset is held, so that STATUS is read at every second
  cycle from the first cycle out of the cfgclk reset to 16 cycles after the fclk reset, and every
  read must give 0x00000020. In a last case from each state the fclk reset is held through CONTROL =
  0 and a one-frame raw load, which must end with VALID = 1, ERROR = 0 and LOAD_FRAMES = 1.
- ``+test=restarts`` (H3): the configuration of ``+test=stops`` with a third register, table 0 and
  init 1, on ``fio_out[8]``, whose rise at the second edge of a fabric reset places the reset's four
  edges. START is accepted on the running fabric at edge A, the cfgclk port is sampled low from edge
  A to A+9 on for four cycles, and a FRAME_DATA write presented during the reset is accepted at the
  first edge out of it. A write that is performed must see no fabric edge from the edge after its
  acceptance to half a period after the next edge; one that is refused must leave ERROR = REFUSED.
  This is at fclk 2.0 ns and 2.7 ns against cfgclk 2.0 ns and at the rated clocks, two random fclk
  phases a point. Two cases follow. At fclk 7.0 ns, START on the paused fabric and RUN cleared at
  once, so that the run request falls during the fabric reset: all four edges of the fabric reset
  must pass before the cycle of the first STOPPED read. At fclk 100 ns, RUN set on the paused fabric
  just after an fclk edge and the cfgclk reset held for 24 cycles at once: the held reset withdraws
  the run request before the next fclk edge samples it, so the fabric must run no edge.

Results before the mends
------------------------

The bench was built with Verilator 5.046 from copies of the working tree in which the two units were
replaced by those of commit 206c0cb (before the first mend of H1) and of commit 5faf902 (the first
mend of H1, before the mends of H2 and H3), with the tests as committed here::

   206c0cb units  +test=stops     BENCH FAIL (20 errors printed)
                  cfgclk 2.3 ns, load, fclk reset 1.45 ns after H0: frame written: a fabric edge at
                  3218.849 ns, between 3215.600 and 3221.350 ns
                  cfgclk 2.3 ns, RUN cleared, fclk reset -5.60 ns from the write: STOPPED read,
                  frame written ... (points -5.60 to -4.60 ns)
                  cfgclk 2.3 ns, single-frame writes: register 003 reads 00000008, expected 0
                  cfgclk 2.6 ns, load, fclk reset 0.00 ns after H0: frame written ...
   206c0cb units  +test=powerup   BENCH PASS
   206c0cb units  +test=restarts  BENCH FAIL (8 errors)
   5faf902 units  +test=stops     BENCH PASS
   5faf902 units  +test=powerup   BENCH FAIL (20 errors printed)
                  both resets from a running fabric, fclk reset released 1 cycles later: STATUS
                  reads 00000000 in cycle 3 after the cfgclk reset (and at every release from 1 to
                  8 cycles printed)
   5faf902 units  +test=restarts  BENCH FAIL (8 errors)
                  fclk 2.000 ns, cfgclk reset 6 edges after START, trial 0: a fabric reset with its
                  second edge at 1369.907 ns meets the frame, sent and written from 1372.000 to
                  1375.000 ns (both trials at 6 edges at fclk 2.0 ns, both trials at 7, 8 and 9
                  edges at fclk 2.7 ns)

The first mend of H1 made the power-up fault; before it the fclk reset cleared the echo, so
``+test=powerup`` passes on those units. No point at the rated clocks fails in ``+test=restarts``, as
the design review's case states.

Results after the mends
-----------------------

The same build from the working tree with the repaired units passed all eleven runs. The sign-off
command's bench on the repaired RTL::

   signoff run signoff/efpga_top.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 210 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow

That run shared the machine with the tile's detailed route and the top's synthesis. Its runs' own
times (Verilator's cpu figure) were 1.5 s (workload), 11.7 and 11.9 s (coded), 2.5 s (user), 4.7 s
(regport), 3.3 s (errors), 1.4 s (resets), 3.7 s (handshake), 9.5 s (stops), 1.5 s (powerup) and
1.8 s (restarts). The eight older runs took 23.7 s together in release 1.5's sign-off and 41.9 s
here, so the three new runs add about 7 s on a quiet machine. The time of the bench in the release
1.6 sign-off is in the release notes.

The four-state check (``make four-state``) holds both resets for the power-up length, as the
specification now gives it, and passed on the repaired RTL: 134 output bits and LOCK, 755 fclk and
420 cfgclk cycles after both resets, 0 unknown samples. A cfgclk reset held for 16 cycles is what
gives the run request a known value in that simulation, since every register of the handshake
starts unknown.

Mutants
-------

``signoff run signoff/efpga_top.toml --only coverage,mutants -j 4`` on the repaired RTL, before the
last two cases of ``+test=restarts`` were added, passed both checks (coverage 3 of 3 items, mutants 2
of 2) with three survivors: 23 (bit 7 of the fabric input reset value, listed in signoff/pending), 92
(``efpga_clock_ctrl``: the compare that ends the fabric reset, bit 0 inverted in the logic of the
echo, so that the echo falls one fclk edge before the last edge of a fabric reset that a stop meets)
and 100 (``efpga_run_ctrl``: ``rst_held`` stuck at 0, so that no held reset withdraws an unanswered
request). No case of the bench then told 92 from the design at fclk periods below three cfgclk
periods, and none told 100 from it where the fclk side answers within 16 cycles. The two cases at
fclk 7.0 ns and 100 ns were added for them. With each mutant written into a copy of the RTL by hand,
``+test=restarts`` fails::

   mutant 92   fclk 7.000 ns, RUN cleared during the fabric reset of a START: the last edge of the
               fabric reset at 5793.793 ns, STOPPED read at 5794.000 ns
   mutant 100  fclk 100 ns, RUN set and the cfgclk reset held for 24 cycles: the fabric ran, first
               edge seen at 6362.025 ns

and it passes on the repaired RTL. The mutant figures of the release are those of its sign-off run.
