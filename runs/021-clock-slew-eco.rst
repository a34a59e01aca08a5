Run 021: clock slew ECO on run 020
==================================

Run 020's whole sign-off failed only on clock slew at TT: 15 of 21,170 register clock pins over 60 ps, up to 83.8 ps (runs/020-port-taps-and-signoff.rst). A session at TT on run 020's final database and SPEF named the nets:

==========================================  ======  ==============  ====================================
Net (driver)                                Sinks   Worst slew ps   Cause
==========================================  ======  ==============  ====================================
net4117 (wire4117, BUFx16f SLVT)            5       83.8            chest.pushed on a trunk net that spans about 140 um
combine's output gate, level 1 (BUFx16f)    9       72.3            combine.soft_values[349] on a mid-level net
leaf of regs.contexts[2] (BUFx12)           30      66.5            30 sinks and their wire on one leaf
leaf of regs.contexts[4] (BUFx12)           30      60.8            as above
leaf of regs.contexts[0] (BUFx12)           30      60.0            as above
==========================================  ======  ==============  ====================================

Swapping those drivers to SLVT gained under 2 ps, because the wires set the edge. The fix has to change the nets.

Fix
---

flow/scripts/eco_slew.tcl (commits 1827200 to 2b1b901) runs in the ECO stage after the swap ECO. It reads the cell libraries at TT and the extracted SPEF, and for every clock net with register clock pins above ``ECO_SLEW_TARGET_PS`` (54 ps, 10% under the limit) it places a copy of the net's driver beside those sinks, fed from the driver's own input so that their clock keeps about the same arrival, and moves the sinks to it. The new buffers are legalized with every other cell locked and a free site on each side, the changed nets lose their wires, and global and detailed routing run incrementally.

The ECO report (5_eco.txt)::

  clock slew ECO: worst register clock slew 83.8 ps at TT, 7 nets with sinks over 54.0 ps
  net net4117: 1 of 5 sinks over 54.0 ps (worst 83.8 ps) move to clkslew_0, a BUFx16f_ASAP7_75t_SL beside them
  net clknet_leaf_2_regs.contexts\[2\].entry_clk: 12 of 30 sinks over 54.0 ps (worst 66.5 ps) move to clkslew_5, a BUFx12_ASAP7_75t_L beside them
  clock slew ECO: 7 buffers, 21 nets routed again, worst register clock slew 53.8 ps at TT before routing

Detailed routing
----------------

The router treats the incremental route as a new route of the whole block: iteration 0 visits every region, reaches 45 GB and leaves 823 violations, and iteration 1 leaves 540, at about 16 minutes an iteration on 8 threads. Three times it stopped with DRT-1231 on a pin of a net that the ECO had not touched::

  [ERROR DRT-1231] Pin chest.entries\[0\].entry\[97\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin search.lanes\[0\].tree.margin_third\[2\]\[33\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin search.lanes\[0\].tree.margin_third\[2\]\[32\]$_DFF_P_/SE does not have access point

The first stop came in iteration 0 of the first try, and the other two in iteration 2 of the second and third tries, on neighbouring flops of the search. Why those pins lost their access points was not found. eco.tcl reads the router's log after each stop and starts the ECO again from the repaired database with the nets on the named pins unrouted too. Each try repeated iterations 0 and 1 exactly, so each new pin cost about 45 minutes, and the process peaked at about 48 GB with 3 GB in swap. The run was stopped in its fourth try, and no final database was written. The build folder keeps run 020's final database and views.

Since a stop of the router no longer ends the build (commit 04df9b9), eco.tcl passes the repaired database on without the slew ECO after four tries and says so in 5_eco.txt, and sign-off's clocks check judges the slew.

Not run
-------

The run has no final database, so neither the flow's timing after the ECO nor sign-off's clocks check measured the split nets. The figures of the report above are estimates at TT before routing, with the new nets on placement parasitics. The cause lies in the tree, which hangs registers on nets above the leaves and puts up to 30 sinks on a leaf, and the next rebuild should fix it there rather than by an ECO whose route reworks the whole block. A session on run 019's tree database (4_cts.odb) shows chest.pushed already on net4117 there, a net of the third level of the ungated tree that the tree builder gave to a lone register beside four leaf buffers. The tree stage can give such registers a buffer at their pin, as it does for the memories, before anything is routed, and the leaves can be bounded by their load as well as by count and distance.
