Run 009: first full pass of the frozen RTL
==========================================

The flow ran from a clean clone of commit e6937e3 with ``make views``, on the RTL frozen at 5554947. Synthesis and placement are run 008. This record covers the stages after placement.

Clock tree
----------

The six macro clock pins were taken off the clock net before the tree and connected afterwards to the nearest register leaf (build/flow/logs/4_cts.log). The estimate and covariance memories hang on leaves of the Cholesky gate 3.5 and 5.2 um from their drivers, the RE banks on leaves of the ingress and regs gates 24 to 53 um away.

The tree builder treats the 90 clock gates as macro sinks. To balance them against the ungated registers it put 13 delay buffers (about 270 ps) ahead of the ungated tree, and the register latencies at SS then span about 500 to 620 ps without derates, against the plan's 300 ps and 30 ps of skew. With the 5% derate on each side the report reads 433 to 639 ps (build/flow/reports/4_cts_clock.txt). The plan's stage budget holds 30 ps of skew, so this is open.

Scan
----

Eight chains were stitched after the tree, keeping the flops of each clock leaf together (build/flow/reports/4_scan.txt): 21,574 flops in chains of 2,696 and 2,697, with 141 to 190 changes of leaf per chain and 6.3 to 15.4 mm of flop-to-flop distance. On the netlist of run 007, chains stitched by location alone before the tree left 9,884 hold endpoints failing, and repair needed 14,871 buffers and still missed by 26.9 ps. Stitched by leaf after the tree, the same netlist left 4,635 failing endpoints, which 6,613 buffers repaired, and this run left 4,218.

Repair and global routing
-------------------------

=====================  ============  ============  ===========  =============
Point                  Setup WNS ps  Setup TNS ns  Hold WNS ps  Buffers added
=====================  ============  ============  ===========  =============
After the tree         -137.7        -1.18         -110.0
After repair           -20.3         -0.02         +7.7         6,406 hold
Global route, before   -151.4        -10.3         -6.3
Global route, after    +4.0          0.0           +9.2         519 hold
=====================  ============  ============  ===========  =============

The one setup miss after repair is the reset gate on m_axis_tvalid (-20.3 ps), with the synchronizer placed far from the east edge and clocked at 635 ps against the 565 ps mean arrival of the port registers. Repair on routing estimates brought it to +9.8 ps. Global routing has no overflow, 1.01 m of wire, and 36% use of M2, 26% of M3 and under 21% above (build/flow/logs/5_groute.log). The standard-cell and macro area is 27,097 um², 48% of the core.

Detailed routing
----------------

Detailed routing ran with 12 threads and took about 45 GB, the whole memory of the machine, so nothing else could run beside it. It did not converge within the session, and it was stopped during its second iteration:

=========  =============  ===========  =============
Iteration  Elapsed        Memory       Violations
=========  =============  ===========  =============
0          43 min 52 s    43 GB        35,001
1          33 min at 60%  44 to 47 GB  18,320 at 60%
=========  =============  ===========  =============

At that rate each iteration takes about 50 minutes, so the routed database, the GDS, the timing views and the whole sign-off run are not part of this run. Global routing found no overflow and used 36% of M2, so the violations are local. The number of vias from M1 (392,000) and M2 (831,000) points at pin access on M1 and M2 in the dense cells. The picture of the database after global routing (runs/images/009-global-route.png) shows why: global placement packs the cells at its target density of 0.58 into about four fifths of the core, and leaves the north-west corner, the south-east corner and a band along the west edge empty. The next run spreads the cells over the whole core with a lower target density, and routes with fewer threads to bound the memory.
