Run 011: spread placement, the port gates' own reset driver, and the routed database
=====================================================================================

Run 009 reached global routing with timing met, but its detailed routing did not converge in a session, and its placement packed the cells into about four fifths of the core. This run changed three things ahead of global placement and carried the flow on to the routed database. It rebuilt every stage from synthesis on the frozen RTL (commit 5554947), in build/flow (variant A), build/flowB (variant B) and build/flowC (variant C), which share the synthesis, floorplan and power grid databases.

- ``flow/scripts/port_reset.tcl``, run at the end of the floorplan stage: the synchronizer's second stage drives two buffers only, one for the reset inputs of the m_axis_tvalid and s_axis_tready gates, and one for the rest of the reset net (design review S6). Before, the gates hung on the far end of the reset tree that repair builds.
- Global routing keeps half of each layer's tracks (``ROUTE_ADJUSTMENT`` 0.5, from 0.25), for pin access and detours in detailed routing.
- The target density of global placement: 0.44 (A) and 0.50 (B), run side by side, against 0.58 in run 009. C repeats 0.58 with the new reset driver, through placement only.

Synthesis is unchanged from run 008: 119,998 cells, 16,874 um², and the floorplan 286.524 x 204.660 um at 45.96% (build/flow/reports/2_floorplan.txt).

The port gates
--------------

The port paths after placement, with the ideal clock (reported from each variant's 4_place.odb by report_checks -to the port):

=============  ===========  ===========  ===========  ==============
Port           A, 0.44      B, 0.50      C, 0.58      Run 008, 0.58
=============  ===========  ===========  ===========  ==============
m_axis_tvalid  +1.9 ps      +8.8 ps      +23.4 ps     -117.6 ps
s_axis_tready  +125.1 ps    +51.2 ps     +142.3 ps
=============  ===========  ===========  ===========  ==============

The S6 path now meets after placement in every variant.

Placement
---------

============================  ===========  ===========  ===========
Figure after placement        A, 0.44      B, 0.50      C, 0.58
============================  ===========  ===========  ===========
WNS (ps)                      -77.2        -91.7        -161.8
TNS (ns)                      -5.34        -3.59        -8.49
Worst endpoint                regs.queue_entry[1][16]  regs.first_q[31]  regs.load_floor[2]
============================  ===========  ===========  ===========

With the port gate fixed, the worst paths of all three are in pucch_regs, and they differ from placement to placement: the regs paths were not among the worst of run 008. The worst path of C runs through seven cells, from regs.address[1] through an INVx1 of 143 ps, an AND5x1 of 190 ps and an AND4x1 of 176 ps: single-drive cells on spread loads, which the placement stage leaves as synthesis sized them, since it runs repair_design and no repair_timing. The trial-netlist goal of a placed WNS within about 47 ps is therefore still missed, by sizing rather than by logic depth. Repair after the tree met every one of these paths (below).

The picture of A shows the cells spread over the whole core; B still leaves the north-west and south-east corners partly empty, as run 009 did at 0.58, but smaller.

Clock tree, scan and repair
---------------------------

Both variants built the tree as in run 009. At SS the register latencies span 437 to 646 ps in B (208.6 ps of skew), and 500 to 702 ps in A (202.7 ps), against about 120 ps in run 009: the spread cells lengthen the tree. The eight chains hold 2,696 and 2,697 flops, as before.

============================  ============  ============
Point                         A, 0.44       B, 0.50
============================  ============  ============
After the tree, setup / hold  -94.0 / -97.6  -96.6 / -143.1
After repair, setup / hold    +4.8 / +3.4   +5.1 / -56.6
Hold buffers in repair        6,801         47
Global route, before repair   -304.9 / -79.0  -196.2 / -45.3
Global route, after repair    +0.2 / -22.7  +5.4 / +10.0
Hold buffers at global route  91            692
Overflow                      0             0
Wire (m)                      1.198         1.105
M2 use                        55.5%         49.8%
Area (um², macros included)   27,507        27,336
============================  ============  ============

Hold repair in A's global-route stage ran for over half an hour and left -22.7 ps, while B met hold with 10 ps to spare, so B went on to detailed routing, and its density of 0.50 is now the flow's setting.

Detailed routing
----------------

B was routed with 10 threads. The router holds about 35 GB before its first iteration, with 1.32 million guides for 126,000 nets, and about 43 GB while routing, so no other large job ran beside it.

=========  ==========  ==========
Iteration  Elapsed     Violations
=========  ==========  ==========
0          39 min      17,575
1          49 min      1,910
2          18 min      837
3          6 min       26
4          1.4 min     3
5          0.1 min     3
6          0.7 min     0
=========  ==========  ==========

Detailed routing converged to no violations in seven iterations and 1 h 55 min, against 35,001 violations after the first iteration of run 009, with a peak of 47.7 GB (build/flow/logs/5_route.log). The routed database has 0.860 m of wire and 1,324,943 vias, and check_antennas finds nothing, since the kit has no antenna rules.

ECO, fill and the final database
--------------------------------

The new ECO stage (flow/scripts/eco.tcl) extracts the routed wires with OpenRCX and times both corners on them: setup -4.2 ps (chol.boundary to chol.word_im[1][201], at SS) and hold -11.7 ps (chest.merge_number[0] into the address of the covariance memory, at FF), with further hold misses of -7.5 and -6.1 ps from combine.soft_values into search.waiting_soft (build/flow/reports/5_eco_before_timing.txt). Its repair, in a session of its own on the routed database, stopped at once with RSZ-0074: repair_timing estimates the nets it changes from global routes, and a fresh session on the routed database has none. Repair is therefore off (``ECO_REPAIR`` 0), the stage passes the routed database through, and these misses stand in the sign-off run. The next step is to route globally in that session before the incremental repair.

Fill first failed with DPL-0050, since the filler placer wants fill of each threshold flavour beside a gap of that flavour; with LVT, RVT and SLVT fill it placed. The final stage then wrote 6_final.odb, the DEF, the netlist and the SPEF, and timed both modes on the extraction (build/flow/reports/6_final_func.txt, 6_final_shift.txt):

=====  ==============  ==============  ==========  ==========
Mode   Setup WNS (ps)  Setup TNS (ps)  Hold (ps)   Hold TNS (ps)
=====  ==============  ==============  ==========  ==========
func   -4.2            -5.3            -11.7       -180.9
shift  +322.4          0               +13.1       0
=====  ==============  ==============  ==========  ==========

24 pins in pucch_chol exceed the 320 ps slew limit at SS, by up to 27.3 ps (chol.cell_19322/C1). KLayout streamed the GDS with 173 cells (build/flow/logs/6_stream.log), and the timing views of both corners and the abstract LEF were written to build/flow/views.

Whole sign-off run
------------------

``make signoff THREADS=12`` ran in a clean clone of commit c55defb whose build folder held the stages above, so make rebuilt only the ECO, final and view stages and then ran ``signoff run signoff/pucch_rx.toml -j 12 --record`` beside the own checks. The clone had no lock folder beside it, so the lock check printed N/A in this run; CI compares it. runs/011-signoff.txt holds the lines of the 24 checks that had finished when this record was written, 70 minutes into the run; the routing check was then still running in strips, with clocks, sdc, constrained, exceptions, goals, levels, faults and record after it, so the run's verdict and its runs/signoff.csv are not part of this record.

The run found a fault of the flow that the earlier runs had carried since the memory clock pins were first hung on the register tree: cts.tcl took the nearest leaf among all clock nets, and all six memories landed on leaves behind the clock gates of chol, egress, regs and ingress (build/flow/logs/4_cts.log). Each memory was therefore clocked only while that unit was enabled. equiv and rtl both name the six clk inputs, and gate simulation of the final netlist fails every bench run, while the synthesized netlist passes; power and IR drop, which run the workload on the final netlist, could not measure, and neither could the own power check. cts.tcl now walks the tree from clk through buffers only and hangs each memory on the nearest leaf of the ungated tree (d58b395); run on the placed database of this run, it chose leaves 26 to 75 um from the memories' clock pins. The stages from the clock tree on must be rebuilt with it.

rtl also fails on register names: synthesis turns register arrays into memories and widens them to several words before mapping, so search.lanes[0].fht.fourth[0][100] stands for the RTL's fourth[6][4], and 793 registers of the netlist and 984 of the RTL have no partner. Read by the same synthesis with ``memory -nowiden`` ahead of generic synthesis, pucch_search_fht gives the RTL's names (fourth[31][14]); that needs a new synthesis.

drc, on 122 of the die's 609 windows, finds 117 markers of M6.W.2 (M6 taller than 640 nm) and 20 of V7.M7.EN.1 at the power grid's via stacks from M5 to M8, which land V6 and V7 arrays on M6 and M7 pads; lvs passes.

Sign-off's timing, on its own extraction, agrees with the flow's to 0.1 ps:

=====================  ==========  ===================================================================
Item                   Slack (ps)  Worst path
=====================  ==========  ===================================================================
setup, func, SS        -4.2        chol.boundary to chol.word_im[1][201] (2 endpoints)
hold, func, FF         -11.7       chest.merge_number[0] to sched.covariance.macro/addr_in[2] (71)
hold, func, TT         -1.4        combine.soft_values[111] to search.waiting_soft[111] (1)
hold, shift, FF and TT the same as func
=====================  ==========  ===================================================================

electrical finds 23 to 24 pins of pucch_chol over the 320 ps slew limit (up to 347.3 ps at FF), and nine ports without a buffer: rst_n, which enters the synchronizer directly, and scan_out[7:0], which leave their AND gates directly since the scan stage removed the old tie buffers. design, size, bench, structure, coverage, mutants, crossings, grid, lvs, macros, placement, parasitics and corners pass.
