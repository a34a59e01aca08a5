Run 027: what holds the detailed router's memory
================================================

Detailed routing of copies of run 025's global-routed database (``5_groute.odb``, which run 026 repeated),
with route.tcl unchanged and one iteration (``ROUTE_ITERATIONS=1``), each run alone on the machine except
where noted. A probe preloaded into OpenROAD samples the process every 5 s:

- scripts/memory/heap_arenas.c reads glibc's own account (``mallinfo2``): bytes in use, and bytes that are
  free but still held in its arenas.
- scripts/memory/heap_classes.c counts the live blocks and bytes by block size at every ``malloc``, ``free``
  and C++ ``new`` and ``delete``, whatever allocator is behind them.

``make route-memory`` repeats such a run (``MEMORY_MALLOC=glibc`` or ``jemalloc``, ``MEMORY_THREADS``), and
the traces are in runs/027-glibc-8.txt, runs/027-glibc-4.txt, runs/027-jemalloc-8.txt and
runs/027-jemalloc-8-no-rail-cuts.txt. The glibc runs here carried heap_arenas.c alone and the jemalloc runs
heap_classes.c alone; ``make route-memory`` preloads heap_classes.c in both cases, and heap_arenas.c as well
with glibc. heap_classes.c holds only its counters, no memory for each block. scripts/memory/rail_cuts.tcl counts the rails' V1 cuts and writes the copy without them.

Live memory follows the batches, not the threads
------------------------------------------------

The router works through each iteration in batches of workers. Inside a batch the live memory climbs with
every worker finished, and it falls all at once when the batch's results are merged into the design, which is
where the router's violation count changes (0 up to 20%, then 5,550 at 30%). With glibc on 8 threads:

==========================  ==========  ===========  ===================
Seconds from start          Resident    In use       Free, kept by glibc
==========================  ==========  ===========  ===================
170, routing starts         4.1 GB      2.6 GB       1.3 GB
260, about 10%              13.1 GB     11.5 GB      0.0 GB
350, about 20%              25.3 GB     23.9 GB      0.0 GB
411, end of the 1st batch   34.3 GB     33.9 GB      0.0 GB
426, after the merge        35.2 GB     3.3 GB       30.7 GB
456                         35.3 GB     7.8 GB       26.2 GB
==========================  ==========  ===========  ===================

On 4 threads the router's own figures at 10% and 20% of iteration 0 were 13.5 and 27.4 GB, against 14.4 and
28.0 GB on 8 threads, so a lower thread count only makes the route slower (5 min 9 s to 20% against 3 min 3 s).

The live blocks are small. At the end of the first batch, with jemalloc behind the probe, they were:

=====================  ========  ===========
Block size             Live      Blocks
=====================  ========  ===========
under 256 B            20.2 GB   325.8 M
256 B to 4 KiB         7.0 GB    13.6 M
4 KiB to 64 KiB        0.3 GB    33,344
64 KiB to 1 MiB        0.4 GB    3,738
1 MiB to 32 MiB        3.8 GB    963
32 MiB and more        1.3 GB    8
=====================  ========  ===========

That is about 35 MB and 350,000 small blocks for each finished worker, kept until the batch ends. The batches
are not equal, since later workers also hold the routes of the batches before them. With jemalloc the four
batches of iteration 0 peaked at 33.2, 36.5, 40.7 and 42.7 GB resident (the router's own peak: 42.1 GB), so
jemalloc alone would have left the stage near 43 GB.

The rails' V1 cuts
------------------

A worker keeps the fixed shapes of its area as well as its nets, and the largest group of fixed shapes is the
V1 cuts between the M1 and M2 rails: pdngen's default array for ``add_pdn_connect -layers {M1 M2}`` put a cut
every 0.04 um of rail, 4,833,267 cuts in 1,973 arrays (``V1 shape region query size = 5153165`` in the router's
log). On a copy of the same database with those 1,973 arrays removed, and jemalloc behind the probe:

=============================  ==================  =====================
Figure                         With the V1 cuts    Without them
=============================  ==================  =====================
Router's figure at 10%, 20%    13.6 GB, 26.4 GB    9.2 GB, 16.5 GB
End of the 1st batch           33.2 GB resident    20.1 GB resident
Live blocks under 256 B there  20.2 GB, 325.8 M    9.5 GB, 150.4 M
Peak of iteration 0            42.7 GB resident    29.7 GB resident
Router's peak, iteration 0     42.1 GB             29.0 GB
Iteration 0, elapsed           24 min 15 s         20 min 31 s
=============================  ==================  =====================

The rails therefore cost the router about 13 GB, 40% of its live memory, at every batch. Both runs carried the
probe, and the router on the copy without the cuts ended iteration 0 with 29,495 violations and the same
829,191 um of wire.

glibc keeps what the batch frees
--------------------------------

After the merge glibc held 30.7 GB of free blocks in its arenas and returned none of them, so the resident
size stayed at 35 GB. The next batches reuse only part of that space, and the heap grew by fragments: run 025
reached 44.6 GB in iteration 0 and 47.7 GB in iteration 1, with about 34 GB live, and run 026 was killed at
49.0 GB.

With jemalloc (Debian's libjemalloc2, ``MALLOC_CONF=background_thread:true``) preloaded into the same run,
the resident size follows the live blocks:

=========================  ==========  ======================
Seconds from start         Resident    Live (probe)
=========================  ==========  ======================
450, end of the 1st batch  33.2 GB     32.9 GB
460, merging               22.7 GB     17.8 GB
475                        5.7 GB      4.3 GB
=========================  ==========  ======================

The router's own figure fell to 10.2, 17.1 and 12.5 GB after the first three merges, where glibc's stayed at
34.4, 38.1 and 42.6 GB, and iteration 0 ended with the same routes as under glibc (29,494 violations,
829,191 um of wire, 1,329,462 vias), so the allocator does not change the result.

Fix
---

Two changes, each at one of the causes:

- The rails are joined by one V1 cut every 0.54 um (``-cut_pitch {0.54 0.054}``, flow/scripts/pdn.tcl),
  323,000 cuts in the same 1,973 arrays, and pdngen's connectivity check passes on both nets. A cut every
  0.54 um leaves no cell pin more than 0.27 um of M1 rail from a cut, where the drop is microvolts, and the
  worst drop of release 1.0 is at a memory's supply pins, not on the rails. Sign-off's ir, drc and lvs judge
  the new grid in run 028.
- The route stage preloads jemalloc (flow Makefile, ``ROUTE_MALLOC`` and ``ROUTE_MALLOC_CONF``) and fails if
  the library is missing, so the resident size follows the live blocks.

The router, its settings, the thread count, the RTL, the constraints and the floorplan are unchanged. The
routes change with the grid, so run 028 rebuilds from synthesis and records the whole sign-off again.

Not measured: the later iterations' live peaks on their own (run 028 gives the stage's peak), and which of the
router's objects the small blocks are, since the OpenROAD binary has no symbols.
