Continuous integration
======================

``make ci`` runs ten steps and counts each, whatever the one before it gave: the lock, the top's
function groups (lock, design, bench, and mutants while ``CI_MUTANTS = 1``), the tile flow through
detailed placement, the tile's constraints in each mode on the placed database (check_setup, names
that match nothing, unconnected supplies, macros), the early runs of both levels, the top's
synthesis, and the floorplan check. The final run read:

::

   ci: top_function FAILED, log in build/ci/top_function.log
   ci: tile_constraints_func FAILED, log in build/ci/tile_constraints_func.log
   ci: 8 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - lock
     - pass
     - 1 s
   * - top function (lock, design, bench, mutants)
     - fail: mutants 36.7% of all (at least 85) and 40% of control (at least 70); bench 12 of 12
     - about 31 min, of which mutants 25 min
   * - tile flow
     - pass (stages up to date where their inputs were unchanged)
     - under 1 min, 4 min from a changed SDC
   * - tile constraints, func
     - fail: ``Warning: There are 4 unconstrained endpoints.`` (the pulse generators' clock-gate enables)
     - 1 min
   * - tile constraints, load and shift
     - pass
     - 1 min each
   * - tile early
     - SIGNOFF PARTIAL (lock, placement, constrained, exceptions, sdc pass)
     - 2 min
   * - top synthesis and top early
     - pass, SIGNOFF PARTIAL
     - 3 min
   * - floorplan check on the placed tile
     - pass, 10 checks
     - under 1 min

The first run of the same target, on the first constraints, also failed the load and shift steps on
an unconnected rail beside the monitor hole (see the floorplan record), which was then fixed.

The run takes about 33 minutes against the 20 aimed at, because of the mutants. Note that the
signoff early run counts the tile's func constraints as constrained while check_setup reports the 4
clock-gate enables, so the project's own step is the stricter of the two.

Clean run
---------

A later run started from a fresh clone of commit 71ce489 with an empty build folder and an empty
HOME, through ``.ci/run``, with the function groups running beside the flow steps. The mutant miss
is listed as open, so that step ends SIGNOFF PARTIAL:

::

   OPEN  mutants      0 of 2 items passed, 1469 s
           fail all: 53.333 % (at least 85), 16 of 30 caught
           fail control: 50 % (at least 70), 10 of 20 caught
   ci: 10 passed, 0 failed
   real	24m31.595s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - wall time
     - 24.5 min (mutants 24.5 min beside the rest, which took about 7 min)
   * - bench runs in all
     - 92 s on a loaded machine (63 s alone)
   * - tile placed, SS
     - setup met (worst 0 ps, the latches borrow), hold +2.2 ps, 26,637 instances, utilization 0.500
   * - lock
     - not applicable in a clone without the locked limits beside it

The lock comparison needs the locked limits beside the checkout, so CI in a clone reports it as not
applicable rather than compared.

A run on commit 3554cfb, again from a fresh clone, with mutants off (``CI_MUTANTS=0``) and 8 threads,
took the tile through placement with the port delays referenced to the pulse clocks:

::

   figure setup constrained fclk_p0 wns -22.6 tns -81.4 failing 16
   worst slack min -35.34
   ci: 10 passed, 0 failed
   real	6m5.665s

Setup is within the 55 ps aimed at for placement. The hold figure is read with ideal clocks and before
any hold repair, which the clock tree stage makes.

CI after the bench and layout changes
-------------------------------------

``make ci`` in the working tree at commit f2ef506 (not a clean clone) passed 9 of 10 steps. The
function groups of the top (lock, design, bench, coverage and mutants) passed, with mutants caught
28 of 30 and 20 of 20. ``top_early`` failed because the top's cfgclk bound through the tiles'
channel outputs matched no path once the routed tile's views were named; written from the tiles'
cfgclk pins the same early run passes exceptions (lock, constrained, exceptions and sdc pass). CI was
not run again after that change.
