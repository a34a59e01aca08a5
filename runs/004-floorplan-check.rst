Run 004: the floorplan and CI checks on bad inputs
==================================================

scripts/check_floorplan.tcl and flow/scripts/ci_checks.tcl were run on the databases of run 003 and then on copies that were damaged on purpose. Each damaged copy failed on the item that was broken.

Floorplan check
---------------

On build/flow/4_1_global_place.odb (``make check-floorplan``) the check gave 21 passes and one failure, which stays until the chains are stitched::

  FAIL scan_chains: not yet stitched: 8 of 8 chains do not run from scan_in to scan_out (scan_in[0], ...)
  21 passed, 1 failed

The pin of s_axis_tvalid was then moved by an odb edit to the middle of the east edge on M4, and the check failed on it::

  FAIL pins: 155 pin shapes, misplaced: s_axis_tvalid (M4 at 278.538 99.495, wanted west on M4 M6)
  20 passed, 2 failed

A row ``check_floorplan.scan_chains`` in signoff/pending turns the chain failure into a PENDING line that does not fail the run. Every other item still fails.

CI checks
---------

``make ci-flow`` passed in both modes on the same database. Without the timing-driven pass, as .ci/run calls it, the flow from the netlist to the checked global placement took 9.0 minutes on 4 threads (floorplan 0.7, power grid 3.4, global placement 4.0, then the checks), after 4.6 minutes of synthesis. signoff itself was not run here. Three damaged inputs failed:

===============================================================  ========================================================
Damage                                                           Output
===============================================================  ========================================================
SDC with the egress output delay on a port that does not exist   ``FAIL SDC: [WARNING STA-0366] port 'm_axis_tvalid_typo' not found.``
The covariance memory moved to (0, 0) and left PLACED            ``FAIL macro sched.covariance.macro leaves the core`` and ``is PLACED, not fixed``
VDD of one tap cell disconnected                                 ``FAIL supply pin TAP_TAPCELL_ROW_1_1_3902/VDD is unconnected``
===============================================================  ========================================================

In shift mode the check reads the SDC for names that match nothing but leaves check_setup to signoff. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every gated register looks unconstrained there.
