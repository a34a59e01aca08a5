Run 013: denser grid and a clock buffer for each memory
=======================================================

Run 012's whole sign-off ended OPEN on four checks. Two of them called for changes below the RTL: static IR drop (3.11% on VDD, 2.66% on VSS, against 2%) and clock-pin slew at TT (18 flops up to 129.3 ps, against 60 ps). This run rebuilt the block from the power grid on, in a clean clone of commit 9747d99 (58dc28b from the detailed route on) with its own build folder, by ``make views``. Synthesis and the floorplan were taken over unchanged from run 012, since their inputs had not changed, and make found them up to date. Figures name their report under build/flow/reports of that clone.

Changes
-------

- pdn.tcl: M5 straps of 0.216 um (from 0.12), M6 of 0.576 um (from 0.288), and M7 and M8 at a pitch of 10.8 um (from 21.6). The sizes come from a trial on run 012's routed database, whose grid was ripped up and drawn again for each candidate and given to sign-off's ir check through a scratch configuration:

  ==========================================================  ======  ======
  Grid on run 012's routed database                           VDD     VSS
  ==========================================================  ======  ======
  Run 012 as built                                            3.11%   2.66%
  M6 at 0.576 um, M7 at 10.8 um                               2.07%
  M5 at 0.216 um, M6 at 0.576 um, M7 and M8 at 10.8 um        1.72%
  ==========================================================  ======  ======

- cts.tcl: each memory gets a BUFx12 of its own, placed beside the ungated leaf buffer nearest its clock pin and fed from the same net. In run 012 the memory pin (25 fF) hung on that leaf net itself, and regs.next_valid, 28 um from the leaf buffer on the far side from the memory, saw 137 ps of clock slew at SS on the routed wires (129.3 ps at TT in sign-off). A trial of the new stage on run 012's placed database gave that flop 40 ps at SS on placement estimates.
- The ECO's hold repair was switched on for this run and off again before detailed routing (58dc28b), after run 016 showed what its detailed route costs. make was restarted from the detailed route with 10 threads.

Placement, tree and repair
--------------------------

Placement is exactly that of run 012 (WNS -136.8 ps, TNS -7.55 ns, 4_place.txt), since the grid does not enter it. The tree has the same latency range at SS, 449.6 to 684.2 ps with 234.6 ps of skew (4_cts_clock.txt), and the memories are still the latest sinks: each memory buffer takes its input from a level-two net of the register tree with a slow edge. Repair put in 9,889 hold buffers and left setup +0.1 ps and hold +6.8 ps, 27,472 um² with the macros (49%) (4_repair.txt).

Global routing found setup -166.4 ps and hold -35.2 ps before repair (run 012: -135.2 and -10.2 ps), and left +5.3 ps and +4.9 ps after 920 slew buffers and 500 hold buffers, with no overflow, 1.111 m of wire, 27,754 um² with the macros and 130,270 cells (5_groute_before_repair.txt, 5_groute.txt, logs/5_groute.log). The denser grid took 2% of the global-routing resources of M3 and M5 and 5.5% of those of M6 and M7, against run 012.

Detailed routing with 10 threads (logs/5_route.log):

=========  ==========  ==========
Iteration  Elapsed     Violations
=========  ==========  ==========
0          46 min      28,645
1          56 min      3,047
2          22 min      1,365
3          8 min       44
4 to 6     3 min       7, 7, 0
=========  ==========  ==========

It converged to no violations in seven iterations and 2 h 14 min, with a peak of 47.7 GB, 0.862 m of wire and 1,344,049 vias, and check_antennas found no violation.

Final database
--------------

The ECO stage extracted the routed wires and passed the database through, with its repair off (5_eco.txt, 5_eco_before_timing.txt). Fill and the final reports followed (6_final_func.txt, 6_final_shift.txt):

=====================================  ============  ============
Extracted, flow (OpenRCX)              Run 012       Run 013
=====================================  ============  ============
Setup at SS                            +14.5 ps      +17.9 ps
Hold at FF                             -20.9 ps      -12.7 ps
Hold TNS at FF                         -947.3 ps     -203.0 ps
Shift mode, setup and hold             +308.7, +7.6  +307.4, +9.0
Wire                                   0.853 m       0.862 m
Vias                                   1,338,165     1,344,049
=====================================  ============  ============

The worst setup path runs from combine.scrambling_context[0] to combine.running1[49]. The worst hold paths run from combine.products.quadrature[21] to regs.context_scrambling0[647] (-12.7 ps) and from combine.soft_values[172] to search.waiting_soft[172] (-11.2 ps). The floorplan and scan check (make check-final) passes 23 of 23 on the final database: 130,270 cells, 2.8% SLVT, eight chains of 2,698 and 2,699 flops.

The routed signal layers are in runs/images/013-routed.png.

Sign-off
--------

``make signoff THREADS=8`` ran in the clone of this run at 58dc28b, whose stages were all up to date, so only the whole sign-off run (``--record``) and the own checks ran, in 2 h 10 min. The log is runs/013-signoff.txt and the figures are in runs/signoff.csv. It ended **SIGNOFF OPEN**: 24 checks pass, 6 are not applicable (frozen, antenna, rebuilt, levels, faults, record), and rtl, ir, slack and clocks are open:

- slack: setup passes at every corner in both modes. Hold passes at SS and TT and misses at FF by 12.7 ps on 77 of 44,107 endpoints (TNS -203 ps), from combine.products.quadrature[21] to the scan input of regs.context_scrambling0[647], alike in func and shift (run 012: -20.9 ps on 213 endpoints at FF, and misses at TT and SS).
- ir: VDD 2.22% (15.5 mV at clkbuf_leaf_14_clk_regs, a clock leaf buffer at 49.8, 178.5 um in the channel between the two west memories) against 2%; VSS passes (run 012: 3.11% and 2.66%).
- clocks: 22 of 21,588 clock pins over the 60 ps slew limit at TT, up to 93.5 ps at sched.record_read[0]/CLK, in both modes (run 012: 18 pins up to 129.3 ps). That flop hangs on a leaf of sched's gated clock whose six sinks spread over 60 um around the memories; the memory clock buffers cleared the worst pins of run 012.
- rtl: 5 of 6 items pass; the register item still fails on this RTL, whose fixes came later (runs/015, run 017).
- electrical (13 of 13), drc, lvs, equiv, gatesim (20 of 20), power (124.0 mW at full load with the macros), routing, crossings, grid and the rest pass.

The own checks pass: check-final 23 of 23, scan shift through all eight chains, the four-state reset simulation, the own power check (idle 3.31 mW and full load 66.09 mW of standard cells at TT, 5.0% against 15%), and every damaged case fails as it must.
