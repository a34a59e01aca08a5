Run 018: hold ECO by threshold-voltage swaps on run 013's routed database
=========================================================================

Run 013's whole sign-off missed hold only at FF: -12.7 ps on 77 of 44,107 endpoints (TNS -203 ps), worst from combine.products.quadrature[21] to the scan input of regs.context_scrambling0[647], in both modes. The buffer ECO of run 016 reroutes the whole block and needs the machine to itself (about 45 GB). This run tries an ECO that moves no cell and no wire.

Method
------

flow/scripts/eco_swap.tcl (``ECO_REPAIR = 2``) works in a session on the routed database with both corners, on the parasitics that eco.tcl extracted (5_eco_before.spef). In each round it takes every endpoint under the ECO's hold margin (5 ps), and on the worst path to each it swaps the cell nearest the endpoint that is SLVT or LVT, and whose output has at least 40 ps of setup slack at SS, to its RVT version. A cell has the same footprint and pins in all three versions, so the wires stay valid and the extracted parasitics still hold. A round that would take setup below zero is taken back whole. Synchronizer flops, latches and clock gates keep their cells. It ran on a copy of run 013's 5_route.odb and 5_eco_before.spef with 2 threads, beside other runs.

The first version of the script read the path points after slack queries, which free the path objects, and OpenROAD stopped with signal 11 in ``PathExpanded::expand``; the script now reads every path's pins first. A second version left scan flops alone and made one swap, since the hold buffers that repair had put on these paths are RVT already and the paths hold little else; scan flops may now be swapped.

Results
-------

::

   swap ECO: before setup 17.9 ps, hold -12.7 ps
   round 1: 79 endpoints under the margin, 77 swaps, setup 17.9 ps, hold -7.4 ps
   round 2: 9 endpoints under the margin, 5 swaps, setup 17.9 ps, hold -7.4 ps
   swap ECO: 82 cells swapped, after setup 17.9 ps, hold -7.4 ps

The swaps took hold at FF from -12.7 ps to -7.4 ps on the flow's extraction with setup unchanged, and left 9 endpoints under the 5 ps margin whose paths have no cell left to swap. Hold is not closed by swaps alone. ``ECO_REPAIR`` is 2 from this run on, since it costs minutes and leaves the routed database as it is.

Not run: sign-off on the swapped database, and the buffer ECO for the endpoints that remain.
