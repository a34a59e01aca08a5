Run 025: clean rebuild at 69b6424, whole sign-off PASS, release 1.0
===================================================================

``make signoff`` of commit 69b6424 in an empty build folder on a fresh machine, on 8 threads (THREADS = 8),
from synthesis through the views, the whole sign-off with ``--record`` and the own checks. The flow inputs are
those of run 024 (commit d76c233); the commits between touched only records and the README, and removed the
two pending rows of run 022's scan_in[4] misses. Wall time of ``make signoff``: 3 h 20 min, exit status 0.
Then ``signoff run signoff/pucch_rx.toml --release`` on the same build (release 1.0, section Release below).

Result
------

The whole sign-off ended ``SIGNOFF PASS pucch_rx: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (runs/025-signoff.txt). Every figure that it recorded equals run 024's to the last
digit, so runs/signoff.csv is unchanged by the ``--record``. The flow repeated run 024 exactly: 2,919 hold
buffers in repair and 481 at global routing, 108 swaps in the ECO (hold -2.2 to +5.0 ps in the flow's
session, setup +14.5 ps), the same final netlist, and a routed drawing byte for byte equal to
runs/images/024-routed.png.

==============================  ===================================================
Figure                          Run 025
==============================  ===================================================
Sign-off verdict                SIGNOFF PASS, 28 checks passed
Setup slack, worst              +14.5 ps, func SS, chol.rsqrt_staged to chol.update_one_re_b[8]
Hold slack, worst               +2.1 ps FF (scan_in[1] to chest.diagonal[2][19]/SI), +8.8 TT, +17.0 SS
Clock slew at TT                31.8 ps
Port skew                       29.0 ps at SS (limit 47.05), 19.9 TT, 18.4 FF
Mean register clock             362.1 ps SS, 274.5 TT, 225.6 FF (runs/025-clock-insertion.txt)
Static IR drop                  VDD 11.16 mV (1.594%), VSS 9.23 mV (1.318%), at sched.covariance.macro
Power (sign-off)                124.06 mW
Own power check, TT             idle 3.841 mW, full load 66.147 mW of standard cells, 5.8%
Cell area                       19,317 um²
Cells                           122,423 (3,817 SLVT, 3.1%)
Detailed route                  0 violations, 1 h 11 min, router peak 47.7 GB, process peak 48.9 GB
==============================  ===================================================

Own checks, all within this ``make signoff``: check-final 23 of 23, scan shift PASS (8 chains of 2,661 and
2,662 flops), xprop PASS, power PASS, clock-insertion at SS, TT and FF, check-views PASS (11 views, 155
ports), own-cases all as expected. The excerpt cases of scripts/signoff_excerpt.py (tests/cases/excerpt)
were added after this run and run on their own.

Files: runs/025-signoff.txt (the whole sign-off's log), runs/025-release.txt (the release run's log), runs/025-paths.txt (worst setup and hold paths of
each mode and corner and the worst IR drop instance of each rail, by scripts/signoff_excerpt.py),
runs/025-clock-insertion.txt, runs/power-025.txt.

Release
-------

``signoff run signoff/pucch_rx.toml --release -j 8`` with ``--out`` set to a folder of its own beside the build (so-release) at commit 045e6c4,
on run 025's build (the design and flow files of 69b6424), took 61 min and ended
``SIGNOFF PASS pucch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
(runs/025-release.txt). Beyond the whole run it compared every recorded figure with runs/signoff.csv
(record: 25 of 25 items passed). This is release 1.0; no check failed and nothing is pending.

Open
----

Detailed routing still peaks at 47.7 GB in the router and 48.9 GB in the process of the machine's 48 GB
on 8 threads, so the rebuild's memory is not well inside the machine. Fewer threads were not tried: a rebuild with them takes the session's
remaining time, and a change of the thread count changes the recorded results.
