Run 012: rebuild with the memory clocks on ungated leaves, RTL register names, port buffers and M7 straps
========================================================================================================

Run 011 ended with faults that only a rebuild from synthesis could clear: the six memories clocked from leaves behind unit clock gates, register names that the rtl check could not pair, no buffer on rst_n and scan_out, and the power grid's via stacks from M5 to M8 breaking two DRC rules. This run rebuilt every stage in a clean clone (/var/cache, with its own build folder) by ``make signoff THREADS=12``, first from commit 21fa299 and, from the repair stage on, from dbd6c4d (below). Figures name their report under build/flow/reports of that clone.

Changes
-------

- cts.tcl (d58b395, first built here): each memory's clock pin hangs on the nearest leaf of the ungated tree, found by a walk from clk through buffers and inverters only.
- synth.tcl: ``proc``, ``opt_clean``, ``memory -nowiden -nomap`` and ``memory_map`` ahead of generic synthesis, so that register arrays become flops without first being widened into several-word memories, and each flop keeps its RTL name.
- pucch_regs (RTL change after freeze, for the placement report of run 011, where the worst path ran 91.7 ps late through in_load into the 63 first_q flops): the first beat is read from the input register while it is there, and a copy, first_hold, follows it with the in_first flop as load enable and keeps it once later beats arrive. The copy's enable no longer waits on the handshake that decides in_load. The bench, coverage and mutants pass on the changed RTL (the same five survivors as before). A timing trial on run 011's placed database put the next endpoint, once first_q is set aside, at -31.4 ps (chest.sum_re[0][5]).
- scan.tcl: a BUFx2 drives each scan_out port behind its AND gate, and another takes rst_n to the synchronizer's first stage.
- pdn.tcl: current climbs from M6 to M8 through M7 straps of 0.544 um at a pitch of 21.6 um, with cut pitches of 0.34 x 0.08 um (M6 to M7), 0.078 um (M7 to M8) and 0.114 um (M8 to M9). Before the rebuild, this grid was streamed alone from run 011's floorplan and given to sign-off's drc: the deck passed on its 122 windows.
- config.mk: setup margin 15 ps (from 5) and slew margin 25% (from 10) in repair.
- Floorplan damage cases of the own checks: the chain case follows the chain through buffers, and the layer case removes the routed wire of its net before it draws one on M8. All three cases now fail the check as expected on run 011's final database.

Synthesis and floorplan
-----------------------

119,683 cells (112,370 logic cells, 21,588 flops, 90 clock gates, 6 macros), 16,868.2 um² at SS (build/flow/reports/synth_cells.txt), against 119,998 and 16,874.4 um² in run 011. The floorplan is unchanged: die 286.524 x 204.660 um, core 282.204 x 200.340 um, 45.95% (2_floorplan.txt).

============  ======  ============  =====  ==========
Unit          Cells   Logic cells   Flops  Area um²
============  ======  ============  =====  ==========
pucch_ingress  2,629   2,474          714    365.1
pucch_regs    10,001   9,212        3,492  1,601.3
pucch_sched    1,833   1,696          380    245.5
pucch_seqgen   3,214   3,039          559    453.9
pucch_chest   16,679  15,544        3,070  2,361.8
pucch_chol    27,678  25,418        4,326  3,889.7
pucch_rebuf      822     734            2     71.0
pucch_combine 14,319  13,397        2,273  2,084.8
pucch_search  40,739  39,216        6,238  5,530.1
pucch_egress   1,757   1,637          532    263.8
============  ======  ============  =====  ==========

Placement
---------

After placement with the ideal clock (4_place.txt, 4_place_timing.txt): WNS -136.8 ps, TNS -7.55 ns, 186 endpoints below zero, 71 of them below -47 ps (68 in pucch_chol, 3 in pucch_search). The first_q paths are gone, but other high-fanout controls came out worse than in run 011:

- chol.first_slot into the word registers of age 0 (chol.word_re[0][84], -136.8 ps): the flop reaches its loads through six buffers of repair_design (about 550 ps) and an OR3x1 of 198 ps.
- search.current_decoded into search.current_status (-107.7 ps): buffers and single-drive NOR2x1 and OR2x2 cells on a spread load.

Neither path was among the worst of run 011, whose placement of the same units met within -31.4 ps. The placed WNS thus moves by tens of picoseconds from one placement to the next on controls of several hundred loads, which placement leaves as synthesis sized them; the trial-netlist goal of -47 ps is missed again.

Clock tree, scan and repair
---------------------------

The six memories now hang on leaves of the ungated tree. At SS the latency runs from 445.7 ps (combine.record_ready) to 683.4 ps at rebuf.banks[1].bank.macro/clk (237.7 ps of skew, 4_cts_clock.txt): the memories are now the latest sinks. At placement estimates, 887 memory input pins missed hold before repair. The eight chains hold 2,698 and 2,699 flops (4_scan.txt).

The first repair ran with a hold margin of 20 ps. It found 15,802 hold endpoints, put in 17,464 hold buffers (+4.8% area) and stopped at -87.2 ps (sched.covariance.macro/wd_in[60], RSZ-0064). Counted on the scan database, 10,212 of the endpoints under 20 ps were scan inputs between neighbouring flops, against 408 under 10 ps. The run was stopped there, the hold margin set back to 10 ps (dbd6c4d), and make restarted at the repair stage: 5,114 hold endpoints, 9,800 hold buffers (+2.7%), hold +10.0 ps before legalization. After legalization: setup -7.6 ps (one endpoint), hold +6.8 ps, 27,466 um² with the macros (49%) (4_repair.txt).

Global and detailed routing
---------------------------

Global routing (5_groute_before_repair.txt, 5_groute.txt, logs/5_groute.log): before repair setup -135.2 ps and hold -10.2 ps on routing estimates; repair put in 799 buffers for slew and 373 hold buffers and left setup +13.8 ps and hold +9.8 ps, with no overflow, 1.098 m of wire, no slew or capacitance miss, and 27,716 um² with the macros (49%), 129,934 cells.

Detailed routing with 12 threads (logs/5_route.log):

=========  ==========  ==========
Iteration  Elapsed     Violations
=========  ==========  ==========
0          36 min      27,668
1          42 min      2,629
2          16 min      1,225
3          6 min       24
4 to 6     2 min       5, 5, 0
=========  ==========  ==========

It converged to no violations in seven iterations and 1 h 43 min, with a peak of 47.6 GB, 0.853 m of wire and 1,338,165 vias. The first iteration left more violations than run 011's (17,575), with about 10,000 more cells, mostly hold buffers.

ECO stage
---------

On the wires extracted from the routed database (5_eco.txt, 5_eco_before_timing.txt): setup +14.5 ps at SS (combine.scrambling_context[0] to combine.running0[1]) and hold -20.9 ps at FF (combine.soft_values[179] to search.waiting_soft[179]), with further hold misses of -12.2 ps into the data of rebuf.banks[0].bank.macro and -12.0 to -10.2 ps on other soft_values paths. Global routing had put hold at +9.8 ps, so these paths lost about 30 ps to the routed wires. On the worst one, the capture clock of search.waiting_soft comes through a string of the tree's delay buffers (delaybuf_96_clk and on), while the launch in combine passes two clock gates; how much of the 30 ps is in the clock wires and how much in the data wires was not taken apart. The stage's repair is still off (``ECO_REPAIR`` 0), so these misses go on to sign-off.

Final database
--------------

The final stage added fill and timed both modes on its own extraction (6_final_func.txt, 6_final_shift.txt):

=====  ==============  ==============  ==========  =============
Mode   Setup WNS (ps)  Setup TNS (ps)  Hold (ps)   Hold TNS (ps)
=====  ==============  ==============  ==========  =============
func   +14.5           0               -20.9       -947.3
shift  +308.7          0               +7.6        0
=====  ==============  ==============  ==========  =============

KLayout streamed the GDS with 164 cells (logs/6_stream.log), and the timing views of both corners and the abstract LEF were written. runs/images/012-routed.png shows the routed signal layers, with the new M7 straps as the regular vertical lines.

Own checks
----------

Run by ``make signoff`` beside the sign-off run (make's log in the clone):

- check-final: 22 of 23 on the first pass. scan_flops failed on reset_sync.second_stage: the check traces a flop's data input back to rst_n through at most four cells, and repair had put two hold buffers and two wire buffers between the synchronizer's stages. The trace now passes buffers and inverters without counting them (scripts/check_floorplan.tcl); run again on the same final database, 23 of 23 pass. A new damaged database, a plain flop fed from a scan flop, fails scan_flops as it must (tests/cases/floorplan), beside the slvt, chain and layer cases, which now all fail as they must on the routed database.
- scan-shift: all eight chains shift without mismatch on the final netlist.
- xprop: 620 cycles, no unknown control output after reset (synthesized netlist).
- power: idle 3.24 mW, full load 65.85 mW of standard cells at TT on the final netlist with the extracted parasitics, a ratio of 4.9% against 15% (build/flow/reports/power.txt).
- own-cases: every damaged input of the floorplan, scan-shift, xprop and power checks fails as it must.

Whole sign-off run
------------------

``signoff run signoff/pucch_rx.toml -j 12 --record`` started at 21:29 on the views stage's outputs. runs/012-signoff.txt holds the lines of the checks that had finished when this record was written, about 100 minutes into the run, with routing, macros, goals, levels, faults and record still to report, so the run's verdict and its runs/signoff.csv are not part of this record. Against run 011:

- gatesim passes all 20 items on the synthesized and final netlists, and equiv passes, now that the memories hang on ungated leaves. Their only failures are the pending rows of run 011, which no longer fail.
- drc passes the deck on 122 windows: the M7 straps cleared M6.W.2 and V7.M7.EN.1. lvs passes its 7 items.
- electrical passes: no slew miss (the 25% slew margin) and a buffer at every port that switches.
- slack: setup passes at every corner. Hold misses by 20.9 ps at FF (213 endpoints, TNS 947.3 ps), 7.2 ps at TT (2) and 6.3 ps at SS (1), alike in both modes; the worst path is combine.soft_values[179] to search.waiting_soft[179], as in the flow's extraction.
- power passes, on the workload that now runs on the final netlist.
- rtl: the memories' register names now pair, but 835 of 22,485 registers' next states differ from the RTL, mostly the word and diagonal registers of pucch_chol (534 bits) and three 32-bit registers of pucch_combine (combine.z, products.real_sum and products.carry, 96 bits), and 353 RTL registers have no netlist partner (chol.word_re, word_im and diagonal among them). The cause is not yet analysed.
- design, size, structure, bench, coverage, mutants (the same five survivors), crossings, grid, parasitics and corners pass; lock passes, since the clone sees the lock folder.
- clocks: 18 of 21,588 clock pins exceed the 60 ps clock slew limit at TT, up to 129.3 ps at regs.next_valid/CLK (clknet_leaf_14_clk_regs), in both modes; the other eight items pass. Not yet analysed.
- sdc, constrained, exceptions and placement pass.
- ir: static drop 3.11% on VDD (21.8 mV at sched.covariance.macro) and 2.66% on VSS (18.6 mV at clkbuf_leaf_14_clk_regs), against 2%, with each rail fed over its 13 pin shapes on M9.
