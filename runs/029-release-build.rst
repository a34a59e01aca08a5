Run 029: release build of 1.0.1
===============================

``make signoff`` of commit 04905d8 from a clean checkout into an empty build folder, on 8 threads (THREADS =
8), from synthesis through the views, the whole sign-off with ``--record`` and the own checks, and then
``signoff run signoff/pucch_rx.toml --release`` on the same build. It repeats run 028, whose release run was
cut off with the machine; the flow inputs are those of run 028 (commit 19a666b), since the commits between
change only run records, documents and the memory probes. A CI rehearsal (``.ci/run`` in another clean clone,
6 cores, empty HOME) ran beside the build's first 10 minutes and passed in 612 s; nothing else ran on the
machine. Wall time of ``make signoff``: 2 h 58 min 48 s (10,728 s), exit status 0, largest process 30.7 GB.

Memory
------

Each stage's peak resident size and time, from ``logs/resources.txt`` (``/usr/bin/time`` around each tool,
runs/029-resources.txt):

=============================  ========  ========
Stage                          Peak      Time
=============================  ========  ========
synth (yosys)                  0.5 GB    115 s
2_floorplan                    1.1 GB    24 s
3_pdn                          1.1 GB    26 s
4_1_global_place               2.1 GB    15 min
4_place                        1.4 GB    49 s
4_cts                          2.6 GB    4 min
4_cts_clock_groups             2.1 GB    40 s
4_scan                         2.6 GB    71 s
4_repair                       2.5 GB    3 min
5_groute                       4.7 GB    20 min
5_route                        30.7 GB   66 min
5_eco                          3.4 GB    5 min
6_final                        4.5 GB    4 min
6_final_clock_groups           3.1 GB    73 s
6_views_lef                    1.4 GB    18 s
6_views_func_sdc               3.8 GB    102 s
6_views_shift_sdc              3.2 GB    92 s
6_views_func_ss                2.3 GB    51 s
6_views_func_ff                2.3 GB    51 s
6_views_shift_ss               2.3 GB    46 s
6_views_shift_ff               2.3 GB    50 s
6_clock_insertion_SS           2.4 GB    67 s
6_clock_insertion_TT           2.5 GB    62 s
6_clock_insertion_FF           2.5 GB    60 s
sign-off run, largest process  15.5 GB   49 min
=============================  ========  ========

Detailed routing peaked at 30.7 GB (30,663,172 kB; the router's own peak: 29.9 GB) in 66 min, against 48.9 GB
and 75 min in run 025 and 30.6 GB and 58 min in run 028. Its iterations ended with the same violation counts
as runs 025 and 028 (29,494, 3,285, 1,758, 49, 21, 10, 0) and 1,293,093 vias. The machine as a whole, sampled
every 10 s by ``free``, used at most 7.0 GB before detailed routing (the CI rehearsal included), 30.4 GB
during it (1 h 6 min into the build's route stage's first 26 min), 7.0 GB from its end through the views,
and 24.8 GB while the sign-off run and the own checks ran side by side. The own checks are not timed one by
one. No stage came near the 36 GB target, and the route is 8 min slower than run 028's on the same inputs,
which is the machine's variation: the router's work, its iterations and their results are the same.

Result
------

The whole sign-off ended ``SIGNOFF PASS pucch_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
(runs/029-signoff.txt). The lock check was not applicable in that run, because the build's checkout had no
locked copy beside it to compare; the release run below compared it and passed (3 of 3). Every figure that
the ``--record`` wrote equals runs 025 and 028's, so runs/signoff.csv is unchanged. The worst paths
(runs/029-paths.txt), the clock arrivals (runs/029-clock-insertion.txt), the power report's figures
(runs/power-029.txt) and the routed picture equal run 028's: setup +14.5 ps at func SS, hold +2.1 ps at FF
(scan_in[1]), static IR drop 11.17 mV (1.596%) on VDD and 9.23 mV (1.319%) on VSS, power 124.06 mW at sign-off,
122,423 cells, 19,317 um² of cells. The picture is runs/images/028-routed.png, which the ``make final-image``
of this build drew byte for byte again.

Own checks, all within this ``make signoff``: check-final 23 of 23, scan shift PASS (8 chains of 2,661 and
2,662 flops, 0 mismatches), xprop PASS (620 cycles, 0 unknown), power PASS (idle 3.841 mW, full load 66.147
mW of standard cells, 5.8%), clock-insertion at SS, TT and FF (equal to run 028's), check-views PASS (11
views, 155 ports), own-cases all as expected.

Files: runs/029-signoff.txt (the sign-off log, with its lock line reworded to leave out a folder outside the project), runs/029-release.txt, runs/029-paths.txt (by scripts/signoff_excerpt.py),
runs/029-clock-insertion.txt, runs/power-029.txt, runs/029-resources.txt.

Release
-------

``signoff run signoff/pucch_rx.toml --release -j 8 --out build/signoff/release`` in the same checkout at
commit 04905d8, on the build above, ended ``SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 41 min 25 s, with its largest process at 15.1 GB (runs/029-release.txt). The lock
check compared tb/, tests/cases and the limits with the locked copies and passed 3 of 3, and the record check
compared the build's figures with runs/signoff.csv and passed 25 of 25. Release 1.0.1 is this build.
