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

Detailed routing ran with 12 threads and used about 47 GB, the whole memory of the machine, while nothing else ran. Its result, the GDS and the sign-off run are not in this record yet.
