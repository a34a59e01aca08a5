Run 017: control copies and register names in the RTL
=====================================================

Run 014 fixed the chol and search controls by copies but placed at -166.4 ps, with regs.in_first and regs.queue_count worst, and run 015 found why the rtl check could not pair 835 registers. This run takes both into the design, adds the next RTL steps that run 014 named, and rebuilds the block from synthesis in a clone of commit f7623b6 with its own build folder, by make (``make place``, ``make groute``, then ``make views THREADS=12`` from commit 8901312, which changed only the ECO stage). Figures name their report under build/flow/reports of that clone.

Changes
-------

- runs/015's register-name fixes, as they were (commit c542d31). The schedule generator no longer writes ``first_slot``, which the load copies below replace.
- runs/014's copies of the chol load flag (per word, diagonal entry and channel quarter) and of the search take controls (per group of 48 soft values).
- pucch_regs, from run 014's placed paths:

  - in_first drove one BUFx6f with 68 loads and then nine levels of decode into load_floor, load_shift, the queue and egress.ack_store. It now has kept copies: two for the enables of the first-beat register and two for the selects of the first word.
  - Register writes and the start take effect one cycle after their acknowledgement, from registered strobes, with the value taken from the first-beat register. The earliest descriptor that can read a write ends two cycles after it, since a descriptor has at least two beats, so the interface's rule (a descriptor sees every write ahead of it) holds.
  - The descriptor queue writes ``queue_new`` into the entry at its tail in every cycle, since an entry beyond the count is free; only a full queue that does not pop keeps its tail. The push, which came from queue_count through queue_full, enqueue, accept_ok, resources and done and ended on a BUFx2 with 26 loads, now reaches only the count.
  - The field check reads the first beat in the input register and is registered while in_first is set, in place of reading the first word.

- pucch_chol: the Booth digits of the update unit's multiplier are registered twice, one set for the rows of each product. update_two_im[6] drove 41 loads through a BUFx2 (run 014).
- synth.tcl keeps the 17 new copy registers with the others and asserts 60 in all.

Checks on the RTL
-----------------

The bench passes (10 of 10, ``bench_uci_cycles`` 32), and so does the chol unit bench. A scratch sign-off run of rtl and equiv, with a copy of the configuration that reads this run's floorplan database in place of the final one:

::

   PASS  equiv        6 of 6 items passed, 147 s
   PASS  rtl          7 of 7 items passed, 952 s
           note: not a full proof: 94 of 67168 compare points rest on 20000 random cycles (combine.products.two[15], ...)

So the register names pair with this RTL, and the rtl row leaves signoff/pending. A CI rehearsal of f7623b6 (a clean clone, an empty HOME, ``.ci/run`` on six cores) passed: lock, design, bench, coverage and mutants (2 of 2), the flow through global placement with its checks in both modes, the early sign-off (5 of 5) and the floorplan check (22 of 22). Six drawn mutants survive there, which the bars allow: the five of earlier runs and survivor 102, ``load_channel[j]`` held low in pucch_chol. That copy of the load flag now loads only the channel registers, whose contents the engine writes into bits 255:128 of an estimate entry, and no unit reads those bits, so no port shows the mutant (doc/verification.rst).

Synthesis
---------

===============  =========  ===========  =======  ===========  ========  ======
Unit             Cells      Logic cells  Flops    Clock gates  Area um²  SLVT %
===============  =========  ===========  =======  ===========  ========  ======
pucch_ingress    2,562      2,420        708      4            357.4     3.7
pucch_regs       10,225     9,425        3,500    13           1,615.4   4.9
pucch_sched      1,833      1,696        380      9            245.5     6.2
pucch_seqgen     3,207      3,030        559      4            453.4     6.5
pucch_chest      16,684     15,545       3,070    16           2,361.8   6.7
pucch_chol       28,452     26,164       4,397    1            3,938.8   8.7
pucch_rebuf      822        734          2        0            71.0      8.5
pucch_combine    14,328     13,404       2,273    39           2,085.4   7.3
pucch_search     40,879     39,418       6,263    1            5,551.4   7.0
pucch_egress     1,757      1,637        532      3            263.8     6.2
(top)            12         3            2        0            1.3       0.0
total            120,761    113,476      21,686   90           16,945.2  7.1
===============  =========  ===========  =======  ===========  ========  ======

Run 012 had 119,683 cells (112,370 logic, 21,588 flops) and 16,868.2 um² (synth_cells.txt).

Placement
---------

Placement at SS with scan flops, clock gates, 5% OCV, 300 ps of ideal insertion and 88 ps of setup uncertainty (4_place.txt, 4_place_timing.txt):

=========================  =========  =========  ===========
Placement at SS            Run 012    Run 014    Run 017
=========================  =========  =========  ===========
WNS ps                     -136.8     -166.4     -41.4
TNS ns                     -7.55      -11.55     -0.43
Endpoints below -47 ps     71         103        0
Endpoints below -20 ps                163        5
Worst hold ps (ideal)      -2.7       +5.8       -6.7
=========================  =========  =========  ===========

The placed goal of about -47 ps is met. All five endpoints below -20 ps start at chol.scale_fetch[6], a schedule flop that selects the scale unit's operand word: chol.scale_unit.value_im[20] at -41.4 ps and value_im[21] at -36.9 ps, and chol.update_one_re_b[6], update_one_re[6] and update_two_re_b[5] at -28.4 to -22.4 ps. None of the regs paths or the update digits of run 014 is among them. The placement has 123,793 instances at 46.1% utilization (cells, taps and macros over the core), and the east band of search and egress has a cell density of 38.0%. 85 pins exceed the slew limit before the tree (run 013: 70), which repair clears in the later stages.

The picture runs/images/017-placement.png shows the placed block (4_place.png).

Tree, repair and global routing
-------------------------------

The tree has 454.6 to 693.0 ps of latency at SS with 238.4 ps of skew, the memories again the latest sinks (4_cts_clock.txt; run 013: 449.6 to 684.2 ps). Repair put in 10,148 hold buffers, for 4,273 endpoints that missed hold, and left setup -22.9 ps and hold +6.3 ps, 27,549 um² with the macros (49%) (4_repair.txt, logs/4_repair.log). The worst setup path then ran from chest.entries[0].entry[33] into sched.estimate.macro through six hold buffers.

Global routing found setup -99.5 ps and hold -64.1 ps before repair, and left +15.2 ps and +7.9 ps after 928 slew buffers, 13 setup buffers and 306 hold buffers (5_groute_before_repair.txt, 5_groute.txt), with no overflow, 1.109 m of wire and 27,848 um² with the macros (logs/5_groute.log).

Detailed routing with 12 threads converged to no violations in eight iterations (28,761, 2,946, 1,334, 21, 3, 2, 2 and 0) in 1 h 46 min, with a peak of 47.6 GB, 0.861 m of wire and 1,348,415 vias (logs/5_route.log).

ECO and final database
----------------------

The ECO stage extracted the routed wires (setup +7.1 ps, hold -15.3 ps) and ran the swap ECO of run 018 (5_eco.txt):

::

   round 1: 215 endpoints under the margin, 214 swaps, setup 7.1 ps, hold -13.6 ps
   round 2: 85 endpoints under the margin, 80 swaps, setup 7.1 ps, hold -11.8 ps
   round 3: 41 endpoints under the margin, 30 swaps, setup 7.1 ps, hold -6.7 ps
   round 4: 27 endpoints under the margin, 15 swaps, setup 7.1 ps, hold -5.3 ps
   round 5: 20 endpoints under the margin, 3 swaps, setup 7.1 ps, hold -5.3 ps
   swap ECO: 342 cells swapped, after setup 7.1 ps, hold -5.3 ps

On the final database (6_final_func.txt, 6_final_shift.txt):

=====================================  ============  ============
Extracted, flow (OpenRCX)              Run 013       Run 017
=====================================  ============  ============
Setup at SS                            +17.9 ps      +7.1 ps
Hold at FF                             -12.7 ps      -5.3 ps
Hold TNS at FF                         -203.0 ps     -36.8 ps
Shift mode, setup and hold             +307.4, +9.0  +287.0, +9.7
Wire                                   0.862 m       0.861 m
Vias                                   1,344,049     1,348,415
Cell area (taps, no macros)            20,219 um²    20,313 um²
=====================================  ============  ============

The worst setup path runs from rebuf.read_bank_q[0] to combine.samples[119]. The hold paths that still miss end at the covariance memory's inputs (chest.words[1].buffer[42] at -5.3 ps, chol.cov_addr[3] at -4.6 ps): the memory's clock is the latest in the tree, and these paths had no cell left to swap. The floorplan and scan check (make check-final) passes 23 of 23 on the final database: 131,766 cells, 2.8% SLVT, eight chains of 2,710 and 2,711 flops. The routed signal layers are in runs/images/017-routed.png.

Sign-off
--------

``signoff run signoff/pucch_rx.toml --only rtl,equiv,gatesim,slack,clocks,ir,electrical -j 12`` ran on the final database in the clone, with an output folder of its own:

- rtl: 7 of 8 items pass, and the only failure is the pending row of the older RTL, which had nothing left under it (``remove the row``); it is gone from signoff/pending. So every register of the final netlist pairs with the RTL; 94 of 67,168 compare points rest on 20,000 random cycles.
- equiv passes (6 of 6) and gatesim passes (20 of 20 items, every bench run on the final netlist).
- electrical passes (13 of 13).
- slack: setup passes at SS, TT and FF in both modes. Hold passes at SS and TT and misses at FF by 5.3 ps on 18 of 44,303 endpoints (TNS -36.8 ps), from chest.words[1].buffer[42] to sched.covariance.macro/wd_in[42], alike in func and shift (run 013: -12.7 ps on 77 endpoints).
- clocks and ir had not reported when this record was written, so the clock slew and IR drop of this run are not judged.

Not run: the whole sign-off, and the own checks other than check-final (scan shift, the four-state reset simulation, power).
