Run 024: clean rebuild with the scan_in buffers
===============================================

``make signoff`` of commit d76c233 in a clean build folder, on 8 threads (THREADS = 8), from synthesis to the
whole sign-off, then ``signoff run signoff/pucch_rx.toml --only slack,electrical`` at commit 8b922d5 (the same
build, with the two pending rows removed). Wall time of ``make signoff``: 2 h 55 min.

Result
------

The whole sign-off ended ``SIGNOFF FAIL`` with 26 checks passing. The only failed items were the two pending
rows, which sign-off reported as passing underneath (``nothing fails under the pending row ...: remove the
row``): hold and electrical port_buffers at scan_in[4], the misses of run 022. After the rows were removed,
slack (36 of 36) and electrical (13 of 13) passed in the focused run (``SIGNOFF PARTIAL``, 2 checks run). A
whole sign-off that ends ``SIGNOFF PASS``, and the release run, have not been run on this build.

==========================  ==================  ==================
Figure                      Run 022             Run 024
==========================  ==================  ==================
Setup slack, worst          +11.9 ps            +14.5 ps (func SS)
Hold slack, worst           -24.1 ps            +2.1 ps (scan_in[1], FF)
Port buffers                scan_in[4] missing  0 ports without a buffer
Clock slew at TT            32.1 ps             31.8 ps
Port skew (func, SS)        32.5 ps             29.0 ps (limit 47.05)
Mean register clock, SS     360.1 ps            362.1 ps
Static IR drop              VDD 1.59%, VSS 1.32%  VDD 1.594%, VSS 1.318%
Power (sign-off)            124.0 mW            124.06 mW
Cell area                   19,308 um²          19,317 um²
Hold buffers                2,921 + 369         2,919 + 481
Swap ECO                    90 swaps            108 swaps (hold -2.2 to +5.0 ps in the flow)
Detailed route peak memory  48.2 GB             47.5 GB (router), 48.7 GB process peak
Detailed route time         1 h 09 min          1 h 04 min, 0 violations
==========================  ==================  ==================

Own checks (re-run after the sign-off, since the first pass inherited make flags of an interactive shell and
the Verilator builds of scan-shift and power did not compile): check-final 23 of 23, scan shift PASS (8 chains
of 2,661 and 2,662 flops), xprop PASS (620 cycles, 0 unknown), power PASS (idle 3.841 mW, full load 66.147 mW,
5.8%), check-views PASS (11 views), own-cases all as expected.

Open: the detailed router still peaks at 47.5 GB of the machine's 48 GB on 8 threads, so the rebuild's memory is not well inside the machine;
fewer threads were not tried. Release 1.0 waits for a whole sign-off that ends SIGNOFF PASS.

Files: runs/images/024-routed.png (signal layers M2 to M7), runs/power-024.txt, runs/signoff.csv (the
--record of this run).
