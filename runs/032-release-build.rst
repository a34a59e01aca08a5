Run 032: release build of 1.1.2
===============================

``make signoff`` of commit 47a1a3b from a clean checkout into an empty build folder, on 8 threads (THREADS =
8), from synthesis through the views, the whole sign-off with ``--record`` and the own checks, and then
``signoff run signoff/pucch_rx.toml --release --out build/signoff/release`` on the same build. Wall time of
``make signoff``: 3 h 16 min (11,781 s), exit status 0, largest process 30.9 GB. Beside its first 14 minutes
ran a CI rehearsal (``.ci/run`` in another clean clone of 47a1a3b, 6 cores, empty HOME), which passed in 13 min
48 s.

What changed
------------

Release 1.1.2 changes no RTL and no layout step. The bench has a twelfth run, ``test=backlog``: allocations that
arrive after a backlog in front of the search, where combining's last record waits in its output register
while combining is idle. It is in sign-off's bench list (design.json), so sign-off's bench, gatesim and mutants
run it. ``make faults`` (tests/cases/faults/run.sh, in ``make ci`` and ``make own-cases``) puts a one-line
fault into a copy of the RTL, ``&& soft_valid`` in place of ``|| soft_valid`` in the clock enable ``busy`` of
pucch_combine, and checks that ``test=backlog`` fails on it while the unchanged copy passes
(doc/verification.rst, doc/design_review.rst F2).

Result
------

The whole sign-off ended ``SIGNOFF PASS pucch_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
(runs/032-signoff.txt). Lock was not applicable in that run because the clean checkout had no lock folder
beside it; ``signoff lock`` in the working checkout of the same commit printed LOCK PASS (0 of 27 locked files
missing or changed), and the release run below judged lock and passed it. The other checks and items are those
of run 031, in another order, except that bench has 15 items (14 in run 031) and gatesim 24 (22), one more
bench run on each of the two netlists.

The build repeats run 031's figures. The routed picture is byte for byte runs/images/030-routed.png, and
``--record`` wrote a runs/signoff.csv equal to the committed one (the 23 figures: setup +33.3 ps, hold +5.0
ps, 118,648 synthesized cells (1.1865e+05 in the file), 19,374 um² of cells, 124.13 mW, and the rest). The worst paths
(runs/032-paths.txt, by scripts/signoff_excerpt.py from build/signoff/pucch_rx), the clock insertion report and
the own power check's figures and report_power groups equal run 031's line for line, apart from tool times. The
stage reports show the same figures: placed WNS -39.5 ps (TNS -173.9 ps), six threshold-voltage swaps in the
ECO (hold 2.0 to 5.0 ps in the flow's session), 0 violations after detailed routing.

Own checks, all within this ``make signoff``: check-final 24 of 24, scan shift PASS (eight chains of 2,663
flops, 0 mismatches), xprop PASS (620 cycles, 0 unknown samples), power PASS (5.8%), clock-insertion at SS, TT
and FF, check-views PASS (11 views, 155 ports), own-cases all as expected, the seven floorplan cases and the
two fault entries among them (control passes, the ``busy`` fault fails ``test=backlog`` at result 24).

Memory and time
---------------

=============================  ========  ========  ===============
Stage                          Peak      Time      Run 031
=============================  ========  ========  ===============
synth (yosys)                  0.5 GB    169 s     0.5 GB, 114 s
4_1_global_place               2.1 GB    20 min    2.1 GB, 14 min
4_cts                          2.5 GB    6 min     2.5 GB, 4 min
4_repair                       2.6 GB    4 min     2.6 GB, 3 min
5_groute                       4.6 GB    19 min    4.6 GB, 15 min
5_route                        30.9 GB   67 min    30.9 GB, 56 min
5_eco                          3.4 GB    5 min     3.4 GB, 4 min
6_final                        4.6 GB    4 min     4.5 GB, 3 min
sign-off run, largest process  13.0 GB   55 min    15.6 GB, 41 min
=============================  ========  ========  ===============

Every other stage stayed at or below 3.9 GB (runs/032-resources.txt). The times are longer than run 031's on
the same steps and thread count, and this run shared its first 14 minutes with the CI rehearsal; the cause of
the rest was not looked into. The results do not depend on the times, since the thread count is pinned.

Files: runs/032-signoff.txt, runs/032-release.txt, runs/032-paths.txt, runs/032-clock-insertion.txt,
runs/power-032.txt, runs/032-resources.txt. The routed picture stays runs/images/030-routed.png, which ``make
final-image`` on this build reproduced byte for byte.

Release
-------

``signoff run signoff/pucch_rx.toml --release --out build/signoff/release`` on the same build, started after a
lock folder was made reachable beside the clean checkout, ended ``SIGNOFF PASS pucch_rx: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` in 49 min 47 s (2,987 s), largest process 13.1 GB
(runs/032-release.txt). Lock (3 of 3), record (25 of 25, the figures against runs/signoff.csv), bench (15 of
15) and gatesim (24 of 24) are among the passes.
