Run 019: clock tree, memory clocks and grid rebuilt
===================================================

Run 017 routed clean but its whole sign-off failed on clocks (port skew up to 58.8 ps at SS against 47.05 ps, clock slew up to 159.6 ps at TT) and on the new die-area goal, and left ir (VDD 2.41%) and hold (-5.3 ps at FF) open (runs/017-signoff.txt). Its tree had 454.6 to 693.0 ps of insertion at SS with the six memories the latest sinks, and repair put 10,148 hold buffers on 4,273 endpoints. This run rebuilds the block from synthesis by ``make final``, with the tree, the memory clocks, the floorplan and the grid changed at their causes and the unread channel registers of pucch_chol removed. Figures name their report under build/flow/reports.

An earlier attempt of this run, from commit 0fe2f27's flow, was cut off at global routing when its machine was shut down. The tree trials below were timed on that attempt's placement, in scratch sessions whose files were not kept, so only their figures remain. A first build on the commits below (synthesis at 2d53c06, tree at 5942adf) stopped in detailed routing on the clk pin. The build recorded here reuses that synthesis, whose inputs did not change, and was made from the floorplan on at commit 846d57f.

Changes
-------

RTL (commits eeb3874 and 3f09585):

- pucch_chol's three 128-bit channel registers, their four load copies and the h field of the output buffer are removed (516 flops). No unit read bits 255:128 of an estimate entry after the engine's write, and a mutant that held the load copies low survived. The engine writes zeros there.
- The clock gates inside chest, combine and seqgen take the free clock, with the unit's registered enable ANDed into their own, so that every gated register is one gate below the root. In run 017 they hung behind the unit's gated clock, two gates and two subtrees deep, and the tree builder delayed every other register to match them.
- The estimate write path carries only bits that hold data (chest 181:0, chol 127:0), which removes the tie cells and multiplexers of the constant bits.

Floorplan and grid (commits 181a29c and 6389774):

- The die is the outline fixed at RTL freeze, 286.524 x 204.660 um (58,640 um²). Run 017 sized it from its own synthesis and grew to 286.902 x 204.930 um, which the locked die-area goal (58,630 to 58,650 um²) fails.
- clk enters the south edge on M5 at x = 150 um, below the middle of the registers. Run 017 had it at x = 47 um and spent about 90 ps of root wire. The first build of this run placed the pin shape centred on the die edge, half of it outside the die, and the floorplan check of a CI rehearsal failed on it (``FAIL pins: ... clk (M5 at 149.988 -0.042, wanted south on M5 M7)``). The shape now starts at the edge.
- M5 straps at a pitch of 5.4 um in place of 10.8 um. A core strap that falls inside a macro halo is left out, so the clock buffer of run 017's worst drop sat about 9 um of M2 rail from the nearest strap in the channel between the west memories.

Clock tree (commits bcc1770, 57b8459 and 0fe2f27):

- Clusters of up to 30 sinks within 40 um (run 017: the tree builder's defaults).
- The six memory clock pins leave the clock net before the tree is built and get their clock afterwards from a net of the ungated tree. The tap is chosen in four timed rounds so that the memory pin sees the mean register clock less 50 ps at SS, with a BUFx16f beside the tap's driver and a BUFx12 at the memory pin. The memory asks 50 ps of hold on its inputs and gives its data 218 ps after its clock, so the early clock needs no hold buffers on its inputs and gives the read paths more time.
- The tree builder levels the ungated registers against the gated ones with a chain of delay buffers, whose model misses most of the last stage of the ungated tree. The flow times the tree and takes every other buffer of that chain out, from the pin on, until the ungated mean meets the gated mean.
- flow/scripts/clock_groups.tcl reports insertion and skew by sink group at SS after the tree (4_cts_clock_groups.txt, placement parasitics) and after extraction (6_final_clock_groups.txt), and since commit 50e4195 the port registers against the mean register clock, which sign-off holds to 47.05 ps.

Flow: THREADS is pinned to 8 in the Makefile, and every OpenROAD stage records its peak memory and time in logs/resources.txt.

Synthesis and placement
-----------------------

===============  =========  ===========  =======  ===========  ========  ======
Unit             Cells      Logic cells  Flops    Clock gates  Area um²  SLVT %
===============  =========  ===========  =======  ===========  ========  ======
pucch_ingress    2,562      2,420        708      4            357.4     3.7
pucch_regs       10,227     9,427        3,500    13           1,615.3   4.7
pucch_sched      1,611      1,499        380      9            223.6     5.5
pucch_seqgen     3,197      3,020        559      4            452.9     6.4
pucch_chest      16,664     15,596       3,070    16           2,359.0   7.1
pucch_chol       26,438     24,294       3,881    1            3,670.1   9.3
pucch_rebuf      822        734          2        0            71.0      8.5
pucch_combine    14,331     13,413       2,273    39           2,086.2   7.3
pucch_search     40,741     39,297       6,263    1            5,540.2   6.7
pucch_egress     1,757      1,637        532      3            263.8     6.2
(top)            12         3            2        0            1.3       0.0
total            118,362    111,340      21,170   90           16,640.8  7.2
===============  =========  ===========  =======  ===========  ========  ======

Run 017 had 120,761 cells, 21,686 flops and 16,945.2 um² (synth_cells.txt). The die holds 45.49% at the floorplan (2_floorplan.txt). Placement at SS with an ideal clock of 300 ps (4_place.txt):

=====================================  ========  ========  ==============================================================
Build                                  WNS ps    TNS ps    Worst path
=====================================  ========  ========  ==============================================================
Run 017                                -41.4     -430
First build (clk centred at x = 150)   -26.7     -78.1     combine.scrambling_context[0] to combine.running1[36]
This build (clk at x = 150.012)        -60.9     -636.5    combine.scrambling_context[1] to combine.running1[48]
=====================================  ========  ========  ==============================================================

The clk pin moved by 12 nm between the two builds and nothing else changed, yet placement differs by 34 ps. The worst path of both runs from a scrambling-context register of pucch_combine through three buffers of its fanout tree into the running sums, and how that tree is buffered decides the figure. This build misses the placed goal of -47 ps. A kept copy of the scrambling context per group of running sums, like the control copies of chol and search, is the RTL step that the report calls for. Repair after the tree meets setup (below).

Clock tree
----------

Insertion at SS on placement parasitics, from clock_groups.tcl. The trials were timed on the earlier attempt's placement, the next two rows on the first build's, and the last row is this build (4_cts_clock_groups.txt).

==============================================  ==============  ========  ==============  =============  ======
Tree                                            Registers (ps)  Mean ps   Memories (ps)   Port regs ps   Levels
==============================================  ==============  ========  ==============  =============  ======
Run 017 (nested gates, tree builder defaults)   529 to 705      591       634 to 705                     16-23
One gate level, clusters of 20 within 50 um     350 to 472
Clusters of 30 within 40 um                     347 to 456      394
Same, with delay chain trim and memory taps     347 to 441      393       333 to 354                     7-12
First build, as above                           352.5 to 442.8  397.7     338.5 to 353.4  -6.6 to +36.2  5-12
First build, with the port taps                 352.5 to 442.8  397.7     338.5 to 353.4  -5.7 to +9.5   5-12
This build, with the port taps                  339.3 to 466.5  393.5     341.2 to 352.4  -6.4 to +13.6  7-12
==============================================  ==============  ========  ==============  =============  ======

In this build the gated registers lie between 339.3 and 443.3 ps and the ungated ones between 358.5 and 466.5 ps. The chain trim took one of the seven delay buffers (22.8 ps) out, which brought the ungated registers from 417.6 ps towards the gated mean of 393.0 ps. The latest sinks are sched's ungated registers (373.7 to 466.5 ps, 41 flops), 73 ps after the mean, which is more than the 60 ps aimed at between communicating sinks and is open. The six memory pins arrive 41 to 55 ps ahead of the mean register clock:

::

   sink sched.estimate.macro/clk clocked by clkbuf_memory_0 from delaynet_26_clk beside delaybuf_26_clk: 339.1 ps at SS, target 343.1
   sink sched.covariance.macro/clk clocked by clkbuf_memory_1 from clknet_leaf_20_clk beside clkbuf_leaf_20_clk: 349.0 ps at SS, target 343.1
   sink rebuf.banks\[1\].bank.macro/clk clocked by clkbuf_memory_4 from clk_regs beside clkbuf_regs_0_clk: 338.4 ps at SS, target 343.1

On the first build, before the port taps, 71 port registers on seven leaves came more than 20 ps late, the latest the reset synchronizer's second stage (+36.2 ps) and the ingress input registers on clknet_leaf_7_clk_regs (+31.2 ps). A first try moved those leaves one level up the tree. It brought the ports to -9.1 to +35.1 ps and made the rest of that level 36 ps later (ungated sched up to 470 ps), so it was dropped. Taps at the leaf inputs timed at the leaf's input pin overshot to -33.2 ps, because the sharper edge from the tap also speeds the leaf buffer by about 30 ps. Timed at the leaf's latest port register they gave -5.7 to +9.5 ps, and in this build seven leaves were tapped:

::

   sink clkbuf_leaf_3_clk_regs/A clocked by clkbuf_port_leaf_4 from delaynet_23_clk beside delaybuf_23_clk: 404.8 ps at SS, target 393.1
   sink clkbuf_leaf_11_clk_regs/A clocked by clkbuf_port_leaf_6 from delaynet_19_clk beside delaybuf_19_clk: 393.6 ps at SS, target 393.1
   port registers: 137, -6.4 to +13.6 ps from the mean register clock of 393.5 ps, worst ingress.port_beat[21]$_DFFE_PP_/CLK

Repair and global routing
-------------------------

============================================  ========  ===========  ==========  ===============
Figure                                        Run 017   First build  This build  Report
============================================  ========  ===========  ==========  ===============
Hold endpoints after the tree                 4,273     1,608        1,567       logs/4_repair
Hold buffers after the tree                   10,148    2,450        2,128       logs/4_repair
Hold buffers at global route                            257          362         logs/5_groute
Setup WNS after repair (ps)                             +24.3        +17.9       4_repair.txt
Global-route overflow                         0         0            0           logs/5_groute
Global-route wire (m)                                   1.054        1.046       logs/5_groute
Setup WNS after global route (ps)                       +17.8        +11.8       5_groute.txt
Hold WNS after global route (ps)                        +10.0        +10.0       5_groute.txt
============================================  ========  ===========  ==========  ===============

Hold is repaired to a margin of 10 ps. Before its repair, global routing of this build saw -129.0 ps of setup (TNS -4.64 ns) and -14.4 ps of hold (5_groute_before_repair.txt). On the first build, whose figure before repair was -185.9 ps, the worst paths were clock-gate enables (combine.output_gate among them). The first build's figures are those of its tree with the port taps, and its detailed routing stopped on the clk pin (below). With the tree before the port taps it had put 2,707 and 360 hold buffers and met setup with +19.1 ps after global routing.

Detailed routing, first try
---------------------------

Detailed routing of that build stopped in its first iteration, after 23 minutes and with a peak of 43.2 GB on 8 threads (logs/resources.txt):

::

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 147630 0 ) ( 151620 3990 ).

The clk pin had been placed with ``place_pin -location {150 0.042}``, which takes the centre of the shape and does not snap it to a track. The M5 tracks lie at 0.012 + n x 0.048 um, so the centre sat a quarter pitch off the grid and the router found no access point on the pin. The pin is now centred at x = 150.012 um (commit a32ea4a), and the floorplan check tests every signal pin's centre against its layer's track grid. It fails on that build's database (``FAIL pins: 155 pin shapes, misplaced: clk (M5 at 149.988 0.0, centre off the track grid)``) and on a new damaged case in tests/cases/floorplan, and passes on the new floorplan. The block was rebuilt from the floorplan on, with the tree above unchanged.

Detailed routing and ECO
------------------------

With the pin on its track, detailed routing converged in seven iterations (18,066, 2,122, 1,262, 33, 2, 2 and 0 violations) in 1 h 23 min on 8 threads. The router reported a peak of 46.4 GB and the process 47.5 GB (logs/5_route.log, logs/resources.txt), against run 017's 47.6 GB on 12 threads. The machine has 48 GB, so eight threads do not keep routing well inside it: the router's memory follows the design more than the thread count, and nothing else can run beside it. This stays open.

The ECO stage extracted the routed wires and timed both corners (5_eco.txt):

::

   extracted before the ECO: setup 27.8 ps, hold -10.9 ps
   round 1: 44 endpoints under the margin, 22 swaps, setup 27.8 ps, hold -3.7 ps
   round 2: 22 endpoints under the margin, 1 swaps, setup 27.8 ps, hold -3.8 ps
   swap ECO: 23 cells swapped, after setup 27.8 ps, hold -3.8 ps

Every path left under 0 runs from an ingress input register (ingress.port_beat) to the ingress FIFO (ingress.fifo_beat), for example -3.8 ps from port_beat[17] to fifo_beat[83] at FF (5_eco_swap_left.txt). The port taps clock port_beat early on purpose, at 179.5 ps at FF against 240.0 ps at the FIFO register behind its entry gate, and the path has one hold buffer and one inverter. Global routing's repair had met these paths with 10 ps of margin on its estimated wires, which extraction took away. The port taps bring the port registers to the mean, and the FIFO registers behind ingress's entry gates sit 60 ps after it at FF, so the fix belongs in the tree (the FIFO entries' gated leaves, which are late) or in the buffer ECO, not in the swap.

==========================  ==========  ==========
Figure                      Run 017     Run 019
==========================  ==========  ==========
Detailed-route violations   0           0
Detailed-route iterations   8           7
Detailed-route time         1 h 46 min  1 h 23 min
Threads                     12          8
Peak memory (GB)            47.6        47.5
Setup after ECO, SS (ps)    +7.1        +27.8
Hold after ECO, FF (ps)     -5.3        -3.8
Swaps                       342         23
==========================  ==========  ==========

Final database
--------------

After fill and extraction, the final stage times both modes at both corners (6_final_func.txt, 6_final_shift.txt):

::

   mode func
   worst slack max 27.8
   worst slack min -3.8
   tns min -22.7
   mode shift
   worst slack max 469.0
   worst slack min 0.9

The clock groups on the extracted wires at SS (6_final_clock_groups.txt) put the registers at 303.5 to 423.7 ps with a mean of 362.5 ps, and the memories at 312.3 to 334.4 ps, 28 to 50 ps ahead of that mean (run 017 on its extracted wires: 473 to 647 ps, memories 597 to 624 ps, the latest sinks):

::

   ungated ingress                                      80    318.4    347.9    393.9    75.6    7-12
   ungated sched                                        41    345.8    383.0    411.6    65.8   11-12
   all sinks                                         21176    303.5    362.5    423.7   120.2
   port registers: 137, -44.1 to +13.5 ps from the mean register clock of 362.5 ps, worst ingress.port_beat[25]$_DFFE_PP_/CLK

The port taps overshoot on the extracted wires. They were timed on placement parasitics, which overstate the long wire from each tap to its leaf, and ingress.port_beat[25] now arrives 44.1 ps before the mean, 3 ps inside sign-off's 47.05 ps before derating. That early clock is also what costs the hold into the ingress FIFO. A tap timed at the mean on extracted wires, or the leaf taps aimed a little later than the mean, is the next step, to be judged with sign-off's clocks check.

What was not run
----------------

``make views``, ``make signoff`` and the own checks were not run on this build. A whole sign-off takes about 2 h 15 min and is the next step. Every sign-off figure in the README and signoff/pending is still run 017's, and run 019's figures above are the flow's own.
