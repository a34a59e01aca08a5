Run 031: release build of 1.1.1
===============================

``make signoff`` of commit 6954e65 from a clean checkout into an empty build folder, on 8 threads (THREADS =
8), from synthesis through the views, the whole sign-off with ``--record`` and the own checks, and then
``signoff run signoff/pucch_rx.toml --release --out build/signoff/release`` on the same build. Wall time of
``make signoff``: 2 h 34 min (9,222 s), exit status 0, largest process 30.9 GB. Beside its first 10 minutes
ran a CI rehearsal (``.ci/run`` in another clean clone of 6954e65, 6 cores, empty HOME), which passed in 9 min
36 s.

What changed
------------

Release 1.1.1 changes no RTL and no layout step. The floorplan check holds ``SCAN_CHAINS`` to the eight chains
of the scan target, and on the placed database, before stitching, splits the scan flops by the flow's own
shares (flow/scripts/scan_shares.tcl, which flow/scripts/scan.tcl now sources for the same split) and requires
eight planned chains within 5%. ``make check-floorplan``, which CI runs, also runs the two new floorplan cases
(``SCAN_CHAINS`` at 7 in a copy of the settings, with and without stitched chains). The interface,
specification, integration notes and README state the rates, latencies and error rules that the RTL already
had, mark memory path slacks as estimates and give the DRC deck's window coverage.

Result
------

The whole sign-off ended ``SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(runs/031-signoff.txt), lock among the passes. Its checks and items are those of run 030, in another order.

The build repeats run 030. Every stage report from synthesis to global routing, the final netlist, the LEF,
the routed picture, the clock insertion report, the own power check's figures and report_power groups, and
runs/signoff.csv (the 23 figures of ``--record``) are byte for byte those of run 030; the GDS has the same size
and differs only in the date fields of its library and structure headers (BGNLIB and BGNSTR records), checked
record by record. So every figure of run 030 stands for run 031: setup +33.3 ps at SS, hold +5.0 ps at FF, port
skew 37.3 ps at SS, clock slew 35.5 ps, IR drop 1.601% / 1.322%, 123,192 routed cells, 19,373.7 um² of cells,
124.13 mW at sign-off and 5.8% idle in the own power check.

Own checks, all within this ``make signoff``: check-final 24 of 24 (the 23 of run 030 and
settings_scan_chains), scan shift PASS, xprop PASS, power PASS, clock-insertion at SS, TT and FF, check-views
PASS (11 views, 155 ports), own-cases all as expected, the seven floorplan cases among them.

Memory and time
---------------

=============================  ========  ========  ===============
Stage                          Peak      Time      Run 030
=============================  ========  ========  ===============
synth (yosys)                  0.5 GB    114 s     0.5 GB, 202 s
4_1_global_place               2.1 GB    14 min    2.1 GB, 21 min
4_cts                          2.5 GB    4 min     2.5 GB, 8 min
4_repair                       2.6 GB    3 min     2.6 GB, 6 min
5_groute                       4.6 GB    15 min    4.6 GB, 22 min
5_route                        30.9 GB   56 min    30.9 GB, 68 min
5_eco                          3.4 GB    4 min     3.4 GB, 4 min
6_final                        4.5 GB    3 min     4.5 GB, 3 min
sign-off run, largest process  15.6 GB   41 min    16.6 GB, 54 min
=============================  ========  ========  ===============

Every other stage stayed at or below 3.9 GB (runs/031-resources.txt). Run 030 shared its first 35 minutes with
CI checks, and this run its first 10 minutes with the rehearsal, which explains part of the shorter times;
the results do not depend on it, since the thread count is pinned.

Files: runs/031-signoff.txt, runs/031-release.txt, runs/031-paths.txt (by scripts/signoff_excerpt.py from the
release run's reports, see below), runs/031-clock-insertion.txt, runs/power-031.txt, runs/031-resources.txt.
The routed picture is runs/images/030-routed.png, which ``make final-image`` on this build reproduced byte for
byte.

Release
-------

``signoff run signoff/pucch_rx.toml --release --out build/signoff/release`` on the same build ended
``SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 39 min 22 s,
largest process 14.4 GB (runs/031-release.txt). Lock (3 of 3) and record (25 of 25), which compares the
figures with runs/signoff.csv, are among the passes. The build's ``--record`` wrote a runs/signoff.csv equal to
the committed one, so that file is unchanged.

A first start of the release run was given no ``--out`` and was stopped within a minute, but it had already
emptied build/signoff/pucch_rx, the folder of the whole sign-off. The sign-off verdicts are kept in
runs/031-signoff.txt (the build's log), and runs/031-paths.txt and the memory path slacks in the README come
from the release run's reports of the same build (build/signoff/release). They equal run 030's: the worst
memory input is +53.1 ps of setup at SS (sched.estimate.macro/wd_in[73]) and +8.1 ps of hold at FF
(sched.covariance.macro/wd_in[57]), in both modes, read from the endpoint table (sta.tsv) of each corner.
