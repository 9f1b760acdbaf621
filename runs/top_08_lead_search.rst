Top: the fabric I/O lead reached from a gap between swaps
=========================================================

The top's clock tree stage and its clock trim stage trim the lead of the fabric I/O registers over
the tiles' latches into a window of 28 to 38 ps (specification, section Fabric I/O clock). Both
swapped the branch's delay buffers between RVT and LVT one at a time, in the order of their names,
and stopped with an error when the lead ended outside the window. A swap can move the lead by more
than the window is wide, so a layout whose lead falls in such a gap could not be built. These runs
were made on this machine's development build of release 1.2 (commit c30a86a, the layouts of
6b939f1), pinned to CPUs 4 to 7 with four threads.

Cause
-----

The lead changes of single swaps, measured at the point of the trim in the clock tree stage
(placement estimates at SS, whole steps done, lead 18.8 ps) and on the routed top in the clock trim
stage (extracted wires at SS):

.. list-table:: Lead change of one swap, release 1.2 layout
   :header-rows: 1

   * - cell
     - swap
     - clock tree stage
     - clock trim stage
   * - ``fclk_register_delay_0`` (BUFx4)
     - RVT to LVT
     - +12.4 ps
     - +10.4 ps (measured back to RVT)
   * - ``fclk_register_delay_1`` to ``_4`` (BUFx4)
     - RVT to LVT
     - +7.9 to +8.0 ps
     - +7.8 ps (``_1``)
   * - ``fclk_register_delay_5`` (BUFx4)
     - RVT to LVT
     - +8.3 ps
     - not measured alone
   * - ``fclk_centre`` (BUFx12, H-tree centre)
     - RVT to LVT
     - -11.5 ps
     - -9.5 ps
   * - ``u_root_gate.u_icg`` (ICGx1, root gate)
     - RVT to LVT
     - -11.9 ps
     - not measured alone

The first delay buffer in name order hangs on the trunk's split net, where the others drive one
another, and its swap moves the lead most. In the clock tree stage a lead of 25.6 to 28 ps after the
whole steps is therefore swapped past 38 ps. In the clock trim stage the buffers go back to RVT in
reverse order while the lead is above 38 ps, so a lead of 38.0 to 38.4 ps falls under 28 ps, and a
lead that is still above the window once every delay buffer is at RVT has nothing left to swap.

Fix
---

Both stages keep the swaps in order, and only where the lead then ends outside the window do they
search (flow/efpga_top/lead_search.tcl, commits 19221de, 1f9c7f1, 47e77ad and c99c102). The candidates are the
branch's delay buffers, the H-tree's centre buffer and the root gate, each of which can go to its
other threshold. Each is swapped alone and back, and its change of the lead is measured. The sums
of these changes, kept to 0.1 ps with the fewest swaps for each sum, stand for every combination.
The stage applies the combination with the fewest swaps that puts the lead 2 ps or more inside the
window, the nearest the centre among equals, and measures again. If the lead is still outside, the
search runs again from there, three rounds at most, and the stage then stops with its old error.
The centre buffer and root gate lie ahead of both H-tree rows, so the rows' balance is kept.

The first version took the combination nearest the window's centre. On the forced clock tree case
below it swapped four cells, the centre buffer and root gate among them, for a lead of 32.3 ps,
where two swaps give 34.7 ps, so the rule now counts swaps first. The root gate was added after the
first sweep of the trim stage stopped at a starting lead of 58.6 ps, where the centre buffer alone
could take off only 9.5 ps.

Forced case
-----------

``tests/cases/lead_gap`` holds two files of the tile's fclk insertion delay, which both stages read
from ``TILE_LATENCY`` since the tile's view has none, and ``run.sh``, which runs one stage on a copy
of the build's database as the Makefile runs it, with that file in place of
``tile_latency_SS.tcl``. The delay enters only the lead, not the timer, so the timing of these runs
is not that of a real layout. The flow never reads the case. The old scripts are those of c30a86a,
run from a copy in the build folder, and the logs stay beside the databases::

   TOP_CPUS=4-7 tests/cases/lead_gap/run.sh cts build/lead_demo/old/cts.tcl build/lead_demo/cts_old
   TOP_CPUS=4-7 tests/cases/lead_gap/run.sh cts flow/efpga_top/cts.tcl build/lead_demo/cts_new
   TOP_CPUS=4-7 tests/cases/lead_gap/run.sh trim build/lead_demo/old/clock_trim.tcl build/lead_demo/trim_old
   TOP_CPUS=4-7 tests/cases/lead_gap/run.sh trim flow/efpga_top/clock_trim.tcl build/lead_demo/trim_new

The clock tree case raises the delay from 278.0 to 286.0 ps, so that the whole steps stop at a lead
of 26.8 ps. The old stage::

   clock tree: fclk lead 26.8 ps, window 28.0 to 38.0 ps
   clock tree: fclk fclk_register_delay_0 to BUFx4_ASAP7_75t_L, lead 39.2 ps (12.4 ps more)
   Error: cts.tcl, 524 clock tree: fclk lead 39.2 ps outside 28.0 to 38.0 ps

and the new one, which goes on to timing repair (worst setup +10.9 ps and hold +20.0 ps at
placement, as in the release build)::

   clock tree: fclk search 1 from 39.2 ps, 2 swaps for 34.7 ps
   clock tree: fclk fclk_register_delay_0 to BUFx4_ASAP7_75t_R
   clock tree: fclk fclk_register_delay_1 to BUFx4_ASAP7_75t_L
   clock tree: fclk lead 34.7 ps

The clock trim case raises it to 292.6 ps, so that the routed top's lead reads 38.2 ps once the rows
are balanced (the same three row swaps as in release 1.2). The old stage::

   clock trim: fclk lead 38.2 ps, window 28.0 to 38.0 ps
   clock trim: fclk_register_delay_0 to RVT, lead 27.8 ps
   Error: clock_trim.tcl, 223 clock trim: fclk lead 27.8 ps outside 28.0 to 38.0 ps

and the new one, which writes the swaps and applies them to the routed database::

   clock trim: fclk search 1 from 27.8 ps, 1 swap for 35.7 ps
   clock trim: fclk fclk_register_delay_1 to BUFx4_ASAP7_75t_L
   clock trim: fclk lead 35.7 ps
   clock trim: 5 swaps applied

.. list-table:: Forced case, old and new stages on the same database
   :header-rows: 1

   * - stage
     - lead before the trim
     - old
     - new
   * - clock tree (copy of ``4_place.odb``)
     - 26.8 ps
     - error at 39.2 ps
     - 34.7 ps, ``_delay_1`` at LVT in place of ``_delay_0``
   * - clock trim (copy of ``7_route.odb``)
     - 38.2 ps
     - error at 27.8 ps
     - 35.7 ps, ``_delay_1`` at LVT in place of ``_delay_0``

Sweep
-----

Scratch sessions in the build folder, which the repository does not keep, ran the old and the new
lead trim of each stage from the same state for a range of tile insertion delays, one trial each
and the thresholds put back between trials. The clock tree session took the state after the whole
steps, the clock trim session the routed top after its row swaps:

.. list-table:: Leads reached from a range of starting leads
   :header-rows: 1

   * - stage
     - starting leads, 1 ps apart
     - old lands
     - new lands
     - new lead
   * - clock tree
     - 8.8 to 52.8 ps (45)
     - 42, not at 25.8, 26.8 and 27.8 ps
     - 45
     - 28.2 to 37.8 ps
   * - clock trim
     - 8.6 to 68.6 ps (61)
     - 40, none above 47.6 ps
     - 60, not at 68.6 ps (stops at 38.2 ps)
     - 28.2 to 37.6 ps

Wherever the old trim landed, the new one made the same swaps to the same lead (42 and 40 trials),
so the search changes no layout that built before. The clock tree stage meets a lead above the
window with one more delay step first, as before.

Release 1.2 layout unchanged
----------------------------

The top's stages from the clock tree on were run again by the Makefile's own commands with
``TOP_CPUS=4-7`` (``make -n top-final``, from ``top_cts``). The stamps then differ from those of the
release build in their command line, so at 19221de every stage from the clock tree to the GDS ran.
After each later commit the clock tree and clock trim stages ran again, and the stages after them
were up to date, since their inputs came out equal. The outputs at c99c102 were compared with the
development build in /var/cache/mahaweli-build and with the release digests:

.. list-table:: SHA-256 of the top's outputs (first 16 digits), both builds
   :header-rows: 1

   * - output
     - SHA-256
     - against the development build
   * - ``5_cts.odb``
     - 61debe6f46453810
     - equal
   * - ``7_trim.odb``
     - d20fa92ed280a66d
     - equal
   * - ``8_eco.odb``
     - d20fa92ed280a66d
     - equal
   * - ``final/efpga_top.odb``
     - 9359b40bcc698117
     - equal

::

   stage-compare PASS: 31 of 31 files equal runs/digests/release_1.2.txt

The logs of both stages are equal to the release build's, byte for byte: the clock tree stage swaps
``fclk_register_delay_0`` for a lead of 31.2 ps and the clock trim stage ``fclk_register_delay_1``
for 31.4 ps, with no search.

Not checked
-----------

- The committed defaults (``TOP_CPUS=8-11``) were not run, since those processors served other work.
  The stamps in this build carry CPUs 4 to 7, so a make with the defaults runs the top's stages
  again.
- The forced layouts were not routed further or signed off. Their tile delay is false, so their
  timing and skew mean nothing.
- No layout with the centre buffer or root gate at LVT has been signed off. The root gate's LVT cell
  changes the timing of its enable as well.
- The clock trim stage can lower the lead by the delay buffers that are at LVT, the centre buffer
  and the root gate only, about 30 ps on this layout, and it still stops above that (68.6 ps in the
  sweep). The clock tree stage has its extra delay step.
- The search's predicted leads were within 0.3 ps of those measured after it in every run here. A
  layout from another machine was not built.
