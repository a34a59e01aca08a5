Run 026: clean rebuild of release 1.0 killed in detailed routing
================================================================

``make signoff`` of commit e2be682 (release 1.0's design and flow files) from a clean checkout, with an empty
build folder and the Makefile's 8 threads, on a machine of the same kind as run 025's (48,330 MiB), with
nothing else running. The figures below come from that build's ``logs/resources.txt``, ``logs/5_route.log``
and the kernel log.

Result
------

Every stage through global routing repeated run 025, with 2,919 hold buffers after the tree and 481 at global
routing. The kernel's out-of-memory handler then killed detailed routing in its second iteration, 74 min into
the stage and 2 h 51 min into the build, at 49.0 GB resident (``anon-rss:49022584kB``). No final database,
views or sign-off came out of it.

==============================================  ========  ===================================
Point in route.tcl                              Elapsed   Router memory
==============================================  ========  ===================================
pin access done                                 5 min     2.1 GB (peak 2.2)
track assignment done, detailed routing starts  7 min     4.3 GB
iteration 0 at 10%, 20%, 30%                    2, 5, 8   14.4, 28.1, 34.5 GB
iteration 0 at 60%, 80%, 100%                   19 to 40  38.2, 42.6, 44.1 GB, 29,494 violations
iteration 1, 16 to 26 min into it                         46.4 to 46.7 GB
killed                                          74 min    49.0 GB resident
==============================================  ========  ===================================

Every other stage peaked under 5 GB (global routing 4.8 GB in 37 min, global placement 2.1 GB in 31 min).

Diagnosis
---------

The memory grows with the work done inside an iteration, to ten times the database before iteration 0 ends,
and run 025 had passed at 48.9 GB only by a small margin. Run 027 measures what holds it.
