Run 028: clean rebuild for release 1.0.1
========================================

``make signoff`` of commit 19a666b from a clean checkout into an empty build folder, on 8 threads (THREADS =
8), with nothing else on the machine during detailed routing, from synthesis through the views, the whole
sign-off with ``--record`` and the own checks. Against release 1.0 the flow changed in two places (run 027):
the rails have one V1 cut every 0.54 um, and detailed routing runs with jemalloc. Wall time of ``make signoff``:
2 h 59 min (10,725 s), exit status 0. A ``signoff run signoff/pucch_rx.toml --release`` on the same build was cut off
(section Release below).

Memory
------

Each stage's peak resident size and time, from ``logs/resources.txt`` (``/usr/bin/time`` around each tool):

=============================  ========  ========
Stage                          Peak      Time
=============================  ========  ========
synth (yosys)                  0.5 GB    2 min
2_floorplan                    1.1 GB    20 s
3_pdn                          1.1 GB    27 s
4_1_global_place               2.1 GB    17 min
4_place                        1.4 GB    52 s
4_cts                          2.5 GB    4 min
4_cts_clock_groups             2.1 GB    54 s
4_scan                         2.6 GB    81 s
4_repair                       2.5 GB    4 min
5_groute                       4.7 GB    21 min
5_route                        30.6 GB   58 min
5_eco                          3.4 GB    5 min
6_final                        4.5 GB    3 min
6_final_clock_groups           3.1 GB    68 s
6_views_lef                    1.4 GB    15 s
6_views_func_sdc               3.8 GB    101 s
6_views_shift_sdc              3.2 GB    95 s
6_views_func_ss                2.3 GB    52 s
6_views_func_ff                2.3 GB    52 s
6_views_shift_ss               2.3 GB    59 s
6_views_shift_ff               2.3 GB    59 s
6_clock_insertion_SS           2.4 GB    61 s
6_clock_insertion_TT           2.5 GB    52 s
6_clock_insertion_FF           2.5 GB    55 s
sign-off run, largest process  15.4 GB   52 min
=============================  ========  ========

Detailed routing peaked at 30.6 GB (the router's own peak: 29.9 GB) in 58 min, against 48.9 GB and 75 min in
run 025, and its iterations ended with the same violation counts as run 025's (29,494, 3,285, 1,758, 49, 21,
10, 0). The machine as a whole, sampled every 10 s by ``free``, used at most 30.8 GB from the start of detailed
routing to the end of the build, 20 min into detailed routing.

The sign-off run's largest process took 15.4 GB, and while it ran beside the own checks the machine used at
most 23.3 GB. The own checks are not timed one by one. During the first 40 minutes the machine also carried
the trials of run 027 and a CI rehearsal, so its readings then are not the build's; the stages of that time
peaked at 2.6 GB or less each.

Result
------

The signal routes are run 025's: the final netlist is byte for byte the same, and the SPEF differs only in
its header. Only the rails' V1 cuts changed, 322,999 in place of 4,833,267 (scripts/memory/rail_cuts.tcl on
3_pdn.odb). The whole sign-off ended ``SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (runs/028-signoff.txt).

==============================  ========================  ========================
Figure                          Run 025 (release 1.0)     Run 028
==============================  ========================  ========================
Sign-off verdict                SIGNOFF PASS, 28 checks   SIGNOFF PASS, 28 checks
Setup slack, worst              +14.5 ps (func SS)        +14.5 ps (func SS)
Hold slack, worst               +2.1 ps FF (scan_in[1])   +2.1 ps FF (scan_in[1])
Clock slew at TT                31.8 ps                   31.8 ps
Port skew (sign-off)            29.2 ps at SS             29.2 ps at SS
Static IR drop, VDD             11.16 mV (1.594%)         11.17 mV (1.596%)
Static IR drop, VSS             9.23 mV (1.318%)          9.23 mV (1.319%)
Power (sign-off)                124.06 mW                 124.06 mW
Cell area                       19,317 um²                19,317 um²
Cells                           122,423                   122,423
Rails' V1 cuts                  4,833,267                 322,999
pdn stage                       2.5 GB, 102 s             1.1 GB, 27 s
Detailed route                  48.9 GB, 75 min           30.6 GB, 58 min
Wall time of make signoff       3 h 20 min                2 h 59 min
==============================  ========================  ========================

The worst IR drop stays at the covariance memory's supply pins, and the sparser cuts added 0.01 mV there.
Every figure that the ``--record`` wrote equals run 025's, so runs/signoff.csv is unchanged.

Own checks, all within this ``make signoff``: check-final 23 of 23, scan shift PASS (8 chains of 2,661 and 2,662 flops), xprop PASS (620 cycles, 0 unknown), power PASS (idle 3.841 mW, full load 66.147 mW of standard cells, 5.8%), clock-insertion at SS, TT and FF (equal to run 025's), check-views PASS (11 views, 155 ports), own-cases all as expected.

Files: runs/028-signoff.txt, runs/028-paths.txt (by scripts/signoff_excerpt.py),
runs/028-clock-insertion.txt, runs/power-028.txt, runs/028-resources.txt, runs/images/028-routed.png.

Release
-------

``signoff run signoff/pucch_rx.toml --release`` started on this build at commit e26771f, which differs
from 19a666b only in run records, documents and the memory probes under scripts/memory. Its RTL part passed
after 834 s, and then the machine was shut down, which ended the run and took the build folder with it. No
release verdict came out of run 028. Run 029 repeats the clean build and the release run at one commit.
