Checks: the configuration lock of release 1.3
=============================================

Release 1.3 adds LOCK (CONTROL[4]) as a metal-only ECO on the spare cells of the routed top
(specification, section Release 1.3 ECO). The LOCK register is the spare scan flop
``spare_west_1_sdfhx1_0``, whose QN is LOCK low. Three of the project's own checks now cover it:
the scan shift simulation captures LOCK on cfgclk, the four-state run simulates the patched RTL
and samples ``u_regport.lock`` beside the outputs, and the integration figures count the spare
cells that the ECO leaves.

Every run below read the ECO's top of this build (``build/eco/final``), the base top of release
1.2 (``build/efpga_top/final``), the final tile and the patched copy in ``build/eco/src``, on two
cores (``taskset -c 12-13``). The top's sign-off of the ECO has not been run, so nothing here
rests on a sign-off folder.

Scan shift and LOCK capture
---------------------------

``make scan-sim`` now passes ``--lock spare_west_1_sdfhx1_0`` and the base netlist to the top's
run (``SCAN_LOCK``, ``SCAN_BASE_NETLIST``). The script traces the chains of both netlists and fails
unless LOCK lies on the same chain at the same position in both. It also fails where the named flop
is missing, is not on cfgclk, or where the cfgclk reset, LOCK itself or the loader's state flops do
not reach its D pin. The flush of every chain is unchanged, and it already shifts through LOCK and
the other spare flops.

The capture tests of LOCK follow the fabric input test. The synchronizer's output flop
(``u_cfg_reset.rst``) is on chain 0 with LOCK, so both are loaded through the chain. cfgclk alone
shifts the load in, gives one edge with ``scan_en`` at 0 (``scan_mode`` held at 1) and shifts the
chain out, while fclk stays low. Every other flop of chain 0 is loaded with 0, which puts the
register port's acknowledge at 0 and the loader in HEAD0 unless a test loads its state. For a write,
the testbench drives ``reg_req``, ``reg_we``, ``reg_addr`` = 0x001 and ``reg_wdata`` = 0x10 for the
capture edge alone. Each test now carries its own clock, load length and register port word, so
the fabric input tests still run on fclk in 110 cycles.

.. list-table:: LOCK capture tests
   :header-rows: 1

   * - test
     - synchronized reset
     - LOCK loaded
     - at the edge
     - expected
     - captured
   * - 3
     - asserted
     - 1
     - no write
     - 0
     - 0
   * - 4
     - asserted
     - 0
     - CONTROL write with bit 4
     - 0
     - 0
   * - 5
     - released
     - 1
     - no write
     - 1
     - 1
   * - 6
     - released
     - 0
     - no write
     - 0
     - 0
   * - 7
     - released
     - 0
     - CONTROL write with bit 4
     - 1
     - 1
   * - 8
     - released
     - 0
     - the same, loader state loaded as LOAD (LOADING 1)
     - 0
     - 0

On the ECO's top (``make scan-sim``, 2 min 7 s for both levels)::

   lock: spare_west_1_sdfhx1_0 on chain 0 (cfgclk) at position 184 of 528 from scan_in[0], in the base netlist chain 0 position 184 of 528, pass
   lock: 4 of 4 chains in the same order as in the base netlist
   lock: reset flop u_cfg_reset.rst$_DFF_P_, loader state u_loader/state[0]$_SDFFE_PP0P_, u_loader/state[1]$_SDFFE_PP0P_, also reaching D u_regport/ack$_SDFF_PP0_ (loaded 0), ports reg_addr[0], ..., reg_we, 528 load and unload cycles on cfgclk
   capture 3, reset asserted, LOCK 1: LOCK captured 0, expected 0, pass
   capture 4, reset asserted, LOCK 0, CONTROL write: LOCK captured 0, expected 0, pass
   capture 5, reset released, LOCK 1: LOCK captured 1, expected 1, pass
   capture 6, reset released, LOCK 0: LOCK captured 0, expected 0, pass
   capture 7, reset released, LOCK 0, CONTROL write: LOCK captured 1, expected 1, pass
   capture 8, reset released, LOCK 0, CONTROL write while loading: LOCK captured 0, expected 0, pass
   scan: efpga_top chain 0 length 528, chain 1 length 288, chain 2 length 110, chain 3 length 109, capture 0 96/96, capture 1 96/96, capture 2 96/96, lock position 184, lock capture 6/6 over 1120 shift cycles pass

Position 184 counts from 0 at ``scan_in[0]``, so 184 flops precede LOCK. The tile run gave
``scan: efpga_tile chain 0 length 36 over 136 shift cycles pass``. The base top has no LOCK and was
run with ``SCAN_LOCK=``::

   make scan-sim SCAN_TOP_NETLIST=build/efpga_top/final/efpga_top.v SCAN_LOCK= SIM_CHECKS_BUILD=build/checks_sim/base
   lock: no LOCK flop given (--lock), LOCK not checked
   scan: efpga_top chain 0 length 528, chain 1 length 288, chain 2 length 110, chain 3 length 109, capture 0 96/96, capture 1 96/96, capture 2 96/96 over 1120 shift cycles pass

Bad inputs
~~~~~~~~~~

These cases are not in the default run. Each is made and run from the project's root as below, with
the top's command of ``make scan-sim``::

   mkdir -p build/checks_sim/bad
   sed '/spare_west_1_aoi21x1_6 (/,/;/ s/\.B(eco_lock_reset)/.B(spare_west_1_low)/' \
     build/eco/final/efpga_top.v > build/checks_sim/bad/aoi21_b_low.v
   sed '/spare_west_1_sdfhx1_0 (/,/;/ s/\.D(eco_lock_next)/.D(spare_west_1_low)/' \
     build/eco/final/efpga_top.v > build/checks_sim/bad/lock_d_tied.v
   python3 scripts/scan/scan_sim.py --level efpga_top --netlist build/checks_sim/bad/aoi21_b_low.v \
     --tile-netlist build/efpga_tile/final/efpga_tile.v --lock spare_west_1_sdfhx1_0 \
     --base-netlist build/efpga_top/final/efpga_top.v --work build/checks_sim/bad/scan_aoi21_b_low

With pin B of the AOI21 tied low, LOCK no longer sees the reset. The cfgclk reset still reaches D
through the register port's write strobe, so the structure passes and only the capture fails::

   capture 3, reset asserted, LOCK 1: LOCK captured 1, expected 0, fail
   scan: efpga_top ..., lock position 184, lock capture 5/6 over 1120 shift cycles fail

With LOCK's D on the tie net, both the structure and the capture fail::

   structure: lock: u_cfg_reset.rst$_DFF_P_ does not reach the D pin of spare_west_1_sdfhx1_0
   structure: lock: spare_west_1_sdfhx1_0 does not reach the D pin of spare_west_1_sdfhx1_0
   capture 5, reset released, LOCK 1: LOCK captured 0, expected 1, fail
   capture 7, reset released, LOCK 0, CONTROL write: LOCK captured 0, expected 1, fail
   scan: efpga_top ..., lock position 184, lock capture 4/6 over 1120 shift cycles fail

The base netlist run with ``--lock spare_west_1_sdfhx1_0`` failed in the same way as the tied D,
since that spare's D is tied low there. A name that is not in the netlist
(``--lock spare_west_1_sdfhx1_9``) gave ``scan: efpga_top fail (no scan flop spare_west_1_sdfhx1_9
for LOCK)``. All four exited with 1.

Four-state run
--------------

``scripts/four_state/four_state.py`` reads the design's file list from ``--design`` (the project's
design.json by default) and samples each ``--register CLOCK:PATH`` below ``efpga_top`` at the
falling edge of its clock, from the release of both resets, like the outputs. ``make four-state``
now runs the patched copy (``FOUR_STATE_DESIGN``, default ``build/eco/src/design.json``) with
``cfgclk:u_regport.lock`` (``FOUR_STATE_REGISTERS``). A register that is not in the design fails
the compile. The run took 25 s::

   read 000: 45460402
   read 001: 00000001
   u_regport.lock (1 bit, cfgclk): 420 samples, 0 unknown
   four-state: efpga_top 134 output bits and 1 register bit (u_regport.lock), 755 fclk and 420 cfgclk cycles after both resets, 0 unknown samples pass

ID shows metal revision 0x02 and CONTROL reads RUN alone, with LOCK at 0. The release 1.2 sources
still pass (``make four-state FOUR_STATE_DESIGN=design.json FOUR_STATE_REGISTERS=``, read 000
``45460401``, 0 unknown samples), and with ``--register cfgclk:u_regport.lock`` they fail on
``Unable to bind wire/reg/memory `dut.u_regport.lock'``.

A copy of the patched register port without the reset branch of LOCK fails, and is not in the
default run::

   perl -0pe 's/if \(rst\) begin\n\s*lock <= 1.b0;\n\s*end else if \(lock_set\)/if (lock_set)/' \
     build/eco/src/rtl/top/efpga_regport.sv > build/checks_sim/bad/efpga_regport_no_lock_reset.sv
   python3 scripts/four_state/four_state.py --design build/eco/src/design.json --register cfgclk:u_regport.lock \
     --replace build/eco/src/rtl/top/efpga_regport.sv=build/checks_sim/bad/efpga_regport_no_lock_reset.sv \
     --work build/checks_sim/bad/four_state_no_lock_reset

   unknown u_regport.lock at 10000 ps: 00000000000000000000000X
   unknown cfg_ready at 12000 ps: 00000000000000000000000X
   read 001: 000000X1
   four-state: efpga_top 134 output bits and 1 register bit (u_regport.lock), 755 fclk and 420 cfgclk cycles after both resets, 838 unknown samples fail, unknown on cfg_ready reg_rdata u_regport.lock

Spare cells left
----------------

``make integration-spares`` reads the final top (``$(TOP_FINAL)``, the ECO's) and the final tile
with the odb API alone and writes ``spares.tsv`` to ``INTEGRATION_OUT``. ``make
integration-figures`` runs it first and adds its rows to ``integration_figures.tsv``. A spare counts
as used when an input that placement tied low (every gate input and a flop's D) is on a net other
than its cluster's TIELO output. CLK, SE and SI of the spare flops are left out, since placement and
stitch connect them in every cluster. A TIEHI, which has no input, counts as used once its output is
on a net. A TIELO never counts as used, so ``spare_west_0_tie_low``, whose output now also ties pin
C of ``u_regport/_1598_``, is counted as left. The script fails unless the top has 10 clusters and
the tile 2, each of 19 cells with one TIELO.

::

   make integration-spares INTEGRATION_OUT=build/integration_eco
   efpga_top	cells=190	used=12	left=178
   efpga_tile	cells=38	used=0	left=38

.. list-table:: Spare cells left after the ECO, by cluster (instance names ``spare_<cluster>_*``)
   :header-rows: 1

   * - cell
     - west_0
     - west_1
     - west_2, west_3
     - south_0 to south_5
     - top
     - frame, pulse (each tile)
   * - SDFHx1
     - 2
     - 1
     - 2
     - 2
     - 19 of 20
     - 2
   * - NAND2x1
     - 2
     - 1
     - 2
     - 2
     - 19 of 20
     - 2
   * - NOR2x1
     - 0
     - 1
     - 2
     - 2
     - 17 of 20
     - 2
   * - AOI21x1
     - 1
     - 0
     - 1
     - 1
     - 9 of 10
     - 1
   * - OAI21x1, AOI22x1, OAI22x1, NAND3x1, XOR2x1
     - 1 each
     - 1 each
     - 1 each
     - 1 each
     - 10 of 10 each
     - 1 each
   * - AO22x1
     - 0
     - 0
     - 1
     - 1
     - 8 of 10
     - 1
   * - INVx2
     - 0
     - 0
     - 2
     - 2
     - 16 of 20
     - 2
   * - BUFx2
     - 2
     - 2
     - 2
     - 2
     - 20 of 20
     - 2
   * - TIEHIx1
     - 1
     - 1
     - 1
     - 1
     - 10 of 10
     - 1
   * - TIELOx1
     - 1
     - 1
     - 1
     - 1
     - 10 of 10
     - 1
   * - all
     - 14 of 19
     - 12 of 19
     - 19 of 19
     - 19 of 19
     - 178 of 190
     - 19 of 19

The 12 used cells are exactly those of the specification's list of spares taken, each with the
nets of eco/lock_edits.txt, and the counts equal its table of spares left. On the base top the same
part gave ``cells=190 used=0 left=190``. Run with the tile's database in place of the top, it
stopped with ``integration figures: efpga_top has spare clusters frame pulse with ties frame pulse,
10 expected``.

Not run
-------

* ``make integration-figures`` as a whole was not run, because its clock and repeater figures read
  ``build/signoff/efpga_top``, which holds the release 1.2 sign-off until the ECO's sign-off runs.
  The spare cells were read alone, as above.
* The LOCK capture checks LOCK's own captured value. The paths from LOCK to ``cfg_ready``, the
  refusal and ``reg_rdata`` are not captured in scan, and the gate-level bench and equivalence of
  the ECO's sign-off cover them.
* The four-state run covers the patched RTL with both resets from the start, as before. No
  gate-level four-state run of the ECO's netlist was made.
