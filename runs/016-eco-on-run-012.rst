Run 016: hold ECO on run 012's routed database
==============================================

Run 012 met setup after routing (+14.5 ps) but missed hold at FF by 20.9 ps on 213 endpoints, on paths that global routing had left at +9.8 ps. The ECO stage (eco.tcl and eco_repair.tcl, with ``ECO_REPAIR`` 1) was run on a copy of run 012's 5_route.odb in a scratch folder, with 4 threads, beside run 013 and a sign-off run.

Changes
-------

- eco_repair.tcl repairs hold only. Run 011's trial had stopped with RSZ-0074 in the setup repair that followed the hold buffers, on a net whose global route reached 1 of its 43 pins, while the hold repair itself ran through.
- eco.tcl calls the repair when hold misses its margin (5 ps) at either corner.

Results
-------

Extraction of the routed wires gave setup +14.5 ps and hold -20.9 ps, as in run 012. The repair then worked on the extracted parasitics:

::

   [INFO RSZ-0046] Found 432 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -20.860 | -949.166 | search.waiting_soft[179]$_DFFE_PP_/D
       final |       0 |     182 |            0 |    +0.1% |   5.001 |   0.000 | search.waiting_soft[124]$_DFFE_PP_/D
   cells added, resized or moved: 857; nets rewired: 493

The incremental detailed route that follows reworks the whole block: track assignment covered all 1,049,593 wires, and the first iteration reached 20% with no violations after 18 min 48 s at 31.9 GB. The kernel then stopped it out of memory at 39 GB (``Out of memory: Killed process 833 (openroad.bin) ... anon-rss:38934968kB``), since run 013 and a sign-off run shared the machine.

Decision
--------

The ECO's detailed route costs about as much as the first iteration of a full route (36 min on 12 threads and a peak of 47.6 GB in run 012), so it needs the machine to itself. ``ECO_REPAIR`` is 0 again for run 013, whose hold misses therefore stand until the stage can run alone. Not checked: the repaired database's routing, extracted hold and sign-off slack, since no database was written.
